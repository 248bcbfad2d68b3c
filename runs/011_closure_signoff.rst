Run 011: closed layout with the outline goal
============================================

The flow of commit ``f1991d9`` from floorplan to GDS (about 3 minutes with
4 threads) and the full sign-off on it with ``--record`` (22 minutes),
against the limits with the die-area goal of at most 59,550 um2. The
sign-off reads ``SIGNOFF PASS``. The final DEF's MD5 is
``d7670874303ad10951a7f0a14f0a5cbf``. The same sign-off on the layout of
commit ``2fe6445``, whose crossings had the 10 ps margin, had also passed
(setup +8.7 ps, hold +7.8 ps).

What changed since run 009
--------------------------

- The outline, the strip edges and the pins come from ``flow/outline.tcl``
  and ``flow/pins.csv``. The floorplan DEF is byte for byte the one of run
  009, and so is the placed DEF.
- The final DEF moved because of the scan shift timing of run 010: the
  ``apb_pclk`` tree has 8 delay buffers in front of its root, and the shift
  pass of the ECO stage added 324 delay buffers at 39 APB flip-flops, for
  40 ps of hold across the clocks. From the tree on, the repairs then came
  out differently. At global route one
  gcell edge was one track over its adjusted capacity (none in run 009), and
  after repair the detailed router left no marker.

Figures
-------

==================  ======  ======  =====  =====  ========  ===  ======
Stage               Cells   Util.   Setup  Hold   Overflow  DRC  SLVT
==================  ======  ======  =====  =====  ========  ===  ======
cts                 91,353  67.3%   -9.3   +10.0  --        --   22.6%
global route        91,353  67.3%   -13.7  +2.7   1         --   22.6%
repaired            92,420  67.6%   -13.7  +10.0  1         --   26.5%
routed, extracted   92,420  67.6%   +11.9  +8.0   --        0    26.5%
eco, functional     92,420  67.6%   +11.9  +8.0   --        0    22.0%
eco, shift          92,744  67.6%   --     +13.4  --        0    21.9%
==================  ======  ======  =====  =====  ========  ===  ======

Cells include taps; slack is in ps from the flow's own timing. The
functional pass found nothing to repair after it brought SLVT back to 22.0%.
The shift row's hold is that of the paths between the two clocks alone.

The sign-off::

    PASS  slack        42 of 42 items passed
            setup/func/SS: 0.00889 ns (at least 0), scan_in[3] to u_apb_regs.u_sync_acknowledge.q$_DFF_P_/SI
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.7843 % (at most 3), drop/VSS: 2.291 % (at most 3)
    PASS  mutants      2 of 2 items passed (29 of 30, 20 of 20 in control logic)
    PASS  goals        2 of 2 items passed
            bench_plane_cycles: 768 (at most 768), die_area_um2: 59550 (at most 59550)
    SIGNOFF PASS fno_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================  ==============  ==============
Figure              Run 009         Run 011
==================  ==============  ==============
die area            59,549.7 um2    59,549.7 um2
setup at SS         +10.9 ps        +8.9 ps
hold at FF          +7.2 ps         +7.9 ps
drop VDD / VSS      1.78% / 2.29%   1.78% / 2.29%
power               140.7 mW        140.5 mW
wire length         679,048 um      677,579 um
placed cells        87,269          86,611
cell area           13,556 um2      13,464 um2
exceptions          17              13
==================  ==============  ==============

The four exceptions fewer are the shift mode's bound and hold false path
in each direction between the clocks.

Worst paths of the logic
------------------------

``make path-report`` on the final layout, with the wires extracted in its own
session. Slack in ps at SS (setup) and FF (hold), in the functional mode.
Figures at SRAM pins rest on the SRAM models and are estimates.

==================  =====  =====  =======================================================
Group               Setup  Hold   Worst setup path
==================  =====  =====  =======================================================
clk registers       +20.9  +8.8   ``u_mode_buffer.broadcast_mode[10]`` to lane 0 product
apb_pclk registers  +2086  +13.7  ``u_apb_regs.reg_batches[6]`` to ``scan_lockup_3``
into SRAM pins      +29.2  +29.7  weight stage write data (estimate)
out of SRAM pins    +135   +104   mode buffer read to ``broadcast_mode[9]`` (estimate)
stream inputs       +44.9  +18.3  ``out_tready`` to ``u_out_egress.port_final``
stream outputs      +110   +54.0  core reset to ``wgt_tready``
APB ports           +1724  +8.6   ``apb_paddr[11]`` to ``read_flop[3]``
scan ports          +18.8  +16.5  ``scan_in[3]`` to ``u_sync_acknowledge.q/SI``
==================  =====  =====  =======================================================

The logic's own worst setup path is the broadcast to the lanes, +20.9 ps,
and the block's worst is the functional-mode scan input of a chain head, at
+18.8 ps here and +8.9 ps with the sign-off's parasitics. In shift mode every
group has more than 4.5 ns of setup slack. At FF in shift mode the paths
between the clocks have +33.7 ps of hold and the scan inputs +14.0 ps here;
the sign-off's worst shift-mode hold is +7.9 ps, within ``clk``.

These figures were taken without the platform's via resistances, and with
the constraints read before the wires. Run 013 found both and mended the
reports, which then gave the sign-off's slack at every functional endpoint
of this layout, +8.9 ps on the scan input above, +15.7 ps on the broadcast
and +16.9 ps into the SRAM pins.

The project's checks
--------------------

On the same layout, all pass:

- floorplan check, with all 584 pins at their place in the pin table
- loop report, setup at SS: add loop +98.1 ps, valid and first +28.7 ps,
  clock-gate enables +298.5 ps, broadcast +20.9 ps, stall +242.3 ps;
  hold at FF: +37.3, +50.4, +76.3, +40.0 and +61.9 ps
- clock report: skew 19.3, 16.5 and 16.2 ps at SS, TT and FF, register
  insertion 343.9 ps at SS and 206.3 ps at FF, SRAM lead 102.5 ps at SS and
  55.8 ps at FF (estimates)
- SLVT 21.92% of 86,627 cells
- scan flush through 16 chains (15,713 flip-flops, 1,047 cycles at 10 ns)
- four-state reset check on the routed netlist, clocks stopped and running
- hand-off views check, slow-over-fast clock-to-output median 1.72 over
  202 arcs, and the hand-off folder with its manifest
