Tuberose-FNO tile plan
======================

``fno_tile`` is the spectral-layer tile of a surrogate inference accelerator.
One tile takes batches of 32 input planes of 32 x 32 INT8 pixels, transforms
each plane to 128 complex modes, mixes the modes across channels with complex
INT8 weights, transforms the 32 mixed planes back, adds a residual and returns
32 INT8 planes. It is hardened flat on ASAP7 at 1.40 GHz as one level with 16
SRAM macros. The ports and registers are specified in :doc:`interface`, and
every rounding point in :doc:`numerics`.

Data flow
---------

Data moves west to east through four stages that overlap by batch. While the
forward engine transforms batch b+1, the lanes mix batch b and the inverse
engine returns batch b-1.

============== =================================================================
Unit           Job
============== =================================================================
act_ingress    activation port; gathers two rows (8 beats) into a ping-pong
               row-pair buffer of flip-flops
fwd_engine     one FFT core; row pass on two real rows packed as one complex row,
               split into both rows' bins 0 to 7; column pass on those bins,
               keeping wavenumbers -8 to 7
mode_buffer    4 x 256x256, ping-pong by batch; gather of one input channel's
               mode a cycle into the broadcast register
weight_stage   weight port; 4 x 128x64 staging banks; raises the stall
mix_ctrl       issue counter (group, mode, channel); valid and first bits
mix_lane       one per output channel of a group; complex multiply, exact
               32-bit accumulate, shift, round and saturate to 16 bits
mixed_buffer   4 x 256x256, ping-pong by batch
inv_engine     one FFT core run inverse; column pass with zero padding, corner
               turn in 2 x 256x32, row pass that rebuilds two real rows
out_egress     residual and result ports; adds the residual, saturates to INT8
apb_regs       registers in the ``apb_pclk`` domain
tile_ctrl      start, run sequencing and ``busy`` in the ``clk`` domain
============== =================================================================

The SRAMs, clock gates and synchronizers sit behind the wrappers
``sram_256x256``, ``sram_256x32``, ``sram_128x64``, ``clock_gate``,
``sync_2ff`` and ``reset_sync``. Both engines use one module, ``fft_core``.

Schedule and throughput
-----------------------

The FFT core is a radix-2 single-path delay-feedback pipeline. It takes one
complex sample a cycle, so a 32-point transform occupies it for 32 cycles.
A plane needs 16 row transforms (two real rows each) and 8 column transforms
(bins 0 to 7), so each engine spends

.. math:: (16 + 8) \times 32 = 768 \text{ cycles a plane.}

The forward engine interleaves rows of plane p with columns of plane p-1 in
the slot order R R C, and the inverse engine columns of plane o with rows of
plane o-1 in the order C R R. A transform starts only when its whole input is
present and room for its whole output is reserved, so neither engine stalls
inside a transform. The slot order is a preference. When the next slot in the
order cannot start and the other kind can, the engine starts the other kind.
This keeps the engine busy at a batch boundary where the next batch's input
is not offered yet, for example when software sends batch b+1 only after it
has received batch b.

The lanes mix one group of ``LANES`` output channels at a time. For each mode
m (128) and input channel c (32), in that order, the gather broadcasts
``X[c][m]`` and each lane adds ``X[c][m] W[o][c][m]`` to its accumulator. A
group takes 128 x 32 = 4,096 issue cycles and a batch 32/``LANES`` groups.

============  =====================  =====================  ============
``LANES``     mixer cycles a batch   engine cycles a batch  plane rate
============  =====================  =====================  ============
8             16,384                 24,576                 768
4             32,768                 24,576                 1,024
2             65,536                 24,576                 2,048
============  =====================  =====================  ============

At 8 lanes the engines set the rate. At 4 lanes or fewer the mixer sets it at
4,096/``LANES`` cycles a plane.

Memories
--------

============================  ===============================  ================  ===========================
Macros                        Use                              Word              Address
============================  ===============================  ================  ===========================
2 x fakeram7_256x32           forward row bins, a plane a      one complex bin   row x 8 + bin
                              bank
4 x fakeram7_256x256          modes of 32 input planes, two    8 modes of one    channel x 16 + mode / 8
                              macros a bank                    channel
4 x fakeram7_128x64           weight staging, two macros a     issue cycles of   word within a 128-word bank
                              bank                             all lanes
4 x fakeram7_256x256          mixed modes of 32 output         mode(s) of a      group x 128/P + mode / P
                              planes, two macros a bank        group's channels
2 x fakeram7_256x32           inverse corner turn, a plane a   one complex       column x 32 + row
                              bank                             value
============================  ===============================  ================  ===========================

A complex value is stored with the real part in the lower half. In a
256-bit word, slot ``i`` is bits ``32i+31`` to ``32i``. The ninth address bit
of a 512-word bank picks the macro.

- A mode word holds modes ``8w`` to ``8w+7`` of one channel, mode ``m`` in
  slot ``m mod 8``.
- A mixed word holds ``P = 8/LANES`` consecutive modes of the ``LANES``
  channels of one group: lane ``l`` of mode ``m`` is in slot
  ``(m mod P) LANES + l``. A batch is 512 words at every lane count, and every
  write fills a whole word, because the macros have no write mask.
- A weight bank is 128 words of 128 bits (two 64-bit macros). A 256-bit beat
  is written as two words on two cycles. At 8 lanes a word is one issue cycle,
  and the stream can deliver one beat every two cycles, which is the lanes'
  rate. At fewer lanes a word packs 8/``LANES`` issue cycles.

Each bank is owned by one writer or one reader at a time. A full flag, set by
the writer after its last word and cleared by the reader after its last read,
hands it over. The mixer looks at the next weight bank's flag ahead of the
boundary, so a handover between full banks costs no cycle.

Mixing pipeline and the accumulate loop
---------------------------------------

=====  ===================================================================
Stage  Work
=====  ===================================================================
I0     issue counter (group, mode, channel); a bubble when the weight bank
       for this cycle is not full
I1     mode and weight SRAM reads
G      8:1 select beside each mode macro, 2:1 between the bank's two macros,
       into the broadcast register; weights into each lane's register
B      broadcast register to every lane; partial products of the four
       16 x 8 multiplies
P      real and imaginary product sums, 25 bits
A      ``acc <= first ? prod : acc + prod`` when valid, hold when not
R      after channel 31: shift, round half-to-even, saturate to 16 bits,
       pack into a mixed-buffer word
=====  ===================================================================

A stall does not freeze the pipeline. I0 stops issuing and a bubble travels
with the data, so no SRAM read is ever held. The valid and first bits that
reach stage A are registered once and drive every lane directly. The add, the
first-channel clear and the hold stay in one cycle, with no interleaving,
retiming or timing exception. The loop is a flip-flop, a 32-bit adder and two
2:1 selects, about 350 ps at the slow corner against 693 ps.

Clocks, resets and crossings
----------------------------

- ``clk`` is the only clock of the datapath. Lane and buffer registers are
  gated through ``clock_gate`` (an ICG cell) by their valid or write enable.
  In scan shift and in test mode the gates are held open.
- The APB registers run on ``apb_pclk``. ``apb_prdata``, ``apb_pready`` and
  ``apb_pslverr`` come straight from flip-flops, because 2.5 ns of input
  delay and 2.5 ns of output delay leave nothing for logic in the 5 ns period.
- A start crosses to ``clk`` as a four-phase request and acknowledge through
  two-flop synchronizers. The shift registers and the batch count are held
  data. The accepted start copies them into the held settings (``held_*`` in
  ``apb_regs``), and the core copies the held settings when it takes the
  request. No start is accepted again until that handshake has ended, so the
  held settings stand still from the request's rise to the core's copy,
  whatever software writes meanwhile.
- The core takes a request only after it has seen the synchronized request
  low since its own reset. A request that is already high when the core leaves
  reset is acknowledged without a run and reported as dropped.
- The APB side keeps a start-pending bit, set by an accepted start and cleared
  when the synchronized ``busy`` has been seen high or a drop is reported. It
  is also cleared, and the start reported as dropped, when the synchronized
  core-ready bit is low while the request and the acknowledge are both low.
  Without that rule, a core reset just after the core took a start can leave
  pending set for good when the acknowledge and ``busy`` resolve on different
  APB edges.
- Each reset asserts asynchronously and releases through its own
  ``reset_sync``. Functional flip-flops have synchronous resets, because the
  ASAP7 scan flip-flops have none. ``act_tready``, ``wgt_tready``,
  ``res_tready``, ``out_tvalid`` and ``apb_pready`` are gated beside their
  ports by the asynchronously asserted reset of their domain, so no port
  takes a transfer while the logic behind it is in reset, even with its clock
  stopped.

Timing budget at the slow corner
--------------------------------

The slow corner is SS, 0.63 V, 100 C with 5% derating on cells and wires, and
10% on the SRAM macros, whose views are typical only.

==========================  ==========================================================
Path                        Budget
==========================  ==========================================================
core period                 714 - 21 ps uncertainty = 693 ps
SRAM read to register       240 ps clock-to-output (218 ps and 10% derate), then
                            the select and the wire; the early SRAM clock adds its lead
accumulate loop             flip-flop, 32-bit add, clear and hold selects, about 350 ps
stream ports                286 ps outside, so each stream is registered beside its pins
APB ports                   2.5 ns outside in a 5 ns period, so every APB path starts
                            or ends at a flip-flop
into the SRAMs              693 - 80 ps lead - 55 ps macro setup = 558 ps
==========================  ==========================================================

The scan ports carry no functional data. In the functional mode
``scan_en`` is 0, and the scan inputs of the flip-flops that ``scan_in``
reaches are not selected. The specification budgets the streams and the APB
ports only, and its rule for every other port, 40% of the period outside,
gives ``scan_in`` and ``scan_out`` 286 ps of the core period in the
functional mode as well. That is tighter than a scan port needs, since its
timing matters only in the ``shift`` mode, at 10 ns. We keep it because the
rule covers every port, and it is met. It is the block's worst setup path
(``scan_in[3]`` to the head of a chain in the APB registers, run 011 in
``runs/``), and it is why a chain head in the APB registers takes no hold
delay (see Test).

The SRAM clock pins are taken off the tree builder and hung on a branch that
arrives at least 45 ps ahead of the register clock at the fast corner, which
is about 80 ps at the slow one. The lead is built from buffer delay and
shrinks at FF, so it is set for FF. The macros' 50 ps hold is then met
without thousands of delay buffers, and the read paths gain the lead.

Floorplan
---------

The macros take 25,193 um2: eight 256x256 macros of 33.25 x 84 um, four
256x32 macros of 8.36 x 42 um and four 128x64 macros of 16.72 x 21.6 um. The
die is 288.684 x 206.280 um, 1.4:1 with the long side south, at 63% starting
utilization (standard cells and macros over the core area). Its derivation
is given under Frozen outline below.

- The forward engine, its row-pair buffer and its row-bin macros take the
  west strip. The mode buffer is a 2 x 2 block east of it. The lanes and the
  weight-staging macros sit in a central column. The mixed buffer is a 2 x 2
  block east of the lanes, and the inverse engine, its corner-turn macros and
  the output stage take the east strip.
- The 256x256 macros have their pins on one vertical edge (M4). In each 2 x 2
  block the column nearer the lanes faces the lanes and the other column faces
  its engine, back to back. A 2 x 2 block is 66.5 x 168 um.
- Buses that cross a macro go over it east to west on M6, the only
  horizontal signal layer above the macros' M1 to M4 blockage.
- Every stream is on the south edge in the stream router's order, west to
  east: ``act_*``, ``wgt_*``, ``res_*``, ``out_*``; within a stream ``tdata``
  from bit 0, then ``tlast``, ``tvalid``, ``tready``. APB, ``busy``, the
  clocks, the resets and the test pins are on the west edge. Each pin's
  place is listed in :doc:`integration` (Pins).
- The broadcast register and the stage-A control register sit at the middle
  of the lane column, so every lane is within about 100 um of them.

Frozen outline
--------------

We derived the outline once, from the netlist frozen at RTL freeze, and the
die, the core, the strip edges and every pin now stand in committed files,
``flow/outline.tcl`` and the pin table ``flow/pins.csv``. They no longer
follow the netlist. The frozen netlist has 10,988 um2 of cells, so the core
at 63% is

.. math:: \frac{10{,}988 + 25{,}193}{0.63} = 57{,}430 \text{ um}^2.

- The core margin is 2.16 um (eight rows) on every side. Core width w and
  height h solve w h = 57,430 um2 and w + 4.32 = 1.4 (h + 4.32). Rounded to
  748 rows and 5,266 sites, the core is 284.364 x 201.960 um and the die
  288.684 x 206.280 um.
- Each 2 x 2 block takes 67.948 um of the core width, with room for its
  columns to move onto the gcell grid. The west, centre and east strips
  share the remaining 148.468 um so that each strip's free area, after its
  own macros, is in proportion to its cells, and no strip is narrower than
  its macros and their pin channels.
- The centre strip is held at that least width, 56.700 um. The west strip
  takes 54.702 um for 6,446 um2 of cells and the east strip 37.066 um for
  4,230 um2. The lane cells were counted with the west strip, because their
  escaped names (``gen_lane\[0\]``) matched no unit. Counted in the centre,
  they would give 41.04 um west and 50.73 um east. Run 009 signed off with
  the strips as frozen.
- The pins are spread evenly, each stream under its unit: ``act_*`` under
  the west strip, ``wgt_*`` under the centre strip, ``res_*`` and ``out_*``
  under the two halves of the east strip. The west pins run from the core's
  south edge to 2.16 um below the lower row-bin macro.

``scripts/freeze_floorplan.tcl`` wrote both files from run 009's floorplan
DEF (``FLOORPLAN_DEF=... openroad -exit scripts/freeze_floorplan.tcl``).
The pin table is generated too, though a CSV file has no place to say so.

The floorplan stage prints the cell area and the starting utilization. It
stops when a macro leaves the core, comes within the macro gap of another or
has a macro in its pin channel, and above 73.8% starting utilization. In
run 009, scan, port buffers and repair made the cells 15% larger by the end
of placement, and global placement fills the 28,285 um2 of free rows
(outside the macros, their halos and the taps) to at most 70%:

.. math:: \frac{25{,}193 + 0.70 \times 28{,}285 / 1.15}{57{,}430} = 73.8\%.

Size and lane count
-------------------

The first synthesis of the whole RTL (commit ``992d888``, run 001 in
``runs/``) gave these counts at the slow corner's libraries:

=========  =======  =======  ==========  ===========  ======
``LANES``  Cells    Logic    Flip-flops  Clock gates  Macros
=========  =======  =======  ==========  ===========  ======
8          73,282   57,341   15,724      201          16
4          63,456   48,718   14,544      178          16
2          57,242   43,233   13,827      166          16
=========  =======  =======  ==========  ===========  ======

The two FFT engines take about 41,000 cells with their cores, and each lane
about 2,800. We keep ``LANES`` at 8, which is nearest the 84,000-cell estimate
and well inside the sign-off machine's fit of about 110,000 cells. Placed and
repaired at 8 lanes, the tile has 77,665 standard cells besides taps, 20.1% of
them SLVT.

Power and threshold voltage
---------------------------

The rails run on M1 and M2, a mesh on M5 and M6, and the tile's supply pins
are straps on M8, at most 40 um apart for each rail. Signal routing stops at
M7. The chip's M9 straps cross the M8 straps every 40 um, and the drop
analysis is fed only at those crossings. The M8 straps are 2 um wide, the
layer's greatest width, and each rail has one every 10 um. A macro at the
west edge lies 33 um from the nearest VSS feed point, and its current runs
along the M8 straps, whose 0.4 ohm a square make them the main part of the
path. With straps of 1.6 um every 20 um, that macro saw 3.73% of drop
(run 005); the denser straps give each rail 2.5 times the cross-section. Macro power is counted as 3.5 mW for
each 256x256 macro and 1.2 mW for each smaller one (estimates). LVT is the
base library and carries the flip-flops and the clock tree. SLVT may take up
to 25% of the cells on critical paths.

Test
----

Full scan in 16 chains within 10% of each other, stitched by location after
global placement. ``scan_en`` selects shift. ``test_mode`` bypasses the reset
synchronizers, so the tester owns both resets, and holds the clock gates
open. A chain that passes from APB flip-flops to core flip-flops gets a
lockup latch, and no chain ends on a synchronizer's first stage. The SRAMs
are not scanned.

In the ``shift`` mode the tester drives ``clk`` and ``apb_pclk`` from one
timing set at 10 ns, with their rising edges together at the pins, so the
two clocks are synchronous and every path between them is timed for setup
and hold. That covers the chains' crossings through the lockup latches and
the functional crossings, whose synchronizers and held settings keep
capturing while the chains shift.

- The ``apb_pclk`` tree gets delay buffers at its root, so its registers
  are clocked about 55 ps ahead of the ``clk`` registers at FF (settings:
  ``apb_lead_fast``). Without them they were 165 ps ahead, and the paths
  from ``apb_pclk`` to ``clk`` missed hold by up to 152 ps.
- The lead is set so that no scan input needs hold delay. The scan inputs
  are budgeted against ``clk``, and a chain that starts at an APB flip-flop
  takes its input there. In the functional mode such an input has the
  286 ps port budget and then one core period to its flip-flop, and hold
  buffers for an APB clock later than the ``clk`` registers broke it by
  269 ps at SS.
- The remaining hold misses, on the paths from ``apb_pclk`` to ``clk``, are
  repaired by a second pass of the ECO stage with the ``shift``
  constraints. It puts delay buffers at the output of each launching APB
  flip-flop. The resizer's own hold repair put them at the ``clk``
  flip-flops' D pins, which also take the core reset, and the functional
  mode lost 60 ps of setup at SS. At the APB side the delay reaches only
  paths that have a core period or an APB period in the functional mode.
  Hold within one clock times the same in both modes, and the first,
  functional pass repairs it.
- These crossings are repaired to 40 ps of hold (``shift_hold_margin``),
  not the 10 ps of the other paths, because the margin is the skew that the
  tester and the chip may leave between the two clock pins. ``apb_pclk``
  may reach the pins up to 40 ps before ``clk``. In the other direction the
  limit is the hold slack of the scan inputs at the APB chain heads, 13 ps
  at FF in the flow's timing (run 011 in ``runs/``).

Release 1.2 clocks the APB registers from ``clk`` in test mode, so shift
needs only ``clk``, and the window above applies to release 1.1 and earlier
(see Release 1.2 under RTL freeze).

RTL freeze
----------

The RTL is frozen at commit ``992d888``, the last commit that changed
``rtl/``. The full sign-off runs of the routed layout (runs 004 to 009 in
``runs/``) called for no RTL change. A later RTL change needs a reason from a
report, a review or a failing test.

Release 1.1
~~~~~~~~~~~

The freeze was first lifted for release 1.1, and for one change alone. The
``settings`` run of the bench writes ``BATCHES`` and the shift registers
between an accepted start and the core's copy, and it fails on release 1.0
(run 013 in ``runs/``). A run then takes the values written after its start,
and with ``BATCHES`` written to zero it never ends. The fix holds a copy of
the settings on the APB side from the accepted start on. It is the smallest
change that keeps the interface as it was, because a write after a start is
neither refused nor delayed. Stalling such a write with ``apb_pready`` was
the other choice, and it would hold the APB bus for as long as the core stays
in reset.

- ``apb_regs`` gains 38 flip-flops without reset: ``held_batches[7:0]``,
  ``held_fwd_row_shift[4:0]``, ``held_fwd_col_shift[4:0]``,
  ``held_inv_col_shift[4:0]``, ``held_inv_row_shift[4:0]``,
  ``held_mix_shift[4:0]`` and ``held_out_shift[4:0]``. Each loads its
  register on ``start_accept`` and holds otherwise. They need no reset,
  because the core reads them only after an accepted start.
- ``tile_ctrl``'s settings inputs come from ``held_*`` in place of ``reg_*``.
  The RTL of ``tile_ctrl`` does not change.

The change stands in ``eco/rtl.patch``, and ``rtl/`` stays at release 1.0, so
that the flow's stages rebuild the release 1.0 layout. Make applies the patch
to a copy in ``build/fno_tile_eco/src``. Synthesis builds the copy, guided by
the choices of the release 1.0 build, so that units the change does not touch
come out as they were built before. ``scripts/eco_patch.py`` compares the two
synthesized netlists and writes ``eco/netlist.patch`` with the change list
``eco/netlist_changes.txt``:

- A register is changed when it is new, or when its next state reads other
  registers or ports than before and computes another function on 4,096
  random patterns. That gives the 38 held flip-flops and the 38 core copies
  (``run_batches`` and ``cfg_*``) and nothing else.
- A core copy computes its released function with ``reg_*`` read in place of
  ``held_*``, so its released select stays, and only the pins that read the
  register (through its inverter) are connected to the held one: 73 input
  pins of the 38 ``AO32x1`` copy selects of ``tile_ctrl``.
- The new cells are those of the held settings: 38 flip-flops, made scan
  flip-flops (``SDFHx1``) in the layout, 38 ``AO32x1`` load selects, 41
  inverters, one buffer and 6 gates (``AND3``, two ``OR2``, three ``OR4``)
  that decode the accepted start again from the APB ports and registers,
  124 cells in all. A released net is reused wherever it has the same
  structure and its driver is still in the released layout.

The equivalence check proves the patched layout against the resynthesized
RTL, and the project's own equivalence check proves it against the RTL.

ECO layout
~~~~~~~~~~

The ECO starts from the release 1.0 final database, which make rebuilds from
the committed flow (its final DEF has the MD5 of run 011). ``flow/function_eco.tcl``
applies the netlist patch to it:

- The fill comes out. The final stage fills the rows again, and the rows
  without a new cell get the same fill back, because a fill cell is named by
  its row and site.
- Each new cell starts at the centre of the released cells that it connects
  to, and the legalizer places it in the nearest free sites. Every released
  cell is locked meanwhile, so none moves.
- A new flip-flop takes its clock and scan enable from the leaf nets of a
  nearby released ``apb_pclk`` flip-flop, so the trees change only at their
  leaves. A leaf takes new sinks up to 24 pins, and the leaves that clock a
  chain's head take none, because the head's hold from its scan input port is
  short.
- A new flip-flop goes into the scan chain ahead of the nearest released
  ``apb_pclk`` flip-flop that is not a chain's head. The chain's APB part
  then still comes before its lockup latch.
- Only the nets of new cells and the nets whose pins changed lose their wires
  and are routed again, incrementally. The detailed router may still move a
  few neighbouring wires while it clears its markers, and the sign-off's
  ``frozen`` check counts every net whose wires differ.

The flow's own ECO stage (``flow/eco.tcl``) then repairs slew and setup in
the functional pass and gives the new crossings from ``apb_pclk`` to ``clk``
their 40 ps of shift-mode hold, and the final stage fills the rows. Both
scripts are release 1.0's, unchanged. Outline, ports, pins, power grid and
macros are not touched, and the sign-off's ``frozen`` check holds the result
to the release 1.0 layout.

Release 1.2 (below) is laid out on the release 1.1 final database, which
make rebuilds and holds to the MD5 of run 013 (``make
check-release-1.1-layout``). The select stage (``flow/clock_select_eco.tcl``)
places the four select cells at the west edge beside the ``clk``,
``test_mode`` and ``apb_pclk`` pins, between the ``apb_pclk`` pin and the
first released delay buffer of its tree, and routes only their 7 nets again.
It works on the root net alone, so every released tree cell keeps its loads.
The hold stage (``flow/clock_select_hold.tcl``) then times the layout in the
functional and the shift mode with the release 1.2 constraints, and puts a
delay buffer at the endpoint of each APB-register path that is short of
hold. The final stage fills the rows, and the sign-off holds the result to
the release 1.1 layout (run 015).

Release 1.2
~~~~~~~~~~~

The freeze was lifted a second time, for release 1.2, to give the APB
registers a test clock. In release 1.1 scan shift depends on two clock pins.
Chains 3 and 4 start in the APB registers, and the APB side's crossings keep
capturing while the chains shift, so ``apb_pclk`` must reach the tile's pin
between 40 ps before and 17 ps after ``clk``, at every tile and at both
corners (DR-12). The paths that set that window carry no shift data, yet
they cost 298 delay buffers in release 1.1 (DR-13), and the flow holds the
40 ps on estimated wires only (DR-21). A test clock inside the block removes
the window, because every register then shifts on ``clk``.

- The module ``apb_clock_select`` (``rtl/apb_clock_select.sv``) is
  instantiated in ``fno_tile`` as ``u_apb_clock_select``. Its output
  ``apb_clock`` is ``apb_pclk`` while ``test_mode`` is low and ``clk``
  while it is high.
- ``apb_clock`` clocks ``u_apb_reset_sync`` and ``u_apb_regs``, whose six
  status synchronizers take it inside. ``apb_pclk`` reaches only the
  select.
- The select is built from four kit cells with named instances, so that
  synthesis keeps them and the layout stages find them by name.

================  =======================  ==================================  ================
Instance          Cell                     Inputs (A, B)                       Output
================  =======================  ==================================  ================
``u_test_clock``  ``NAND2x2_ASAP7_75t_L``  ``clk``, ``test_mode``              ``test_clock_n``
``u_mode_n``      ``INVx1_ASAP7_75t_L``    ``test_mode``                       ``test_mode_n``
``u_func_clock``  ``NAND2x2_ASAP7_75t_L``  ``apb_pclk``, ``test_mode_n``       ``func_clock_n``
``u_select``      ``NAND2x2_ASAP7_75t_L``  ``test_clock_n``, ``func_clock_n``  ``apb_clock``
================  =======================  ==================================  ================

The two gated clocks are ORed in NAND form, which is about 8 ps faster at FF
than an ``AND2`` and an ``AO21``. ``clk`` is gated right at its pin, so
nothing behind the gate toggles in the functional mode. The functional
clock passes ``u_func_clock/A`` and then ``u_select/B``. The select is plain
logic and can glitch, so ``test_mode`` must change only while both clocks
are low or while ``apb_presetn`` is asserted (:doc:`interface`, Test mode).
The patch also adds simulation models of ``NAND2x2_ASAP7_75t_L`` and
``INVx1_ASAP7_75t_L`` for our own runs. Synthesis gives 73,400 cells,
against 73,509 for release 1.1.

The change stands in ``eco/release_1.2/rtl.patch``, which make applies on
top of the release 1.1 copy. Its constraints stand in
``constraints/release_1.2/``:

- The functional constraints are release 1.0's, in which ``test_mode`` at 0
  now also selects ``apb_pclk`` at the select, with one change. The bound
  on the scan inputs into ``apb_pclk`` flip-flops is one core period beyond
  the port's input delay. A path launched at a port counts from the mean
  ``clk`` arrival, and under the 714 ps crossing bound it had 12 ps, less
  than the shift-mode hold delay that the chain heads now need.
- The shift constraints clock every register from ``clk``. ``apb_pclk``
  stays declared on its pin and reaches only the select's unselected input,
  and the APB ports are timed against ``clk``.

In test mode the APB registers are clocked about 18 ps later against the
``clk`` registers than in release 1.1 with both pins together, because of
the select's two NAND stages and the larger load on the ``clk`` pin. The
released delay buffers cannot be changed, so the release 1.1 lead is not
kept. The early margin grows, and the hold stage repairs the late side (the
paths into the APB registers from ``clk`` registers and ports) with delay
buffers to at least 17 ps, the late side of the release 1.1 window.

The release 1.0 and 1.1 builds never read ``eco/release_1.2/`` or
``constraints/release_1.2/``, so both rebuild their released layouts.

Release 1.3
~~~~~~~~~~~

Releases 1.1 and 1.2 each needed new cells in the base layers, and so a
full mask set. Release 1.3 adds a set of spare cells to the release 1.2
layout, so that a fix found later can be made in the metal and via layers
alone. No released cell is moved, resized or removed, and the RTL, its
patches and the constraints stay those of release 1.2.

Spare cells
^^^^^^^^^^^

Each cluster holds the cells below. The mix starts from what our own
changes needed (release 1.1: scan flip-flops, ``AO32``, inverters, ``AND3``,
``OR2``, ``OR4`` and a buffer; release 1.2: ``NAND2`` and an inverter) and
adds what a late control fix usually needs. ``OR4`` is left out, because a
``NOR2`` and a ``NAND2`` pair build it. Only LVT has sequential cells here,
and no spare is SLVT.

=======================  =====  ============================================================
Cell                     Count  Use
=======================  =====  ============================================================
``SDFHx1_ASAP7_75t_L``   2      register, a scan flip-flop so that it joins a chain by metal
``NAND2x1_ASAP7_75t_R``  2      any gate, with the ``NOR2`` and the inverters
``NOR2x1_ASAP7_75t_R``   2      any gate
``INVx1_ASAP7_75t_R``    2      inversion, or a hold delay as a pair
``AOI22x1_ASAP7_75t_R``  1      select or merge of two terms
``OAI22x1_ASAP7_75t_R``  1      select or merge of two terms
``XOR2x2_ASAP7_75t_R``   1      compare or parity
``AO32x1_ASAP7_75t_R``   1      load select of a held register (38 in release 1.1)
``AND3x1_ASAP7_75t_R``   1      address or state decode
``OR2x2_ASAP7_75t_R``    1      address or state decode
``BUFx4_ASAP7_75t_R``    1      strong buffer for a long or loaded net
``BUFx2_ASAP7_75t_R``    4      hold delay, the cell of the flow's own hold repair
``ICGx1_ASAP7_75t_L``    1      clock gate, in the control clusters only
=======================  =====  ============================================================

Each cluster also has one ``TIEHIx1_ASAP7_75t_R`` and one
``TIELOx1_ASAP7_75t_R``. Every spare input is tied through them to the
value of the cell's lowest-leakage input state in the TT Liberty, which also
keeps the output steady: 0 on ``NAND2``, ``AND3`` and both buffers, 1 on
``NOR2``, the inverter, ``AOI22``, ``OAI22``, ``XOR2``, ``AO32`` and
``OR2``. A flip-flop's ``CLK``, ``D``, ``SI`` and ``SE`` and a clock gate's
``CLK``, ``ENA`` and ``SE`` are tied low. Outputs stay open. No spare is on
a scan chain or a clock tree, so the 16 chains keep their lengths.

The clusters stand on a square grid of pitch P over the rows, at the centres
of the grid squares, where the point is outside every macro and its halo.
Control clusters stand at the squares' corners, where the P by P square
around the corner holds at least 20 cells of the control units
(``tile_ctrl``, ``apb_regs``, ``mix_ctrl``, the forward scheduler, row
split and column gather, the inverse row and column fetch, ``out_egress``,
``act_ingress`` and ``weight_stage``), because a late fix is most likely
there. A cluster is then added at the register farthest from every cluster,
until each register lies within P/sqrt(2) of a cluster point. The cells of a
cluster are legalized into the free sites around its point.

P is the largest of 21.6, 24.3, 27.0, 29.7 and 32.4 um (multiples of ten
rows) that gives 800 to 1,000 spares, about 1% of the placed cells:

=====  ========  ====  =======  =======  ======
P, um  Clusters  Base  Control  Fill-in  Spares
=====  ========  ====  =======  =======  ======
21.6   102       49    39       14       1,977
24.3   86        47    29       10       1,663
27.0   69        43    20       6        1,331
29.7   62        39    19       4        1,197
32.4   51        26    20       5        989
=====  ========  ====  =======  =======  ======

We take P = 32.4 um. The reach bound is R = P/sqrt(2) + 2.7 um = 25.6 um,
from a register's centre to the centre of the nearest spare flip-flop and
to the nearest cluster that holds every cell of the mix. The 2.7 um (ten
rows) allow for legalization. A route over sqrt(2) R = 36.2 um adds
31.9 ps at SS to a ``BUFx2`` driving an ``INVx1``, a small part of the
714 ps period. Removing one cluster leaves registers up to P from the next
one, beyond R, so the bound also shows a cluster missing.

A spare is named by its cluster and cell, ``spare_xNN_yMM_<cell>_<k>``,
where NN and MM are the cluster's place in half-pitch units (for example
``spare_x07_y03_nand2_1``). The tie cells are ``<cluster>_tiehi`` and
``<cluster>_tielo``. No released cell or net starts with ``spare_``. The
spare stage writes the list of spares and ties with their cells, clusters
and places (``spare/spares.csv``), which the hand-off and our checks read.

Our scan checks count every scan flip-flop, so the floorplan check's scan
cover, the chain tracer and the scan flush leave out exactly the listed
spares that no chain reaches. They still fail on a copy with one released
flip-flop left out of its chain (``make test-spare-scan-cover``). The spare
report (``scripts/spare_report.tcl``) prints the spares by cell and, for each
unit, the worst reach of its registers, and fails against R.

Spare stage
^^^^^^^^^^^

``flow/spare_cells.tcl`` takes the fill out of the release 1.2 final
database, places the clusters and ties them. Every released cell is locked
while the legalizer places the spares. A spare whose M2 would come within
two M2 spacings of a released wire, or whose tied pin lacks two free M2
tracks above it, goes back to its cluster point and is legalized again, so
that its tie wire can reach it without moving a released wire.

The router moves regular wires that stand in its way, and a fixed wire type
does not stop it. The tie nets are therefore routed in a scratch session read
from DEF (``flow/spare_route.tcl``), in which every released net is special
and its routed shapes are special wires, so only the 102 tie nets are
routed. ``scripts/splice_routes.py`` copies their wires into the spare
stage's DEF, and ``flow/spare_load.tcl`` reads it back, restores the supply
rules and the do-not-touch marks that DEF drops, and runs the router's check
on the whole layout. The flow's final stage fills the rows again. The
sign-off's ``frozen`` check then holds the result to the release 1.2 layout.

Metal-only stage
^^^^^^^^^^^^^^^^

A later fix is made from the spares by ``flow/metal_eco.tcl``:

- The change list comes from the patched RTL as release 1.1's did, with
  ``scripts/eco_patch.py``, against the layout's own netlist. The changed
  cones are then synthesized again with only the spare cells allowed, and a
  new register becomes a spare scan flip-flop (``scripts/spare_patch.py``).
  Release 1.1's own list (``OR4``, an SLVT inverter, ``DFFHQN``) would not
  map.
- Each new cell goes onto the nearest free spare of its cell. A cell that
  no spare provides stops the stage before any change, with a list of what
  is missing.
- A new flip-flop takes its clock from a nearby leaf net of its own clock,
  within 24 pins, and never from the leaf of a chain's head. It joins a
  chain ahead of the nearest released flip-flop of its own clock that is not
  a chain's head, so an ``apb_pclk`` flip-flop stays in the APB part of
  chain 3 or 4 ahead of its lockup latch, and no chain ends on a
  synchronizer's first stage.
- Hold is repaired at FF in both modes with the release's constraints, by
  connecting spare ``BUFx2`` cells, or spare inverter pairs when those run
  out.
- The used spares leave their tie nets. Tie cells and fill stay. A cell
  that the change list removes stays in place with its inputs tied and its
  output open. Only the changed nets are routed again.

The stage adds, removes, resizes and moves no cell, and checks that at the
end. Its first use is a trial on a copy (see Verification).

Speed grade at 1.60 GHz
-----------------------

The 1.60 GHz grade, level ``fno_tile_1g6``, is release 2.0. It runs ``clk``
at 625 ps and drops into the tile array in the place of release 1.3: the
same outline, the same 584 pins in the same places and order, the same 16
SRAM macros, and the function, register map, streams and throughput of
release 1.2 (``plane_cycles`` 768 at 8 lanes). It is a layout of its own
from synthesis. Releases 1.0 to 1.3 stay buildable, and each rebuilds at its
final DEF MD5.

The grade's sources are kept apart from those of the releases before it:

=======================================  ===============================================
Path                                     Contents
=======================================  ===============================================
``grade/rtl/``                           the grade's whole RTL
``grade/rtl.diff``                       its change against the release 1.2 RTL, as one
                                         diff (``make grade-rtl-diff`` writes it, and
                                         ``make check-grade-rtl-diff`` compares)
``constraints/release_2.0/``             the grade's constraints
``grade/flow/``                          the grade's stage scripts
``grade/*.mk``, ``tools/grade*.mk``      its make rules
``signoff/fno_tile_1g6.toml``            its sign-off configuration
``build/fno_tile_1g6``                   its build folder
=======================================  ===============================================

``grade/rtl`` started as a copy of the release 1.2 RTL, which make otherwise
builds only as a patched copy in ``build/fno_tile_eco12/src``. The release
builds never read ``grade/``, so they read exactly the files that they read
before.

Constraints
~~~~~~~~~~~

``constraints/release_2.0`` is release 1.2's set with the 625 ps period.
Every bound that follows the period is set again:

================================  ===================  ===================
Bound                             Release 1.2          Grade
================================  ===================  ===================
clock crossings, both ways        714                  625
scan inputs into ``apb_pclk``     286 + 714            250 + 625
flip-flops
``rst_n``                         286 + 2 x 714        250 + 2 x 625
reset, test and scan ports        286 (40%)            250 (40%)
================================  ===================  ===================

The streams and ``busy`` keep 286 ps, the APB ports 2.5 ns and
``apb_presetn`` its APB-period bound. The shift constraints do not depend on
the core period and are release 1.2's.

Gap list of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~

Before any change, the release 1.3 layout was timed with the grade's
constraints and the parasitics of its sign-off, in both modes at SS and FF
(``make gap-list``, run 020 in ``runs/``). Hold at FF and the shift mode
pass. Functional setup fails at 2,020 endpoints, worst -75.3 ps. The table
groups them by the unit of the endpoint and the class of the path
(``scripts/gap_classes.py``). The last two columns give the worst slack of
the same class on the grade's signed layout and what closes it.

===============================  ==========================  =========  =========  =========  =========  =========
Unit                             Class                       Endpoints  Worst, ps  Total, ps  Grade, ps  Closed by
===============================  ==========================  =========  =========  =========  =========  =========
``u_weight_stage``               SRAM write                  155        -75.3      -3,373.2   +46.3      layout
lanes                            loop: broadcast             353        -73.3      -11,511.2  +23.8      layout
``u_inv_engine.u_fft``           FFT multiply                280        -69.2      -11,773.1  +21.2      RTL
``u_fwd_engine.u_fft``           FFT multiply                282        -68.8      -11,999.3  +21.3      RTL
lanes                            lane multiply               137        -65.9      -2,726.2   +22.0      layout
``u_fwd_engine.u_row_split``     datapath                    29         -64.2      -1,480.2   +40.6      layout
lanes                            loop: valid and first       49         -62.8      -842.5     over +120  layout
``u_mode_buffer``                SRAM read select            31         -62.0      -1,095.7   +66.1      layout
``u_out_egress``                 datapath                    22         -56.7      -742.8     +34.5      layout
``u_fwd_engine.u_fft``           FFT adders and delay lines  264        -53.9      -3,152.2   +25.4      layout
``u_out_egress``                 stream port                 61         -51.7      -1,496.1   +26.7      layout
``u_weight_stage``               stream port                 23         -50.2      -322.6     +6.7       layout
``u_mixed_buffer``               SRAM write                  5          -49.5      -163.7     +73.3      layout
``u_inv_engine.u_fft``           FFT adders and delay lines  277        -45.0      -3,412.2   +32.7      layout
``u_out_egress``                 control fan-out             2          -43.1      -54.2      +69.8      layout
``u_inv_engine``                 control fan-out             8          -40.8      -196.2     +45.4      layout
``u_act_ingress``                datapath                    1          -25.2      -25.2      +58.2      layout
``u_inv_engine.u_column_fetch``  SRAM read select            5          -25.0      -60.4      +76.6      layout
``u_mix_ctrl``                   control fan-out             8          -20.9      -140.1     +97.4      layout
``u_mode_buffer``                SRAM write                  6          -17.8      -57.0      +66.9      layout
``u_tile_ctrl``                  control fan-out             10         -15.8      -110.8     over +120  layout
``u_fwd_engine.u_scheduler``     control fan-out             11         -12.7      -86.6      over +120  layout
``u_act_ingress``                control fan-out             1          -4.6       -4.6       +80.7      layout
===============================  ==========================  =========  =========  =========  =========  =========

The crossings, whose bounds follow the period, pass. The add loop keeps
7.5 ps on the release 1.3 layout, and the clock-gate enables and the stall
more than 140 ps.

Release 1.3 was synthesized and repaired for 714 ps, so the gap list shows
what each class lacked there, not what a layout built for 625 ps can reach.
We judged the layout's reach by laying out the release 1.2 RTL with the
grade's flow (run 021): its placement repair took SLVT to 34.6% before the
share was pulled back to the flow's ceiling of 23%, the clock tree stage's
to 39.7%, and the repair on global routes to 36.7%, after which 17.3 ps of
setup was still missing at the ceiling. Each class can be closed with SLVT,
but together they need far more than the cap allows.

- **FFT multiplies** (562 endpoints, -69.2 ps) go to the RTL. The product
  stage of the twiddle multiply holds an 18 x 16 product after its
  flip-flop, about 570 ps of logic, so it can meet 625 ps only with SLVT
  across the six multiplies of both engines. One more register stage
  (below) takes that class off the SLVT budget: with it, the placement
  repair stays at 18.3% SLVT and the repair on global routes at 22.3%, and
  the layout closes.
- **Every other class** is closed by the layout. The release 1.3 netlist
  was synthesized and repaired for 714 ps, and the grade's is synthesized,
  placed and repaired for 625 ps. We did not trace which change of
  structure or placement closed each class. On the grade's layout the
  broadcast, the valid and first bits and the lane multiplies keep 21 ps
  or more without copies or extra stages.

Copies of the broadcast, valid and first registers, a stage behind the
broadcast, a register stage at the weight macros and changes to the output
stage were written and passed the bench, but no placed run called for them,
so the grade does not take them.

RTL of the grade
~~~~~~~~~~~~~~~~

The grade changes one unit, ``fft_twiddle_mult``, used in the three
multiplying stages of both engines. Each 18 x 16 product is split by the
twiddle's signed upper byte and unsigned lower byte into two 18 x 8
products of about half the depth, and a partial-sum stage adds the halves'
differences or sums, with the rounding half in the lower one. The rounded
result equals release 1.2's, one cycle later.

======  ==========================================  ==========================================
Stage   Registers                                   Work
======  ==========================================  ==========================================
1       ``product_{rr,ii,ri,ir}_{high,low}``        eight 18 x 8 products, 26 bits
2       ``partial_{re,im}_{high,low}``              upper and lower differences or sums, the
                                                    rounding half added to the lower one
3       ``rounded_{re,im}``, ``tie_{re,im}``        upper part times 256 plus lower part, bits
                                                    33 to 14, and the tie flag of bits 13 to 0
4       ``out_{re,im}``                             ties to even, saturation to 18 bits
======  ==========================================  ==========================================

===========================================  =========  ==========
Path                                         Gap list   Grade
===========================================  =========  ==========
twiddle or butterfly to product, forward     -68.8      +21.3
twiddle or butterfly to product, inverse     -69.2      +21.2
===========================================  =========  ==========

The core's latency goes from 46 to 49 cycles, and it adds 18 stages to its
delay line where the plan allows 26.

==============================  ===========  =====
Core stage                      Release 1.2  Grade
==============================  ===========  =====
input register                  1            1
output register of stages 0-4   5            5
twiddle multiply, stage 0       3            4
twiddle multiply, stage 1       3            4
twiddle multiply, stage 2       3            4
added stages                    15           18
latency (31 + added)            46           49
==============================  ===========  =====

Schedule margin
^^^^^^^^^^^^^^^

L is the core's latency from a sample at its input register to the same
position at its output. Slots start at least 32 cycles apart. Each bound
counts the cycles from a slot's start at cycle T, and each added stage takes
one of them.

- Forward tags: the forward engine keeps two tag entries. A slot's tag is
  written at its go (T+1) and read with its first output at T+5+L. The slot
  two later writes the same entry at T+65 at the earliest, so L <= 60.
- Forward, R R C: the first column slot of plane p comes four slots after
  the last row slot of plane p, at T+128. The row's last bins reach the
  row-bin bank at T+42+L, and the scheduler sees the plane written at
  T+43+L, so L <= 85.
- Inverse, C R R: the first row slot of plane o comes four slots after its
  last column slot, at T+128. The column's last output reaches the corner
  turn at T+36+L, and the row fetch is ready at T+56+L, so L <= 72.
- Output stage, three row pairs: a row pair is released with its eighth
  beat, at S+47+L for a row slot at S, and the slot that needs it again
  comes at least four slots later, so L <= 81.

The tightest of these bounds is the forward tag store, L <= 60. The plan's
limit of 26 added stages (L = 57) keeps three cycles inside it, and the
grade's 49 keeps 11.

These bounds count single slots. The workload's ``plane_cycles`` also spans
a batch boundary, where the inverse engine waits for the next mixed bank.
With registers added behind the core in a scratch copy, the workload run
read 768 up to L = 49 and 769 at L = 50, in release 1.2 and in the grade
alike, and at L = 61 it lost beats, as the tag bound says. The grade's
three stages therefore take the last cycles of that margin, and no further
stage may go into the core or onto the inverse engine's SRAM side without a
new schedule (DR-50). ``FIGURE plane_cycles`` reads 768.

Layout of the grade
~~~~~~~~~~~~~~~~~~~

The grade is laid out from its own synthesis in ``build/fno_tile_1g6``
(``make grade``). Its stage scripts in ``grade/flow`` read the 1.40 GHz
flow's settings, libraries, timing procedures, floorplan, scan stitch and
final stage, and change only what the grade needs.

===========  ==================================  ==============================================
Stage        Script                              Work
===========  ==================================  ==============================================
synth        the grade's synthesis script        the grade's RTL at 625 ps
floorplan    ``flow/floorplan.tcl``              outline, strips, pins, macros and power grid
                                                 of the 1.40 GHz tile, unchanged
place        ``grade/flow/place.tcl``            scan flip-flops, global placement, chains,
                                                 port buffers, repair
spare        ``grade/flow/spare_stage.tcl``      the release 1.3 spare plan
                                                 (``grade/flow/spares.tcl``)
cts          ``grade/flow/cts.tcl``              register, APB and SRAM trees, the SRAM lead,
                                                 the APB tap, repair
route        ``grade/flow/route.tcl``            global route, repair, detailed route
eco          ``grade/flow/eco.tcl``              functional pass, then shift pass for hold
final        ``flow/finish.tcl``                 fill and the router's check
===========  ==================================  ==============================================

The outline, the strip edges, the 584 pins and their order come from the
committed outline and pin table. No macro moved: on the routed grade the
worst path into an SRAM has 46 ps of setup and the worst path out of one
85 ps, while the logic's own worst paths lie within 25 ps of the period, so
no SRAM path calls for a new place. The grade's netlist fills the outline
to 64.8% at the floorplan, against the 63% that sized it for release 1.0.
The floorplan check holds the grade to 63% +-1% as it does release 1.3, so
it fails there, and the miss stands in ``signoff/pending``
(``release_2.1_utilization``).

Settings
^^^^^^^^

``grade/flow/settings.tcl`` reads the 1.40 GHz settings and changes these:

=====================  =====================  ===================================================
Setting                1.40 GHz               Grade
=====================  =====================  ===================================================
constraints            release 1.2's          ``constraints/release_2.0``
SLVT in synthesis      the library's price    priced higher: 11% SLVT at synthesis against 24%
``slvt_ceiling``       none                   23%: repairs take SLVT only under it, and give it
                                              back above it
``setup_margin``       0                      10 ps on the placed tree and on global routes
hold repair            pads ends that meet    repairs only the ends under the margin
                       the margin
``sram_lead_fast``     55 ps                  55 ps, set again from the grade's paths
``apb_lead_fast``      55 ps, in front of     18 ps in shift mode, from a tap of the ``clk``
                       ``apb_pclk``           tree
=====================  =====================  ===================================================

- At the library's own price of SLVT, synthesis gave 24% SLVT cells, which
  leaves no room under the 25% limit for the repairs of the layout. Priced
  higher, the netlist has 11%.
- A setup repair may pick SLVT cells only while the share is under 23%. When
  a repair ends above it, the SLVT cells with the most setup slack go back
  to LVT, and a cell whose paths fall under 10 ps takes SLVT again. The two
  flavours share footprint and pins, so nothing moves. The share is printed
  at every stage. The repair after the tree takes it to 31.0% before 7,108
  cells go back, with setup still at +8.6 ps.
- The first routed grades had 2 ps of setup, and the sign-off's extraction
  read 3 ps under the flow's in release 1.0 (run 011), so setup is repaired
  to 10 ps on the placed tree and on global routes.
- The router's hold repair also pads ends that already meet the margin. On
  the first routed grade the functional pass found 48 ends under 10 ps and
  added 2,959 cells, so only the ends under the margin are repaired.

Scan
^^^^

The swap and the stitch are those of the 1.40 GHz flow: 16 chains cut by
location, the ``apb_pclk`` flip-flops at the head of their chain, a lockup
latch where a chain passes on to ``clk`` flip-flops, and no synchronizer's
first stage on a chain. The clock tracer is the grade's own
(``grade/flow/scan.tcl``). The 1.40 GHz tracer in ``flow/scan.tcl``
follows a gate's ``CLK`` or ``A`` input, which at the select leads to
``u_test_clock`` and ``clk``, so it takes every APB flip-flop for a ``clk``
flip-flop. The grade's tracer follows a gate by the one input that toggles
in the functional mode, as the floorplan check's does, which at the select
is ``apb_pclk``. A gate with no such input or with several stops the stage.
``make test-grade-tracer`` runs both tracers on the grade's layout: the old
one reads the 107 APB flip-flops as ``clk`` and the grade's as ``apb_pclk``,
and two planted faults in the select fail it. ``flow/scan.tcl`` is
unchanged.

Clock tree
^^^^^^^^^^

The register tree, the SRAM branch and its lead are built as in the
1.40 GHz flow, and the tree builder builds the APB tree behind
``u_select`` in the same call.

- **APB tree.** In shift mode the select passes ``clk`` to the APB
  registers, behind a tree of about 110 sinks that takes 74 ps at FF with
  the select, against some 210 ps for the ``clk`` registers. The select's
  ``clk`` input is therefore tapped from the register tree, at the latest
  net that arrives early enough for the select and the APB tree to bring
  the APB registers the set lead ahead of the ``clk`` registers at FF.
  Delay buffers in front of the select's input would make up the rest, and
  none was needed. The two trees share the path up to the tap, and the
  functional mode does not pass it.
- **APB lead.** The lead evens out the shortest paths of the two
  directions. The status bits from ``clk`` registers into the first stages
  of the APB synchronizers want the APB clock early, and the start request
  into the core's synchronizer wants it late. With the select fed from the
  ``clk`` pin through ten delay buffers and a lead of 10 ps, the first
  missed hold by 18 to 21 ps at FF and the second by 3 ps, and the shift
  pass added 633 buffers (run 021). With the tap and a set lead of 18 ps,
  the clock report reads 11.6 ps at FF, and the shift pass adds 10 hold
  buffers for 19 ends, against the 630 delay buffers (324 + 298 + 8) of the
  retired shift window of release 1.3. The grade has 5,322 hold buffers in
  all, against 6,891 in release 1.3.
- **SRAM lead.** The lead trades the read paths, which gain it, against the
  write paths, which lose it. With 46 ps at FF (about 87 ps at SS), the worst
  write (the weight stage's write data) had 51 ps of setup at SS and the
  worst read (the mode buffer's read into the broadcast register) 76 ps,
  while the logic's worst path had 2 ps. Neither side binds, so the lead is
  set by the clock report's floor of 45 ps at FF, with the 1.40 GHz flow's
  10 ps of routing margin: 55 ps, which came out at 55.4 ps at FF and
  103.9 ps at SS on the routed layout.

Spare cells
^^^^^^^^^^^

The grade carries the spare cells of release 1.3: the same cluster mix, tie
cells and tie values, base grid, control overlay and reach fill-in, the same
names and the same list ``spare/spares.csv``. ``grade/flow/spares.tcl``
places them on the repaired placement, ahead of the clock tree. Every placed
cell is locked while the legalizer puts the spares and ties into free sites
around their cluster points, and the stage stops if a placed cell moved.
The spares, the ties and the tie nets are then fixed and marked
do-not-touch, so no later repair moves, resizes or buffers them, and the
router routes the tie nets with every other net. The clock pins of the
spare flip-flops and clock gates are tied low, so neither the tree nor a
chain reaches them.

The pitch stays 32.4 um, so the reach bound stays 25.6 um. The grade has
about 1,100 more registers than release 1.3 and one more control cluster,
so 32.4 um gives 52 clusters and 1,009 spares (1.1% of the placed cells),
against release 1.3's rule of 800 to 1,000. We keep the pitch, and with it
a bound that the release 1.3 checks already hold to.

=====  ========  ====  =======  =======  ======
P, um  Clusters  Base  Control  Fill-in  Spares
=====  ========  ====  =======  =======  ======
29.7   61        39    19       3        1,178
32.4   52        26    21       5        1,009
=====  ========  ====  =======  =======  ======

Sign-off of the grade
~~~~~~~~~~~~~~~~~~~~~

``signoff/fno_tile_1g6.toml`` includes the grade's locked limits, and its
``[frozen]`` table starts from the release 1.3 final DEF and keeps the
ports, the pin shapes, the pin order and the outline, which is the drop-in
check. The sign-off on the grade's layout with ``--record`` is run 022, and
``make signoff`` runs it after release 1.3's, with the grade's own checks
and its hand-off.

=============================  ===============  ===============
Figure                         Release 1.3      Grade
=============================  ===============  ===============
clk period                     714 ps           625 ps
setup at SS                    +13.7 ps         +6.7 ps
hold at FF                     +7.9 ps          +7.0 ps
placed cells                   88,155           94,491
SLVT share                     21.5%            22.21%
power at TT, workload          140.5 mW         163.5 mW
drop VDD / VSS                 1.78% / 2.29%    2.03% / 2.67%
flip-flops                     15,762           16,854
=============================  ===============  ===============

Power and drop take the macro power of the grade's limits (4.0 mW a
256x256 macro and 1.372 mW a smaller one, against 3.5 and 1.2), and are
estimates. Of the 23.0 mW more, 13.9 mW are the macros' (100.1 to
114.0 mW), 5.3 mW the sequential cells' (1,092 more flip-flops at the
higher clock), 2.7 mW the combinational cells' and 1.1 mW the clock tree's.


Release 2.1: power and area recovery of the grade
-------------------------------------------------

Release 2.1 is the grade with the same function, RTL (``grade/rtl``),
constraints (``constraints/release_2.0``), locked limits, outline, pins, pin
order, macro places and power grid as release 2.0, and less padding, fewer
cells and less power. Its configuration ``signoff/fno_tile_1g6_r21.toml``
has a name of its own, ``fno_tile_1g6_r21``, so that its recorded row stands
beside release 2.0's, and its ``[frozen]`` table starts from the release 2.0
final DEF and keeps the ports, pin shapes, pin order and outline.

Breakdown of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

``make breakdown`` (``grade21/breakdown.mk``) takes a routed layout of the
grade with its stage databases and its sign-off's folder, and writes cells
by class, hold buffers, power by group, leakage, SLVT by unit and the slack
spread between the flow and the sign-off. It stops on a missing file,
column or report section, and ``make test-breakdown`` sees it stop on four
planted inputs (no power table, a report cut short, a report without its
placement section, a layout without its global-route database). On release
2.0 it is run 024. Its placed cells add up to the sign-off's 94,491, and its
power groups to the sign-off's 163.516 mW.

=====================  ======  ==========  ====================================
Class                  Cells   Area, um2   Power at TT, mW
=====================  ======  ==========  ====================================
hold buffers           5,322   422.24      0.351
clock network          1,000   247.70      9.600 (tree and delay buffers,
                                           clock gates)
flip-flops, latch      16,855  6,196.18    23.699
repair buffers         7,371   571.58      3.603
port buffers           541     39.79       0.063
spares and tie cells   1,113   129.85      0.000
other logic            62,289  7,026.41    12.190
macros                 16      -           71.034 in the instance table,
                                           42.976 configured, 114.010 in all
=====================  ======  ==========  ====================================

Of the 5,322 hold buffers, 3,911 (301.65 um2) end at a scan flip-flop's
``SI`` and 1,324 at a ``D``. The tree stage added 4,865 of them, the repair
on global routes 366, the routed functional pass 81 and the shift pass 10.
On the final layout 4,724 are bound by functional mode at FF and 598 by
shift mode at FF. By unit they end in ``u_inv_engine`` (1,228),
``u_out_egress`` (1,205), ``u_act_ingress`` (947), ``u_weight_stage`` (785),
``u_fwd_engine`` (682) and the lanes (340). Those in the streams' units
guard the input ports, whose hold budget counts from the mean clock arrival.

Outside the macros the sign-off reports 49.5 mW, of which the flip-flops
take 23.7 mW and the clock network 9.6 mW. The flip-flops that the repairs
upsized cost more than their share: an ``SDFHx1`` takes 1.30 uW, an
``SDFHx2`` 2.41 uW and an ``SDFHx4`` 3.81 uW, and release 2.0 has 932
flip-flops above ``SDFHx1``. Leakage is 0.31 mW at TT (instance table) and
2.82 mW at SS (Liberty, state average). SLVT takes 20,987 cells (22.21%),
29.0% of the lanes and 23.8% of the inverse engine.

The spread is the flow's slack less the sign-off's at the same endpoint
(positive where the flow read it better), per repair stage. The margin of a
stage has to cover the endpoints that its repair leaves nearest to the
margin, so we take the 99th percentile over the endpoints that the flow read
within 20 ps of its worst at that stage:

==================  ===============  ==============  ===============
Stage               Setup, func SS   Hold, func FF   Hold, shift FF
==================  ===============  ==============  ===============
placed tree         +2.3             +4.7            (repaired later)
global routes       -3.5             +3.4            (repaired later)
routed              +1.1             +1.8            +0.6
==================  ===============  ==============  ===============

Over the endpoints near the sign-off's worst instead, the placed tree reads
setup up to +19.3 ps better (99th percentile), the spread of placement
estimates. The full tables are in run 024.

Levers
~~~~~~

Each lever was taken from the breakdown and judged on the placed tree or
on global routes, in a scratch build, before it went into the flow. The
trials are run 025.

- **Start.** Release 2.1 starts from the release 2.0 database after the
  spare stage: the same synthesis, placement, port buffers and spare
  clusters (release 1.3 plan), before any clock tree. Everything that the
  breakdown blames comes after that point, and the placement is the one
  that release 2.0 closed at 625 ps.
- **Scan order on the tree** (``grade21/flow/restitch.tcl``). Once the
  trees stand, the chains are stitched again. Each chain keeps its scan
  input, its ``apb_pclk`` head and lockup latch, and its scan output
  buffer. The ``clk`` flip-flops are dealt to the chains as whole leaves,
  from south to north, with each chain's length (its head included) held
  to its share of the total. Within a chain the flip-flops follow a walk
  of the tree, so that the leaves of one clock gate or branch are adjacent
  and the branches follow the chain's band east along its south half and
  back west along its north half. Spares and synchronizer first stages are
  not scan flip-flops on any chain. With release 2.0's margins the tree
  stage then added 1,439 hold buffers instead of 4,865, and 51 instead of
  3,911 end at a scan input. The walk leaves 48 links over 60 um, the
  longest 264 um, with no bound on a link's length and no choice of link
  by its hold slack: with 51 buffers left at scan inputs neither would
  gain much.
- **Margins from measurement** (``grade21/flow/settings.tcl``). Each repair
  takes 5 ps plus its own stage's spread from the table above: setup 7.3
  ps on the placed tree and 1.5 ps on global routes, hold 9.7 and 8.4 ps,
  and 6.1 ps setup and 6.8 ps hold in the routed ECO. Two classes have
  margins of their own, set from their largest difference: the APB write
  ports into the APB registers in shift mode (9.2 ps in the shift ECO), and
  the paths into the SRAMs' inputs (11.6 ps more setup uncertainty in the
  functional ECO, 9.0 ps more in the recovery). A tree margin from the
  spread near the sign-off's worst (24.3 ps) added 1,061 cells and left
  global routes 2.5 ps worse.
- **Clock network.** The register tree keeps the grade's settings. Sink
  clusters up to 80 um across gave a tree of 932 buffers instead of 795,
  skew at the fast corner of 18 ps instead of 26, and about 800 fewer cells
  in the repair after the tree, but cost 1.2 mW more clock power in the
  flow's estimate at the slow corner, and the routed layout read +1.3 ps of
  setup at sign-off. Clusters of 16 or 40 sinks and a tree of buffers up to
  ``BUFx8`` all cost more clock power than the grade's tree.
- **Recovery after routing** (``grade21/flow/recovery.tcl``). On the
  routed layout with the flow's extraction, SLVT cells go back to LVT in
  groups sorted by slack, and upsized flip-flops go down one size at a
  time. A change stays only where every changed cell's paths keep the
  setup guard, the worst setup and hold do not fall, and the SRAM inputs
  keep their own guard. Vt swaps keep the footprint, so only the nets of
  resized flip-flops are routed again, and the ECO that follows repairs
  what extraction then shows. Flip-flops held at ``SDFHx1`` through every
  repair instead cost 3,381 more cells on the tree, so they are resized
  only where slack allows. Buffer removal was tried in a separate script
  on release 2.0 and is not part of the flow (see the open items).

Layout of release 2.1
~~~~~~~~~~~~~~~~~~~~~

``make r21`` lays out release 2.1 in ``build/fno_tile_1g6_r21`` from the
grade's spare stage, each stage's database saved. It takes about 17 minutes
with 4 threads, 10 of them in the recovery.

======== =============================== ====================================================
Stage    Script                          Work
======== =============================== ====================================================
cts      ``grade21/flow/cts.tcl``,       the grade's trees, APB tap and SRAM lead; chains
         ``grade21/flow/restitch.tcl``   stitched again on the tree; setup and hold repair
route    ``grade21/flow/route.tcl``      global route, repair, detailed route, extraction
recover  ``grade21/flow/recovery.tcl``   SLVT to LVT and flip-flops down a size, routed again
eco      ``grade21/flow/eco.tcl``        functional then shift-mode ECO to the routed margins
final    ``flow/finish.tcl``             fill and the router's check
======== =============================== ====================================================

The recovery returned 14,627 of 20,819 SLVT cells to LVT and downsized 516
flip-flops, and routed their 1,946 nets again. Extraction then read setup
-3.0 ps, and the ECO repaired it to 4.9 ps in the flow (the sign-off read
+6.7 ps).

Sign-off of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-r21`` runs the sign-off on the release 2.1 layout and then
the release 2.0 final DEF check, the grade's own checks on release 2.1, the
proof of its netlist against ``grade/rtl`` and its hand-off. With
``--record`` it is run 026: ``SIGNOFF PASS fno_tile_1g6_r21: 29 passed``.
``frozen`` keeps release 2.0's ports, pin shapes, pin order and outline.
The breakdown of release 2.1 is the same script on its layout and sign-off.

=================================  ===============  ===============  ========================
Target                             Release 2.0      Release 2.1      Limit
=================================  ===============  ===============  ========================
placed cells                       94,491           90,576           at most 89,766 (missed)
hold buffers                       5,322            1,458            at most 2,661
hold buffers' cell area            422.24 um2       124.92 um2       at most 211.12 um2
power at TT on the workload        163.52 mW        162.56 mW        at most 161.0 mW (missed)
of it in the macros                114.01 mW        114.00 mW        reported
SLVT cells                         20,987 (22.21%)  6,232 (6.88%)    at most 20,987, under 25%
setup at SS, func / shift          +6.7 / +4,873    +6.7 / +4,732    +5 ps or more
hold at FF, func / shift           +9.2 / +7.0      +7.5 / +5.6      +5 ps or more
leakage at TT / SS                 0.31 / 2.82 mW   0.17 / 1.69 mW   reported
=================================  ===============  ===============  ========================

Release 2.0's figures are those of run 024 on its run 022 sign-off, and
release 2.1's those of run 026. Leakage counts the placed cells alone. The
hold buffers left in release 2.1 end at a ``D`` (1,340) far more than at a
scan input (62), and 97% were added on the placed tree.

Two targets are missed, and both stand in ``signoff/pending``:

- Placed cells. The levers that cut cells without costing setup took
  94,491 to 90,576. Sink clusters of 80 um reached 89,382 but left +1.3 ps
  of setup. Held flip-flop sizes cost 3,381 cells, and no repair on the
  tree left global routes 24 ps short. The placement's 5,037 repair buffers
  and the tree stage's 1,674, which no stage of release 2.1 removes, are
  what is left.
- Power. The recovery took 0.9 mW off (run 025, trials T3 and T8), and the
  sign-off reads 162.56 mW. The flip-flops (23.6 mW) and the clock network
  (9.6 mW) make up two thirds of the power outside the macros, and no lever
  tried lowered them: every tree variant cost more clock power.
