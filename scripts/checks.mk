.PHONY: loop-report loop-report-slow loop-report-fast path-report path-report-slow-func \
  path-report-fast-func path-report-slow-shift path-report-fast-shift test-path-report \
  slvt-share clock-report clock-report-slow \
  clock-report-typical clock-report-fast scan-flush xcheck xcheck-stopped xcheck-clocked test-checks \
  test-loop-report test-slvt-share test-clock-report test-scan-flush test-xcheck test-views

# CHECK INPUTS
# Each check reads the latest layout that the flow has written, or the synthesized netlist before
# there is one, with the SPEF that its stage wrote beside it. A routed layout without one is
# extracted by the check itself. Any of them can be given on the command line instead.
CHECKS = $(BUILD)/checks
latest_layout = $(firstword $(wildcard $(foreach stage,$(1),$(BUILD)/$(stage)/fno_tile.def)))
layout_spef = $(if $(filter %.def,$(1)),$(wildcard $(dir $(1))fno_tile.spef))

LOOP_NETLIST ?= $(or $(call latest_layout,final eco route cts place),$(BUILD)/synth/fno_tile.v)
LOOP_SPEF ?= $(call layout_spef,$(LOOP_NETLIST))
SLVT_DESIGN ?= $(or $(call latest_layout,final eco route cts place),$(BUILD)/synth/fno_tile.v)
CLOCK_LAYOUT ?= $(or $(call latest_layout,final eco route cts),$(BUILD)/cts/fno_tile.def)
CLOCK_SPEF ?= $(call layout_spef,$(CLOCK_LAYOUT))
SCAN_LAYOUT ?= $(or $(call latest_layout,final eco route cts place),$(BUILD)/place/fno_tile.def)
SCAN_SEED ?= 1
XCHECK_NETLIST ?= $(BUILD)/synth/fno_tile.v
XCHECK_SEED ?= 1

# The check's verdict line, or the end of its log where it printed none. The check's status stands.
verdict = status=$$?; grep -h "$(1)" $(2) || tail -5 $(2); exit $$status

# ACCUMULATE LOOP
# The test plants one slow path in each group that the report must name: add, broadcast, stall.
LOOP_TOOL = $(if $(filter %.def,$(LOOP_NETLIST)),openroad,sta)
LOOP_FAULTS = add broadcast stall

loop-report: loop-report-slow loop-report-fast

loop-report-slow loop-report-fast: loop-report-%: $(LOOP_NETLIST)
	@mkdir -p $(CHECKS)
	NETLIST=$(LOOP_NETLIST) SPEF=$(LOOP_SPEF) CORNER=$* REPORT=$(CHECKS)/loop_$*.rpt \
	  $(LOOP_TOOL) -no_init -exit scripts/loop_report.tcl > $(CHECKS)/loop_$*.log 2>&1; \
	  $(call verdict,^loop report:,$(CHECKS)/loop_$*.log)

# PATH REPORT
# The worst paths of each group at both corners and in both modes. The report is informational,
# so only an empty group or a design that can't be read fails it.
PATH_NETLIST ?= $(LOOP_NETLIST)
PATH_SPEF ?= $(call layout_spef,$(PATH_NETLIST))
PATH_TOOL = $(if $(filter %.def,$(PATH_NETLIST)),openroad,sta)
PATH_RUNS = slow-func fast-func slow-shift fast-shift

path-report: $(PATH_RUNS:%=path-report-%)

$(PATH_RUNS:%=path-report-%): path-report-%: $(PATH_NETLIST)
	@mkdir -p $(CHECKS)
	NETLIST=$(PATH_NETLIST) SPEF=$(PATH_SPEF) CORNER=$(word 1,$(subst -, ,$*)) MODE=$(word 2,$(subst -, ,$*)) \
	  REPORT=$(CHECKS)/path_$*.rpt $(PATH_TOOL) -no_init -exit scripts/path_report.tcl > $(CHECKS)/path_$*.log 2>&1; \
	  $(call verdict,^path report:,$(CHECKS)/path_$*.log)

# The synthesized netlist has no scan chains yet, so the report must fail on its empty scan group.
test-path-report: $(BUILD)/synth/fno_tile.v
	@mkdir -p $(BAD)
	! NETLIST=$< CORNER=slow MODE=func REPORT=$(BAD)/path_unscanned.rpt \
	  sta -no_init -exit scripts/path_report.tcl > $(BAD)/path_unscanned.log 2>&1
	grep -h "^path report: FAIL setup slow func, no path in scan ports$$" $(BAD)/path_unscanned.log

# SLVT SHARE
slvt-share: $(SLVT_DESIGN)
	python3 scripts/slvt_share.py $(SLVT_DESIGN)

# CLOCK TREE
# Slew is judged at every corner, and the SRAM clock lead at the fast corner.
CLOCK_CORNERS = slow typical fast

clock-report: $(CLOCK_CORNERS:%=clock-report-%)

$(CLOCK_CORNERS:%=clock-report-%): clock-report-%: $(CLOCK_LAYOUT)
	@mkdir -p $(CHECKS)
	LAYOUT=$(CLOCK_LAYOUT) SPEF=$(CLOCK_SPEF) CORNER=$* REPORT=$(CHECKS)/clock_$*.rpt \
	  openroad -no_init -exit scripts/clock_report.tcl > $(CHECKS)/clock_$*.log 2>&1; \
	  $(call verdict,^clock report:,$(CHECKS)/clock_$*.log)

# CELL MODELS
# RVT cells take the kit's models, LVT and SLVT cells models made from Liberty.
KIT_MODELS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
SRAM_MODELS = $(sort $(wildcard models/fakeram7_*.sv))
CELL_MODELS = $(CHECKS)/cells_lvt_slvt.v

$(CELL_MODELS): tests/scan/cell_models.tcl
	@mkdir -p $(@D)
	MODELS=$@.new TMPDIR=/tmp yosys -q -c tests/scan/cell_models.tcl > $(CHECKS)/cell_models.log 2>&1 \
	  || { tail -5 $(CHECKS)/cell_models.log; false; }
	mv $@.new $@

# SCAN FLUSH
# The chains are traced in the layout, which is then simulated in shift mode. Arguments: the
# layout and the folder of the run.
define scan_flush
	@mkdir -p $(2)
	LAYOUT=$(1) NETLIST=$(2)/fno_tile.v CHAINS=$(2)/chains.svh \
	  openroad -no_init -exit tests/scan/trace_chains.tcl > $(2)/trace.log 2>&1 || { tail -5 $(2)/trace.log; false; }
	grep -h "^scan chain" $(2)/trace.log
	verilator --binary --timing -j 4 --top-module scan_tb -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -I$(2) -Mdir $(2)/obj \
	  $(KIT_MODELS) $(CELL_MODELS) $(SRAM_MODELS) $(2)/fno_tile.v tests/scan/scan_tb.sv \
	  > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; false; }
	$(2)/obj/Vscan_tb +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) +seed=$(SCAN_SEED) \
	  > $(2)/flush.log 2>&1; $(call verdict,scan flush:,$(2)/flush.log)
endef

scan-flush: $(SCAN_LAYOUT) $(CELL_MODELS)
	$(call scan_flush,$(SCAN_LAYOUT),$(CHECKS)/scan)

# FOUR-STATE RESET
# A layout is written out as a netlist first. The stopped case holds both resets low with the
# clocks stopped, the clocked case resets with both clocks running.
XCHECK_DIR = $(CHECKS)/xcheck
XCHECK_VERILOG = $(if $(filter %.def,$(XCHECK_NETLIST)),$(XCHECK_DIR)/fno_tile.v,$(XCHECK_NETLIST))
XCHECK_FILES = $(XCHECK_DIR)/$*.f

include tools/xcheck.mk

$(XCHECK_DIR)/fno_tile.v: $(XCHECK_NETLIST)
	@mkdir -p $(@D)
	LAYOUT=$< NETLIST=$@ openroad -no_init -exit tests/xcheck/layout_netlist.tcl > $(XCHECK_DIR)/netlist.log 2>&1 \
	  || { tail -5 $(XCHECK_DIR)/netlist.log; false; }

xcheck: xcheck-stopped xcheck-clocked

xcheck-stopped xcheck-clocked: xcheck-%: $(XCHECK_VERILOG) $(CELL_MODELS)
	@mkdir -p $(XCHECK_DIR)
	printf '%s\n' $(abspath $(KIT_MODELS) $(CELL_MODELS) $(SRAM_MODELS) $(XCHECK_VERILOG) tests/xcheck/xcheck_tb.sv) \
	  > $(XCHECK_FILES)
	$(XCHECK_RUN) +test=$* > $(XCHECK_DIR)/$*.log 2>&1; $(call verdict,xcheck:,$(XCHECK_DIR)/$*.log)

# BAD INPUTS
# Each check must fail on a copy of its input with one planted fault, and name the fault.
BAD = $(CHECKS)/bad

test-checks: test-loop-report test-path-report test-slvt-share test-clock-report test-scan-flush test-xcheck

test-loop-report: $(BUILD)/synth/fno_tile.v
	@mkdir -p $(BAD)
	for fault in $(LOOP_FAULTS); do \
	  NETLIST=$< FAULT=$$fault BAD_NETLIST=$(BAD)/slow_$$fault.v sta -no_init -exit tests/loop/make_slow_loop.tcl \
	    > $(BAD)/slow_$$fault.log 2>&1 || { tail -5 $(BAD)/slow_$$fault.log; exit 1; }; \
	  if NETLIST=$(BAD)/slow_$$fault.v CORNER=slow REPORT=$(BAD)/loop_$$fault.rpt \
	    sta -no_init -exit scripts/loop_report.tcl > $(BAD)/loop_$$fault.log 2>&1; then \
	    echo "loop report passed with a slow $$fault path"; exit 1; \
	  fi; \
	  grep -h "^loop report: FAIL .* below zero slack in $$fault[,;]" $(BAD)/loop_$$fault.log || exit 1; \
	done

test-slvt-share: $(SLVT_DESIGN)
	@mkdir -p $(BAD)
	sh tests/slvt/make_slvt_heavy.sh $< $(BAD)/slvt_heavy$(suffix $<)
	! python3 scripts/slvt_share.py $(BAD)/slvt_heavy$(suffix $<) > $(BAD)/slvt_heavy.log 2>&1
	grep -h "^slvt share: FAIL .* limit" $(BAD)/slvt_heavy.log

test-clock-report: $(CLOCK_LAYOUT)
	@mkdir -p $(BAD)
	LAYOUT=$< BAD_LAYOUT=$(BAD)/bad_clock.def openroad -no_init -exit tests/clock/make_bad_clock.tcl \
	  > $(BAD)/bad_clock.log 2>&1 || { tail -5 $(BAD)/bad_clock.log; false; }
	! LAYOUT=$(BAD)/bad_clock.def CORNER=typical REPORT=$(BAD)/clock_typical.rpt \
	  openroad -no_init -exit scripts/clock_report.tcl > $(BAD)/clock_typical.log 2>&1
	grep -h "^clock report: FAIL typical, .* clock pins over" $(BAD)/clock_typical.log
	! LAYOUT=$(BAD)/bad_clock.def CORNER=fast REPORT=$(BAD)/clock_fast.rpt \
	  openroad -no_init -exit scripts/clock_report.tcl > $(BAD)/clock_fast.log 2>&1
	grep -h "^clock report: FAIL fast, SRAM lead" $(BAD)/clock_fast.log

test-scan-flush: $(SCAN_LAYOUT) $(CELL_MODELS)
	@mkdir -p $(BAD)/scan
	LAYOUT=$< BAD_LAYOUT=$(BAD)/scan/cut_chain.def openroad -no_init -exit tests/scan/cut_chain.tcl \
	  > $(BAD)/scan/cut_chain.log 2>&1 || { tail -5 $(BAD)/scan/cut_chain.log; false; }
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory scan-flush \
	  SCAN_LAYOUT=$(BAD)/scan/cut_chain.def CHECKS=$(BAD) CELL_MODELS=$(CELL_MODELS) \
	  > $(BAD)/scan/make.log 2>&1
	grep -h "^scan chain  5: FAIL, [0-9]* flops (broken), [1-9][0-9]* of" $(BAD)/scan/flush.log

test-xcheck: $(XCHECK_VERILOG) $(CELL_MODELS)
	@mkdir -p $(BAD)/xcheck
	NETLIST=$(XCHECK_VERILOG) BAD_NETLIST=$(BAD)/xcheck/unreset_busy.v sta -no_init -exit tests/xcheck/unreset_busy.tcl \
	  > $(BAD)/xcheck/unreset_busy.log 2>&1 || { tail -5 $(BAD)/xcheck/unreset_busy.log; false; }
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory xcheck-clocked \
	  XCHECK_NETLIST=$(BAD)/xcheck/unreset_busy.v CHECKS=$(BAD) CELL_MODELS=$(CELL_MODELS) \
	  > $(BAD)/xcheck/make.log 2>&1
	grep -h "xcheck: FAIL clocked" $(BAD)/xcheck/clocked.log

# HAND-OFF VIEWS
# The check must fail on a copy of the views with one planted fault for each of its rules.
VIEW_FAULTS = lef corners sdc gds

test-views: views
	python3 tests/views/make_bad_views.py $(SIGNED)/views $(SIGNED)/tests/bad_views
	! python3 scripts/check_views.py $(SIGNED)/tests/bad_views > $(SIGNED)/tests/bad_views.log 2>&1
	@caught=0; missed=0; \
	for rule in $(VIEW_FAULTS); do \
	  if grep -q "^FAIL $$rule:" $(SIGNED)/tests/bad_views.log; then caught=$$((caught + 1)); \
	  else echo "planted fault not caught: $$rule"; missed=$$((missed + 1)); fi; \
	done; \
	echo "$$caught passed, $$missed failed"; test $$missed -eq 0
