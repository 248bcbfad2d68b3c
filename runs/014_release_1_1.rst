Run 014: release 1.1
====================

A clean clone of commit ``3db46ec``, with an empty ``build/``, ran::

    make signoff SIGNOFF_OPTIONS=--release THREADS=4

It rebuilt release 1.0 from the RTL to GDS, whose final DEF came out with the
MD5 of run 011 (``d7670874303ad10951a7f0a14f0a5cbf``), synthesized the
patched RTL, checked the committed netlist patch against a new generation,
applied the ECO and ran ``signoff run signoff/fno_tile_eco.toml --release``
and every check of our own on the ECO'd layout. It ended with status 0 after
50 minutes. The ECO'd final DEF came out with the MD5 of run 013
(``a5baae73004cd4ca8884ae2f176395ce``), so release 1.1 is the layout of run
013, and commit ``3db46ec`` is release 1.1.

The run's lines::

    signoff: PASS check-release-layout
    signoff: PASS test-eco-patch
    signoff: PASS check-floorplan
    signoff: PASS loop-report
    signoff: PASS clock-report
    signoff: PASS slvt-share
    signoff: PASS scan-flush
    signoff: PASS xcheck
    signoff: PASS handoff
    signoff: SIGNOFF PASS fno_tile: 30 passed; not applicable: antenna, rebuilt, levels, faults

The sign-off compared its figures with ``runs/signoff.csv``, which run 013
wrote (``record``, 16 of 16), and ``frozen`` gave the figures of run 013: 422
cells added, none removed, resized or moved, 496 nets rerouted. The
manifest of the hand-off folder names release 1.1 and commit ``3db46ec`` as
clean.

An earlier clean clone, of ``7cf217c``, failed ``size``, ``equiv`` and
``gatesim``: ``make signoff`` built the layout from the committed patch and
never synthesized the patched RTL, which the sign-off reads. Commit
``3db46ec`` makes ``make signoff`` build it and check the patch against it.

A clean clone of ``3db46ec`` also ran ``.ci/run`` beside the release run and
passed in 31 minutes.
