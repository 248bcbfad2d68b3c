Run 012: release 1.0
====================

A clean clone of commit ``72d1cb2``, with an empty ``build/``, ran::

    make signoff SIGNOFF_OPTIONS=--release THREADS=4

It rebuilt the tile from the RTL to GDS, ECO passes included, ran
``signoff run signoff/fno_tile.toml --release`` and then every check of
our own on the final layout, and ended with status 0 after 42 minutes. The
final DEF came out with the MD5 of run 011
(``d7670874303ad10951a7f0a14f0a5cbf``), so the release is the layout of run
011. Commit ``72d1cb2`` is release 1.0.

The run's lines::

    signoff: PASS check-floorplan
    signoff: PASS loop-report
    signoff: PASS clock-report
    signoff: PASS slvt-share
    signoff: PASS scan-flush
    signoff: PASS xcheck
    signoff: PASS handoff
    signoff: SIGNOFF PASS fno_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run compared the figures with ``runs/signoff.csv``, which run
011 wrote::

    PASS  slack        42 of 42 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    figures: bench_plane_cycles=768 synth_cells=73266 die_area_um2=59550 core_area_um2=57430
      cell_area_um2=13464 wire_length_um=6.7758e+05 power_mw=140.46 period_ns=0.714
      setup_slack_ns=0.00889 hold_slack_ns=0.007924 timed_endpoints=68606 exceptions=13

The checks of our own gave the figures of run 011: loop report at SS (add
+98.1 ps, broadcast +20.9 ps) and FF (+37.3 ps worst), clock skew 19.3 and
16.2 ps at SS and FF, SLVT 21.92%, scan flush through 16 chains, the
four-state reset check on the routed netlist, and the views check (median
ratio 1.72). The manifest of the hand-off folder names commit ``72d1cb2``
as clean.

The recipe of ``make signoff`` in that commit meant to run the sign-off
command beside the checks, but only its status line went to the
background, so the command ran first and the checks after it. Commit
``e257250`` writes that order out and changes nothing that is checked.

A clean clone of the same commit also ran ``.ci/run`` and passed, in 24
minutes beside the release run.
