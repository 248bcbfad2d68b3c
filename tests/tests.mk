# MODEL AND CASES
.PHONY: test-model test-cases signoff-function signoff-early signoff-layout ci

test-model:
	python3 -m pytest -q tests/test_model.py
	python3 model/check_float.py

# The expected outputs are committed; this fails when one is missing or stale, for the runs of
# every release.
test-cases: $(ECO_BUILD)/design.json $(ECO12_BUILD)/design.json
	python3 tests/cases/gen_cases.py --check
	python3 tests/cases/gen_cases.py --check --design $(ECO_BUILD)/design.json --config signoff/fno_tile_eco.toml
	python3 tests/cases/gen_cases.py --check --design $(ECO12_BUILD)/design.json --config $(SIGNOFF_CONFIG)

# SIGN-OFF GROUPS
# On the signed design, release 1.3, whose RTL and bench are those of release 1.2. The early check
# reads the layout that release 1.2's select stage placed and routed.
SIGNOFF_FUNCTION = lock,design,bench,mutants,coverage

signoff-function: $(ECO12_BUILD)/design.json
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) --out build/signoff/function

signoff-early: $(ECO12_BUILD)/route/fno_tile.def
	signoff run $(SIGNOFF_CONFIG) --early $(ECO12_BUILD)/route/fno_tile.def

# Router markers and negative slack on the routed layout fail unless signoff/pending lists them.
signoff-layout: $(SIGNED)/final/fno_tile.def $(SIGNED)/final/fno_tile.gds
	$(SIGNOFF_LOCK) signoff run $(SIGNOFF_CONFIG) --only routing,slack --out build/signoff/layout

# The same groups on the 1.60 GHz grade and on its release 2.1, whose rules are read after this
# file, so their layouts are named in the recipes.
.PHONY: signoff-grade-layout signoff-r21-layout
signoff-grade-layout:
	test -f $(GRADE_BUILD)/final/fno_tile.def && test -f $(GRADE_BUILD)/final/fno_tile.gds
	$(SIGNOFF_LOCK) signoff run $(GRADE_SIGNOFF_CONFIG) --only routing,slack --out build/signoff/grade_layout

signoff-r21-layout:
	test -f $(R21_BUILD)/final/fno_tile.def && test -f $(R21_BUILD)/final/fno_tile.gds
	$(SIGNOFF_LOCK) signoff run $(R21_SIGNOFF_CONFIG) --only routing,slack --out build/signoff/r21_layout

# The early check of each of the grade's sign-off configurations, on the layout that its flow placed
# and gave its clock tree and final scan chains: the grade's tree stage for release 2.0, and release
# 2.1's own tree stage, which stitches the chains again.
.PHONY: signoff-grade-early signoff-r21-early
signoff-grade-early:
	test -f $(GRADE_BUILD)/cts/fno_tile.def
	$(SIGNOFF_LOCK) signoff run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE_BUILD)/cts/fno_tile.def

signoff-r21-early:
	test -f $(R21_BUILD)/cts/fno_tile.def
	$(SIGNOFF_LOCK) signoff run $(R21_SIGNOFF_CONFIG) --early $(R21_BUILD)/cts/fno_tile.def

# The project's reading of signoff/pending for its own checks, against planted logs.
.PHONY: test-listed-miss
test-listed-miss:
	python3 -m pytest -q tests/test_listed_miss.py

# CONTINUOUS INTEGRATION
# The releases and the 1.60 GHz grade are built side by side, after the patched copies that both
# read. On the release side, the release 1.0 flow runs to its final layout, the ECO of release 1.1
# on it, that of release 1.2 on the result, and the spare stages of release 1.3 on that. The
# sign-off groups, the bench's own builds and the checks of the views judge the signed release. Each
# release's new tests must fail on the release before it, and the trial change's bench run and
# metal-only stage on release 1.2. The grade is laid out from synthesis through detailed routing
# and must come out at the release 2.0 final DEF, and release 2.1 is laid out from its spare stage,
# with the grade's checks and tests on release 2.1. The sign-off's early check runs with each
# sign-off configuration. The sign-off runs of the two sides take turns on a lock, because each
# needs much of the machine's memory.
SIGNOFF_LOCK = flock build/.signoff.lock

.PHONY: ci-releases ci-grade
ci:
	$(MAKE) test-model
	$(MAKE) test-listed-miss
	$(MAKE) eco-source
	$(MAKE) eco12-source
	$(MAKE) grade-design
	$(MAKE) test-cases
	$(MAKE) -j2 ci-releases ci-grade

ci-releases:
	$(MAKE) -j8 unit
	$(MAKE) signoff-function
	$(MAKE) eco-bench-release
	$(MAKE) eco12-bench-release
	$(MAKE) test-premises
	$(MAKE) -j3 lanes premises
	$(MAKE) place
	$(MAKE) test-floorplan
	$(MAKE) final
	$(MAKE) check-release-layout
	$(MAKE) test-eco-patch
	$(MAKE) eco-layout
	$(MAKE) check-release-1.1-layout
	$(MAKE) scan-flush-held-release
	$(MAKE) eco12-layout
	$(MAKE) trial-bench-release
	$(MAKE) trial-bench
	$(MAKE) trial-spare-check-release
	$(MAKE) trial-spare-check
	$(MAKE) test-metal-eco-release
	$(MAKE) eco13-layout
	$(MAKE) check-release-1.3-layout
	$(MAKE) test-gap-list
	$(MAKE) check-spare-except
	$(MAKE) test-spare-except
	$(MAKE) test-spare-report
	$(MAKE) test-spare-scan-cover
	$(MAKE) scan-flush-held SCAN_LAYOUT=$(SIGNED)/final/fno_tile.def CHECKS=$(SIGNED)/checks \
	  SPARE_LIST=$(SIGNED)/spare/spares.csv
	$(MAKE) test-floorplan-wires
	$(MAKE) test-clock-source
	$(MAKE) signoff-early
	$(MAKE) test-views
	$(MAKE) test-grade-views
	$(MAKE) equivalence
	$(MAKE) equivalence-eco
	$(MAKE) equivalence-eco12
	$(MAKE) equivalence-eco13
	$(MAKE) signoff-layout
	$(MAKE) gap-list GAP_PARASITICS=build/signoff/layout/parasitics

ci-grade:
	$(MAKE) check-grade-rtl-diff
	$(MAKE) test-grade-rtl-diff
	$(MAKE) grade-signoff-function
	$(MAKE) -j4 grade-unit
	$(MAKE) grade-test-unit-fft
	$(MAKE) -j3 grade-lanes grade-premises
	$(MAKE) grade-test-premise-chain
	$(MAKE) grade-test-premise-proof
	$(MAKE) grade-mutant-tests
	$(MAKE) grade
	$(MAKE) check-release-2.0-layout
	$(MAKE) signoff-grade-early
	$(MAKE) r21
	$(MAKE) signoff-r21-early
	$(MAKE) r21-checks
	$(MAKE) test-grade-tracer $(R21_CHECK_INPUTS)
	$(MAKE) test-grade-loop-report $(R21_CHECK_INPUTS)
	$(MAKE) test-grade-chain-balance $(R21_CHECK_INPUTS)
	$(MAKE) test-grade-xcheck $(R21_CHECK_INPUTS)
	$(MAKE) equivalence-r21
	$(MAKE) r21-handoff
	$(MAKE) signoff-r21-layout

# LANE COUNTS
# The sign-off reads the RTL at its default of 8 lanes, so the runs at 4 and 2 lanes build the same
# bench with FNO_LANES set and run here.
LANE_BUILD = build/lanes
# The bench and RTL of the signed design, from its design description.
BENCH_DESIGN = $(ECO12_BUILD)/design.json
BENCH_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['files']))")
BENCH_TB = $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_DESIGN)'))['bench']['files']))")
# The cell models of the patched copy, which has models of the select's cells too.
BENCH_MODELS = $(dir $(BENCH_DESIGN))src/models

PREMISES = tests/premises/fno_tile_premises.sv tests/premises/premises_bind.sv

# The bench with the premise assertions bound in. Argument: the lane count.
define build_bench
	mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique -DFNO_LANES=$(1) --Mdir $(@D) --top-module fno_tile_tb -o bench \
	  $(BENCH_MODELS)/*.sv $(BENCH_RTL) $(PREMISES) $(BENCH_TB) > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; false; }
endef

$(LANE_BUILD)/lanes%/bench: $(BENCH_DESIGN) $(PREMISES)
	$(call build_bench,$*)

LANE_PLUSARGS = python3 -c "import json; print([e['plusargs'] for e in json.load(open('tests/lane_runs.json')) if e['lanes'] == $*][0])"

lanes-%: $(LANE_BUILD)/lanes%/bench tests/lane_runs.json FORCE
	$< $$($(LANE_PLUSARGS)) +period_ns=0.714 > $(LANE_BUILD)/lanes$*.log 2>&1; \
	status=$$?; grep "FIGURE\|BENCH\|cycles a plane\|PREMISE" $(LANE_BUILD)/lanes$*.log; \
	test $$status -eq 0 && grep -q "^BENCH PASS" $(LANE_BUILD)/lanes$*.log && ! grep -q "BENCH FAIL" $(LANE_BUILD)/lanes$*.log

.PHONY: lanes
lanes: lanes-4 lanes-2
.PRECIOUS: $(LANE_BUILD)/lanes%/bench

# PREMISES
# The sign-off's runs, at 8 lanes, on the bench with the assertions of tests/premises bound into
# the design. A run passes when its last line other than the simulator's closing report is
# BENCH PASS, with no BENCH FAIL, error or failed assertion, and a zero exit, and when the
# assertions applied to at least one run start.
PREMISE_BUILD = build/premises
PREMISE_RUNS = python3 -c "import json; [print(p) for p in json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']]"

$(PREMISE_BUILD)/bench/bench: $(BENCH_DESIGN) $(PREMISES)
	$(call build_bench,8)

.PHONY: premises test-premises
premises: $(PREMISE_BUILD)/bench/bench
	@$(PREMISE_RUNS) | { n=0; bad=0; while read -r args; do n=$$((n + 1)); log=$(PREMISE_BUILD)/run$$n.log; \
	  $< $$args +period_ns=0.714 > $$log 2>&1; status=$$?; \
	  starts=$$(sed -n 's/^PREMISE run starts checked \([0-9]*\)$$/\1/p' $$log); \
	  if test $$status -eq 0 && test "$$(grep -v "^- \|^PREMISE run starts" $$log | tail -n 1)" = "BENCH PASS" \
	    && ! grep -q "BENCH FAIL\|PREMISE FAIL\|%Error\|Assertion failed" $$log && test "$${starts:-0}" -gt 0; then \
	    echo "premises: pass, $$starts starts, $$args"; else echo "premises: FAIL, $${starts:-no} starts, $$args (see $$log)"; bad=$$((bad + 1)); fi; \
	done; test $$n -gt 0 || { echo "premises: no runs read"; exit 1; }; \
	echo "premises: $$((n - bad)) of $$n runs pass"; test $$bad -eq 0; }

# The planted fault must stop its bench with the assertion's message.
$(PREMISE_BUILD)/bad/bench: tests/premises/fno_tile_premises.sv tests/premises/premises_bad_tb.sv
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir $(@D) --top-module premises_bad_tb -o bench \
	  $^ > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; false; }

test-premises: $(PREMISE_BUILD)/bad/bench
	@$< > $(PREMISE_BUILD)/bad.log 2>&1; status=$$?; \
	if test $$status -ne 0 && grep -q "PREMISE FAIL mixed buffer full 10, set 00" $(PREMISE_BUILD)/bad.log \
	  && ! grep -q "planted fault not seen" $(PREMISE_BUILD)/bad.log; then \
	  echo "test-premises: planted fault caught"; else echo "test-premises: planted fault NOT caught"; \
	  cat $(PREMISE_BUILD)/bad.log; exit 1; fi

# PREMISE PROOF
# Outside CI. The handshake lemma is proved by PDR, then the premise by k-induction on the helper
# invariants, which assume that lemma. The induction takes about ten minutes.
PREMISE_PROOF = tests/premises/formal/fno_tile_premise.sby
PREMISE_PROOF_BUILD = build/premise-proof
PREMISE_PROOF_TASKS = handshake induction

.PHONY: premise-proof test-premise-proof

# sby takes the paths of its [files] section from the folder it runs in, so it runs beside the file.
premise-proof:
	@mkdir -p $(PREMISE_PROOF_BUILD)
	@for task in $(PREMISE_PROOF_TASKS); do \
	  log=$(PREMISE_PROOF_BUILD)/$$task.log; \
	  (cd $(dir $(PREMISE_PROOF)) && sby -f -d $(abspath $(PREMISE_PROOF_BUILD))/$$task $(notdir $(PREMISE_PROOF)) $$task) \
	    > $$log 2>&1; status=$$?; \
	  grep "summary:\|DONE" $$log; \
	  if test $$status -ne 0 || ! grep -q "DONE (PASS, rc=0)" $$log; then \
	    echo "premise-proof: $$task not proved (see $$log)"; exit 1; fi; \
	done; echo "premise-proof: PASS"

# The planted task asserts that a run start finds a bank full, which the design violates.
test-premise-proof:
	@mkdir -p $(PREMISE_PROOF_BUILD)
	@log=$(PREMISE_PROOF_BUILD)/planted.log; \
	(cd $(dir $(PREMISE_PROOF)) && sby -f -d $(abspath $(PREMISE_PROOF_BUILD))/planted $(notdir $(PREMISE_PROOF)) planted) \
	  > $$log 2>&1; status=$$?; \
	grep "summary:\|DONE" $$log; \
	if test $$status -eq 2 && grep -q "DONE (FAIL, rc=2)" $$log && grep -q "failed assertion .*mixed_idle_planted" $$log; then \
	  echo "test-premise-proof: planted fault caught"; else echo "test-premise-proof: planted fault NOT caught"; exit 1; fi
