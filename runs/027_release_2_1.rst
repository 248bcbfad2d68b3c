Run 027: release 2.1
====================

A clean clone of commit ``acde047`` ran::

    make signoff SIGNOFF_OPTIONS=--release THREADS=4

It rebuilt releases 1.0 to 1.3 and checked their final DEFs against the
committed MD5s, signed off release 1.3 with its own checks, rebuilt release
2.0 and checked its final DEF (``eco/release_2.0_final_def.md5``), then laid
out release 2.1 and signed it off with the release bars and its own checks::

    build/fno_tile/final/fno_tile.def: OK
    build/fno_tile_eco/final/fno_tile.def: OK
    build/fno_tile_eco12/final/fno_tile.def: OK
    build/fno_tile_eco13/final/fno_tile.def: OK
    signoff: SIGNOFF PASS fno_tile: 30 passed; not applicable: antenna, rebuilt, levels, faults
    build/fno_tile_1g6/final/fno_tile.def: OK
    SIGNOFF PASS fno_tile_1g6_r21: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff 2.1: PASS check-release-2.0-layout
    signoff 2.1: PASS r21-checks
    signoff 2.1: PASS equivalence-r21
    signoff 2.1: PASS r21-handoff

It took 161 minutes, and make exited 0.

Release 1.3's 16 own checks passed. The rebuilt release 2.1 final DEF has
the MD5 of run 026, ``4eb98d23f4d5768bee1095938c50cd65``, so its ``record``
check compared the same figures (16 of 16). The ``signoff/pending`` rows of
release 2.1's two missed targets name no check of a configuration, and the
release bars took them.

CI
--

A clean clone of commit ``57c4323``, which has the same code and layout
scripts as ``acde047`` (the later commit adds the recorded row), passed
``.ci/run`` in 113 minutes beside the sign-off of run 026 and this run. Its
release 2.1 layout came out at the same final DEF MD5, and its routing and
slack groups on release 2.1 read setup +6.7 ps and hold +5.6 ps.
