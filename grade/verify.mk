# GRADE VERIFICATION
# The 1.60 GHz grade keeps the locked release 1.2 bench and its runs. Its RTL differs from release
# 1.2 only in grade/rtl, so these targets run the release 1.2 checks on that RTL, each in a build
# folder of its own.
GRADE_DESIGN = $(GRADE_BUILD)/design.json
GRADE_SIGNOFF_CONFIG = signoff/fno_tile_1g6.toml
GRADE_PERIOD_NS = 0.625

.PHONY: grade-design grade-signoff-function grade-signoff-mutants grade-lanes grade-premises
.PHONY: grade-premise-proof grade-test-premise-proof grade-test-premise-chain

# DESIGN DESCRIPTION
grade-design: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(ECO12_BUILD)/design.json $(GRADE_RTL) scripts/grade_design.py
	mkdir -p $(@D)
	python3 scripts/grade_design.py $< grade/rtl $(GRADE_PERIOD_NS) $@

# SIGN-OFF FUNCTION GROUP
grade-signoff-function: $(GRADE_DESIGN)
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/grade_function

# Another draw of mutants, to reach the units that the grade changes.
GRADE_MUTANT_SEED = 1

grade-signoff-mutants: $(GRADE_DESIGN)
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(THREADS) --only mutants --seed $(GRADE_MUTANT_SEED) \
	  --out build/signoff/grade_mutants_$(GRADE_MUTANT_SEED)

# LANE COUNTS AND PREMISES
# The bench of release 1.2 with the premise assertions bound in, built as for release 1.2 but on the
# grade's RTL, and run at the grade's period. The 4- and 2-lane runs and the sign-off's 12 runs at
# 8 lanes each pass only as the release 1.2 premise runs do, with at least one run start checked.
GRADE_LANE_BUILD = build/grade_lanes
GRADE_PREMISE_BUILD = build/grade_premises

$(GRADE_LANE_BUILD)/lanes%/bench $(GRADE_PREMISE_BUILD)/bench/bench: BENCH_DESIGN = $(GRADE_DESIGN)
$(GRADE_LANE_BUILD)/lanes%/bench $(GRADE_PREMISE_BUILD)/bench/bench: BENCH_MODELS = $(ECO12_BUILD)/src/models

$(GRADE_LANE_BUILD)/lanes%/bench: $(GRADE_DESIGN) $(GRADE_RTL) $(PREMISES)
	$(call build_bench,$*)

$(GRADE_PREMISE_BUILD)/bench/bench: $(GRADE_DESIGN) $(GRADE_RTL) $(PREMISES)
	$(call build_bench,8)

.PRECIOUS: $(GRADE_LANE_BUILD)/lanes%/bench

# Arguments: target name, bench, plusargs, log.
define grade_premise_run
	$(2) $(3) +period_ns=$(GRADE_PERIOD_NS) > $(4) 2>&1; status=$$?; \
	starts=$$(sed -n 's/^PREMISE run starts checked \([0-9]*\)$$/\1/p' $(4)); \
	if test $$status -eq 0 && test "$$(grep -v "^- \|^PREMISE run starts" $(4) | tail -n 1)" = "BENCH PASS" \
	  && ! grep -q "BENCH FAIL\|PREMISE FAIL\|%Error\|Assertion failed" $(4) && test "$${starts:-0}" -gt 0; then \
	  echo "$(1): pass, $$starts starts, $(3)"; else echo "$(1): FAIL, $${starts:-no} starts, $(3) (see $(4))"; false; fi
endef

grade-lanes-%: $(GRADE_LANE_BUILD)/lanes%/bench tests/lane_runs.json FORCE
	@args=$$($(LANE_PLUSARGS)); log=$(GRADE_LANE_BUILD)/lanes$*.log; \
	$(call grade_premise_run,grade-lanes-$*,$<,$$args,$$log); status=$$?; \
	grep "FIGURE\|cycles a plane" $$log; exit $$status

grade-lanes: grade-lanes-4 grade-lanes-2

grade-premises: $(GRADE_PREMISE_BUILD)/bench/bench
	@$(PREMISE_RUNS) | { n=0; bad=0; while read -r args; do n=$$((n + 1)); log=$(GRADE_PREMISE_BUILD)/run$$n.log; \
	  { $(call grade_premise_run,grade-premises,$<,$$args,$$log); } || bad=$$((bad + 1)); \
	done; test $$n -gt 0 || { echo "grade-premises: no runs read"; exit 1; }; \
	echo "grade-premises: $$((n - bad)) of $$n runs pass"; test $$bad -eq 0; }

# PREMISE PROOF
# Release 1.2's premise proof with its harness adapted to the grade's pipeline, run on grade/rtl.
# Each task runs alone in one process, so two can run side by side with make -j2. As on release
# 1.2, handshake, settings and induction must pass, and settings_reach must reach each of its writes
# made while a start is open. Outside CI; the induction takes about ten minutes.
GRADE_PROOF_FOLDER = tests/grade/premises/formal
GRADE_PROOF_BUILD = $(abspath build/grade_premise_proof)
# The cells of the clock select are read from the release 1.2 copy's models, like the clock gate.
GRADE_PROOF_CELLS = $(addprefix $(ECO12_BUILD)/src/models/,ICGx1_ASAP7_75t_L.sv NAND2x2_ASAP7_75t_L.sv INVx1_ASAP7_75t_L.sv)
GRADE_PROOF_INPUTS = $(wildcard $(GRADE_PROOF_FOLDER)/*) $(GRADE_PROOF_CELLS) $(GRADE_RTL)
GRADE_PROOF_TASKS = handshake settings induction
GRADE_PROOF_REACHED = reach_batches_zero reach_zero_in_launch reach_fwd_shift reach_inv_shift reach_out_shift

# sby takes the paths of its [files] section from the folder it runs in, so it runs beside the file.
$(GRADE_PROOF_BUILD)/%.rc: $(GRADE_PROOF_INPUTS)
	@mkdir -p $(@D)
	@rm -f $@
	@start=$$(date +%s); \
	(cd $(GRADE_PROOF_FOLDER) && sby -f -j 1 -d $(GRADE_PROOF_BUILD)/$* fno_tile_premise.sby $*) > $(GRADE_PROOF_BUILD)/$*.log 2>&1; \
	echo $$? > $@.new; echo "grade proof $*: exit $$(cat $@.new) after $$(( $$(date +%s) - start )) s"; mv $@.new $@

grade-premise-proof: $(foreach task,$(GRADE_PROOF_TASKS) settings_reach,$(GRADE_PROOF_BUILD)/$(task).rc)
	@bad=0; \
	for task in $(GRADE_PROOF_TASKS); do \
	  log=$(GRADE_PROOF_BUILD)/$$task.log; \
	  grep "summary: Elapsed clock\|DONE" $$log; \
	  if test "$$(cat $(GRADE_PROOF_BUILD)/$$task.rc)" != 0 || ! grep -q "DONE (PASS, rc=0)" $$log; then \
	    echo "grade-premise-proof: $$task not proved (see $$log)"; bad=1; fi; \
	done; \
	log=$(GRADE_PROOF_BUILD)/settings_reach.log; \
	grep "summary: Elapsed clock\|failed assertion\|DONE" $$log; \
	if test "$$(cat $(GRADE_PROOF_BUILD)/settings_reach.rc)" != 2 || ! grep -q "DONE (FAIL, rc=2)" $$log; then \
	  echo "grade-premise-proof: settings_reach did not end with its writes reached (see $$log)"; bad=1; fi; \
	for name in $(GRADE_PROOF_REACHED); do \
	  grep -q "failed assertion .*\.$$name at" $$log || { echo "grade-premise-proof: $$name not reached (see $$log)"; bad=1; }; \
	done; \
	if test $$bad -ne 0; then exit 1; fi; \
	echo "grade-premise-proof: PASS"

# The planted task asserts that a run start finds a bank full, which the design violates.
grade-test-premise-proof: $(GRADE_PROOF_BUILD)/planted.rc
	@log=$(GRADE_PROOF_BUILD)/planted.log; \
	grep "summary: Elapsed clock\|failed assertion\|DONE" $$log; \
	if test "$$(cat $<)" = 2 && grep -q "DONE (FAIL, rc=2)" $$log && grep -q "failed assertion .*mixed_idle_planted" $$log; then \
	  echo "grade-test-premise-proof: planted fault caught"; else echo "grade-test-premise-proof: planted fault NOT caught"; exit 1; fi

# The release 1.2 invariants, whose chain has 48 places, must fail the induction on the grade's
# core. The copy reads its files by absolute paths, since it runs in the build folder.
GRADE_PROOF_OLD_CHAIN = $(GRADE_PROOF_BUILD)/release_chain

grade-test-premise-chain: $(GRADE_PROOF_INPUTS) $(ECO12_BUILD)/src/tests/premises/formal/fno_tile_invariants.svh
	@rm -rf $(GRADE_PROOF_OLD_CHAIN)
	@mkdir -p $(GRADE_PROOF_OLD_CHAIN)
	@cp $(GRADE_PROOF_FOLDER)/* $(GRADE_PROOF_OLD_CHAIN)
	@cp $(ECO12_BUILD)/src/tests/premises/formal/fno_tile_invariants.svh $(GRADE_PROOF_OLD_CHAIN)
	@sed -i 's#^\(rtl \)\{0,1\}\.\./\.\./\.\./\.\./#\1$(CURDIR)/#' $(GRADE_PROOF_OLD_CHAIN)/fno_tile_premise.sby
	@log=$(GRADE_PROOF_OLD_CHAIN)/induction.log; \
	(cd $(GRADE_PROOF_OLD_CHAIN) && sby -f -j 1 -d $(GRADE_PROOF_OLD_CHAIN)/induction fno_tile_premise.sby induction) > $$log 2>&1; \
	status=$$?; grep "summary: Elapsed clock\|failed assertion\|DONE" $$log; \
	if test $$status -ne 0 && grep -q "returned FAIL for induction" $$log && grep -q "failed assertion .*\.chain_older" $$log \
	  && ! grep -q "DONE (PASS" $$log; then echo "grade-test-premise-chain: the release 1.2 chain fails on the grade's core"; \
	else echo "grade-test-premise-chain: the release 1.2 chain did NOT fail as expected (see $$log)"; exit 1; fi

# UNIT BENCHES
# The FFT core bench of tests/grade/unit holds the grade's latency of 49 cycles, and the forward and
# inverse path benches of tests/unit run unchanged on grade/rtl. The grade's core bench must stop on
# the release 1.2 core, whose latency is 46.
GRADE_UNIT = build/grade_unit
GRADE_UNIT_FFT_RTL = $(patsubst rtl/%,grade/rtl/%,$(UNIT_FFT_RTL))
GRADE_UNIT_FWD_RTL = $(patsubst rtl/%,grade/rtl/%,$(UNIT_FWD_RTL))
GRADE_UNIT_INV_RTL = $(patsubst rtl/%,grade/rtl/%,$(UNIT_INV_RTL))
GRADE_UNIT_SEEDS = 1 2 3 4
GRADE_UNIT_INV_RUNS = lanes8_plain lanes8_random lanes8_reset lanes8_full_shift lanes4_stall lanes2_stall

$(GRADE_UNIT)/fft/obj/Vfft_core_tb: tests/grade/unit/fft_core_tb.sv $(GRADE_UNIT_FFT_RTL)
	@mkdir -p $(@D)
	$(UNIT_VERILATOR) --top-module fft_core_tb -Mdir $(@D) $^ > $(@D)/verilator.log 2>&1 || { tail -20 $(@D)/verilator.log; false; }

$(GRADE_UNIT)/release_fft/obj/Vfft_core_tb: tests/grade/unit/fft_core_tb.sv $(UNIT_FFT_RTL)
	@mkdir -p $(@D)
	$(UNIT_VERILATOR) --top-module fft_core_tb -Mdir $(@D) $^ > $(@D)/verilator.log 2>&1 || { tail -20 $(@D)/verilator.log; false; }

$(GRADE_UNIT)/fwd/obj/Vfwd_path_tb: tests/unit/fwd_path_tb.sv $(GRADE_UNIT_FWD_RTL)
	@mkdir -p $(@D)
	$(UNIT_VERILATOR) --top-module fwd_path_tb -Mdir $(@D) $^ > $(@D)/verilator.log 2>&1 || { tail -20 $(@D)/verilator.log; false; }

$(GRADE_UNIT)/inv/lanes%/Vinv_path_tb: tests/unit/inv_path_tb.sv $(GRADE_UNIT_INV_RTL)
	@mkdir -p $(@D)
	$(UNIT_VERILATOR) -DFNO_LANES=$* --top-module inv_path_tb -Mdir $(@D) $^ > $(@D)/verilator.log 2>&1 || { tail -20 $(@D)/verilator.log; false; }

.PRECIOUS: $(GRADE_UNIT)/inv/lanes%/Vinv_path_tb $(GRADE_UNIT)/fft/vectors/seed%.log $(GRADE_UNIT)/inv/vectors/%.log

# vectors, from the scripts and sets of tests/unit
$(GRADE_UNIT)/fft/vectors/seed%.log: tests/unit/fft_core_vectors.py $(UNIT_MODEL)
	@mkdir -p $(@D)
	python3 tests/unit/fft_core_vectors.py $(basename $@) --seed $* > $@.new 2>&1 || { tail -20 $@.new; false; }
	mv $@.new $@

$(GRADE_UNIT)/fwd/vectors/cases.log: tests/unit/fwd_path_vectors.py $(UNIT_MODEL)
	@mkdir -p $(@D)
	python3 tests/unit/fwd_path_vectors.py $(basename $@) > $@.new 2>&1 || { tail -20 $@.new; false; }
	mv $@.new $@

$(GRADE_UNIT)/inv/vectors/%.log: tests/unit/inv_path_vectors.py $(UNIT_MODEL)
	@mkdir -p $(@D)
	python3 tests/unit/inv_path_vectors.py $(basename $@) --lanes $(call unit_lanes,$*) $(UNIT_INV_$(call unit_set,$*)) > $@.new 2>&1 || { tail -20 $@.new; false; }
	mv $@.new $@

# The vector set and plusargs of each inverse run, as tests/unit runs it.
GRADE_UNIT_INV_lanes8_plain = chain2
GRADE_UNIT_INV_lanes8_random = random2 +out_stall=50 +res_gap=20 +seed=4
GRADE_UNIT_INV_lanes8_reset = chain3 +reset_at=5000 +out_stall=20 +seed=16
GRADE_UNIT_INV_lanes8_full_shift = full_shift +out_stall=10 +seed=5
GRADE_UNIT_INV_lanes4_stall = chain3 +out_stall=40 +res_gap=40 +seed=6
GRADE_UNIT_INV_lanes2_stall = chain3 +out_stall=60 +res_gap=30 +seed=19
grade_unit_inv_vectors = $(GRADE_UNIT)/inv/vectors/lanes$(call unit_lanes,$(1))_$(firstword $(GRADE_UNIT_INV_$(1)))

# A run passes as in tests/unit: a zero exit, the bench's pass line last before the simulator's
# report, and no fail word. Arguments: run name, command, log, pass line.
define grade_unit_run
	@mkdir -p $(dir $(3))
	@$(2) > $(3) 2>&1; status=$$?; last=$$(grep -v '^- ' $(3) | tail -1); \
	if test $$status -eq 0 && echo "$$last" | grep -Eq '$(4)' && ! grep -Eq '$(UNIT_FAIL_WORDS)' $(3); then \
	  echo "passed: $(1)"; else echo "failed: $(1), exit $$status, $(3)"; grep -E -m 5 '$(UNIT_FAIL_WORDS)' $(3); false; fi
endef

grade-unit-fft-seed%: $(GRADE_UNIT)/fft/obj/Vfft_core_tb $(GRADE_UNIT)/fft/vectors/seed%.log FORCE
	$(call grade_unit_run,fft/seed$*,$< +vectors=$(GRADE_UNIT)/fft/vectors/seed$*,$(GRADE_UNIT)/fft/runs/seed$*.log,$(UNIT_PASS_fft))
	@grep -h "latency" $(GRADE_UNIT)/fft/runs/seed$*.log

grade-unit-fwd: $(GRADE_UNIT)/fwd/obj/Vfwd_path_tb $(GRADE_UNIT)/fwd/vectors/cases.log FORCE
	$(call grade_unit_run,fwd/cases,$< +vectors=$(GRADE_UNIT)/fwd/vectors/cases,$(GRADE_UNIT)/fwd/runs/cases.log,$(UNIT_PASS_fwd))

# Argument: the run's name.
define grade_unit_inv_rule
grade-unit-inv-$(1): $(GRADE_UNIT)/inv/lanes$(call unit_lanes,$(1))/Vinv_path_tb $(call grade_unit_inv_vectors,$(1)).log FORCE
	$$(call grade_unit_run,inv/$(1),$$< +vectors=$(call grade_unit_inv_vectors,$(1)) $(wordlist 2,20,$(GRADE_UNIT_INV_$(1))),$(GRADE_UNIT)/inv/runs/$(1).log,$(UNIT_PASS_inv))
endef

$(foreach run,$(GRADE_UNIT_INV_RUNS),$(eval $(call grade_unit_inv_rule,$(run))))

.PHONY: grade-unit grade-test-unit-fft
grade-unit: $(foreach seed,$(GRADE_UNIT_SEEDS),grade-unit-fft-seed$(seed)) grade-unit-fwd $(foreach run,$(GRADE_UNIT_INV_RUNS),grade-unit-inv-$(run))

# The release 1.2 core must fail on latency alone: every output is 3 cycles early, and each error
# shown has the expected values and first bit.
grade-test-unit-fft: $(GRADE_UNIT)/release_fft/obj/Vfft_core_tb $(GRADE_UNIT)/fft/vectors/seed1.log
	@log=$(GRADE_UNIT)/release_fft/seed1.log; $< +vectors=$(GRADE_UNIT)/fft/vectors/seed1 > $$log 2>&1; status=$$?; \
	shown=$$(grep -c ": transform .* got " $$log); \
	late=$$(grep -Ec "got (-?[0-9]+) (-?[0-9]+) first ([01]) latency 46, expected \1 \2 first \3 latency 49$$" $$log); \
	grep -h "outputs checked\|FAIL" $$log; \
	if test $$status -ne 0 && grep -q "FAIL: [0-9]* errors" $$log && ! grep -q "^PASS$$" $$log \
	  && test $$shown -gt 0 && test $$shown -eq $$late; then \
	  echo "grade-test-unit-fft: the release 1.2 core fails on its latency of 46 alone, $$shown of $$shown errors shown"; \
	else echo "grade-test-unit-fft: the release 1.2 core did NOT fail as expected (see $$log)"; exit 1; fi
