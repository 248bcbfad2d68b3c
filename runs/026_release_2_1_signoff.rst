Run 026: sign-off of release 2.1
================================

The release 2.1 layout of commit ``611760e`` (``make r21``, final DEF MD5
``4eb98d23f4d5768bee1095938c50cd65``) was signed off with::

    make signoff-r21 SIGNOFF_OPTIONS=--record

which ran ``signoff run signoff/fno_tile_1g6_r21.toml --record`` and wrote
release 2.1's figures into ``runs/signoff.csv`` under ``fno_tile_1g6_r21``,
beside release 2.0's row. The sign-off took 27 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 57 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  design       14 of 14 items passed, 101 s
    PASS  bench        16 of 16 items passed, 143 s
    PASS  macros       15 of 15 items passed, 214 s
    PASS  crossings    8 of 8 items passed, 223 s
    PASS  parasitics   3 of 3 items passed, 259 s
    PASS  electrical   13 of 13 items passed, 261 s
    PASS  slack        42 of 42 items passed, 275 s
    PASS  corners      11 of 11 items passed, 280 s
    PASS  coverage     3 of 3 items passed, 296 s
    PASS  frozen       4 of 4 items passed, 322 s
    PASS  mutants      2 of 2 items passed, 463 s
    PASS  lvs          7 of 7 items passed, 530 s
    PASS  routing      5 of 5 items passed, 690 s
    PASS  equiv        6 of 6 items passed, 878 s
    PASS  power        4 of 4 items passed, 1063 s
    PASS  constrained  19 of 19 items passed, 1428 s
    PASS  exceptions   3 of 3 items passed, 1428 s
    PASS  clocks       13 of 13 items passed, 1428 s
    PASS  sdc          21 of 21 items passed, 1429 s
    PASS  ir           2 of 2 items passed, 1502 s
    PASS  gatesim      24 of 24 items passed, 1562 s
    PASS  drc          3 of 3 items passed, 1563 s
    PASS  rtl          7 of 7 items passed, 1612 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS fno_tile_1g6_r21: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: bench_plane_cycles=768 synth_cells=80536 die_area_um2=59550 core_area_um2=57430
      cell_area_um2=14354 wire_length_um=7.1203e+05 power_mw=162.56 period_ns=0.625
      setup_slack_ns=0.006747 hold_slack_ns=0.005632 timed_endpoints=73125 exceptions=14

``frozen`` compared the layout with the release 2.0 final DEF: 0 changes to
ports, pins, pin order and outline. The mutant draw caught 29 of 30 and 20
of 20 in control logic, with release 2.0's survivor. The drop was 2.03% on
VDD and 2.66% on VSS.

Layout
------

``make r21`` took 17 minutes with 4 threads. The flow's own figures:

=====================  ==========  =========  ==========================
Stage                  Setup, ps   Hold, ps   Cells (the flow's count)
=====================  ==========  =========  ==========================
placed tree            +10.6       +9.7       96,667
global routes          +8.4        +8.5       --
routed, extracted      +10.7       +6.1       96,695
recovery, extracted    -3.0        +7.3       96,695
ECO, functional        +4.9        +7.3       --
=====================  ==========  =========  ==========================

The recovery returned 14,627 of 20,819 SLVT cells to LVT and downsized 516
flip-flops, every change judged on the routed parasitics to keep +6.1 ps.
After the flip-flops' 1,946 nets were routed again, extraction read the
worst setup at -3.0 ps, and the functional ECO repaired it to +4.9 ps. The
sign-off read +6.7 ps.

Breakdown
---------

``make breakdown`` on the release 2.1 layout and this sign-off (8 minutes)::

    breakdown: 90,576 placed cells, 1,458 hold buffers (124.92 um2), 162.565 mW, 6,232 SLVT (6.88%)

Against run 024: hold buffers 5,322 to 1,458 (62 of them at scan inputs
against 3,911), repair buffers 7,371 to 6,746, SLVT 20,987 to 6,232,
power 163.52 to 162.56 mW, of which other logic 12.19 to 11.77 mW and
hold buffers 0.35 to 0.15 mW; the flip-flops (23.70 to 23.62 mW) and the
clock network (9.60 mW) stay. Leakage of the placed cells fell from 0.31 to
0.17 mW at TT and from 2.82 to 1.69 mW at SS.

The project's checks
--------------------

On the same layout, with the grade's constraints (``make r21-checks``,
``make equivalence-r21``, ``make r21-handoff``, all run by the target):

- floorplan check: all passed; both scan flushes: 16 chains, 16,843 scan
  flip-flops, 1,140 cycles at 10 ns; chain balance: 1,033 to 1,076.
- clock report at FF: skew 25.2 ps, insertion 210.8 ps, SRAM lead 56.2 ps,
  shift APB lead 12.1 ps (release 2.0: 55.4 and 11.6 ps).
- SLVT share 6.88%; spare report: 1,009 spares in 52 clusters, worst reach
  22.92 um against 25.61 um.
- loop report at SS: add +8.9 ps, broadcast +8.0 ps, control +124.6 ps,
  gate +297.5 ps, stall +113.2 ps; at FF: hold +35.8 ps worst.
- the final netlist proved equal to ``grade/rtl``.

The loop margins are smaller than release 2.0's (add +62.0, broadcast
+23.8 ps), as the recovery lets every path with slack fall to its guard.
Which cells changed on the loop's paths was not traced.
