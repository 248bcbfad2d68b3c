Run 021: first layouts of the 1.60 GHz grade
============================================

The grade's flow (``make grade``) was run from synthesis to GDS in
``build/fno_tile_1g6`` with 4 threads, about 12 minutes a run. Figures are
the flow's own: setup at SS, hold at FF, in ps, with the flow's extraction.

Release 1.2 RTL against the grade's RTL
---------------------------------------

To judge which classes of the gap list (run 020) the layout can close, the
release 1.2 RTL was laid out with the same flow, up to global routing, in a
scratch folder. Every setup repair there may take SLVT only under a
ceiling of 23%, and gives back the SLVT cells with most slack when it ends
above it:

====================  ================================  ================================
Stage                 Release 1.2 RTL                   Grade RTL (twiddle stage)
====================  ================================  ================================
placement repair      34.6% SLVT, back to 23.0%,        18.3% SLVT, +16.6 ps
                      +10.0 ps
clock tree repair     39.7% SLVT, back to 23.0%,        31.0% SLVT, back to 23.0%,
                      +3.5 ps                           +8.6 ps
global route repair   36.7% SLVT, back to 23.0%,        22.3% SLVT, +5.7 ps
                      -17.3 ps, 1 track over
====================  ================================  ================================

At the ceiling the release 1.2 RTL left 12 endpoints failing on global
routes (timed again in a session of its own): 9 from ``out_tready``
into ``u_out_egress`` (-12.8 ps worst), 2 weight writes (-6.0 ps) and one
inverse butterfly (-4.5 ps). The classes that fail there are not the
multiplies, whose repair took the SLVT, but the ones left without it. The
run stopped before detailed routing on its overflow.

Runs of the grade
-----------------

**Run 1** fed the APB select's ``clk`` input from the pin through ten delay
buffers, with the router's hold repair padding every end under the margin,
and without spares::

    eco: functional pass 2,959 cells for 48 ends under the hold margin
    eco: shift pass 633 cells; before it -37.6 ps at FF (scan_in[4] into the head of chain 4),
         the six status synchronizers' first stages -18 to -21 ps

Routed setup +2.3 ps, hold +7.6 ps. The sign-off's timing alone
(``--only slack``) on this layout failed two endpoints: ``scan_in[4]`` into
``u_apb_regs.u_sync_wgt_error.q`` (-59.5 ps, the eight hold buffers of the
shift pass under the 250 + 625 ps bound) and ``res_tvalid`` into
``u_out_egress.u_residual.ready_q`` (-32.2 ps). Hold read +11.7 ps.

**Run 2** tapped the select's ``clk`` input from the register tree with a
set lead of 18 ps, repaired hold only at ends under the margin and placed
the spares (1,009 in 52 clusters). The shift pass added 8 buffers. The SRAM
lead came out at 46.1 ps at FF, 1.1 ps over the clock report's floor.

**Run 3** built the SRAM lead to 55 ps and repaired setup to 10 ps on the
placed tree and on global routes:

==================  =======  =====  ======  =====  =====  ========  ===
Stage               Cells    Util.  SLVT    Setup  Hold   Overflow  DRC
==================  =======  =====  ======  =====  =====  ========  ===
place               91,267   68.0%  18.28%  +16.6  --     --        --
cts                 100,165  69.7%  21.81%  +8.6   +10.0  --        --
global route        100,165  69.7%  21.81%  -3.2   -5.6   0         --
repaired            100,531  69.6%  22.23%  +5.7   +10.0  0         --
routed, extracted   100,531  69.6%  22.23%  +7.6   +7.8   --        0
eco, functional     100,614  69.7%  22.21%  +7.6   +10.1  --        0
eco, shift          100,624  69.7%  22.21%  --     +10.1  --        0
==================  =======  =====  ======  =====  =====  ========  ===

The shift pass added 10 hold buffers for 19 ends. The worst functional
path is the stream input ``wgt_tvalid`` into ``u_weight_stage.batch_count``
(+7.6 ps), and the logic's worst the FFT twiddle multiply (+15.6 ps). Later
runs with changed comments and printouts gave the same final DEF
(``ece015c116621aa2973f0314c32d506a``).

The sign-off's timing on run 3 passed: setup +6.7 ps, hold +7.0 ps, all 42
items. Timed with the sign-off's parasitics, the gap list's classes on this
layout are in ``doc/plan.rst`` (Speed grade at 1.60 GHz).
