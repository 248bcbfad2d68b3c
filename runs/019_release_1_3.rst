Run 019: release 1.3
====================

A clean clone of commit ``85ebd4d``, with an empty ``build/``, ran::

    make signoff SIGNOFF_OPTIONS=--release THREADS=4

It rebuilt release 1.0 from the RTL to GDS, applied the ECOs of releases
1.1 and 1.2, added the spares of release 1.3 and ran ``signoff run
signoff/fno_tile_eco13.toml --release`` and every check of our own on the
release 1.3 layout. It ended with status 0 after 73 minutes. The final DEFs
came out with the MD5s of the earlier runs:

=======  ======================================  ======
Release  Final DEF MD5                           Run
=======  ======================================  ======
1.0      ``d7670874303ad10951a7f0a14f0a5cbf``     011
1.1      ``a5baae73004cd4ca8884ae2f176395ce``     013
1.2      ``e69d95d785aaf1723f119be1d06d101a``     015
1.3      ``2ef1b3bfca16bd9ee06ec13e8b41530d``     017
=======  ======================================  ======

So release 1.3 is the layout of run 017, and commit ``85ebd4d`` is release
1.3. The run's lines::

    signoff: PASS check-release-layout
    signoff: PASS check-release-1.1-layout
    signoff: PASS check-release-1.2-layout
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

The sign-off compared its figures with ``runs/signoff.csv`` as committed in
``85ebd4d`` (``record``, 16 of 16), and ``frozen`` against the release 1.2
layout passed. The manifest of the hand-off folder names release 1.3 and
commit ``85ebd4d`` as clean, and lists the 989 spares.

A clean clone of ``85ebd4d`` also ran ``.ci/run`` beside the release run
and passed in 76 minutes. In it the trial's ``access_error`` run failed on
the release 1.2 RTL and the metal-only stage stopped on release 1.2 for want
of spares, as their targets require. The spare report failed on release 1.2
and on the copy without one cluster, the scan cover failed on the copy with
a flip-flop unchained, and the final netlists of all four releases were
proved equal to their RTL.
