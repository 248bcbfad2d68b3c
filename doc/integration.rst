Integration notes
=================

``fno_tile`` is handed to chip integration as a hard block. ``make views``
writes every view under ``build/fno_tile/views/`` from the final layout and
checks them against each other. The figures below come from run 009 in
``runs/`` (commit ``06776f9``).

Views
-----

=====================  ==========================================================
File                   Content
=====================  ==========================================================
``fno_tile.gds``       the merged layout; the SRAMs are black boxes by name
``fno_tile.lef``       abstract, 288.684 x 206.280 um, every layer in use blocked
``fno_tile.v``         netlist without taps, end caps, decaps and fillers
``fno_tile.spef``      parasitics of every signal net, from the kit's rules
``fno_tile_slow.lib``  timing model at SS (0.63 V, 100 C)
``fno_tile_fast.lib``  timing model at FF
``fno_tile_func.sdc``  functional constraints, port budgets resolved at SS
``fno_tile_shift.sdc``  scan shift constraints
=====================  ==========================================================

The SRAM macros (fakeram7_256x256, fakeram7_256x32, fakeram7_128x64) have
no layout in the kit, so the chip's GDS merge must supply theirs. The
timing models leave out path exceptions with ``-through`` or ``-to``, which
makes them tighter than the block, and they were written from the
functional constraints without driving cells.

Pins and layers
---------------

- The four streams are on the south edge on M5, in the order that
  :doc:`plan` gives. APB, ``busy``, both clocks, both resets, the test
  inputs and the scan ports are on the west edge on M4.
- Signal routing inside the block uses M2 to M7. M8 carries only the supply
  pins, and M9 is free for the chip.

Pins
----

Every signal pin has a fixed place, shared by all 16 tiles, so that the
stream router abuts the same pins in each. The table gives each pin's edge,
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
VDD and 2.29% on VSS at 140.7 mW, of which 100.1 mW is macro power from
the macros' Liberty and the specification's estimates. The chip's own drop
adds to these, so a chip grid with other crossing points must be checked
again.

Clocks and timing
-----------------

- ``clk`` runs at 714 ps, ``apb_pclk`` at 5 ns, asynchronous to each other.
  Both enter on the west edge. The register tree's insertion delay is
  343 ps at SS and 206 ps at FF, with 20 ps of skew, and the SRAMs' clock
  leads the registers by 55 ps at FF.
- The stream ports have 286 ps of the core period outside the block, and
  the APB ports 2.5 ns of the APB period, both measured from the mean clock
  arrival at the block's port registers. The budgets hold when the top's
  registers on these paths are clocked together with the block's, so the
  top's tree has to be balanced to the block's insertion delay.
- Setup slack inside the block is +10.9 ps at SS and hold slack +7.2 ps at
  FF after sign-off, both modes. The hold margin is small, so flat timing at
  the top with the block's SPEF should confirm it.

Resets and test
---------------

- Each reset asserts asynchronously and releases through a two-stage
  synchronizer; :doc:`interface` gives the minimum lengths.
- ``scan_en`` shifts 16 chains of 982 to 983 flip-flops from
  ``scan_in[15:0]`` to ``scan_out[15:0]``. ``test_mode`` takes both resets
  straight from their pins and opens every clock gate. Shift is timed at
  10 ns on both clocks. Each chain starts with its ``apb_pclk`` flip-flops,
  followed by a lockup latch where it passes to ``clk``. The chains invert
  at every stage, because the kit's scan flip-flop has only an inverted
  output. The scan shift simulation (``make scan-flush``) traces each chain
  in the layout and flushes it.
- The kit has no antenna rules, so nets that cross the block's edge have
  not been checked for antennas.
