# BREAKDOWN
# Cells by class, hold buffers, power and leakage, SLVT share and the slack spread between the flow
# and the sign-off, of one routed layout of the 1.60 GHz grade and its sign-off. The timing
# sessions run one after the other, or two at a time under make -j2.
BREAKDOWN_MK := $(lastword $(MAKEFILE_LIST))
BREAKDOWN_LAYOUT ?= build/fno_tile_1g6
BREAKDOWN_SIGNOFF ?= build/signoff/fno_tile_1g6
BREAKDOWN_CONFIG ?= signoff/fno_tile_1g6.toml
BREAKDOWN_CONSTRAINTS ?= constraints/release_2.0
BREAKDOWN_SETTINGS ?= grade/flow/settings.tcl
BREAKDOWN_TIMING ?= grade/flow/timing.tcl
# The stage layouts in the order of the flow, in which each hold buffer is looked for.
BREAKDOWN_PASSES ?= cts/fno_tile.def route/fno_tile.def eco/func.def eco/fno_tile.def
BREAKDOWN_OUT ?= build/breakdown/$(notdir $(BREAKDOWN_LAYOUT))
BREAKDOWN_THREADS ?= 4

BREAKDOWN_ARGS = --layout $(BREAKDOWN_LAYOUT) --signoff $(BREAKDOWN_SIGNOFF) --config $(BREAKDOWN_CONFIG) \
  --constraints $(BREAKDOWN_CONSTRAINTS) --platform $(PLATFORM_DIR) --passes $(BREAKDOWN_PASSES)
BREAKDOWN_SESSIONS = $(BREAKDOWN_OUT)/sessions
BREAKDOWN_SIGNOFF_RUNS = func_slow func_fast shift_slow shift_fast
BREAKDOWN_FLOW_RUNS = cts_func cts_shift global_func global_shift routed_func routed_shift eco_func eco_shift \
  routed-router_func routed-router_shift eco-router_func eco-router_shift
BREAKDOWN_TABLES = $(BREAKDOWN_OUT)/cells.tsv $(BREAKDOWN_OUT)/hold_chains.tsv \
  $(BREAKDOWN_SIGNOFF_RUNS:%=$(BREAKDOWN_SESSIONS)/signoff_%.tsv) $(BREAKDOWN_FLOW_RUNS:%=$(BREAKDOWN_SESSIONS)/flow_%.tsv)

.PHONY: breakdown breakdown-spread test-breakdown breakdown-force

breakdown: $(BREAKDOWN_OUT)/breakdown.txt
	@grep -h "^Sign-off" $<

breakdown-spread: $(BREAKDOWN_OUT)/spread.txt

# INPUTS
# Every input is checked before any session starts, and the stamp changes only with their content.
$(BREAKDOWN_OUT)/inputs.sha256: breakdown-force
	@mkdir -p $(@D)
	python3 scripts/breakdown.py check $(BREAKDOWN_ARGS) --stamp $@

# LAYOUT
$(BREAKDOWN_OUT)/cells.tsv $(BREAKDOWN_OUT)/hold_chains.tsv $(BREAKDOWN_OUT)/chain_pins.txt &: \
  $(BREAKDOWN_OUT)/inputs.sha256 scripts/breakdown_layout.tcl
	LAYOUT_DEF=$(BREAKDOWN_LAYOUT)/final/fno_tile.def OUT=$(BREAKDOWN_OUT) THREADS=$(BREAKDOWN_THREADS) \
	  openroad -no_init -exit scripts/breakdown_layout.tcl > $(BREAKDOWN_OUT)/layout.log 2>&1 \
	  || { tail -5 $(BREAKDOWN_OUT)/layout.log; false; }
	grep -h "^breakdown:" $(BREAKDOWN_OUT)/layout.log

# SIGN-OFF TIMING
# The final layout with the sign-off's parasitics, per mode and corner.
$(BREAKDOWN_SIGNOFF_RUNS:%=$(BREAKDOWN_SESSIONS)/signoff_%.tsv): $(BREAKDOWN_SESSIONS)/signoff_%.tsv: \
  $(BREAKDOWN_OUT)/inputs.sha256 $(BREAKDOWN_OUT)/chain_pins.txt scripts/breakdown_spread.tcl scripts/timed_design.tcl
	@mkdir -p $(@D)
	STAGE=signoff MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) LAYOUT_DIR=$(BREAKDOWN_LAYOUT) \
	  SPEF=$(BREAKDOWN_SIGNOFF)/parasitics/$(if $(filter slow,$(word 2,$(subst _, ,$*))),SS,FF).spef \
	  SDC=$(BREAKDOWN_CONSTRAINTS)/fno_tile_$(word 1,$(subst _, ,$*)).sdc PINS=$(BREAKDOWN_OUT)/chain_pins.txt \
	  REPORT=$@.new THREADS=$(BREAKDOWN_THREADS) openroad -no_init -exit scripts/breakdown_spread.tcl \
	  > $(@D)/signoff_$*.log 2>&1 || { tail -5 $(@D)/signoff_$*.log; false; }
	mv $@.new $@
	grep -h "^breakdown:" $(@D)/signoff_$*.log | tail -1

# FLOW TIMING
# Each repair stage as its own script sets its session up. The stage databases are the router's
# and only it reads them, while the routed stages are read from DEF and SPEF by openroad. The
# router times the routed stages a second time from the same files, because on the same wires its
# hold slack differs from openroad's by a few ps, and the flow's repairs act on the router's.
breakdown_program = $(if $(filter cts global %-router,$(1)),$(LAYOUT) -exit,openroad -no_init -exit)

$(BREAKDOWN_FLOW_RUNS:%=$(BREAKDOWN_SESSIONS)/flow_%.tsv): $(BREAKDOWN_SESSIONS)/flow_%.tsv: \
  $(BREAKDOWN_OUT)/inputs.sha256 scripts/breakdown_spread.tcl $(BREAKDOWN_SETTINGS) $(BREAKDOWN_TIMING)
	@mkdir -p $(@D)
	STAGE=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) LAYOUT_DIR=$(BREAKDOWN_LAYOUT) \
	  SDC=$(BREAKDOWN_CONSTRAINTS)/fno_tile_$(word 2,$(subst _, ,$*)).sdc SETTINGS=$(BREAKDOWN_SETTINGS) \
	  TIMING=$(BREAKDOWN_TIMING) PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$@.new THREADS=$(BREAKDOWN_THREADS) \
	  $(call breakdown_program,$(word 1,$(subst _, ,$*))) scripts/breakdown_spread.tcl \
	  > $(@D)/flow_$*.log 2>&1 || { tail -5 $(@D)/flow_$*.log; false; }
	mv $@.new $@
	grep -h "^breakdown:" $(@D)/flow_$*.log | tail -1

# TABLES
$(BREAKDOWN_OUT)/breakdown.txt: $(BREAKDOWN_TABLES) scripts/breakdown.py
	python3 scripts/breakdown.py tables $(BREAKDOWN_ARGS) --work $(BREAKDOWN_OUT) --out $(BREAKDOWN_OUT)

$(BREAKDOWN_OUT)/spread.txt: $(BREAKDOWN_TABLES) scripts/breakdown.py
	python3 scripts/breakdown.py spread $(BREAKDOWN_ARGS) --work $(BREAKDOWN_OUT) --out $(BREAKDOWN_OUT)

# PLANTED INPUTS
# The breakdown must stop on a sign-off folder without its power table, on a cut-short report, on
# a report without its placement section and on a layout folder without the global-route database.
# Each copy links to the real files but for the one that is taken away or damaged.
BREAKDOWN_TESTS = $(BREAKDOWN_OUT)/tests

# Arguments: the case, the layout and sign-off folders, and the message that must stop the run.
define breakdown_planted
	! $(MAKE) --no-print-directory -f $(BREAKDOWN_MK) breakdown BREAKDOWN_LAYOUT=$(2) BREAKDOWN_SIGNOFF=$(3) \
	  BREAKDOWN_CONFIG=$(BREAKDOWN_CONFIG) BREAKDOWN_CONSTRAINTS=$(BREAKDOWN_CONSTRAINTS) BREAKDOWN_SETTINGS=$(BREAKDOWN_SETTINGS) \
	  BREAKDOWN_TIMING=$(BREAKDOWN_TIMING) BREAKDOWN_PASSES="$(BREAKDOWN_PASSES)" \
	  BREAKDOWN_OUT=$(BREAKDOWN_TESTS)/$(1)/out LAYOUT="$(LAYOUT)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  > $(BREAKDOWN_TESTS)/$(1).log 2>&1
	test ! -e $(BREAKDOWN_TESTS)/$(1)/out/inputs.sha256
	grep -h "^breakdown: FAIL $(4)" $(BREAKDOWN_TESTS)/$(1).log
endef

test-breakdown:
	rm -rf $(BREAKDOWN_TESTS)
	mkdir -p $(BREAKDOWN_TESTS)
	cp -rs $(abspath $(BREAKDOWN_SIGNOFF)) $(BREAKDOWN_TESTS)/no_power
	rm $(BREAKDOWN_TESTS)/no_power/power/instances.tsv
	$(call breakdown_planted,no_power,$(BREAKDOWN_LAYOUT),$(BREAKDOWN_TESTS)/no_power,missing sign-off power table .*power/instances.tsv)
	cp -rs $(abspath $(BREAKDOWN_SIGNOFF)) $(BREAKDOWN_TESTS)/short_report
	rm $(BREAKDOWN_TESTS)/short_report/report.json
	head -c 20000 $(BREAKDOWN_SIGNOFF)/report.json > $(BREAKDOWN_TESTS)/short_report/report.json
	$(call breakdown_planted,short_report,$(BREAKDOWN_LAYOUT),$(BREAKDOWN_TESTS)/short_report,.*report.json is cut short)
	cp -rs $(abspath $(BREAKDOWN_SIGNOFF)) $(BREAKDOWN_TESTS)/no_placement
	rm $(BREAKDOWN_TESTS)/no_placement/report.json
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); del report['checks']['placement']; \
	  json.dump(report, open(sys.argv[2], 'w'))" $(BREAKDOWN_SIGNOFF)/report.json $(BREAKDOWN_TESTS)/no_placement/report.json
	$(call breakdown_planted,no_placement,$(BREAKDOWN_LAYOUT),$(BREAKDOWN_TESTS)/no_placement,.*report.json has no checks.placement.figures.placed_cells.value section)
	cp -rs $(abspath $(BREAKDOWN_LAYOUT)) $(BREAKDOWN_TESTS)/no_global
	rm $(BREAKDOWN_TESTS)/no_global/route/global.odb
	$(call breakdown_planted,no_global,$(BREAKDOWN_TESTS)/no_global,$(BREAKDOWN_SIGNOFF),missing global-route database .*route/global.odb)
	@echo "test-breakdown: each planted input stopped the breakdown with its message"
