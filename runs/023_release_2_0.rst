Run 023: release 2.0
====================

A clean clone of commit ``717cf10``, with an empty ``build/``, ran::

    make signoff SIGNOFF_OPTIONS=--release THREADS=4

It signed off release 1.3 first and then the 1.60 GHz grade, and ended with
status 0 after 132 minutes. Commit ``717cf10`` is release 2.0.

The final DEFs came out with the MD5s of their releases::

    d7670874303ad10951a7f0a14f0a5cbf  build/fno_tile/final/fno_tile.def        (release 1.0, run 011)
    a5baae73004cd4ca8884ae2f176395ce  build/fno_tile_eco/final/fno_tile.def    (release 1.1, run 013)
    e69d95d785aaf1723f119be1d06d101a  build/fno_tile_eco12/final/fno_tile.def  (release 1.2, run 015)
    2ef1b3bfca16bd9ee06ec13e8b41530d  build/fno_tile_eco13/final/fno_tile.def  (release 1.3, run 017)
    ece015c116621aa2973f0314c32d506a  build/fno_tile_1g6/final/fno_tile.def    (release 2.0, run 022)

Release 1.3::

    signoff: PASS check-release-layout
    signoff: PASS check-release-1.1-layout
    signoff: PASS check-release-1.2-layout
    signoff: PASS check-release-1.3-layout
    signoff: PASS test-eco-patch
    signoff: PASS check-floorplan
    signoff: PASS loop-report
    signoff: PASS clock-report
    signoff: PASS slvt-share
    signoff: PASS scan-flush
    signoff: PASS scan-flush-held
    signoff: PASS skew-timing
    signoff: PASS xcheck
    signoff: PASS spare-report
    signoff: PASS check-spare-except
    signoff: PASS handoff
    signoff: SIGNOFF PASS fno_tile: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade::

    signoff grade: PASS check-release-1.3-layout
    signoff grade: PASS grade-check-floorplan
    signoff grade: PASS grade-scan-flush
    signoff grade: PASS grade-scan-flush-held
    signoff grade: PASS grade-chain-balance
    signoff grade: PASS grade-clock-report
    signoff grade: PASS grade-slvt-share
    signoff grade: PASS grade-spare-report
    signoff grade: PASS grade-loop-report
    signoff grade: PASS grade-handoff
    signoff grade: SIGNOFF PASS fno_tile_1g6: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check compared each release's figures with ``runs/signoff.csv``
(16 of 16 for release 1.3, 16 of 16 for the grade)::

    figures: bench_plane_cycles=768 synth_cells=80536 die_area_um2=59550 core_area_um2=57430
      cell_area_um2=14634 wire_length_um=6.994e+05 power_mw=163.52 period_ns=0.625
      setup_slack_ns=0.006741 hold_slack_ns=0.007014 timed_endpoints=73125 exceptions=14

The manifest of the grade's hand-off names release 2.0, the 1.60 GHz grade
and commit ``717cf10`` as clean::

    manifest: 11 files in build/fno_tile_1g6/handoff/MANIFEST, release 2.0, the 1.60 GHz grade
      (clk 625 ps), commit 717cf100667cbaf3c3b484955d462916405b3258 (clean)

Release 1.3 took the first 74 minutes of the run. The grade then took 58:
its layout about 5, its sign-off 25, and its own checks and hand-off 28.

CI
--

``.ci/run`` on a clean clone of ``717cf10`` stopped in the grade's part at
``make signoff-grade-layout``::

    make[2]: *** No rule to make target '/final/fno_tile.def', needed by 'signoff-grade-layout'.  Stop.

The rule stood in ``tests/tests.mk``, which make reads before the grade's
rules set ``GRADE_BUILD``, so its prerequisites named no folder. Commit
``8be951e`` names the layout in the recipe instead, and changes nothing
that the release run reads. A clean clone of ``8be951e`` then ran
``.ci/run`` and passed in 79 minutes, with the releases and the grade side
by side and its first 60 minutes beside the release run. Its gap list, timed
with the parasitics of its own routing and slack checks of release 1.3,
gave the table of run 020 line for line.
