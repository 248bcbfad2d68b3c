Design review
=============

The plan was reviewed against the requirements and the locked limits by
working concrete cases through it. Each row gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers it.
The status column says what has been run on the design as it stands, at
the commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A start written while ``rst_n`` is low raises the request with nothing to
       acknowledge it, and the core starts a stale run when it leaves reset. A
       reset falling between the acknowledge and the APB side's sample of it
       restarts the run after reset.
     - high
     - The core takes a request only after seeing it low since its own reset. A
       request already high at reset exit is acknowledged, not started, and
       reported as dropped. A start written while the synchronized core-ready
       bit is low is dropped.
     - bench run ``apb`` (start while ``rst_n`` is low); ``ctrl_tb`` (reset
       pulsed at each core cycle of the handshake)
     - passes (bench ``apb``, ``reset_core``; ``ctrl_tb``)
   * - DR-2
     - The synchronized ``busy`` reaches the APB side two cycles after a start,
       so a status read in the next transfer shows idle and a second start
       merges into the first. After ``apb_presetn`` alone the first transfer
       also reads idle.
     - medium
     - A start-pending bit, set by an accepted start and cleared once ``busy`` is
       seen high or a drop is reported. ``BUSY`` is pending or synchronized
       ``busy``. The synchronizers of core signals keep sampling through the APB
       reset.
     - bench runs ``apb`` and ``reset_apb``
     - passes (bench ``apb``, ``reset_apb``)
   * - DR-3
     - Port handshake flip-flops reset synchronously behind the reset tree, so a
       beat can be taken while the logic is in reset, and with the clock stopped
       the outputs keep their values.
     - medium
     - ``act_tready``, ``wgt_tready``, ``res_tready``, ``out_tvalid`` and
       ``apb_pready`` are gated beside the port by the asynchronously asserted
       reset. Minimum reset lengths are given in :doc:`interface`.
     - bench runs ``reset_core``, ``reset_apb``, ``reset_both``; the four-state
       reset simulation with the clock stopped
     - passes on RTL and on both netlists (sign-off ``gatesim``); four-state
       reset check passes
   * - DR-4
     - Without a write mask, a 4-lane group's 128-bit result shares a word with
       another group and overwrites it. Weight staging at 4 lanes fills no
       faster than it drains.
     - high
     - Every write fills a whole word: the R stage packs 8/``LANES`` modes a
       word and weight words pack 8/``LANES`` issue cycles. The issue stage looks
       at the next weight bank's flag ahead of the boundary.
     - extra benches at 4 and 2 lanes, bit-exact, with ``plane_cycles``
     - passes (1,024 and 2,048 cycles a plane)
   * - DR-5
     - A 60 ps SRAM clock lead at the slow corner shrinks to about 34 ps at the
       fast one and misses the macros' 50 ps hold.
     - medium
     - The lead is set for the fast corner (at least 45 ps), and the paths into
       the macros get a 558 ps budget.
     - hold at FF in the sign-off run; the clock-lead report at both corners
     - passes: lead 55.5 ps at FF and 102.4 ps at SS (run 009); hold
       +7.2 ps at FF
   * - DR-6
     - Only the slot order C R R lets the inverse engine reach 768 cycles a
       plane, and only with at most 26 extra core stages.
     - medium
     - Forward order R R C, inverse C R R; the core adds at most 26 stages;
       ``out_egress`` holds three row pairs.
     - bench run ``workload`` (``plane_cycles``)
     - passes (``plane_cycles`` 768)
   * - DR-7
     - With 2.5 ns in and 2.5 ns out in the 5 ns APB period, a combinational
       APB path has -150 ps before any gate.
     - medium
     - APB outputs come from flip-flops, and no APB input reaches an APB output
       through logic.
     - APB output setup in ``func`` at the slow corner
     - passes: sign-off setup in ``func`` at SS, +10.9 ps worst (run 009)
   * - DR-8
     - The cell limit of 168,000 lets 252,000 synthesized cells pass the size
       check, while the sign-off machine fits about 110,000.
     - medium
     - No change to the limit. ``LANES`` brings the design to the 84,000-cell
       estimate, and 110,000 stays a budget of the plan.
     - first synthesis cell count in :doc:`plan`
     - 73,282 cells at 8 lanes (run 001)
   * - DR-9
     - Inverse row packing: with a row-only input such as cos(pi y/2), bin 0
       of row 1 after the column pass is imaginary, and packing two rows puts it
       into row 0, which doubles row 0. A model that packs the same way passes
       the bit-exact tests.
     - high
     - The imaginary part of bin 0 of each row is zeroed before packing, in the
       RTL and in the model. The model is checked against a floating-point chain
       that uses an unpacked real inverse transform.
     - ``model/check_float.py``; bench run ``rows``
     - passes (``check_float``, bench ``rows``)
   * - DR-10
     - With a fixed slot order, a batch whose successor is offered only after
       its own results have left never finishes, because its last plane waits
       behind slots of the next batch.
     - high
     - The slot order is a preference. When its slot cannot start and the other
       kind can, the engine starts the other kind.
     - bench run ``withhold``
     - passes (bench ``withhold``)
   * - DR-11
     - A core reset just after the core took a start, with acknowledge and
       ``busy`` resolving on different APB edges, leaves start-pending set for
       good, and every later start is dropped.
     - medium
     - Pending is also cleared, and the start reported as dropped, when the
       synchronized core-ready bit is low with request and acknowledge both
       low. The minimum core reset covers the synchronizers on both sides.
     - ``ctrl_tb`` (a synchronizer delayed by one cycle); bench run
       ``reset_core``
     - passes (``ctrl_tb``, bench ``reset_core``)

Shift clocking and frozen outline
---------------------------------

The change that times scan shift with both clocks synchronous and freezes
the outline and the pins was reviewed in the same way, from the
requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-12
     - Shift hold across the clocks depends on the skew between the two
       clock pins. With the crossings repaired to about 0 ps, ``apb_pclk``
       reaching the pin a few ps before ``clk`` breaks them, and a tester's
       channels or the chip's two trees cannot promise that.
     - high
     - The crossings launched by ``apb_pclk`` are repaired to 40 ps of hold,
       and the window is stated for the tester and the chip: ``apb_pclk``
       up to 40 ps before ``clk``, and up to the scan inputs' hold slack
       after it. A shared test clock through a clock mux was not taken,
       since it changes the RTL after freeze.
     - ECO shift pass; sign-off slack in mode ``shift``; run 011
     - passes (run 011); the window is gone in release 1.2, whose test
       clock select takes the mux (run 015, DR-25 to DR-34)
   * - DR-13
     - The repaired paths carry no shift data: the synchronizers and held
       settings capture nothing that the chains use, so the root delay and
       the delay buffers cost area for a check that a written exception
       could take.
     - medium
     - None. A hold exception on those D pins in shift mode would need its
       own proof, while the delay costs nothing in the functional mode,
       where these paths have a core period or an APB period. The chip must
       balance its APB clock to the block's later insertion, as the port
       budgets already require.
     - sign-off slack in both modes; run 011
     - passes (run 011)
   * - DR-14
     - The scan-input hold arcs exist only with ``scan_en`` at 1, so the
       functional pass never repairs them, and a hop onto a later branch of
       a clock gate misses hold in shift mode unseen.
     - medium
     - None needed. The kit's scan flip-flops check hold at their scan
       input whatever ``scan_en`` is, so the functional pass times and
       repairs those paths (``make path-report`` counts them among the
       ``clk`` registers). The sign-off times the gated branches in shift
       mode too.
     - sign-off hold in mode ``shift``; ``make path-report``
     - passes (run 011)
   * - DR-15
     - The frozen strips keep the lane cells counted with the west strip.
       The east strip holds its cells at about 62% before repair and 72%
       after, above the plan's 70% fill, and the ``wgt_*`` and ``res_*``
       pins stand about 14 um east of where the corrected strips would put
       them. All 16 tiles share the pins, so a later fix is a chip pin
       change.
     - medium
     - None. Run 009 and run 011 routed with no marker and signed off on
       these strips, so we keep them rather than move the pins. The
       plan's Frozen outline section gives both sets of widths.
     - runs 009 and 011
     - open as a known weakness
   * - DR-16
     - A netlist change has no path through the frozen files: a new port
       has no row, and the floorplan accepts up to 56% more cell area
       without a word.
     - medium
     - The floorplan stage stops on a port without a row and a row without
       a port, and prints the starting utilization; it stops above 73.8%.
       A bound at 63% would stop any later netlist, which the frozen outline
       is there to take.
     - floorplan stage; ``make test-floorplan`` (pin table rule)
     - passes
   * - DR-17
     - The figures disagree: the shift constraints give the ``apb_pclk``
       lead as about 50 ps and the plan 55 ps; the core area is 57,431 um2
       in one place and 57,430 um2 in another.
     - low
     - Both corrected to 55 ps and 57,430 um2.
     - review of the documents
     - corrected

Release 1.1 change
------------------

The release 1.1 change (held settings of an accepted start, its netlist
patch and its ECO layout) was reviewed in the same way, from the
requirements, the plan, the interface and the patches. The review ran a
two-clock random simulation of the changed ``apb_regs`` and ``tile_ctrl``
over 300 seeds with every reset at its minimum length (no wrong copy, where
the release 1.0 wiring gave 921), and timed and compared the ECO layout
against the release 1.0 DEF.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-18
     - The netlist patch rebuilt logic whose RTL did not change: a second
       copy of the core reset's test-mode select, a new decode of the
       core's take with a fanout of 38, and 162 rewired pins where the 38
       data pins of the copy selects would do. The first of these routed at
       -121 ps of setup before repair.
     - medium
     - Synthesis of the changed RTL follows the release build's choices,
       and a register whose logic is the released one with ``reg_*`` read
       in place of ``held_*`` keeps that logic, with only the pins that read
       the register connected anew: 124 cells, all in ``u_apb_regs``, and
       73 pins of the 38 copy selects.
     - ``eco/netlist_changes.txt`` (``make test-eco-patch``); sign-off
       ``equiv`` and ``frozen``; run 013
     - fixed (run 013)
   * - DR-19
     - The held flip-flops were placed at the ``apb_pclk`` pin, 100 um
       from their selects, because the clock's port net counted among
       their neighbours before they had a leaf. Three ``apb_pclk`` leaves
       grew from under 10 um to about 67 um.
     - low
     - Port nets no longer count when a new cell is placed, so each new
       cell follows its placed data neighbours.
     - placement lines of the patch stage's log; run 013
     - fixed (run 013)
   * - DR-20
     - The plan said that every other wire stays. Ten nets with unchanged
       pins had other wires after the ECO, a ``clk`` leaf among them,
       because the detailed router mends neighbouring wires.
     - low
     - The plan says so. The sign-off's ``frozen`` check counts every net
       whose wires differ (``nets_rerouted``).
     - sign-off ``frozen``; run 013
     - corrected
   * - DR-21
     - The shift pass brings the crossings from ``apb_pclk`` to ``clk`` to
       40 ps of hold on estimated wires, and after routing it only checks
       hold at zero, so the 40 ps is not held to on the routed layout.
     - low
     - None in the flow, whose ECO stage is release 1.0's. On the routed
       layout of release 1.1 the 40 crossings from ``apb_pclk`` to ``clk``
       have at least 41.0 ps of hold at FF in shift mode, with the timing
       setup of the project's reports, which agrees with the sign-off's.
     - timing of the routed layout; run 013
     - holds (run 013), not checked by the flow; in release 1.2 no
       window depends on it, and the paths out of the APB registers have
       at least 54.7 ps of hold at FF (run 015)
   * - DR-22
     - The interface said that ``apb_presetn`` clears any pending start. A
       start written 1 ns before the reset is still taken, with its
       accepted settings, because the core takes the request within one
       ``apb_pclk`` cycle.
     - low
     - :doc:`interface` says that such a start still runs if ``clk`` rises
       between the edge that raises its request and the first ``apb_pclk``
       edge of the reset, and that the reset clears it otherwise.
     - review simulation; bench ``reset_apb``
     - corrected
   * - DR-23
     - The interface said that release 1.0 copied the settings a few APB
       cycles after the write. At the specified clocks the core copies 3 to
       4 ``clk`` cycles after the accepting edge, so the window opens only
       with ``clk`` stopped or slow.
     - low
     - Corrected in :doc:`interface`.
     - bench ``settings`` (holds ``clk``)
     - corrected
   * - DR-24
     - A start accepted in ``launch`` raises ``busy`` 24 ``clk`` cycles
       after ``clk`` runs again, not within 16, because it waits for the
       previous acknowledge to fall. Release 1.0 did the same.
     - medium
     - None in the RTL. The state needs an acknowledge still high with
       nothing pending, which only a clock held through an APB reset
       reaches. :doc:`interface` has both clocks run through either reset
       for its minimum length, so the state lies outside the interface. The
       bench's ``settings`` run still holds ``clk`` through an APB reset and
       allows 34 cycles for that start alone.
     - bench ``settings``
     - closed: outside the interface

Release 1.2 change
------------------

The release 1.2 change (a test clock select at the root of the APB clock
tree, its own constraints and its layout stages on the release 1.1 layout)
was reviewed as built, from the requirements, the plan, the interface and
the patches. Rows DR-26, DR-29 and DR-31 to DR-33 are the cases that the
plan of the change named before the work. The change removes the two-pin
window of DR-12, because no register shifts on ``apb_pclk`` in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-25
     - The select is plain logic. If ``test_mode`` rises while ``clk`` is
       high, or falls while ``apb_pclk`` is high, ``apb_clock`` rises at
       that moment, and a change with both clocks high can pulse it low and
       high again. The APB registers then take an edge that neither clock
       made.
     - medium
     - ``test_mode`` changes only while both clocks are low or while
       ``apb_presetn`` is asserted, as :doc:`interface` states. The bench
       changes it only at such a point and fails when ``apb_pclk`` is not
       low there.
     - bench ``test_clock``
     - rule stated, not simulated with delays
   * - DR-26
     - If the shift constraints still time the APB ports against
       ``apb_pclk``, which reaches no register in release 1.2, their hold
       falls by about the ``clk`` insertion delay and the port budgets
       fail.
     - high
     - The release 1.2 shift constraints time the APB ports against
       ``clk``, whose registers sample and drive them in test mode.
     - sign-off ``slack`` and ``sdc`` in mode ``shift``; ``make
       skew-timing``
     - passes (run 015)
   * - DR-27
     - The select adds two NAND stages to the functional ``apb_pclk``
       insertion. The APB port budgets count from the mean arrival at the
       APB registers, whose longer clock takes more of the derates, so APB
       input paths that met hold in release 1.1 fall short.
     - medium
     - The hold stage's functional pass puts delay buffers at the APB
       register inputs that fall short. The chip balances its APB clock to
       the block's insertion from the release 1.2 views, as the port
       budgets already require.
     - sign-off hold in mode ``func`` at FF; ``make clock-report``
     - passes (run 015)
   * - DR-28
     - The heads of chains 3 and 4 are APB flip-flops fed by
       ``scan_in[3]`` and ``scan_in[4]``. Clocked later through the select,
       they miss hold in shift mode. A delay buffer at their scan inputs
       breaks the functional mode, where the path from the port falls
       under the 714 ps crossing bound, counts from the mean ``clk``
       arrival and had 12 ps to spare.
     - medium
     - The release 1.2 functional constraints bound the scan inputs into
       ``apb_pclk`` flip-flops to one core period beyond the port's input
       delay, with the reason written beside it. The scan input is selected
       only in shift mode. The hold stage then gives the chain heads their
       delay in shift mode.
     - sign-off setup in mode ``func`` and hold in mode ``shift``
     - passes (run 015)
   * - DR-29
     - Balancing the APB leaves to zero skew with the ``clk`` leaves moves
       them about 53 ps later at FF. The paths from ``clk`` registers and
       the scan inputs into the APB registers would then miss hold by
       about 36 ps, unseen by the flow's shift pass.
     - high
     - Release 1.2 adds no delay on the ``clk`` branch and leaves the
       released APB tree as it is. Its own hold stage repairs the late
       side in shift mode.
     - sign-off hold in mode ``shift`` at FF; the margins of ``make
       clock-report``
     - passes (run 015)
   * - DR-30
     - In test mode the APB registers are about 18 ps later against the
       ``clk`` registers than in release 1.1 with both pins together,
       because of the select's two NAND stages and the larger load on the
       ``clk`` pin. The released delay buffers cannot change, so the
       release 1.1 lead is not kept, and the paths into the APB registers
       lose that much hold.
     - low
     - The hold stage repairs those paths with delay buffers to at least
       17 ps, the late side of the release 1.1 window. The early side
       gains margin.
     - ``make clock-report`` (shift section); sign-off hold in mode
       ``shift``
     - open as a known weakness (run 015)
   * - DR-31
     - Changing the constraint files that every release reads, or adding a
       patch that the ``eco/*.patch`` rule picks up, reruns the release 1.0
       and 1.1 stages, and their DEFs no longer match run 011 and run 013.
     - high
     - Release 1.2 reads its own constraints in
       ``constraints/release_1.2/`` and its patches in
       ``eco/release_1.2/``, which neither earlier build reads.
     - ``make check-release-layout`` and ``check-release-1.1-layout``, in
       CI and in ``make signoff``
     - passes (run 015)
   * - DR-32
     - A netlist patch that moves every APB register's clock pin onto the
       select's output leaves the released tree buffers without loads, and
       the dead-cell sweep removes them.
     - medium
     - The select stage works on the root net alone. It puts the select
       between the ``apb_pclk`` pin and the first released tree cell, so
       every released buffer keeps its loads.
     - sign-off ``frozen`` (no cell removed); ``make clock-report``
     - passes (run 015)
   * - DR-33
     - A tracer that follows only a clock cell's ``CLK`` or ``A`` pin stops
       at the select, and the floorplan check reads chains 3 and 4 as
       crossing from an unknown clock.
     - medium
     - ``flow/clock_source.tcl`` follows a gate by its one input that is
       not constant in the functional mode, and the floorplan check uses
       it. On release 1.0 and 1.1 the check's log is unchanged.
     - ``make check-floorplan`` and ``scan-flush`` on the release 1.2
       layout; ``make test-clock-source``
     - passes (run 015)
   * - DR-34
     - ``flow/scan.tcl`` keeps the tracer that follows a cell's ``CLK`` or
       ``A`` pin. On a release 1.2 layout it follows the select's ``A``
       input to ``clk`` and takes the APB flip-flops for ``clk``
       flip-flops, against the floorplan check's reading.
     - low
     - None. Release 1.0 and 1.1 read it, so it stays unchanged, and no
       release 1.2 step stitches chains.
     - none
     - open as a known weakness

Release 1.3 change
------------------

The release 1.3 change (spare clusters on the release 1.2 layout, the
routing of their ties with the released wiring held, and the metal-only
stage with its trial) was reviewed as built, from the requirements, the
plan and the scripts. Rows DR-35 to DR-39 are the cases that the plan of the
change named before the work.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-35
     - Spare ``SDFHx1`` cells on no chain fail the floorplan check's scan
       cover and the chain tracer, which count every scan flip-flop, so
       ``make signoff`` and CI fail on release 1.3.
     - high
     - Given the spare list, the floorplan check, the chain tracer and the
       scan flush leave out exactly the listed spares that no chain reaches.
       A list that can't be read, or that names a cell the layout lacks or
       holds with another cell, fails them.
     - ``make check-floorplan`` and ``scan-flush`` on release 1.3; ``make
       test-spare-scan-cover`` (one released flip-flop unchained)
     - passes (run 017)
   * - DR-36
     - A change list from a full-library synthesis holds cells that no spare
       provides (release 1.1's had ``OR4``, an SLVT inverter and ``DFFHQN``
       flip-flops), so the stage stops on any realistic fix.
     - high
     - The changed cones are synthesized again with only the spare cells
       allowed, and a new register becomes a spare scan flip-flop.
     - ``make trial-spare-check`` (the trial's list maps onto spares alone)
       and ``trial-spare-check-release`` (release 1.1's list does not)
     - passes (run 018)
   * - DR-37
     - A metal-only change can't add a hold buffer, and release 1.2's four
       cells needed 27. Without spare hold buffers the trial misses hold at
       FF.
     - high
     - Every cluster holds four ``BUFx2`` and two inverters, and the stage
       repairs hold at FF in both modes with them alone.
     - sign-off ``slack`` on the trial layout; the stage's hold step with a
       hand-written patch whose new flip-flop was short of hold
     - slack passes (run 018), where no path of the change was short and no
       buffer was needed; the buffer step was seen only on an earlier
       release 1.3 layout, and the inverter pairs never
   * - DR-38
     - A spare flip-flop linked into the wrong domain's part of a chain
       crosses without a lockup latch, and the zero-delay flush still
       passes.
     - medium
     - The stage links a new flip-flop ahead of the nearest released
       flip-flop of its own clock that is not a chain's head.
     - floorplan check (clock of each chain part), both scan flushes and
       shift hold at FF on the trial layout
     - passes (run 018): the new ``apb_pclk`` flip-flop is in chain 4's APB
       part, and shift hold at FF is +7.9 ps
   * - DR-39
     - Routing the tie nets moves released wires, clock trunks among them, so
       released slack can drift and "no released net is routed again" is
       false.
     - high
     - The tie nets are routed in a scratch session in which every released
       net is special, and only their wires are spliced back.
     - sign-off ``frozen`` (``nets_rerouted`` against release 1.2); setup
       and hold against run 015
     - passes (run 017): the 102 rerouted nets are the tie nets
   * - DR-40
     - The plain OpenROAD router, in the scratch session, laid tie wires
       over held wires without a marker, and the final stage then moved 33
       released nets, a clock leaf among them, to clear the shorts.
     - high
     - The tie nets are routed by the layout tool's own router in that
       session. Spares keep their own M2 two spacings clear of released
       wires and need two free M2 tracks over each tied pin. The loaded
       layout is checked whole before the final stage.
     - route check of the loaded layout (``flow/spare_load.tcl``); sign-off
       ``frozen`` and ``routing``
     - passes (run 017)
   * - DR-41
     - The change list is made against release 1.2's resynthesized netlist,
       whose gate names differ from the layout's, so a patch line can name
       another cell of the layout.
     - high
     - The list is made against the layout's own netlist, written from the
       start DEF.
     - the trial's equivalence proof and sign-off ``slack`` on the trial
     - passes (run 018)
   * - DR-42
     - ``scripts/eco_patch.py`` compares cones on 4,096 random patterns,
       which almost never select one 12-bit address, so it left the
       ``STATUS`` read path as released.
     - high
     - The trial's list compares every cone of up to 22 inputs on all
       patterns (``scripts/spare_patch.py exact``). ``scripts/eco_patch.py``
       itself stays as release 1.1 used it.
     - the proof of the trial netlist against the trial RTL
     - passes (run 018); release 1.1's list keeps the random test
   * - DR-43
     - The sign-off's ``clock_tree`` rule counts each spare flip-flop and
       clock gate as an added sink, though its clock pin is tied low.
     - low
     - ``[frozen]`` excepts the 122 cells by name, and ``make
       check-spare-except`` holds that list to the spare list.
     - ``make check-spare-except`` and ``test-spare-except``
     - passes (run 017)
   * - DR-44
     - A new flip-flop linked ahead of a chain's head becomes the head when
       the head's scan input passes two buffers (the port buffer and a hold
       delay) and the head test follows one.
     - medium
     - The head test follows any buffers back to the port.
     - floorplan check on the trial layout
     - passes (run 018)

1.60 GHz grade
--------------

The grade (RTL change, constraints, flow and checks) was reviewed as built,
from the requirements, the plan and the scripts. Rows DR-45 to DR-49 are the
cases that the plan of the grade named before the work.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-45
     - Each path class judged alone can be closed with SLVT, and together
       they break the 25% cap, which shows only after routing (the 1.40 GHz
       repair reached 26.5%).
     - high
     - Every setup repair of the grade may take SLVT only under a 23%
       ceiling and gives it back above it, and the layout's reach is judged
       at that ceiling. The release 1.2 RTL needed 34.6 to 39.7% and still
       missed by 17.3 ps on global routes, so the FFT multiplies, which hold
       most of it, went to the RTL.
     - SLVT share in every stage's figures (run 021); ``slvt-share`` and the
       sign-off on the grade
     - passes: 22.21% at sign-off (run 022)
   * - DR-46
     - In shift mode the APB registers run far ahead of the ``clk``
       registers (165 ps at FF without root delay in release 1.0), so the
       paths between them miss hold by over 100 ps, and data-path delay
       cells would bring back the retired window's buffers.
     - high
     - The select's ``clk`` input is tapped from the register tree, so the
       APB tree is balanced to the ``clk`` registers with a set lead of
       18 ps and no delay cell in front of it.
     - shift hold at FF in the sign-off; the clock report's APB lead; the
       count of the shift pass's hold buffers
     - passes: lead 11.6 ps at FF, 10 hold buffers against release 1.3's
       630 delay buffers (run 021), hold +7.0 ps at FF (run 022)
   * - DR-47
     - A gap list timed with release 1.2's constraints and only the period
       changed keeps the 714 ps crossing, scan-input and reset bounds, so
       it under-reports the crossings by 89 to 178 ps.
     - medium
     - Every bound that follows the period is set again in
       ``constraints/release_2.0``, and the gap list is timed with them.
     - ``make gap-list`` (run 020)
     - passes: no crossing fails at 625 ps on release 1.3
   * - DR-48
     - Mending ``flow/scan.tcl`` changes a file that releases 1.0 and 1.1
       read, so their stages run again and their MD5s are at risk, and
       release 1.3 has no MD5 check at all.
     - high
     - The grade's tracer stands in ``grade/flow/scan.tcl``, and
       ``flow/scan.tcl`` is unchanged. Release 1.3's final DEF has an MD5
       check beside those of 1.0 to 1.2.
     - ``make test-grade-tracer``; the four MD5 checks in CI and in
       ``make signoff``
     - passes: the old tracer reads the 107 APB flip-flops as ``clk``, the
       grade's as ``apb_pclk``; four MD5s (run 023)
   * - DR-49
     - The one surviving mutant has no input that reaches its difference,
       so no test can kill it. Its cover is the premise proof, whose
       invariants count the items in each pipeline that the grade's stages
       change.
     - high
     - The premise proof is adapted to the grade's pipeline (the inverse
       core's valid and first chain of 51 registers) and run on the grade's
       RTL.
     - ``make grade-premise-proof``; ``make grade-test-premise-chain`` sees
       release 1.2's invariants fail on the grade's core
     - passes (run 022)
   * - DR-50
     - The plan allows the FFT core 26 added stages, but the workload's
       ``plane_cycles`` spans a batch boundary where the inverse engine
       waits for the next mixed bank. With registers added behind the core
       it reads 768 up to a latency of 49 cycles and 769 at 50, in release
       1.2 and in the grade alike.
     - high
     - The grade adds three stages, up to 49. No further stage may go into
       the core or onto the inverse engine's SRAM side without a new
       schedule.
     - bench run ``workload`` (``FIGURE plane_cycles``)
     - passes (768), with no cycle to spare
   * - DR-51
     - The scan inputs' bound into ``apb_pclk`` flip-flops counts from the
       reference register's clock arrival (about 400 ps at SS), so 250 + 625
       ps leaves about 220 ps for the path. The shift pass's hold buffers at
       a chain head took 263 ps and failed it by 59.5 ps (run 021, run 1).
     - medium
     - The balanced APB tree needs fewer hold buffers at the chain heads.
     - sign-off ``setup/func/SS``
     - passes (run 022)
   * - DR-52
     - ``res_tvalid`` into the residual's ready register failed the
       sign-off by 32.2 ps on run 1, though the flow read it as met.
     - medium
     - Setup is repaired to a 10 ps margin on the placed tree and on global
       routes.
     - sign-off ``setup/func/SS``
     - passes (run 022)
   * - DR-53
     - The grade's netlist, about 1,100 registers larger, fills the fixed
       release 1.3 outline to 64.8% at the floorplan, above the 63% +-1%
       starting utilization of the requirements.
     - medium
     - None in the layout: the outline is frozen from release 1.3. The
       grade's floorplan check holds 63% +-1% as release 1.3's does, and
       the miss stands in ``signoff/pending`` with its figure and cause
       (``release_2.1_utilization``), so ``make signoff`` reads the check as
       open (``scripts/listed_miss.py``).
     - ``make grade-check-floorplan``; ``r21-checks``
     - open: 64.8% on releases 2.0 and 2.1 (run 028)
   * - DR-54
     - At the release 1.3 pitch of 32.4 um the grade gives 1,009 spares, over
       release 1.3's rule of 800 to 1,000.
     - low
     - The pitch is kept, so the reach bound stays 25.6 um.
     - ``make grade-spare-report``
     - passes (run 022)
   * - DR-55
     - The select's ``clk`` input is moved from the ``clk`` pin to a net of
       the register tree, so the layout's netlist differs from the
       synthesized one there.
     - low
     - A tree net carries ``clk`` through buffers only, so the function is
       the same.
     - sign-off ``equiv`` and ``rtl``; gate-level ``test_clock`` run
     - passes (run 022)

Release 2.1
-----------

The recovery of the grade was reviewed from the breakdown of release 2.0
(run 024), the trial layouts (run 025) and the scripts. Rows DR-56 to DR-60
are the cases that the plan of release 2.1 named before the work.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-56
     - A target on the SLVT share rewards padding: release 2.0's 20,987 SLVT
       cells are 22.21% of 94,491 cells but 23.38% of 89,766, so a release
       that kept every SLVT cell of 2.0 would fail a share target that it
       should pass, and one that pads would pass.
     - medium
     - The target is the SLVT cell count, no more than release 2.0's, with
       the share under the 25% cap beside it.
     - the breakdown's SLVT table on both layouts; ``slvt-share``
     - passes (run 026)
   * - DR-57
     - Ordering links from a later-arriving branch to an earlier one gains
       nothing under 5% OCV: leaves that split at the root (10 ps shared,
       102 and 98 ps) lose 5.0 ps of hold in that direction, and lie 100 to
       200 um apart.
     - medium
     - The chains are ordered by the tree's structure once it is built:
       whole leaves, then siblings under one branch, in the order of a walk
       of the tree. The order is judged by the hold buffers at scan inputs
       after repair.
     - the breakdown's hold table by end pin (3,911 at ``SI`` in release
       2.0); chain balance, both scan flushes and the floorplan check
     - passes (run 026)
   * - DR-58
     - The sign-off's report puts 114.0 mW in the macros while the drop
       counts 42.98 mW for them, and it books a net's switching power to its
       driver, so a saving on a macro-driven net shows in the macros'
       column.
     - medium
     - The power target is the sign-off's total, and the breakdown reports
       the macros' share both ways beside it.
     - the breakdown's power table, which must add up to the sign-off's
       total within 0.1 mW
     - passes (run 026)
   * - DR-59
     - Two 9 ps hold buffers swapped for one 18 ps delay cell halve the
       count and keep the padding.
     - low
     - The hold target holds both the count and the cell area to half of
       release 2.0's.
     - the breakdown's hold table (count and area)
     - passes (run 026)
   * - DR-60
     - A setup margin set from the routed spread alone (about 3 ps) lands
       near +4.7 ps, since release 2.0 repaired to 10 ps on global routes
       and signed off at +6.7 ps.
     - high
     - Each repair stage takes the kept 5 ps plus its own stage's spread
       (``grade21/flow/settings.tcl``), and the sign-off must read +5 ps or
       more.
     - the breakdown's spread table; sign-off ``setup`` and ``hold``
     - passes (run 026)
   * - DR-61
     - A tree-stage margin taken from the spread near the sign-off's worst
       (+19.3 ps, so 24.3 ps) pads every path that placement estimates
       read short: it added 1,061 cells and left global routes 2.5 ps
       worse.
     - medium
     - The spread that sets a margin is taken over the endpoints that the
       flow reads within 20 ps of its own worst at that stage, which are
       the ones that its repair leaves at the margin.
     - the breakdown's spread table (run 024); trial T2 (run 025)
     - done (run 025)
   * - DR-62
     - Stitched again after the tree, a chain's lockup latch drives a new
       link, and the repair upsized it to ``DLLx3``. The floorplan check
       follows chains only through the lockup cell that the flow names, so
       chain 4 read as broken and 950 flip-flops as on no chain.
     - medium
     - The lockup latches are held at their cell (``dont_touch``) once the
       chains are stitched again.
     - ``grade-check-floorplan`` on release 2.1 (failed on trial T3, passes
       from T7)
     - passes (run 026)
   * - DR-63
     - The recovery brings paths down to its guard, and the write data of
       the weight SRAMs, which the flow read 11.6 ps better than the
       sign-off, signed off at +0.6 ps.
     - high
     - The SRAM inputs keep 9.0 ps more than the guard in the recovery, and
       the functional ECO repairs them against 11.6 ps more setup
       uncertainty.
     - sign-off ``setup/func/SS`` (trials T8 and T9, run 025)
     - passes (run 026)
   * - DR-64
     - With the ECO's hold margin at 6.8 ps, the APB write ports into the
       APB registers signed off at +3.0 ps in shift mode: their budget
       counts from a register at the mean clock arrival, which the flow and
       the sign-off pick apart.
     - medium
     - The shift ECO repairs hold to 9.2 ps, 5 ps plus the largest
       difference of that class after the ECO (4.2 ps).
     - sign-off ``hold/shift/FF`` (trial T3, run 025)
     - passes (run 026)
   * - DR-65
     - A flip-flop that the recovery downsizes keeps its origin but moves
       its pins, so its clock, data and scan nets are routed again, and the
       leaf nets of the clock tree with them.
     - medium
     - Only those nets are routed again, the router must leave no DRC
       marker, and the ECO after the recovery repairs what extraction
       shows. The clock report judges the trees afterwards.
     - ``grade-clock-report``, sign-off ``clocks``, ``setup`` and ``hold``
     - passes (run 026)
   * - DR-66
     - The walk of the tree leaves some links long (48 over 60 um, the
       longest 264 um), and no link between branches is chosen by its
       derated hold slack.
     - low
     - None in release 2.1: 51 hold buffers were left at scan inputs on
       the tree stage. Long links cost wire and scan-shift power.
     - scan flushes; sign-off ``hold`` in shift mode
     - open
   * - DR-67
     - Hold and repair buffers that no longer serve a path stay in the
       layout: the recovery removes none.
     - medium
     - A removal script judged on release 2.0 took out 1,098 buffers but
       lost 1.5 ps of setup on a path that it did not touch, so it is not
       in the flow.
     - run 025
     - open
   * - DR-68
     - The four-state reset check ran only in release 1.3's sign-off, with
       the 714 ps clock written into its bench. The grade's netlists at
       625 ps, release 2.1's with its chains stitched again and cells
       swapped after routing, were never simulated from an unknown state.
     - high
     - The bench takes both clock periods from the netlist's functional
       constraints and stops without them. The grade's check list, which
       ``r21-checks`` runs in ``make signoff`` and CI, has the check on the
       final layout's netlist.
     - ``grade-xcheck``; ``make test-grade-xcheck`` (a copy whose ``busy``
       register has lost its reset must fail)
     - passes on releases 2.0 and 2.1 (run 028)
   * - DR-69
     - CI ran the sign-off's early check only with release 1.3's
       configuration, so a grade constraint that matched nothing passed CI.
     - medium
     - CI runs the early check with the release 2.0 and release 2.1
       configurations on the layouts of their tree stages, which have the
       placement and the final scan chains.
     - ``make signoff-grade-early``, ``make signoff-r21-early``; a copy of
       release 2.1's configuration with one exception between unjoined
       ports failed (run 028)
     - passes (run 028)
