Run 016: release 1.2
====================

A clean clone of commit ``9089207``, with an empty ``build/``, ran::

    make signoff SIGNOFF_OPTIONS=--release THREADS=4

It rebuilt release 1.0 from the RTL to GDS, whose final DEF came out with the
MD5 of run 011 (``d7670874303ad10951a7f0a14f0a5cbf``), applied the release
1.1 ECO, whose final DEF came out with the MD5 of run 013
(``a5baae73004cd4ca8884ae2f176395ce``), synthesized the release 1.2 RTL,
applied the release 1.2 ECO and ran ``signoff run signoff/fno_tile_eco12.toml
--release`` and every check of our own on the release 1.2 layout. It ended
with status 0 after 73 minutes. The release 1.2 final DEF came out with the
MD5 of run 015 (``e69d95d785aaf1723f119be1d06d101a``), so release 1.2 is the
layout of run 015, and commit ``9089207`` is release 1.2.

The run's lines::

    signoff: PASS check-release-layout
    signoff: PASS check-release-1.1-layout
    signoff: PASS test-eco-patch
    signoff: PASS check-floorplan
    signoff: PASS loop-report
    signoff: PASS clock-report
    signoff: PASS slvt-share
    signoff: PASS scan-flush
    signoff: PASS scan-flush-held
    signoff: PASS skew-timing
    signoff: PASS xcheck
    signoff: PASS handoff
    signoff: SIGNOFF PASS fno_tile: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off compared its figures with ``runs/signoff.csv`` as committed in
``9089207`` (``record``, 16 of 16), and ``frozen`` against the release 1.1
layout passed. The manifest of the hand-off folder names release 1.2 and
commit ``9089207`` as clean.

A clean clone of ``9089207`` also ran ``.ci/run`` beside the release run and
passed in 52 minutes. In it the ``test_clock`` run failed on the release 1.1
RTL and the flush with ``apb_pclk`` held low failed on chains 3 and 4 of the
release 1.1 layout, as their targets require, and both passed on release 1.2.
