Verification
============

The tile is verified against the reference model in ``model/fno_ref.py``,
which follows :doc:`numerics` rounding point by rounding point. The
top-level testbench is written from :doc:`interface` and :doc:`numerics`
alone. It makes its stream inputs with the generators described below,
compares every result beat, in order, with the model's expected file in
``tests/cases/``, and ends each run with ``BENCH PASS`` or ``BENCH FAIL``.

Test data
---------

Each stream has its own xorshift32 generator, seeded with
``(seed * 2654435761 + k * 2246822519) mod 2**32`` for ``k`` = 1
(activations), 2 (weights) and 3 (residuals). Each 32-bit word of a beat
takes the next output, bits ``[31:0]`` first. Pixel bytes are shifted right
arithmetically by ``+amp`` (default 2) and weight bytes by ``+wamp`` (default
3). ``+pattern=rows`` replaces the data with a plane that varies only by row,
``round(64 cos(pi y / 2))``, unit weights on the diagonal and zero residuals.
``tests/cases/gen_cases.py`` reads the run list from ``design.json`` and
``tests/lane_runs.json`` and writes one expected file for each ``+case``;
``--check`` fails when one is missing or stale.

Top-level runs
--------------

The sign-off runs the first twelve at 8 lanes. ``make lanes`` builds the same
bench with ``FNO_LANES`` at 4 and 2 and runs the last two. The ``settings``
run came with release 1.1. It stands in ``eco/bench.patch``, which make
applies to a copy of the bench beside the patched RTL, because ``tb/`` stays
as release 1.0 had it. The ``test_clock`` run came with release 1.2 and
stands in ``eco/release_1.2/bench.patch``, applied on top of the release 1.1
patches.

============  ===================================================================
Run           What it checks
============  ===================================================================
workload      two batches at full rate; prints ``FIGURE plane_cycles``, the
              slowest of the activation, weight and result rates a plane
              (the run's last plane left out), and fails above 768
stress        random bursts, gaps and backpressure on all four streams, with
              saturating data
starve        three batches with weights at about half the lanes' rate and long
              pauses
reset_core    ``rst_n`` alone at each of 28 cycles after a start write, and aimed
              at an open input beat; then a fresh run, bit-exact; ``READY``
              low two ``apb_pclk`` edges after the core's ready bit and high
              at the third, with ``rst_n`` released at a phase where one
              synchronizer stage moves it a whole ``apb_pclk`` cycle
reset_apb     ``apb_presetn`` alone at each cycle of the handshake; BUSY in the
              first transfer after it; the run completes bit-exact
reset_both    both resets together, aimed at an outgoing beat; a fresh run
apb           reset values, INFO, unlisted addresses, strobes, BATCHES 0, start
              in reset, two starts back to back, start while busy, registers
              written while busy; idle ``out_tdata`` held against a changing
              ``res_tdata`` in normal operation and following it in test mode
tlast         wrong ``tlast`` on each input stream; data still used, error bits
              set and cleared by the next start
withhold      batch 1 offered only after batch 0's last result
rows          the row pattern, whose outputs are exactly half the inputs
settings      ``BATCHES`` written to 0 and to 2, and every shift register
              written, between an accepted start and the core's copy: once
              with ``clk`` held right after the start, and once while the
              start waits in ``launch`` after an APB reset that met a
              refused request; each run must return its one batch bit-exact
              with the values it was started with, ``busy`` must fall after
              the last beat, and the registers must read back what was
              written last
test_clock    test mode set with both clocks low and ``apb_pclk`` held low,
              four registers written and read back on ``clk``, ``INFO`` and an
              unlisted address read. Then ``clk`` is held, and four writes, a
              ``CTRL`` start and a read on ``apb_pclk`` must not land or change
              ``apb_prdata`` and ``apb_pready``. Registers, ``STATUS`` and
              ``busy`` are checked on ``clk``. Back in normal operation, writes
              on ``clk`` with ``apb_pclk`` held must not land. ``rst_n`` is
              pulsed, and a full run must be bit-exact
lanes4        4 lanes, bit-exact, at most 1,024 cycles a plane
lanes2        2 lanes, bit-exact, at most 2,048 cycles a plane
============  ===================================================================

Every run also checks the stream-hold properties on all four streams, that
``busy`` is high 16 cycles after an accepted start, rises only then and does
not fall before the last result beat, that no beat is taken during a reset,
and a watchdog of 50,000 cycles without progress. The one exception is the
start that the ``settings`` run accepts in ``launch``: it waits for the
previous acknowledge to fall, and ``busy`` rose 24 cycles after ``clk`` was
released, so the bench allows 34 cycles for that start alone (16, 3 for the
acknowledge to fall and 2 ``apb_pclk`` periods). A held clock also has a
watchdog of 200 ``apb_pclk`` cycles. Verilator 5.046 rejects
``##[m:n]``, ``until`` and the repetition operators, so the properties are
written with ``$past``, ``$rose`` and counters.

Unit benches
------------

``make unit`` runs 51 runs of five unit benches in ``tests/unit/``: the FFT
core against ``fft32`` in both directions with every shift mask and multiply
ties, the forward path, the inverse path and the mixer at every lane count
with gaps, late batches and resets, and the control bench with synchronizer
skew and resets at every cycle of the start handshake.

Mutants
-------

The sign-off's mutant check passes (runs 007 to 009 in ``runs/``, last on
commit ``06776f9``), with 29 of 30 mutants and all 20 in control logic
caught. One mutant survives:

- ``mixed_buffer``: ``run_start`` stuck at 0 in the clear of the full flags.
  The flags are always empty when a run can start, because a run ends only
  when the last bank has been read, and a reset clears them too. No input
  reaches the difference. The sign-off's proof did not decide it. The
  premise, that at every run start both flags are empty and no bank is being
  set, is exactly the condition under which the mutant's next state equals
  the design's. It is asserted in simulation, where it held at every run
  start of the ten sign-off runs (178 starts) and of the 4- and 2-lane runs,
  and ``make premise-proof`` proves it on the RTL at 8 lanes for resets of at
  least the minimum length (see Premise assertions below).

On release 1.1 (run 013) the same draw, with the ``settings`` run in the
bench, again catches 29 of 30 and all 20 in control logic. Two of the
control mutants lie in the changed logic (``start_accept`` stuck at 1 in the
loads of ``held_fwd_col_shift`` and ``held_out_shift``), and the
``settings`` run catches both. On release 1.2 (run 015) the draw again
catches 29 of 30 and all 20 in control logic, and the survivor is the same
(``mixed_buffer.sv`` line 21, ``run_start``).

Two survivors of the same draw on earlier commits are now caught:

- ``fno_tile``: ``test_mode`` stuck at 0 in the clock-gate test enable. The
  ``apb`` run ends in test mode, where the open gates make an idle tile's
  ``out_tdata`` follow ``res_tdata``; with the mutant it holds.
- ``reset_sync``: the core synchronizer's first flop stuck at 1, which
  releases the core reset one cycle early. The ``reset_core`` run releases
  ``rst_n`` at a phase where that moves ``READY`` by one ``apb_pclk`` cycle,
  and the read at the second edge then reads it high.

A fourth survivor, an early release of the mode bank, was answered by
running the starved case over three batches.

Premise assertions
------------------

The sign-off's bench does not reach inside the design, so assertions on
internal signals stand in ``tests/premises/`` and are bound into
``fno_tile`` only in the project's own builds of the same bench:
``make premises`` builds it at 8 lanes and runs the sign-off's runs (12 of
12 pass on release 1.2), and
``make lanes`` builds the 4- and 2-lane benches with them. A run passes
only with ``BENCH PASS``, no failed assertion, and at least one run start
checked; each run prints how many it checked. ``make test-premises`` drives
the assertion module alone with a start while one bank is full and passes
only when the assertion stops that bench.

- ``mixed_idle_at_start``: at ``run_start`` the mixed buffer's full flags
  are both empty and ``mixw_set`` is zero.

Proof of the premise
~~~~~~~~~~~~~~~~~~~~

``make premise-proof`` proves ``mixed_idle_at_start`` on the RTL with SBY.
It runs outside CI. The harness in ``tests/premises/formal/`` holds
``fno_tile`` at 8 lanes and checks the premise at every step in which
``core_rst_n`` is high. Every input is free apart from the assumptions
below, so the proof covers any APB traffic, any register values and any
stream timing.

The model differs from the RTL in three ways, and none of them removes a
behaviour of the design:

- The SRAM macro models are black boxes, so their read data is free.
- The outputs of the forward engine's FFT core (``core_out_re`` and
  ``core_out_im``) are free inputs, which takes its multipliers out of the
  model. Only data registers read them.
- Memories are mapped to registers before the solver runs.

Both clocks are kept with ``multiclock on``, so the clock-gate latches and
the reset synchronizers act as written. ``clk`` toggles at every step of the
proof and ``apb_pclk`` is a free input. APB edges therefore fall anywhere
against core edges, at most once a core cycle, as the 200 MHz and 1.40 GHz
targets imply. The environment assumes only this:

- ``rst_n`` and ``apb_presetn`` are low at power-up.
- Once asserted, each reset stays low for at least 16 ``clk`` and 6
  ``apb_pclk`` cycles, the minimum length in :doc:`interface` (Resets).
- ``scan_en`` and ``test_mode`` are low, as in functional mode.

The proof has two tasks in ``fno_tile_premise.sby``:

- ``handshake`` proves with ``abc pdr`` that the core takes a start request
  only while ``busy`` is low (``take_when_idle``). ``out_done`` is a free
  input in this task, so the lemma holds whatever the datapath does.
- ``induction`` proves the premise with ``smtbmc z3`` by k-induction at a
  depth of 3 steps. The lemma is assumed there, and 63 helper invariants are
  asserted and proved together with the premise. Ghost counters, cleared
  like the design on reset and on ``run_start``, count in each run the
  mixer's results and writes, the banks set and cleared, the columns
  fetched, the transforms started and finished, the planes through the
  corner turn, the row pairs written and released, and the beats issued. A
  ghost sample index beside the inverse FFT core's 48 valid and first
  registers ties that chain to the transform tags. Each invariant equates
  one count with the next plus the items held between them. The final beat
  of a run then implies that every plane was fetched, both flags are clear
  and the mixer has stopped. ``busy`` low implies that state, and the lemma
  carries it to every run start.

``make test-premise-proof`` runs ``planted``, which asserts that a run start
finds a bank full. It must fail, and it fails at the first run start the
engine reaches (53 and 86 steps after power-up in two runs). This also
shows that the environment lets a run start. ``abc pdr`` on the premise
alone, without helper invariants or the FFT cut (task ``pdr``), stopped
undecided at its 40-minute limit.

==========  ===========  ==========================  ========
Task        Engine       Result                      Run time
==========  ===========  ==========================  ========
handshake   abc pdr      PASS                        5 s
induction   smtbmc z3    PASS                        8 min
planted     abc pdr      FAIL, as meant              17-32 s
pdr         abc pdr      undecided, frame 486        40 min
==========  ===========  ==========================  ========

The proof rests on the minimum reset length. With either length assumption
removed, ``abc pdr`` finds counterexamples to the lemma within 26 to 76
steps, in which reset pulses shorter than the minimum let the core take a
start request while ``busy`` is high. They were found on the handshake
model, where ``out_done`` is free, and were not followed into the full
design, so whether the premise itself fails under such resets is open. The
proof covers 8 lanes only, and the 4- and 2-lane builds are not proved.

Settings of an accepted start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 widens the harness in ``eco/proof.patch``, and
``make eco-premise-proof`` runs it on the patched copy. Every APB input was
already free, so the old model allowed writes of ``BATCHES`` and the shift
registers at any time, but no property looked at them, and one invariant
carried a run with a batch count of zero. Two things change:

- The first flop of the acknowledge, busy, ready and request synchronizers
  is replaced by a model that may take a change one edge late, steered by a
  free input, so each crossing takes 2 or 3 edges independently of the
  others. Without it the APB side always saw the acknowledge fall no later
  than ``busy``, and ``launch`` was never set after an APB reset.
- Ghost copies of the registers are taken at every accepted start. A start
  is open from its accept until the core takes it, or until no request is
  left on either side.

The new task ``settings`` proves with ``abc pdr`` that no second start is
accepted while one is open (``single_open_start``), that ``tile_ctrl``'s
settings inputs equal the accepted copies while a start is open
(``settings_held``), that every take belongs to an open start, that the
batch count is never 0 at a take (``batches_at_take``), and that at
``run_start`` the core's copies equal the accepted ones
(``settings_copied``). ``settings_reach`` shows that the proof is not
vacuous: five covers, a take after ``BATCHES`` written to 0, after the same
write during ``launch``, and after a write of each shift register while the
start was open, must each be reached, and are (48 to 52 steps, the
``launch`` case at 141). The induction assumes ``batches_at_take`` as it
assumes the handshake lemma, and carries three new invariants: every run's
batch count is at least 1, ``busy`` is high only during a run, and while
``busy`` is high beats are left or the final beat is on its way.

On the release 1.0 RTL (``make eco-premise-proof-release``) ``settings``
fails in a 44-step trace: START accepted with ``BATCHES`` at 1, ``BATCHES``
written to 0 two APB edges later, and the take copies 0. A second trace
shows an APB reset between accept and take returning ``OUT_SHIFT`` to its
reset value before the copy, which the held settings of release 1.1, having
no reset, do not.

==============  =====================  ============================  ========
Task            Engine                 Result on release 1.1         Run time
==============  =====================  ============================  ========
handshake       abc pdr                PASS                          11 s
settings        abc pdr                PASS, 5 of 5                  64 s
settings_reach  abc pdr                all 5 covers reached          33 s
induction       smtbmc z3, depth 3     PASS, 66 helper invariants    10 min
==============  =====================  ============================  ========

That every accepted run ends is not proved: SBY's liveness mode needs a
solver that is not installed. The proof gives every run a batch count of at
least 1 and a beat count that falls by one a beat to the final beat, which
then reaches ``busy``. That the datapath keeps issuing beats while the
streams are served, and that ``apb_pclk`` runs so that the acknowledge
falls, rests on the bench runs and on argument. The late-capture model is
wider than a real synchronizer, since it lets a change made long before an
edge be taken late, so the ``launch`` trace may not be reachable in silicon.

Test clock
----------

Release 1.2 clocks the APB side from ``clk`` in test mode (:doc:`plan`, RTL
freeze). The bench run, the flush with ``apb_pclk`` held and the skewed
timing each have a second make target that runs them on release 1.1 and
passes only when it sees exactly the expected failure there. A crash, a
missing verdict or any other failure does not count.

``make eco12-bench`` runs the ``test_clock`` run on the release 1.2 copy.
``make eco12-bench-release`` runs it on the release 1.1 RTL in CI, where it
must stop with::

    BENCH FAIL written on clk in test mode: register 0x008 reads 00000002, expected 000000a5 under mask 000000ff

With a planted fault, the select's ``test_mode_n`` input tied high so that
``apb_pclk`` is not dropped in test mode, the run stopped with::

    BENCH FAIL apb_pclk alone in test mode changed the APB outputs: prdata 00000008, pready 1, expected 000000a5 and 1

``make scan-flush-held`` flushes every chain of the layout with ``apb_pclk``
held low (``+apb_pclk_held`` in ``tests/scan/scan_tb.sv``). ``make
scan-flush-held-release`` runs it on the release 1.1 layout in CI, and
requires exactly chains 3 and 4 to fail on wrong bits while the other 14
pass::

    scan chain  3: FAIL, 982 flops, 52 of 102 bits wrong from cycle 985
    scan chain  4: FAIL, 1020 flops, 36 of 64 bits wrong from cycle 1020

``make skew-timing`` (``scripts/skew_timing.tcl``) times the shift mode with
the ``apb_pclk`` pin 60 ps ahead of ``clk`` (a source latency of -60 ps)
and 30 ps behind it (+30 ps), at both corners. ``make skew-timing-release``
runs it on the release 1.1 layout outside CI, and requires a hold failure
at FF in both settings, each on its own side:

=============  ======  =========  =========  ===============================================
Setting        Corner  Hold       Endpoints  Paths
=============  ======  =========  =========  ===============================================
60 ps ahead    FF      -19.0 ps   4          from ``apb_pclk`` registers to ``clk``, worst
                                             ``held_out_shift[4]`` to
                                             ``u_tile_ctrl.cfg_out_shift[4]/D``
30 ps behind   FF      -13.0 ps   2          ``scan_in[4]`` to
                                             ``u_apb_regs.read_flop[6]/SI`` and
                                             ``scan_in[3]`` to
                                             ``u_apb_regs.u_sync_acknowledge.q/SI``
30 ps behind   SS      -6.0 ps
=============  ======  =========  =========  ===============================================

The floorplan check traces each flip-flop's clock with
``flow/clock_source.tcl``, which follows a gate by its one input that is not
constant in the functional mode (``test_mode`` and ``scan_en`` at 0). On
release 1.0 and 1.1 its log is unchanged line by line. ``make
test-clock-source`` plants the select in a copy of the release 1.1 layout,
where chains 3 and 4 must pass, crossing from ``apb_pclk`` to ``clk``
through their lockup latches. Two planted copies follow. In one the
functional gate's input is moved to the ``clk`` branch, so the select has
no live input, and in the other the select's ``clk`` input bypasses its
gate, so it has two. On both the check must fail exactly chains 3 and 4 as
an unknown clock. The target runs in CI. The earlier tracer, which followed
a cell's ``CLK`` or ``A`` pin, read a correct select layout as crossing from
an unknown clock. We saw that once and did not keep it as a test.

On release 1.2 every check passes:

===============================  ===============================================================
Check                            Release 1.2
===============================  ===============================================================
bench, 12 runs                   all pass, ``test_clock`` among them
sign-off ``bench``               16 of 16 items (run 015)
sign-off ``coverage``            100% of lines, 99.8% of branches (run 015)
sign-off ``mutants``             29 of 30, 20 of 20 in control logic (run 015)
sign-off ``gatesim``             24 of 24, the 12 runs on each netlist (run 015)
sign-off ``equiv``               15,762 registers (run 015)
``make premises``                12 of 12 runs
``make scan-flush-held``         ``scan flush: PASS 16 chains, 15751 scan flops, 1084 cycles at
                                 10 ns``, the same as with both clocks
``make skew-timing``             all four runs pass, with the same slack in both settings,
                                 because ``apb_pclk`` reaches no register in shift mode
===============================  ===============================================================

Spare cells
-----------

Release 1.3 adds spare cells whose outputs drive nothing, so the bench,
coverage and mutants are those of release 1.2. The checks that see the
spares are these:

- The spare report (``make spare-report``) counts the spares by cell and
  measures each unit's reach to a spare flip-flop and to a full cluster
  against the plan's bound. ``make test-spare-report`` requires it to fail
  on the release 1.2 layout with no list (``FAIL spare_list: cannot read``)
  and with the release 1.3 list (``FAIL layout: no spare cell``), and on a
  copy of release 1.3 without the cluster whose loss leaves the worst reach
  (``spare_x16_y10``: 451 registers beyond 25.61 um, worst 40.98 um), each
  on its own FAIL line.
- With ``SPARE_LIST`` the floorplan check, the chain tracer and the scan
  flush leave out the listed spares that no chain reaches. A list that can't
  be read or does not match the layout fails them. ``make
  test-spare-scan-cover`` takes one released flip-flop out of chain 5 in a
  copy, and the floorplan check must then fail on scan cover alone with one
  flip-flop in no chain.
- ``make check-spare-except`` holds the sign-off's clock tree exceptions to
  the spare flip-flops and clock gates of the list, and ``make
  test-spare-except`` sees it fail on a copy with four names missing.
- The manifest of the hand-off fails on a spare list with another header or
  none.

Trial metal-only change
~~~~~~~~~~~~~~~~~~~~~~~

``make trial`` plants a change of the kind a late fix brings and makes it
from the spares of a copy of release 1.3 (run 018). It is no release, and
``make signoff`` does not run it. CI runs its cases that must fail and the
spare test of its change list.

==================================  =====================================================
Check                               Trial
==================================  =====================================================
``make trial-bench-release``        ``access_error`` fails on the release 1.2 RTL
``make trial-bench``                passes on the trial RTL
``make trial-spare-check-release``  release 1.1's list fails, 42 of 124 cells no spare
``make trial-spare-check``          all 22 cells of the trial's list are spares
``make trial-spare-proof``          spare-only list equal to the full-library list;
                                    a copy with a ``NOR2`` for a ``NAND2`` is not
``make test-metal-eco-release``     the stage stops on release 1.2 and lists 22 cells
``make trial-signoff``              ``frozen`` with ``base_layers``, routing and slack
                                    pass
``make trial-checks``               floorplan check and both scan flushes pass
``make equivalence-trial``          final netlist equal to the trial RTL (``scan_en`` 0)
``make trial-gate-bench``           ``access_error`` passes on the trial's final netlist
==================================  =====================================================

Known weaknesses
----------------

- The bench holds ``scan_en`` low and raises ``test_mode`` only at the end of
  the ``apb`` run, where it checks the idle output data, and in the
  ``test_clock`` run. Scan shift is simulated only on the layout, and the
  resets' bypass in test mode is not exercised by the bench.
- The bench checks test mode on the RTL and on the netlists without delays
  only. A glitch of the clock select, when ``test_mode`` changes with a
  clock high, is not simulated. :doc:`interface` gives the rule that avoids
  it.
- The reset runs reach a random start state in Verilator through its
  ``+verilator+rand+reset`` options among the plusargs, which can replace a
  start state chosen on the command line.
- The 4- and 2-lane runs are not part of the sign-off's bench, coverage or
  mutant checks, because the sign-off reads the RTL at its default lane count.
- In release 1.0 a write of ``BATCHES`` or a shift register between an
  accepted start and the core's copy reached the run, and ``BATCHES`` at 0
  there left a run that never ended. Release 1.1 holds the accepted
  settings, the ``settings`` run fails on release 1.0 and passes on 1.1,
  and the proof above covers the window. At the real clock ratio the core
  copies within about 2 ns of the accept, before the next APB write can
  land, so the bench reaches the window only with ``clk`` held.
- A start accepted in ``launch`` raises ``busy`` later than 16 ``clk``
  cycles after the accept (24 cycles after ``clk`` was released in the
  ``settings`` run), against the bound of the requirements. It needs the
  previous acknowledge still high with nothing pending, which the bench
  reaches only by holding a clock through an APB reset, which the
  interface rules out (both clocks run through either reset for its
  minimum length), and the model by a late synchronizer capture. The bench
  allows 34 cycles for that start.
- The unit benches in ``tests/unit`` run on the release 1.0 RTL. The
  changed unit, ``apb_regs``, is covered in release 1.1 by the top-level
  bench, the settings proof and the sign-off's mutants.
- ``flow/scan.tcl`` keeps its own clock tracer, which follows a cell's
  ``CLK`` or ``A`` pin. Release 1.0 and 1.1 read it, and no release 1.2 step
  stitches chains, so it is unchanged. On a release 1.2 layout it would
  follow the select's ``A`` input to ``clk`` and take the APB flip-flops for
  ``clk`` flip-flops, where the floorplan check reads them as ``apb_pclk``'s.
- Release 1.2 does not keep the APB lead of release 1.1. In test mode the
  APB registers are about 18 ps later against the ``clk`` registers, and the
  released delay buffers cannot change. The late side is repaired to at
  least 17 ps, and the figures are in run 015.
- ``scripts/eco_patch.py`` compares a changed cone on 4,096 random patterns,
  and almost never selects one 12-bit address, so it left the trial's
  ``STATUS`` read path as released. The trial's list compares every cone of
  up to 22 inputs on all patterns. Release 1.1's list was made with the
  random test, and its proofs passed.
- The metal-only stage's hold repair with spare inverter pairs, once the
  spare buffers run out, and its retry on a pin the router can't reach were
  never triggered. The trial needed no hold delay, and the buffer step was
  seen only with a hand-written patch on an earlier release 1.3 layout.
- The trial's proof against its RTL renames the used spare flip-flop to the
  register it holds in a copy of the netlist. Without the rename the proof
  ended undecided after 530 s.

1.60 GHz grade
--------------

The grade keeps the locked release 1.2 bench and its 12 runs, which cannot
change for it. Its RTL differs from release 1.2 only in the FFT twiddle
multiply (``grade/rtl.diff``), so the release 1.2 checks run again on
``grade/rtl``, each in a build folder of its own (``grade/verify.mk``).

=================================  ===============================================================
Check                              Grade
=================================  ===============================================================
sign-off ``bench``                 16 of 16 items, the 12 runs at 625 ps, ``plane_cycles`` 768
sign-off ``coverage``              100% of lines, 99.8% of branches, as release 1.2
sign-off ``mutants``               29 of 30, 20 of 20 in control logic; the survivor is release
                                   1.2's (``mixed_buffer.sv`` line 21, ``run_start``)
sign-off ``gatesim``               24 of 24, the 12 runs on each netlist
``make grade-lanes``               4 and 2 lanes pass, bit-exact, 1,024 and 2,048 cycles a plane
``make grade-premises``            12 of 12 runs, 181 run starts checked
``make grade-unit``                the core bench at the grade's latency (4 seeds), the forward
                                   and inverse path benches
``make grade-test-unit-fft``       the release 1.2 core fails the grade's core bench on latency
``make equivalence-grade``         synthesized and final netlists equal to ``grade/rtl``
``make test-equivalence-grade``    a final netlist with one ``XOR2`` made ``XNOR2`` is not equal
=================================  ===============================================================

The sign-off's draw puts four mutants in the changed units
(``fft_twiddle_mult`` and ``fft_core``), and the bench catches all four.
A second draw (``make grade-signoff-mutants GRADE_MUTANT_SEED=2``) put two
mutants there, and both were caught, but it caught only 24 of 30 over all
and 16 of 20 in control logic, under the sign-off's bar of 26. The same draw
on the release 1.2 RTL leaves the same ten survivors (numbers 3, 4, 5, 10,
28, 31, 93, 100, 102 and 105 of that draw, all outside the changed units)
and also catches 24 of 30.

Survivors of the second draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The draw with seed 2 (``make grade-signoff-mutants GRADE_MUTANT_SEED=2``)
left ten survivors. ``make grade-mutant-tests`` now covers each of them
with a test that catches it or with a proof that its outputs equal the
design's, and ``make grade-mutant-N`` runs survivor N alone. Each mutant is
made in the build folder by ``grade/mutants/apply_mutant.tcl``, which copies
``grade/rtl`` and replaces exact lines. It checks every line before it
writes, and it stops when a line differs from what it expects. The design,
the locked bench and the draw are unchanged.

A test passes on ``grade/rtl`` on its exit code, with ``PASS`` as its last
line and no fail word. On the mutant it must stop with the one failure that
it looks for, and any other ending, a crash included, counts as not caught.
``make grade-mutant-28 MUTANT_COPY_28=93`` runs the scan test on mutant 93,
which it does not catch, and the target then fails with ``mutant 93 NOT
caught``.

What each mutant changes was read from the draw's report and its mutated
netlist. Two of them reach further than the report's wording says. Mutant 5
removes ``rst_n`` from the whole reset term of the pair ring (fill and
drain selects, full flags, drain beat, reservations, ``pair_room`` and
``plane_beat``), not only from ``drain_beat``. Mutant 28 removes
``scan_en`` from the test input of all 201 clock gates, not only from one
pair buffer.

=========  ===========================================  ======================================  ===================================================
Survivor   Change                                       Test or proof                           Seen
=========  ===========================================  ======================================  ===================================================
3          ``run_start`` dropped from the reset of      conditional proof, open                 equal only while no column read is active or
           ``read_active`` and ``read_row``                                                     starting at a run start
4          ``delay_first[6]`` of the forward FFT's      proof                                   ``proof 4: proved in 12 s``
           stage 0 kept in reset
5          the pair ring of ``u_out_egress`` kept in    ``out_egress_tb``, ``reset_drain``      ``idle out_tdata after the core reset is
           a core reset                                                                         768080affa136ef7, expected beat 0 of pair buffer
                                                                                                0, 7f80c5eeac7fb052``
10         bit 20 of ``half_mask`` stuck at 0           ``mix_path_tb`` at mix shift 21         ``FAIL: 512 errors``
28         ``scan_en`` dropped from the clock gates'    ``tile_ports_tb``, ``scan_gates``       ``out_tdata of the idle tile changed 0 times in 64
           test input                                                                           cycles with scan_en high``
31         ``delay_first[1]`` of the forward FFT's      proof                                   ``proof 31: proved in 11 s``
           stage 0 reset to 1
93         ``start_acknowledge`` loads only in reset    ``tile_ports_tb``, ``reset_start``      ``STATUS 00000004 in the core reset: BUSY fell or
                                                                                                DROPPED rose before the core left reset``
100        ``column_bin`` loads on every cycle but a    proof                                   ``proof 100: proved in 20 s``
           column issue
102        ``beats_left`` of ``u_out_egress`` resets    proof                                   ``proof 102: proved in 39 s``
           to 512
105        ``beat_final`` cleared while the beat        ``out_egress_tb``, ``final_stall``      ``FAIL: no result and no out_done for 5000 cycles,
           register waits                                                                       4096 of 4096 beats taken``
=========  ===========================================  ======================================  ===================================================

Five of the ten are caught and four are proved equal. Survivor 3 stays
open. From an empty build folder the whole target took 6 minutes 8 seconds,
one job at a time, builds included.

Tests
^^^^^

- ``grade/mutants/out_egress_tb.sv`` is a unit bench of the output stage
  with a reference of its own. It feeds row pairs in bit-reversed pixel
  order after a reservation, residuals with gaps and results with stalls,
  and checks every result beat, ``out_tlast``, the residual ``tlast`` flag
  and a single ``out_done`` right after the last beat. ``final_stall``
  holds ``out_tready`` low for 40 cycles while the run's last three beats
  wait in the port, skid and beat registers. On ``grade/rtl`` it reads
  ``run 0: 4096 beats checked, out_done after the last``. ``reset_drain``
  stops the results at beat 1234, with pair 154 drained to beat 5, applies a
  core reset and, with no start, requires the idle ``out_tdata`` to be beat
  0 of pair buffer 0 plus residual entry 0, as a start would leave it. It
  then runs a whole batch. On ``grade/rtl`` it reads ``idle out_tdata after
  the reset 7f80c5eeac7fb052, expected 7f80c5eeac7fb052 (pair 153 beat 0,
  residual 1240)``.
- ``grade/mutants/tile_ports_tb.sv`` drives ``fno_tile``. ``scan_gates``
  counts changes of the idle ``out_tdata`` under residual bytes of 0x80 and
  0x7F in turn, as the ``apb`` run does in test mode. It requires none with
  ``scan_en`` and ``test_mode`` low and at least 32 of 64 with ``scan_en``
  high and ``test_mode`` low, and reads 0 and 61 on ``grade/rtl``.
  ``reset_start`` writes ``START`` in the setup phase in which ``rst_n``
  falls, so that it is accepted on the old ``READY``, holds the reset for
  20 ``apb_pclk`` cycles and reads ``STATUS`` through it. :doc:`interface`
  requires ``BUSY`` high and ``READY`` low until the core leaves reset and
  drops the start, and no run. On ``grade/rtl`` the reads in the reset end
  at ``00000001`` and the one after it reads ``00000006``.
- Survivor 10 is caught by a run of the mix path bench of ``tests/unit``
  with ``+out_shift=0x0015``, vectors from ``mix_path_vectors.py`` and full
  scale weights (``+wamp=0``). On ``grade/rtl`` it reads ``lanes 8, batches
  1, mix shift 21: 512 words checked``.

Proofs
^^^^^^

Each proof puts ``grade/rtl``'s unit and the mutant's copy of it, with its
modules renamed, side by side in a miter with every input shared, and
proves with SBY that every output of the unit is equal at every step. Both
copies start from one state, whatever it is. The induction carries an
equality for every register that the mutant leaves alone, listed by
``grade/mutants/register_list.py`` from the unit's flattened model, and a
relation written by hand for the few that it changes. Each miter must also
fail on a planted fault of the same kind that reaches the outputs.

=======================  =========================================  ====================  ====================
Run                      Model                                      Engine                Result
=======================  =========================================  ====================  ====================
102                      ``out_egress``, any start state            smtbmc z3, depth 2    PASS, 39 s
4, 31                    forward ``fft_core``, any start state      smtbmc z3, depth 3    PASS, 12 s and 11 s
feed                     ``act_ingress`` and ``fwd_engine``         abc pdr               PASS, 2 s
100                      ``fwd_engine`` from a reset                smtbmc z3, depth 2    PASS, 20 s
3                        ``fwd_engine`` from a reset, with the      smtbmc z3, depth 2    PASS, 15 s, under
                         premise assumed                                                  the premise
102x, 4x, 100x, 3x       planted faults                             as above              FAIL at step 1, 4 to
                                                                                          6 s
feed, planted            the first sample is assumed not first      abc pdr               FAIL at step 7, 2 s
=======================  =========================================  ====================  ====================

- Survivor 102 resets ``beats_left`` to 512. Until the next start the
  residual port stays closed, no beat issues, and ``beats_left`` is read
  only as ``beats_left == 1``, which is false for both values. The planted
  fault resets it to 1.
- Survivors 4 and 31 put a first bit with no sample into stage 0 of the
  forward FFT after a reset. Stage 1 loads its mask from it and keeps it
  until the first sample of the first transform arrives, which loads the
  mask again in both copies, and stage 1 uses the mask only in the second
  half of a transform. This holds when the first sample that the core takes
  after a reset carries the first bit, which the FFT proof assumes and the
  ``feed`` proof shows for the activation port and the forward engine as
  ``fno_tile`` wires them, with every other input free and
  ``plane_written`` cut free. The planted fault sets the first bit of stage
  4 in reset, which reaches ``out_first``.
- Survivor 100 loads ``column_bin`` on every cycle but a column issue. Issues
  are a slot of 32 cycles apart and never follow a start or reset
  directly, so at each ``column_go`` it holds the value the design loads.
  Rows' tags take the bin too, but only a column's tag reaches a
  mode-buffer address. The row-bin macros are empty boxes, and the FFT
  cores are cut at their outputs. Their outputs are assumed equal in both
  copies, because the proof keeps their inputs equal, those of a macro
  whenever it is enabled. The planted fault adds 1 to ``row_pair`` at a
  row issue.

Survivor 3 clears neither ``read_active`` nor ``read_row`` at a run start.
The miter proves the outputs equal under the premise that no column read
is active or starting (``read_request`` low) at a run start. With only
``read_active`` assumed low, the induction failed on a step in which
``run_start`` and ``column_go`` come together, which is why the premise
names the starting read too. The row counter of the two copies can differ,
but only while the macros are idle. The
premise needs the forward engine to be idle whenever ``busy`` is low, which
ties it to the end of the run through the mixer and the inverse side, and
the grade's premise proof does not reach the forward engine. It is
unproved, so survivor 3 stays open.

Known weaknesses of these tests and proofs:

- :doc:`interface` does not define an idle ``out_tdata``, so the
  ``reset_drain`` check holds the output stage to its own reset state.
- The proofs of survivors 4, 31 and 100 use models of the unit rather than
  of the tile, and rest on the ``feed`` proof and on the macros' contract
  that a disabled macro ignores its address.
- The proof of survivor 100 starts from a reset. From an arbitrary state
  with a column about to issue the mutant can differ.


Premise proof of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The survivor's cover is the premise proof, so ``make grade-premise-proof``
runs the release 1.2 tasks on ``grade/rtl``, with a harness in
``tests/grade/premises/formal/`` that starts as a copy of the release 1.2
harness (``tests/premises/formal/`` with ``eco/proof.patch`` applied). Two
things change in it:

- The ghost chain beside the inverse FFT core has 51 places instead of 48.
  The partial-sum register of each of the three twiddle multiplies
  (``partial_valid`` and ``partial_first``) takes a place, and every place
  after it moves down. The chain invariants tie each place to the one
  before and after it, so a chain that leaves out a register cannot pass.
  ``make grade-test-premise-chain`` runs the induction with the release 1.2
  invariants on the grade's RTL, and it fails in 41 s on ``chain_older``
  and ``chain_tags``.
- The harness reads the models of the select's NAND and inverter cells,
  which the release 1.2 harness lacked, so it can elaborate the release 1.2
  RTL. ``test_mode`` is still assumed low, so the select hands
  ``apb_pclk`` to the APB registers.

The other invariants count items between stages, not cycles, and stay as
they are, and the tag queues take the longer core without a change.

==============  ==================  ==================================  ========
Task            Engine              Result on the grade                 Run time
==============  ==================  ==================================  ========
handshake       abc pdr             PASS                                12 s
settings        abc pdr             PASS, 5 of 5                        110 s
settings_reach  abc pdr             all 5 covers reached (44 to 84      33 s
                                    steps, the ``launch`` case at 84)
induction       smtbmc z3, depth 3  PASS, 66 helper invariants          10 min
planted         abc pdr             FAIL as meant, at step 46           28 s
==============  ==================  ==================================  ========

The proof covers 8 lanes only, as on release 1.2. CI runs the planted task
and the chain test; the whole proof runs outside it.

Release 2.1
-----------

Release 2.1 has the grade's RTL, so its function is checked by the grade's
runs above, and its layout by the sign-off and the checks below (runs 026
and 028).

===============================  ===============================================================
Check                            Release 2.1
===============================  ===============================================================
sign-off ``bench``, ``gatesim``  16 of 16, 24 of 24 (the 12 runs on each netlist)
sign-off ``mutants``             29 of 30, 20 of 20 in control logic, release 2.0's survivor
``make r21-checks``              both scan flushes, chain balance (1,033 to 1,076), clock
                                 report, SLVT share, spare report, loop report and the
                                 four-state reset check at 625 ps pass; the floorplan check
                                 is open on its starting utilization (64.8% against 63%)
``make test-grade-xcheck``       the four-state check fails on a copy of the final netlist
                                 whose ``busy`` register has lost its reset
sign-off early check             passes with the release 2.0 and 2.1 configurations on their
                                 tree stages' layouts; fails on a planted exception that
                                 matches no path
``make equivalence-r21``         final netlist equal to ``grade/rtl``
``make grade-mutant-tests``      survivors of the second draw: 5 caught, 4 proved, 1 open
===============================  ===============================================================

The chain order changes with every layout of release 2.1, so the scan flushes
trace the chains from the layout itself, as for release 2.0.
