Integration notes
=================

``fno_tile`` is handed to chip integration as a hard block. ``make handoff``
writes the views, the loop report at both corners and a manifest of their
checksums, release and commit into ``build/fno_tile_eco13/handoff/``, and
checks the views against each other. ``make signoff`` rebuilds the block
from its RTL, applies the ECOs of releases 1.1, 1.2 and 1.3 and signs it
off. The figures below come from the release 1.2 layout of run 015 in
``runs/``, and where release 1.3 changed them, from run 017.

Figures marked as estimates rest on the SRAM models: the macros' views are
abstract and typical only, and their power is the specification's estimate.
That covers the slack of every path that starts or ends at an SRAM pin, the
SRAM clock lead, the power and the static drop.

Views
-----

=========================  ==========================================================
File                       Content
=========================  ==========================================================
``fno_tile.gds``           the merged layout; the SRAMs are black boxes by name
``fno_tile.lef``           abstract, 288.684 x 206.280 um, every layer in use blocked
``fno_tile.v``             netlist without taps, end caps, decaps and fillers
``fno_tile.spef``          parasitics of every signal net, from the kit's rules
``fno_tile_slow.lib``      timing model at SS (0.63 V, 100 C)
``fno_tile_fast.lib``      timing model at FF
``fno_tile_func.sdc``      functional constraints, port budgets resolved at SS
``fno_tile_shift.sdc``     scan shift constraints
``fno_tile_loop_*.rpt``    accumulate loop, broadcast and stall paths of every lane,
                           setup at SS and hold at FF
``fno_tile_spares.csv``    spare cells: name, cell, kind, cluster and place
``MANIFEST``               checksum and content of each file, the commit, and
                           every spare with its cell and place
=========================  ==========================================================

The SRAM macros (fakeram7_256x256, fakeram7_256x32, fakeram7_128x64) have
no layout in the kit. They stand in the GDS as empty cells of their own
name, so the chip's GDS merge must supply theirs, and the sign-off's DRC and
LVS took them as their LEF pins. The timing models leave out path exceptions
with ``-through`` or ``-to``, which makes them tighter than the block, and
they were written from the functional constraints without driving cells,
each corner in a session of its own. Every port is registered beside its
pins, so no arc of the models passes through an SRAM.

Pins
----

Every signal pin has a fixed place, shared by all 16 tiles, so that the
stream router abuts the same pins in each. The streams run west to east in
the order that :doc:`plan` gives. Signal routing inside the block uses M2
to M7. M8 carries only the supply pins, and M9 is free for the chip. The table gives each pin's edge,
layer and centre in um from the die's origin. The streams are on the south
edge on M5 and every other signal pin is on the west edge on M4, each a
0.024 x 0.084 um rectangle that touches the die edge with its short side.
The floorplan stage places every pin from this table, and the floorplan
check (``make check-floorplan``) fails on a placed pin whose edge or layer
differs from its row or whose centre is more than 1 nm away, and on a port
without a row or a row without a port.

.. csv-table:: Signal pins
   :file: ../flow/pins.csv
   :header-rows: 1

Power
-----

The supply pins are horizontal M8 straps, 2 um wide, across the whole
core. VSS straps lie at y = 5.96 + 10k um and VDD straps at
y = 10.96 + 10k um (centres, from the die's origin), so each rail has one
every 10 um. We assumed chip M9 straps crossing them every 40 um for each
rail, VDD at x = 20 + 40k um and VSS at x = 40 + 40k um, and fed the drop
analysis only at those crossings. With them the static drop is 1.78% on
VDD and 2.29% on VSS at 140.5 mW, both estimates, since the macro power
comes from the macros' Liberty and the specification's figures (3.5 mW a
256x256 macro, 1.2 mW a smaller one). The limit of 3% a rail is the block's
share; the chip's own drop adds to it, so a chip grid with other crossing
points must be checked again.

Clocks and timing
-----------------

- ``clk`` runs at 714 ps and ``apb_pclk`` at 5 ns, asynchronous to each
  other in the functional mode. Both enter on the west edge. The register
  tree's insertion delay is 361.2 ps at SS and 219.1 ps at FF, with 20.4 ps
  and 16.4 ps of skew (``make clock-report``, run 015). The SRAMs' clock
  leads the registers by 55.7 ps at FF and 101.9 ps at SS (estimates).
- The ``apb_pclk`` pin drives the test clock select (``u_apb_clock_select``)
  and the select the APB tree. In the functional mode the select passes
  ``apb_pclk`` through two NAND stages, which release 1.1 did not have.
  The mean clock arrival at the APB registers moved from 169.2 to 183.1 ps
  at FF and from 286.1 to 312.8 ps at SS. The APB port budgets, 2.5 ns of
  the 5 ns period, count from that mean arrival and keep their size, so the
  chip's ``apb_pclk`` tree must be balanced to the release 1.2 views, 13.9
  to 26.7 ps later than to release 1.1's. The
  ``clk`` pin carries one more gate load, which put the register tree's
  insertion 9.0 ps later at SS and 4.2 ps at FF than in release 1.1.
- The stream ports have 286 ps of the core period outside the block, and
  the APB ports 2.5 ns of the APB period, both measured from the mean clock
  arrival at the block's port registers. The budgets hold when the chip's
  registers on these paths are clocked together with the block's, so the
  chip's trees have to be balanced to the block's insertion delay, each
  clock to its own. Every other port, the scan ports included, has 40% of
  its clock's period outside.
- Setup slack inside the block is +13.9 ps at SS and hold slack +7.9 ps at
  FF after sign-off, in both modes (run 015). Paths that touch an SRAM pin
  are estimates. The hold margin is small, so flat timing at the chip level
  with the block's SPEF should confirm it.
- The loop report and the path report time the layout as the sign-off does,
  with the kit's libraries, the same constraints and derates, and wires
  extracted with the kit's rules and the platform's via resistances, read
  before the constraints so that the port budgets refer to the same register
  near the mean clock arrival. On the layout of run 011 every functional
  setup and hold endpoint had the sign-off's slack at SS and FF. In shift mode the reports leave the
  registers behind clock gates untimed, and only the sign-off times them.
- The hand-off SPEF carries the via resistances from release 1.1 on.
  Release 1.0's had none, which made its wires a few ps fast.

Resets
------

- Each reset asserts asynchronously and releases through a two-stage
  synchronizer. ``rst_n`` clears the core and ``apb_presetn`` the APB
  registers; :doc:`interface` gives what each does alone.
- ``rst_n`` must stay low for at least 6 ``apb_pclk`` and 16 ``clk``
  cycles, and so must ``apb_presetn``. Both clocks must run during a reset
  that is to clear a start in flight. The stream ports' ready and valid
  outputs and ``apb_pready`` are gated low by the reset of their domain as
  soon as it asserts, even with the clock stopped.

Scan
----

- ``scan_en`` shifts 16 chains of 982 to 1,020 flip-flops from
  ``scan_in[15:0]`` to ``scan_out[15:0]``; chain 4 holds the 38 flip-flops
  that release 1.1 added. The chains invert at every stage, because the
  kit's scan flip-flop has only an inverted output. Chains 3 and 4 start
  with the APB flip-flops and pass to the core's through a lockup latch
  each. ``make scan-flush`` traces every chain in the layout and flushes
  it, and ``make scan-flush-held`` flushes it with ``apb_pclk`` held low.
- ``test_mode`` takes both resets straight from their pins, opens every
  clock gate and clocks the APB registers from ``clk``. The tester holds it
  high with ``scan_en`` during shift, and changes it only while ``clk`` and
  ``apb_pclk`` are both low or while ``apb_presetn`` is asserted, because
  the select is plain logic.
- Shift needs ``clk`` alone, at 10 ns. ``apb_pclk`` reaches no register in
  test mode, and the tester may hold it or run it. ``scan_in`` changes with
  the ``clk`` edge or later. The ``shift`` constraints time every register
  on ``clk``, and the sign-off's worst shift-mode hold is +7.9 ps at FF
  (run 015).
- In test mode the APB pins are sampled and driven by ``clk``: the APB
  inputs and outputs have the budgets of every other port, 40% of the shift
  period from the mean ``clk`` arrival. The chip's test access to the APB
  registers must then run on ``clk``.
- Inside the block the APB registers are clocked 28.0 ps ahead of the
  ``clk`` registers at FF in test mode. The paths out of them have at least
  54.7 ps of hold and the paths into them 22.8 ps (33.4, 153.0 and 41.8 ps
  at SS, ``make clock-report``, run 015).

Release 1.1
-----------

Release 1.1 changes what the block does with a register write after a
start, and nothing at its edge:

- Ports, pins, pin order, outline, power grid and macros are release 1.0's,
  and the sign-off's ``frozen`` check held the layout to the release 1.0
  final DEF: 422 cells added, none removed, resized or moved (run 013).
- Software: a start runs with ``BATCHES`` and the shift registers as they
  stood when the start was accepted, and a later write takes effect at the
  next start (:doc:`interface`). Software that wrote the registers only
  while the tile was idle sees no change.
- The timing views change, and the chip must time with the new ones. The
  ``apb_pclk`` leaves 1 to 4 and 6 carry 38 more sinks, the worst hold is
  now +7.5 ps on an APB input, and the SPEF now has the via resistances.
- Scan chain 4 is 38 flip-flops longer, 1,020 against 982 to 983, which the
  tester's patterns must follow.
- The hand-off folder, ``build/fno_tile_eco/handoff/``, names release 1.1 in
  its manifest.

Release 1.2
-----------

Release 1.2 changes only how the APB registers are clocked in test mode:

- Ports, pins, pin order, outline, power grid and macros are release 1.1's,
  and the sign-off's ``frozen`` check held the layout to the release 1.1
  final DEF: 31 cells added, none removed, resized or moved (run 015).
- Test: the window of release 1.1, ``apb_pclk`` between 40 ps before and
  17 ps after ``clk`` at the pin, is gone. The tester and the chip's test
  clock trees need ``clk`` alone in shift, and the APB pins follow ``clk``
  in test mode.
- Functional mode: ``apb_pclk`` now passes the select's two NAND stages.
  The timing views change, and the chip must time and balance with the new
  ones. The functional bound of the scan inputs into the APB flip-flops is
  one core period beyond their input delay.
- The hand-off folder, ``build/fno_tile_eco12/handoff/``, names release 1.2
  in its manifest.

Release 1.3
-----------

Release 1.3 adds spare cells and changes nothing at the block's edge:

- Ports, pins, pin order, outline, power grid, macros, clock trees and
  every released cell and wire are release 1.2's. The sign-off's ``frozen``
  check held the layout to the release 1.2 final DEF: 1,091 cells added,
  none removed, resized or moved, and only the 102 new tie nets routed
  (run 017).
- The 989 spares stand in 51 clusters, each with its own tie cells. Their
  inputs are tied and their outputs open, and none is on a scan chain or a
  clock tree, so the chains keep their lengths (982 to 1,020).
- The timing views are written again from the release 1.3 layout. Worst
  setup is 0.16 ps lower and hold is unchanged. The SPEF has the tie nets.
- A later fix inside the block can use the spares by metal and via changes
  alone (``doc/plan.rst``, Release 1.3). Such a fix changes the block's
  netlist, views and perhaps a chain's length, and comes as a new release.
- The hand-off folder, ``build/fno_tile_eco13/handoff/``, holds the spare
  list, and its manifest names release 1.3 and lists every spare.

Release 2.0, 1.60 GHz
---------------------

Release 2.0 is the 1.60 GHz grade, a new layout that takes the place of
release 1.3 in the tile array:

- Ports, pin shapes, pin order and outline are release 1.3's, which the
  sign-off's ``frozen`` check holds (run 022). The macros stand in the same
  places, and the supply straps and their feed points are the same.
- ``clk`` runs at 625 ps in ``func``. The streams and ``busy`` keep 286 ps
  outside, the APB ports 2.5 ns, and the other ports 40% of the period,
  250 ps. The crossings are bounded to 625 ps, the scan inputs into the APB
  flip-flops to 250 + 625 ps and ``rst_n`` to 250 + 2 x 625 ps
  (``constraints/release_2.0``). The shift mode is release 1.2's.
- The register clock arrives 348.4 ps after the pin at SS and 211.5 ps at
  FF, with 36.8 and 26.2 ps of skew. In shift mode the APB registers take
  ``clk`` from a net of the register tree through the select, 11.6 ps ahead
  of the ``clk`` registers at FF.
- Its macro power is the specification's scaled to the access rate, 4.0 mW
  a 256x256 macro and 1.372 mW a smaller one. Power is 163.5 mW at TT on the
  workload and the drop 2.03% on VDD and 2.67% on VSS (estimates, run 022).
- The scan chains hold 1,052 or 1,053 flip-flops each, against 982 to
  1,020 in release 1.3, so a tester's pattern set for release 1.3 does not
  fit.
- ``make grade-handoff`` writes its views, loop report and spare list into
  ``build/fno_tile_1g6/handoff/``, with a manifest naming release 2.0 and
  1.60 GHz.

Release 2.1, 1.60 GHz
---------------------

Release 2.1 takes the place of release 2.0 with the same ports, pin shapes,
pin order and outline, which the sign-off's ``frozen`` check holds against
the release 2.0 final DEF (run 026). Its constraints, macro places, supply
straps and feed points are release 2.0's.

- The register clock arrives 348.5 ps after the pin at SS and 210.8 ps at
  FF, with 37.2 and 25.2 ps of skew (``make r21-checks``, clock report). In
  shift mode the APB registers lead the ``clk`` registers by 12.1 ps at FF.
  The SRAM lead is 56.2 ps at FF (an estimate).
- Power is 162.56 mW at TT on the workload and the drop 2.03% on VDD and
  2.66% on VSS (estimates, run 026).
- The chains were stitched again on the clock tree and hold 1,033 to 1,076
  flip-flops each, in an order of their own, so a tester's pattern set for
  release 2.0 does not fit.
- ``make r21-handoff`` writes its views, loop report and spare list into
  ``build/fno_tile_1g6_r21/handoff/``, with a manifest naming release 2.1
  and 1.60 GHz. The spare cells are release 2.0's, at the same places.

Not checked
-----------

- Antennas: the kit has no antenna rules, so the nets that cross the
  block's edge were not checked for antennas, and the chip must check them
  with the nets outside.
- The SRAMs' own layout, DRC and timing: the kit has only their abstract
  views.
- Dynamic drop and electromigration: the sign-off's drop analysis is
  static, and the kit gives no current limits.
- Timing in the chip's context: the block was timed alone, against the
  port budgets above. Flat timing at the chip level was not run here.
- Scan capture: only shift is timed and simulated. No capture mode is
  constrained, and no ATPG was run.
