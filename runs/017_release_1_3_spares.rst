Run 017: release 1.3, spare cells
=================================

Release 1.2 (run 015, final DEF MD5 ``e69d95d7…``) has no spare cells, so a
later fix would need new cells in the base layers. The spare report fails
on it::

    FAIL layout: no spare cell

Spare stage
-----------

``flow/spare_cells.tcl`` read the release 1.2 final database, which make
rebuilt at run 015's MD5 (``make check-release-1.2-layout``), took out the
fill and counted the clusters for each pitch of the plan::

    spare: 15764 registers, 12093 cells of the control units
    spare: pitch 29.7 um gives 62 clusters (39 base, 19 control, 4 fill-in; 17 control points inside macros) and 1197 spares
    spare: pitch 32.4 um gives 51 clusters (26 base, 20 control, 5 fill-in; 12 control points inside macros) and 989 spares
    spare: pitch 32.4 um chosen, reach bound 25.610 um, 51 clusters (26 base, 20 control, 5 fill-in)
    spare: farthest register 21.634 um from a spare flip-flop and 22.510 um from a cluster point, bound 25.610 um
    spare: 989 spares and 102 ties in 51 clusters, at most 10.783 um from their cluster point

The first layout took P = 29.7 um, the largest of the four pitches first
planned, with 1,197 spares. The plan then added 32.4 um, which gives 989.

Sixteen legalization rounds moved spares whose M2 came within two spacings
of a released wire or whose tied pins lacked two free M2 tracks. The tie
nets were routed in a scratch session with every released net held as
special wiring, spliced into the spare stage's DEF and checked whole::

    spare_route: 95760 released nets held with 1563677 shapes, 102 tie nets to route
    spare_route: 0 router DRC violations on the tie nets and spares, 82197 in all
    splice_routes: 102 routed nets spliced into build/fno_tile_eco13/eco/fno_tile.def, 0 vias added
    spare_load: 0 router DRC violations
    spare_load: 0 wiring faults
    final: 0 router DRC violations

The 82,197 markers of the scratch session lie between the copied shapes of
the held wires themselves (minimum area and corner spacing of path pieces),
which the session counts but does not judge. The check of the loaded layout
reads none.

Three earlier layouts failed. In the first two, the plain OpenROAD router
left shorts at spare pins under released M2 wires (16, then 3). In the
third it reported none, but the check of the loaded layout found 48, 26 of
them shorts of tie vias over held wires, and the final stage then moved 33
released nets, a clock leaf among them. The tie nets are now routed by the
layout tool's own router, and the spare stage keeps the spares clear of
released M2 (DR-40).

Sign-off
--------

``make signoff SIGNOFF_OPTIONS=--record``::

    PASS  frozen       7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    figures: bench_plane_cycles=768 synth_cells=73384 die_area_um2=59550 core_area_um2=57430
      cell_area_um2=13636 wire_length_um=6.8019e+05 power_mw=140.48 period_ns=0.714
      setup_slack_ns=0.013692 hold_slack_ns=0.007924 timed_endpoints=68758 exceptions=14
    SIGNOFF PASS fno_tile: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` kept ports, pins, pin order, outline, placement and the clock
tree against the release 1.2 final DEF. The clock tree rule counts the 102
spare flip-flops and 20 spare clock gates as added sinks, though their
clock pins are tied low, and ``[frozen]`` excepts those 122 by name:

==============  =====
Figure          Value
==============  =====
cells_added     1,091 (989 spares, 102 tie cells)
cells_removed   0
cells_resized   0
cells_moved     0
nets_rerouted   102, the tie nets alone
==============  =====

Against run 015
---------------

====================================  ===============  ===============
Figure                                Run 015 (1.2)    Run 017 (1.3)
====================================  ===============  ===============
setup at SS, func                     +13.85 ps        +13.69 ps
hold at FF, func and shift            +7.9 ps          +7.9 ps
hold at SS                            +26.9 ps         +26.9 ps
power at TT, workload                 140.478 mW       140.481 mW
drop VDD / VSS                        1.78 / 2.29%     1.78 / 2.29%
cell area                             13,509.3 um2     13,636.5 um2
wire length                           679,190 um       680,194 um
cells (taps, fill, decap left out)    87,080           88,171
SLVT share                            21.8%            21.5%
scan chains                           982 to 1,020     982 to 1,020
====================================  ===============  ===============

No released cell or wire changed, so the paths are the same. The worst
setup path (``u_weight_stage.beat_half`` to ``wd_in[58]`` of
``u_sram_b0_m1``) lost 0.16 ps, which we take to be the coupling of new tie
wires or spare pins beside its nets in extraction. We did not trace which.
The 127 um2 of cell area and 1,004 um of wire are the spares, the ties and
their tie nets, and the 3 uW of power their leakage.
The SLVT share falls because the spares add cells and no SLVT one.

Our checks
----------

Every check of ``make signoff`` but the spare report passed (see below). With
the spare list, the floorplan
check and the scan flush leave out the 102 spare flip-flops::

    PASS spare_list: 989 spares in build/fno_tile_eco13/spare/spares.csv
    PASS scan_cover: 15751 scan flops, 0 in no chain, 102 spare flops left out
    PASS scan_balance: 16 chains of 982 to 1020 flops
    scan flush: PASS 16 chains, 15751 scan flops, 1084 cycles at 10 ns

The spare report passes with every unit inside the 25.61 um bound::

    spare report: PASS 989 spares in 51 clusters, 51 full, worst reach 21.63 um to a spare flip-flop
      and 22.30 um to a full cluster, bound 25.61 um; 36.22 um adds 31.9 ps at SS

=====================  =========  ===================  ======================
Unit                   Registers  To a spare flop, um  To a full cluster, um
=====================  =========  ===================  ======================
act_ingress            1,156      16.05                15.91
fwd_engine             3,943      21.63                22.30
mode_buffer            42         17.47                14.54
weight_stage           296        19.53                15.58
mix_ctrl               173        16.61                15.68
mix_lane 0 to 7        2,880      19.95                21.99
mixed_buffer           6          14.00                13.85
inv_engine             4,375      21.17                21.21
out_egress             2,731      19.11                18.41
apb_regs, tile_ctrl    160        18.66                19.63
top                    2          11.48                12.85
=====================  =========  ===================  ======================

It fails on the release 1.2 layout (``FAIL layout: no spare cell``) and on a
copy without cluster ``spare_x16_y10``, whose loss leaves the worst reach::

    FAIL reach: 451 registers farther than 25.61 um from a spare flip-flop, worst 40.98 um at
      u_inv_engine.u_row_fetch.entry\[4\]\[29\]$_DFF_P_ (inv_engine)

The report was first run with the pitch list of the first layout and failed
on P = 32.4 um (``FAIL pitch``), so ``make signoff`` failed on that line
alone. It passed once the report took the plan's fifth pitch.
