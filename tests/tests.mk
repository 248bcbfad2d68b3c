# MODEL AND CASES
.PHONY: test-model test-cases signoff-function signoff-early signoff-layout ci

test-model:
	python3 -m pytest -q tests/test_model.py
	python3 model/check_float.py

# The expected outputs are committed; this fails when one is missing or stale.
test-cases:
	python3 tests/cases/gen_cases.py --check

# SIGN-OFF GROUPS
SIGNOFF_CONFIG = signoff/fno_tile.toml
SIGNOFF_FUNCTION = lock,design,bench,mutants,coverage

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION) --out build/signoff/function

signoff-early: $(BUILD)/place/fno_tile.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place/fno_tile.def

# Router markers and negative slack on the routed layout fail unless signoff/pending lists them.
signoff-layout: $(BUILD)/final/fno_tile.def $(BUILD)/final/fno_tile.gds
	signoff run $(SIGNOFF_CONFIG) --only routing,slack --out build/signoff/layout

# CONTINUOUS INTEGRATION
ci:
	$(MAKE) test-model
	$(MAKE) test-cases
	$(MAKE) -j8 unit
	$(MAKE) signoff-function
	$(MAKE) -j2 lanes
	$(MAKE) place
	$(MAKE) test-floorplan
	$(MAKE) signoff-early
	$(MAKE) final
	$(MAKE) test-views
	$(MAKE) equivalence
	$(MAKE) signoff-layout

# LANE COUNTS
# The sign-off reads the RTL at its default of 8 lanes, so the runs at 4 and 2 lanes build the same
# bench with FNO_LANES set and run here.
LANE_BUILD = build/lanes
BENCH_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

$(LANE_BUILD)/lanes%/bench: $(RTL) tb/fno_tile_tb.sv models/ICGx1_ASAP7_75t_L.sv
	mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique -DFNO_LANES=$* --Mdir $(@D) --top-module fno_tile_tb -o bench \
	  models/*.sv $(BENCH_RTL) tb/fno_tile_tb.sv > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; false; }

LANE_PLUSARGS = python3 -c "import json; print([e['plusargs'] for e in json.load(open('tests/lane_runs.json')) if e['lanes'] == $*][0])"

lanes-%: $(LANE_BUILD)/lanes%/bench tests/lane_runs.json FORCE
	$< $$($(LANE_PLUSARGS)) +period_ns=0.714 > $(LANE_BUILD)/lanes$*.log 2>&1; \
	status=$$?; grep "FIGURE\|BENCH\|cycles a plane" $(LANE_BUILD)/lanes$*.log; \
	test $$status -eq 0 && grep -q "^BENCH PASS" $(LANE_BUILD)/lanes$*.log && ! grep -q "BENCH FAIL" $(LANE_BUILD)/lanes$*.log

.PHONY: lanes
lanes: lanes-4 lanes-2
.PRECIOUS: $(LANE_BUILD)/lanes%/bench
