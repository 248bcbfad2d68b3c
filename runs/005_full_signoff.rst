Run 005: full sign-off with the drop fed at the M9 crossings
============================================================

``signoff run signoff/fno_tile.toml --record`` on the layout of run 003
(commit ``6a326c8``), with the crossings, the allowed structures and the
drop's feed points of commit ``ba34847``, 24 minutes. 27 checks passed and
one failed::

    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  slack        42 of 42 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  rtl          7 of 7 items passed
    FAIL  ir           1 of 2 items passed, 870 s
            fail drop/VSS: 3.7279 % (at most 3), 26.1 mV at u_fwd_engine.u_rowbin_b0.u_macro (6.61, 182.784)
    figures: bench_plane_cycles=768 synth_cells=73266 die_area_um2=59550 core_area_um2=57430 cell_area_um2=13417
             wire_length_um=6.7955e+05 power_mw=140.67 period_ns=0.714 setup_slack_ns=0.011586 hold_slack_ns=0.008204
    SIGNOFF FAIL fno_tile (not signed off): 27 passed; failed: ir

The run wrote ``runs/signoff.csv``. The drop is now listed in
``signoff/pending``. Run 006 repeated the full run on the same layout (its
final DEF has the same checksum) with that row and read::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN fno_tile (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults

Diagnosis
---------

Run 004 fed the drop over the whole M8 straps and read 1.95%. Fed only where
the chip's M9 straps cross (VDD at x = 20 + 40k um, VSS at x = 40 + 40k um on
each of its straps), VDD reads 2.88% at a weight-staging macro and VSS 3.73%
at the west row-bin macro. That macro sits 6.6 um from the west edge, 33 um
west of the nearest VSS feed, and draws its current through 1.6 um M8 straps
and the M5 to M7 mesh. Macro power is the Liberty's and the plan's estimates
(100 mW of the 141 mW), so the figure rests on them too.

The fix belongs in the grid: a denser M8 strap pitch or wider straps near
the macros on the west and north edges, or macros set back from the edge by
a feed pitch. Not tried in this session.
