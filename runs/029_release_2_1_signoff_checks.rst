Run 029: release run with the restored checks
=============================================

A clean clone of commit ``733e5b9`` ran::

    make signoff SIGNOFF_OPTIONS=--release THREADS=4

It rebuilt releases 1.0 to 1.3 and checked their final DEFs against the
committed MD5s, signed off release 1.3 with its own checks, rebuilt release
2.0 and checked its final DEF, then laid out release 2.1 and signed it off
with the release bars and its own checks::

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
    signoff: SIGNOFF PASS fno_tile: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    build/fno_tile_1g6/final/fno_tile.def: OK
    signoff 2.1: PASS check-release-2.0-layout
    signoff 2.1: FAIL r21-checks, see build/fno_tile_1g6_r21/signoff_logs/r21-checks.log
    signoff 2.1: PASS equivalence-r21
    signoff 2.1: PASS r21-handoff
    signoff 2.1: SIGNOFF PASS fno_tile_1g6_r21: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 269 minutes, beside the CI run below for its first 170, and make
exited 2, on ``r21-checks`` alone.

Release 1.3's four-state check read its periods from
``constraints/release_1.2``::

    xcheck: clk period 714 ps, apb_pclk period 5000 ps

Release 1.3's sign-off found no ``../shared`` beside the clone at its start,
so its ``lock`` check was not applicable (29 passed); the link was made
before release 2.1's sign-off, whose ``lock`` passed (30 passed), and
``signoff run signoff/fno_tile_eco13.toml --only lock`` on the same clone
then passed 3 of 3.

Release 2.1 was rebuilt at the MD5 of runs 026 and 028,
``4eb98d23f4d5768bee1095938c50cd65``, and its ``record`` check passed 16 of
16. Its own checks::

      listed miss: OPEN release_2.1_utilization, 64.8% of a 57430 um2 core at the floorplan, target 63%
    release 2.1 checks: OPEN grade-check-floorplan
    release 2.1 checks: PASS grade-scan-flush
    release 2.1 checks: PASS grade-scan-flush-held
    release 2.1 checks: PASS grade-chain-balance
    release 2.1 checks: PASS grade-clock-report
    release 2.1 checks: PASS grade-slvt-share
    release 2.1 checks: PASS grade-spare-report
    release 2.1 checks: PASS grade-loop-report
    release 2.1 checks: PASS grade-xcheck
    release 2.1 checks: FAIL, open checks under the release bars

The floorplan check fails on the 63% starting utilization alone (64.8%),
which ``signoff/pending`` lists as ``release_2.1_utilization``, so it reads
open; under the release bars an open check fails ``r21-checks``. Release
2.1 is therefore not signed off. Every other check passed, the four-state
reset check at 625 ps among them.

CI
--

A clean clone of ``733e5b9`` passed ``.ci/run`` in 170 minutes beside this
run. Its new steps::

    8 passed in 1.17s                                         (make test-listed-miss)
    SIGNOFF PARTIAL fno_tile_1g6 (not signed off): 4 passed   (make signoff-grade-early)
    SIGNOFF PARTIAL fno_tile_1g6_r21 (not signed off): 4 passed   (make signoff-r21-early)
    release 2.1 checks: OPEN grade-check-floorplan
    release 2.1 checks: PASS grade-xcheck
    xcheck: FAIL clocked, 200 unknown or wrong control outputs   (make test-grade-xcheck, planted)

Its ``lock`` checks were not applicable, as the clone had no ``../shared``.
Its routing and slack groups on release 2.1 read setup +6.7 ps and hold
+5.6 ps.
