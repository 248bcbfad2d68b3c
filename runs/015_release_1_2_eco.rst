Run 015: release 1.2, one scan clock in test mode
=================================================

In release 1.1 the APB registers take ``apb_pclk`` in shift mode, so scan
shift needs both clock pins inside a window. Two checks show it on the
release 1.1 layout (DEF MD5 a5baae73…, run 013).

The scan flush with ``test_mode`` and ``scan_en`` high and ``apb_pclk``
held low (``make scan-flush-held-release``) fails on exactly the two chains
that hold APB flip-flops, and the other 14 pass::

    scan chain  3: FAIL, 982 flops, 52 of 102 bits wrong from cycle 985
    scan chain  4: FAIL, 1020 flops, 36 of 64 bits wrong from cycle 1020
    scan flush: FAIL 2 of 16 chains, 0 of 15751 scan flops on no traced chain

Shift mode timed with the ``apb_pclk`` pin 60 ps ahead of ``clk`` and 30 ps
behind it (``make skew-timing-release``, a source latency on ``apb_pclk``):

=================  ========  ========  ===========================================================
Setting            Corner    Hold      Failing hold paths
=================  ========  ========  ===========================================================
60 ps ahead        FF        -19.0 ps  4, from ``apb_pclk`` to ``clk``: ``held_out_shift[4]`` to
                                       ``u_tile_ctrl.cfg_out_shift[4]/D`` (-19.0), ``[3]`` (-17.5),
                                       ``[2]`` (-9.4), ``held_mix_shift[4]`` (-1.6)
60 ps ahead        SS        +28.9 ps  none
30 ps behind       FF        -13.0 ps  2, into ``apb_pclk``: ``scan_in[4]`` to
                                       ``u_apb_regs.read_flop[6]/SI`` (-13.0), ``scan_in[3]`` to
                                       ``u_apb_regs.u_sync_acknowledge.q/SI`` (-12.9)
30 ps behind       SS        -6.0 ps   the same 2 (-6.0, -5.9)
=================  ========  ========  ===========================================================

With both pins together the release 1.1 layout passes at both corners
(hold +7.5 ps at FF, +24.0 ps at SS).

Change
------

``eco/release_1.2/rtl.patch`` adds ``apb_clock_select`` at the top, four
kit cells with named instances: ``u_test_clock`` (NAND2 of ``clk`` and
``test_mode``, at the ``clk`` pin), ``u_mode_n`` (INV), ``u_func_clock``
(NAND2 of ``apb_pclk`` and the inverted ``test_mode``) and ``u_select``
(NAND2 of the two). Its output clocks the APB reset synchronizer and
``apb_regs``. Synthesis, guided by the release 1.1 build's choices, keeps
the four cells by name (73,384 cells without the macros).
``eco/release_1.2/bench.patch`` adds the ``test_clock`` run, which fails on
the release 1.1 RTL (``make eco12-bench-release``)::

    BENCH FAIL written on clk in test mode: register 0x008 reads 00000002, expected 000000a5 under mask 000000ff

and passes on release 1.2 with the other 11 runs.

Layout
------

The release 1.1 final database was rebuilt at run 013's MD5 (``make
check-release-1.1-layout``). The select stage put the cells at the west
edge beside their pins and routed only their 7 nets, with no router DRC::

    select: u_apb_clock_select.u_test_clock NAND2x2_ASAP7_75t_L at (2.268, 85.320)
    select: u_apb_clock_select.u_mode_n INVx1_ASAP7_75t_L at (2.268, 86.670)
    select: u_apb_clock_select.u_func_clock NAND2x2_ASAP7_75t_L at (2.646, 81.540)
    select: u_apb_clock_select.u_select NAND2x2_ASAP7_75t_L at (2.268, 80.190)
    select: 7 nets routed again: apb_pclk, clk, test_mode_buffered7164, u_apb_clock_select.apb_clock, ...

The hold stage then repaired the paths at the APB registers, first in the
functional mode and then in shift mode::

    select_hold: func, before, setup WNS 11.9 ps at the slow corner, hold WNS 4.0 ps at the fast ...
    select_hold: func, 17 delay buffers
    select_hold: shift, before, setup WNS 4691.6 ps ..., hold WNS -6.3 ps at the fast and -18.1 ps at the slow corner
    select_hold: shift, 10 delay buffers
    select_hold: shift, after, ... hold WNS 8.5 ps at the fast and 27.2 ps at the slow corner
    select_hold: shift, after, 0 endpoints short of their margin
    final: 0 router DRC violations

The 17 functional buffers are at APB register inputs from the APB write
ports, which the select's longer clock had taken to +1.9 ps of hold at FF
in a first layout. The 10 shift buffers are at the scan inputs of the two
chain heads and at four synchronizer first stages that take ``clk`` data.

Three layouts were run. The first gave only the two chain heads delay, and
the sign-off failed functional setup by -54.6 ps on ``scan_in[4]`` to
``read_flop[6]/SI``: under the 714 ps crossing bound a path from a port
counts from the mean ``clk`` arrival (391 ps) and its input delay (286 ps),
and had 12.4 ps in release 1.1. The functional constraints of release 1.2
bound the scan inputs into ``apb_pclk`` flip-flops to one core period beyond
the port's input delay, as the resets are bounded, since those scan inputs
are selected in shift mode alone. The second layout added the functional
pass. Its clock report read a late margin of 13.4 ps at FF, under the 17 ps
that release 1.1 allowed, and the third holds the paths into the APB
registers to 17 ps in shift mode.

Sign-off
--------

``signoff run signoff/fno_tile_eco12.toml --record`` on the third layout::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       5 of 5 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       13 of 13 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    figures: bench_plane_cycles=768 synth_cells=73384 die_area_um2=59550 core_area_um2=57430
      cell_area_um2=13509 wire_length_um=6.7919e+05 power_mw=140.48 period_ns=0.714
      setup_slack_ns=0.01385 hold_slack_ns=0.007924 timed_endpoints=68758 exceptions=14
    SIGNOFF PASS fno_tile: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` kept ports, pins, pin order, outline and placement against the
release 1.1 final DEF, with no ``except`` entry:

==============  =====
Figure          Value
==============  =====
cells_added     31
cells_removed   0
cells_resized   0
cells_moved     0
nets_rerouted   57
==============  =====

The 31 cells are the 4 of the select and 27 delay buffers. The delay
buffers that releases 1.0 and 1.1 added for the shift window stay: 8 in
front of the ``apb_pclk`` tree from the tree stage, the 324 crossing delay
buffers of release 1.0's shift pass and the 298 of release 1.1 (run 013).

=====================  ==============  ==============
Figure                 Run 013 (1.1)   Run 015 (1.2)
=====================  ==============  ==============
setup at SS            +8.7 ps         +13.9 ps
hold at FF             +7.5 ps         +7.9 ps
cell area              13,507 um2      13,509 um2
wire length            679,086 um      679,190 um
power at TT            140.48 mW       140.48 mW
drop VDD / VSS         1.78% / 2.29%   1.78% / 2.29%
coverage               100 / 99.82     100 / 99.82
mutants                29/30, 20/20    29/30, 20/20
bench runs             11              12
=====================  ==============  ==============

The worst hold of both modes is now on an unchanged ``out_egress`` scan
path. The worst functional setup moved to an SRAM write path (+13.9 ps),
because the path from ``scan_in[3]`` that was worst in run 013 has the
longer bound.

Test-mode clock
---------------

The clock report's shift section (``make clock-report``) on both layouts,
with the APB registers found behind the ``apb_pclk`` port in release 1.1
and behind ``u_select`` in release 1.2:

=====================  ==========  ==========  ==========  ==========
Figure                 1.1 at FF   1.2 at FF   1.1 at SS   1.2 at SS
=====================  ==========  ==========  ==========  ==========
APB lead               45.7 ps     28.0 ps     66.2 ps     33.4 ps
early margin           41.0 ps     54.7 ps     128.9 ps    153.0 ps
late margin            17.0 ps     22.8 ps     24.0 ps     41.8 ps
=====================  ==========  ==========  ==========  ==========

The lead of release 1.1 with both pins together is not kept: through the
select the APB registers come 17.7 ps later at FF. The select's two NAND
stages add about 13 ps, and the ``clk`` pin's larger load the rest. Only the
released delay buffers could give that time back, and they stay as
released. Both margins are above the release 1.1 window (40 ps before,
17 ps after), the late one because the hold stage repaired it. The
functional insertion of ``clk`` grew from 352.2 to 361.2 ps at SS and from
214.9 to 219.1 ps at FF, from the extra load on its pin.

Own checks
----------

On the third layout: the scan flush passes with both clocks and with
``apb_pclk`` held low (16 chains, 15,751 flip-flops); the skewed shift
timing passes in all four runs with the same slack in both settings (hold
+9.0 ps at FF, +28.9 ps at SS), since ``apb_pclk`` reaches no register in
shift mode; the floorplan check passes and reads chains 3 and 4 as
crossing from ``apb_pclk`` to ``clk`` through their lockup latches; SLVT
is 21.81%; the views check passes with the release 1.2 constraints. The
project's equivalence check proves the final and synthesized netlists
equal to the release 1.2 RTL (40 s and 39 s, beside other runs).

Not checked: test mode is simulated without cell delays, so a glitch of
the select when ``test_mode`` changes is ruled out only by the rule of the
interface notes (Test mode); ``flow/scan.tcl`` keeps its own clock tracer,
which would misread a release 1.2 layout (DR-34).
