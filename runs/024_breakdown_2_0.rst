Run 024: breakdown of release 2.0
=================================

The release 2.0 layout (final DEF MD5 ``ece015c1…``, run 022) and the
folder of its sign-off were broken down with::

    make -j2 breakdown

It took 8 minutes (12 timing sessions of the flow's stages, 4 of the final
layout with the sign-off's parasitics, and the tables). Its checks held:
the classes add up to the sign-off's 94,491 placed cells, and the power
groups with the configured macro power to the sign-off's 163.516 mW::

    breakdown: 94,491 placed cells, 5,322 hold buffers (422.24 um2), 163.516 mW, 20,987 SLVT (22.21%)

``make test-breakdown`` ran on four planted copies (no power table, a
report cut short, a report without its placement section, a layout without
``route/global.odb``), and each stopped the breakdown with its own line
before any session started, for example::

    breakdown: FAIL missing sign-off power table build/breakdown/fno_tile_1g6/tests/no_power/power/instances.tsv

Findings
--------

The tables stand in ``doc/plan.rst`` (Release 2.1). In short:

- 3,911 of the 5,322 hold buffers end at a scan flip-flop's ``SI``, and
  4,865 were added on the placed tree. Those that end at a ``D`` (1,324)
  guard mostly the stream and APB input ports.
- Outside the macros the sign-off reports 49.5 mW: flip-flops 23.7 mW,
  clock network 9.6 mW, other logic 12.2 mW, repair buffers 3.6 mW, hold
  buffers 0.35 mW. An ``SDFHx4`` takes 3.81 uW against 1.30 uW for an
  ``SDFHx1``, and 932 flip-flops are above ``SDFHx1``.
- The spread between the flow's slack and the sign-off's, over the
  endpoints that the flow read within 20 ps of its worst (99th percentile):
  setup +2.3 ps on the placed tree, -3.5 ps on global routes, +1.1 ps
  routed; hold +4.7, +3.4 and +1.8 ps in functional mode, +0.6 ps routed in
  shift mode.
- The largest single differences at the routed stage are the write data
  into the weight SRAMs, which the flow read up to 9.0 ps better than the
  sign-off. In release 2.0 they had about 50 ps of slack.
- The router's own timer and openroad read the same routed layout and
  parasitics a little differently: hold a median 1.6 ps apart. The
  breakdown times the routed stages with both.

Not checked: one sign-off figure was not reproduced by the breakdown's own
session, hold in shift mode at FF (+6.6 ps against the sign-off's +7.0 ps at
the same port path). The cause was not found.
