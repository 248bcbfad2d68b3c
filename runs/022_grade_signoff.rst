Run 022: sign-off of the 1.60 GHz grade
=======================================

The grade's layout of commit ``348a7d7`` (final DEF MD5
``ece015c116621aa2973f0314c32d506a``, the layout of run 021's third run)
was signed off with::

    signoff run signoff/fno_tile_1g6.toml --record

which wrote the grade's figures into ``runs/signoff.csv`` under
``fno_tile_1g6``. An earlier run on a copy of the same DEF had passed every
check but ``record``, for want of that row. The sign-off::

    PASS  bench        16 of 16 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 273 s
    PASS  slack        42 of 42 items passed, 313 s
    PASS  frozen       4 of 4 items passed, 327 s
    PASS  equiv        6 of 6 items passed, 417 s
    PASS  routing      5 of 5 items passed, 726 s
    PASS  gatesim      24 of 24 items passed, 1327 s
    PASS  ir           2 of 2 items passed, 1328 s
    PASS  mutants      2 of 2 items passed, 1351 s
            note: survivor 18 (all): grade/rtl/mixed_buffer.sv:21: u_tile_ctrl.run_start stuck at 0
    PASS  rtl          7 of 7 items passed, 1489 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_plane_cycles=768 synth_cells=80536 die_area_um2=59550 core_area_um2=57430
      cell_area_um2=14634 wire_length_um=6.994e+05 power_mw=163.52 period_ns=0.625
      setup_slack_ns=0.006741 hold_slack_ns=0.007014 timed_endpoints=73125 exceptions=14
    SIGNOFF PASS fno_tile_1g6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It took 25 minutes. The drop was 2.0313% on VDD (at a weight macro) and
2.6673% on VSS (at a row-bin macro), against 3%.

``frozen`` compares the grade with the release 1.3 final DEF and keeps its
ports, pin shapes, pin order and outline. Its figures (23,512 cells added,
17,176 removed, 48,871 resized, 70,958 moved, 108,511 nets rerouted) only
say that the rest of the layout is new.

Figures
-------

==================  ===============  ===============
Figure              Release 1.3      Grade
==================  ===============  ===============
period              714 ps           625 ps
setup at SS         +13.7 ps         +6.7 ps
hold at FF          +7.9 ps          +7.0 ps
synthesized cells   73,384           80,536
placed cells        88,155           94,491
flip-flops          15,762           16,854
cell area           13,636 um2       14,634 um2
wire length         680,194 um       699,396 um
power at TT         140.5 mW         163.5 mW
drop VDD / VSS      1.78% / 2.29%    2.03% / 2.67%
==================  ===============  ===============

The project's checks
--------------------

On the same layout, with the grade's constraints (``make grade-checks``,
``make grade-loop-report``)::

    floorplan check: all passed
    scan flush: PASS 16 chains, 16843 scan flops, 1117 cycles at 10 ns
    scan flush: apb_pclk held low, clk alone shifts
    scan flush: PASS 16 chains, 16843 scan flops, 1117 cycles at 10 ns
    chain balance: PASS 16 chains of 1052 to 1053 flops, 16843 scan flops
    clock report: PASS slow, skew 36.8 ps, insertion 348.4 ps, SRAM lead 103.9 ps, worst slew 55.2 ps;
      shift APB lead 15.1 ps, early margin 49.1 ps, late margin 26.6 ps
    clock report: PASS typical, skew 28.9 ps, insertion 261.4 ps, SRAM lead 73.5 ps, worst slew 47.4 ps;
      shift APB lead 12.6 ps, early margin 26.0 ps, late margin 13.4 ps
    clock report: PASS fast, skew 26.2 ps, insertion 211.5 ps, SRAM lead 55.4 ps, worst slew 44.6 ps;
      shift APB lead 11.6 ps, early margin 13.3 ps, late margin 6.6 ps
    slvt share: PASS 22.21% of 94507 cells are SLVT, limit 25%
    spare report: PASS 1009 spares in 52 clusters, 52 full, worst reach 22.93 um to a spare flip-flop
      and 22.66 um to a full cluster, bound 25.61 um

The grade's own loop report at both corners, with the wires extracted by
the check itself::

    grade loop report: PASS setup slow, 2163 paths; broadcast_mode 1 x 32, acc_valid 1, acc_first 1;
      worst add 62.0 ps, control 115.9 ps, gate 301.3 ps, broadcast 23.8 ps, stall 159.2 ps
    grade loop report: PASS hold fast, 2163 paths; broadcast_mode 1 x 32, acc_valid 1, acc_first 1;
      worst add 36.0 ps, control 41.4 ps, gate 72.6 ps, broadcast 40.8 ps, stall 51.4 ps

The same report with the sign-off's parasitics gave the same figures.

Verification of the grade's RTL (``grade/verify.mk``) ran beside it:
``grade-signoff-function`` passed in 483 s (bench 16 of 16, coverage 100% and
99.8%, mutants 29 of 30 and 20 of 20), the 4- and 2-lane runs and the 12
runs with the premise assertions passed, ``make grade-premise-proof``
proved the premise on the grade's RTL (induction 593 s), and both netlists
were proved equal to ``grade/rtl``.
