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

The sign-off runs the first ten at 8 lanes. ``make lanes`` builds the same
bench with ``FNO_LANES`` at 4 and 2 and runs the last two.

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
lanes4        4 lanes, bit-exact, at most 1,024 cycles a plane
lanes2        2 lanes, bit-exact, at most 2,048 cycles a plane
============  ===================================================================

Every run also checks the stream-hold properties on all four streams, that
``busy`` is high 16 cycles after an accepted start, rises only then and does
not fall before the last result beat, that no beat is taken during a reset,
and a watchdog of 50,000 cycles without progress. Verilator 5.046 rejects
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
``make premises`` builds it at 8 lanes and runs the ten sign-off runs, and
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

Known weaknesses
----------------

- The bench holds ``scan_en`` low and raises ``test_mode`` only at the end of
  the ``apb`` run, where it checks the idle output data. Scan shift is
  simulated only on the layout, and the resets' bypass in test mode is not
  exercised by the bench.
- The reset runs reach a random start state in Verilator through its
  ``+verilator+rand+reset`` options among the plusargs, which can replace a
  start state chosen on the command line.
- The 4- and 2-lane runs are not part of the sign-off's bench, coverage or
  mutant checks, because the sign-off reads the RTL at its default lane count.
- The premise proof's model lets ``BATCHES`` be written to 0 after a start
  is accepted on the APB side and before the core takes it, a window of a
  few APB cycles. Its invariants show that such a run never sends its last
  beat, so ``busy`` would stay high until a core reset. :doc:`interface`
  does not forbid that write, and the tile does not guard against it. No
  bench run or trace of the full design has shown it at the real clock
  ratio.
