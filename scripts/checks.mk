.PHONY: loop-report loop-report-slow loop-report-fast path-report path-report-slow-func \
  path-report-fast-func path-report-slow-shift path-report-fast-shift test-path-report \
  slvt-share clock-report clock-report-slow \
  clock-report-typical clock-report-fast skew-timing skew-timing-early-slow skew-timing-early-fast \
  skew-timing-late-slow skew-timing-late-fast skew-timing-release scan-flush scan-flush-held scan-flush-held-release xcheck \
  xcheck-stopped xcheck-clocked test-checks test-loop-report test-slvt-share test-clock-report \
  test-scan-flush test-clock-source test-xcheck test-views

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
# The signed release 1.1 layout, whose APB flip-flops take apb_pclk in every mode.
RELEASE_1_1_LAYOUT ?= $(ECO_BUILD)/final/fno_tile.def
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
# Slew is judged at every corner, and the SRAM clock lead at the fast corner. The shift section
# times SHIFT_SDC (the shift constraints by default) and reports the APB lead and the hold margins
# of the crossings. It fails the report only when it can't be computed.
CLOCK_CORNERS = slow typical fast

clock-report: $(CLOCK_CORNERS:%=clock-report-%)

$(CLOCK_CORNERS:%=clock-report-%): clock-report-%: $(CLOCK_LAYOUT)
	@mkdir -p $(CHECKS)
	LAYOUT=$(CLOCK_LAYOUT) SPEF=$(CLOCK_SPEF) CORNER=$* REPORT=$(CHECKS)/clock_$*.rpt \
	  openroad -no_init -exit scripts/clock_report.tcl > $(CHECKS)/clock_$*.log 2>&1; \
	  $(call verdict,^clock report:,$(CHECKS)/clock_$*.log)

# SKEWED SHIFT TIMING
# Shift mode is timed with the apb_pclk pin 60 ps ahead of clk (early) and 30 ps behind it (late),
# at both corners, and every run must pass.
SKEW_LAYOUT ?= $(CLOCK_LAYOUT)
SKEW_SPEF ?= $(call layout_spef,$(SKEW_LAYOUT))
SKEW_SDC ?= constraints/fno_tile_shift.sdc
SKEW_RUNS = early-slow early-fast late-slow late-fast
SKEW_PS_early = -60
SKEW_PS_late = 30

# Arguments: the layout, its SPEF, the constraints, the corner, the skew and the report without suffix.
skew_run = LAYOUT=$(1) SPEF=$(2) SDC=$(3) CORNER=$(4) SKEW_PS=$(5) REPORT=$(6).rpt \
  openroad -no_init -exit scripts/skew_timing.tcl > $(6).log 2>&1

skew-timing: $(SKEW_RUNS:%=skew-timing-%)

$(SKEW_RUNS:%=skew-timing-%): skew-timing-%: $(SKEW_LAYOUT) $(SKEW_SDC)
	@mkdir -p $(CHECKS)
	$(call skew_run,$(SKEW_LAYOUT),$(SKEW_SPEF),$(SKEW_SDC),$(lastword $(subst -, ,$*)),$(SKEW_PS_$(firstword $(subst -, ,$*))),$(CHECKS)/skew_$*); \
	  $(call verdict,^skew timing:,$(CHECKS)/skew_$*.log)

# The release 1.1 layout has a tree for each clock pin in shift mode, so it must fail on hold in
# both settings: early on paths from apb_pclk registers into clk, late on paths into apb_pclk
# registers. Each run must end with a verdict, none may miss setup, and every hold miss must be on
# its setting's side. The fast corner must fail in both settings, and the slow corner may pass.
SKEW_RELEASE_LAYOUT ?= $(RELEASE_1_1_LAYOUT)
SKEW_RELEASE_SPEF ?= $(call layout_spef,$(SKEW_RELEASE_LAYOUT))
SKEW_RELEASE = $(CHECKS)/skew_release
SKEW_SIDE_early = from apb_pclk registers to clk,
SKEW_SIDE_late = to apb_pclk,

skew-timing-release: $(SKEW_RELEASE_LAYOUT)
	@mkdir -p $(SKEW_RELEASE)
	@failed=0; \
	for run in $(SKEW_RUNS); do \
	  corner=$${run#*-}; log=$(SKEW_RELEASE)/skew_$$run.log; \
	  case $$run in \
	    early-*) skew=$(SKEW_PS_early); side="$(SKEW_SIDE_early)" ;; \
	    *) skew=$(SKEW_PS_late); side="$(SKEW_SIDE_late)" ;; \
	  esac; \
	  $(call skew_run,$<,$(SKEW_RELEASE_SPEF),constraints/fno_tile_shift.sdc,$$corner,$$skew,$(SKEW_RELEASE)/skew_$$run); \
	  grep -h "^skew timing: \(PASS\|FAIL\|hold misses\|setup misses\)" $$log; \
	  if ! grep -q "^skew timing: \(PASS\|FAIL\) " $$log; then \
	    echo "skew-timing-release: $$run ended without a verdict"; tail -5 $$log; failed=1; \
	  elif grep -q "^skew timing: setup misses" $$log; then \
	    echo "skew-timing-release: $$run misses setup"; failed=1; \
	  elif grep "^skew timing: hold misses" $$log | grep -q -v -F "$$side"; then \
	    echo "skew-timing-release: $$run misses hold on paths other than those $$side"; failed=1; \
	  elif test $$corner = fast && ! { grep -q "^skew timing: FAIL fast" $$log \
	    && grep "^skew timing: hold misses" $$log | grep -q -F "$$side"; }; then \
	    echo "skew-timing-release: $$run does not fail on hold $$side"; failed=1; \
	  fi; \
	done; \
	if test $$failed -eq 0; then echo "skew-timing-release: fails on the release 1.1 layout as expected"; fi; \
	test $$failed -eq 0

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
# layout and the folder of the run, and for a flush the bench's extra plusargs.
define scan_build
	@mkdir -p $(2)
	LAYOUT=$(1) NETLIST=$(2)/fno_tile.v CHAINS=$(2)/chains.svh \
	  openroad -no_init -exit tests/scan/trace_chains.tcl > $(2)/trace.log 2>&1 || { tail -5 $(2)/trace.log; false; }
	grep -h "^scan chain" $(2)/trace.log
	verilator --binary --timing -j 4 --top-module scan_tb -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -I$(2) -Mdir $(2)/obj \
	  $(KIT_MODELS) $(CELL_MODELS) $(SRAM_MODELS) $(2)/fno_tile.v tests/scan/scan_tb.sv \
	  > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; false; }
endef

SCAN_RUN = +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) +seed=$(SCAN_SEED)

define scan_flush
$(call scan_build,$(1),$(2))
	$(2)/obj/Vscan_tb $(SCAN_RUN) $(3) > $(2)/flush.log 2>&1; $(call verdict,scan flush:,$(2)/flush.log)
endef

scan-flush: $(SCAN_LAYOUT) $(CELL_MODELS)
	$(call scan_flush,$(SCAN_LAYOUT),$(CHECKS)/scan)

# With the test clock select, clk clocks the APB flip-flops in test mode, so every chain must shift
# with apb_pclk held low.
scan-flush-held: $(SCAN_LAYOUT) $(CELL_MODELS)
	$(call scan_flush,$(SCAN_LAYOUT),$(CHECKS)/scan_held,+apb_pclk_held)

# Without the select the same flush must fail on exactly the chains that hold APB flip-flops, each
# on wrong bits and not on a broken trace, while every other chain passes. A crash, a missing
# verdict or any other failure does not count.
SCAN_HELD_FAILING = 3 4
SCAN_HELD_RELEASE = $(CHECKS)/scan_held_release

scan-flush-held-release: $(RELEASE_1_1_LAYOUT) $(CELL_MODELS)
	$(call scan_build,$(RELEASE_1_1_LAYOUT),$(SCAN_HELD_RELEASE))
	@log=$(SCAN_HELD_RELEASE)/flush.log; rm -f $$log; \
	$(SCAN_HELD_RELEASE)/obj/Vscan_tb $(SCAN_RUN) +apb_pclk_held > $$log 2>&1; status=$$?; \
	failed=$$(sed -n 's/^scan chain *\([0-9]*\): FAIL, [0-9]* flops, [1-9][0-9]* of [0-9]* bits wrong from cycle [0-9]*$$/\1/p' $$log | xargs); \
	passed=$$(grep -c "^scan chain *[0-9]*: pass, [0-9]* flops, [0-9]* bits checked$$" $$log); \
	if test $$status -ne 0 && test "$$failed" = "$(SCAN_HELD_FAILING)" \
	  && test $$(grep -c "^scan chain *[0-9]*: FAIL" $$log) -eq $(words $(SCAN_HELD_FAILING)) \
	  && test $$passed -eq $$((16 - $(words $(SCAN_HELD_FAILING)))) \
	  && grep -q "%Fatal: .*: scan flush: FAIL $(words $(SCAN_HELD_FAILING)) of 16 chains, 0 of [0-9]* scan flops on no traced chain$$" $$log; then \
	  echo "scan-flush-held-release: fails on the release 1.1 layout as expected"; grep "FAIL" $$log; \
	else echo "scan-flush-held-release: the expected failure was not seen (see $$log)"; tail -5 $$log; exit 1; fi

# CLOCK SOURCE
# A copy of the release 1.1 layout gets the test clock select at the root of the apb_pclk tree. The
# floorplan check must pass every chain on it, which reads chains 3 and 4 as crossing from apb_pclk
# to clk through their lockup latches. Where the select has no live input, or two, it must fail
# exactly those two chains on an unknown clock.
CLOCK_SOURCE_DIR = $(BAD)/clock_source
CLOCK_SOURCE_FAULTS = select_no_live select_two_live

test-clock-source: $(RELEASE_1_1_LAYOUT)
	@mkdir -p $(CLOCK_SOURCE_DIR)
	LAYOUT=$< PLANTED=$(CLOCK_SOURCE_DIR) openroad -no_init -exit tests/floorplan/make_select_layout.tcl \
	  > $(CLOCK_SOURCE_DIR)/make_select_layout.log 2>&1 || { tail -5 $(CLOCK_SOURCE_DIR)/make_select_layout.log; false; }
	grep -h "^select layout:" $(CLOCK_SOURCE_DIR)/make_select_layout.log
	PLACED_DEF=$(CLOCK_SOURCE_DIR)/select.def $(CHECK_FLOORPLAN) > $(CLOCK_SOURCE_DIR)/select.log 2>&1; \
	log=$(CLOCK_SOURCE_DIR)/select.log; grep -h "scan_chain: chain [34],\|^floorplan check" $$log; \
	test $$(grep -c "^PASS scan_chain: chain [0-9]*, [0-9]* flops$$" $$log) -eq 16 \
	  && ! grep -q "^FAIL scan_chain" $$log
	for layout in $(CLOCK_SOURCE_FAULTS); do \
	  log=$(CLOCK_SOURCE_DIR)/$$layout.log; \
	  if PLACED_DEF=$(CLOCK_SOURCE_DIR)/$$layout.def $(CHECK_FLOORPLAN) > $$log 2>&1; then \
	    echo "floorplan check passed on $$layout"; exit 1; \
	  fi; \
	  grep -h "^FAIL scan_chain" $$log | cut -c1-160; \
	  test $$(grep -c "^FAIL scan_chain: chain [34], [0-9]* flops, unknown clock at " $$log) -eq 2 \
	    && test $$(grep -c "^FAIL scan_chain" $$log) -eq 2 \
	    && test $$(grep -c "^PASS scan_chain" $$log) -eq 14 || exit 1; \
	done

# FOUR-STATE RESET
# A layout is written out as a netlist first. The stopped case holds both resets low with the
# clocks stopped, the clocked case resets with both clocks running, at the periods of the
# functional constraints (XCHECK_SDC).
XCHECK_SDC ?= $(or $(SDC),constraints/fno_tile_func.sdc)
xcheck_period = $$(sed -n 's/^create_clock -name $(1) -period \([0-9]*\) .*/\1/p' $(XCHECK_SDC))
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
	$(XCHECK_RUN) +test=$* +clk_period_ps=$(call xcheck_period,clk) +apb_period_ps=$(call xcheck_period,apb_pclk) \
	  > $(XCHECK_DIR)/$*.log 2>&1; $(call verdict,xcheck:,$(XCHECK_DIR)/$*.log)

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

# The last case gives the functional constraints as the shift ones. They have no hold check between
# the clocks, so the shift section has no path for its margins.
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
	! LAYOUT=$< SPEF=$(CLOCK_SPEF) SHIFT_SDC=constraints/fno_tile_func.sdc CORNER=fast REPORT=$(BAD)/clock_no_shift.rpt \
	  openroad -no_init -exit scripts/clock_report.tcl > $(BAD)/clock_no_shift.log 2>&1
	grep -h "^clock report: FAIL fast, no shift section (no hold path for the early margin" $(BAD)/clock_no_shift.log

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

# SPARE CELLS
# A layout with spare cells comes with their list. Given SPARE_LIST on the command line, the
# floorplan check and the scan flush leave out the listed spare flip-flops that no chain reaches,
# and fail where the list can't be read or does not match the layout. The spare report holds every
# register of the layout within the spare plan's reach of a spare flip-flop and of a full cluster.
.PHONY: spare-report test-spare-report test-spare-scan-cover

ECO13_BUILD ?= build/fno_tile_eco13
SPARE_LAYOUT ?= $(ECO13_BUILD)/final/fno_tile.def
SPARE_PITCH ?= 32.4
SPARE_REPORT_LIST = $(or $(SPARE_LIST),$(ECO13_BUILD)/spare/spares.csv)
SPARE_RELEASE_LAYOUT ?= $(ECO12_BUILD)/final/fno_tile.def
SPARE_TESTS = $(BAD)/spare

# Arguments: the layout, its spare list and the report without suffix.
spare_run = LAYOUT=$(1) SPARE_LIST=$(2) SPARE_PITCH=$(SPARE_PITCH) REPORT=$(3).rpt \
  openroad -no_init -exit scripts/spare_report.tcl > $(3).log 2>&1

spare-report: $(SPARE_LAYOUT)
	@mkdir -p $(CHECKS)
	$(call spare_run,$(SPARE_LAYOUT),$(SPARE_REPORT_LIST),$(CHECKS)/spare); \
	  $(call verdict,^FAIL\|^spare report:,$(CHECKS)/spare.log)

# The report must fail on the release 1.2 layout, which has no spares, both without a list and with
# the release 1.3 one, and on a copy of the release 1.3 layout without the cluster whose loss leaves
# the worst reach. Each failure must be the expected one, and the release 1.3 layout must pass.
test-spare-report: $(SPARE_LAYOUT) $(SPARE_RELEASE_LAYOUT)
	@mkdir -p $(SPARE_TESTS)
	rm -f $(SPARE_TESTS)/absent.csv
	! $(call spare_run,$(SPARE_RELEASE_LAYOUT),$(SPARE_TESTS)/absent.csv,$(SPARE_TESTS)/release_unlisted)
	grep -h "^FAIL spare_list: cannot read $(SPARE_TESTS)/absent.csv" $(SPARE_TESTS)/release_unlisted.log
	! $(call spare_run,$(SPARE_RELEASE_LAYOUT),$(SPARE_REPORT_LIST),$(SPARE_TESTS)/release)
	grep -h "^FAIL layout: no spare cell" $(SPARE_TESTS)/release.log
	LAYOUT=$< SPARE_LIST=$(SPARE_REPORT_LIST) BAD_LAYOUT=$(SPARE_TESTS)/dropped.def BAD_LIST=$(SPARE_TESTS)/dropped.csv \
	  openroad -no_init -exit tests/spare/drop_cluster.tcl > $(SPARE_TESTS)/drop_cluster.log 2>&1 \
	  || { tail -5 $(SPARE_TESTS)/drop_cluster.log; false; }
	grep -h "^drop cluster:" $(SPARE_TESTS)/drop_cluster.log
	! $(call spare_run,$(SPARE_TESTS)/dropped.def,$(SPARE_TESTS)/dropped.csv,$(SPARE_TESTS)/dropped)
	grep -h "^FAIL" $(SPARE_TESTS)/dropped.log | cut -c1-200
	grep -q "^FAIL reach: [0-9]* registers farther than" $(SPARE_TESTS)/dropped.log
	! grep "^FAIL" $(SPARE_TESTS)/dropped.log | grep -v "^FAIL reach:"
	$(call spare_run,$<,$(SPARE_REPORT_LIST),$(SPARE_TESTS)/layout); \
	  $(call verdict,^FAIL\|^spare report:,$(SPARE_TESTS)/layout.log)

# A copy of the release 1.3 layout has one released flip-flop taken out of chain 5. With the spare
# list the floorplan check must fail on scan cover alone, with that one flop in no chain. Given a
# list that does not exist, the floorplan check and the chain tracer must both fail.
test-spare-scan-cover: $(SPARE_LAYOUT)
	@mkdir -p $(SPARE_TESTS)
	rm -f $(SPARE_TESTS)/absent.csv
	! PLACED_DEF=$< SPARE_LIST=$(SPARE_TESTS)/absent.csv $(CHECK_FLOORPLAN) > $(SPARE_TESTS)/unlisted_floorplan.log 2>&1
	grep -h "^FAIL spare_list: cannot read $(SPARE_TESTS)/absent.csv" $(SPARE_TESTS)/unlisted_floorplan.log | cut -c1-200
	! LAYOUT=$< SPARE_LIST=$(SPARE_TESTS)/absent.csv NETLIST=$(SPARE_TESTS)/unlisted.v CHAINS=$(SPARE_TESTS)/unlisted.svh \
	  openroad -no_init -exit tests/scan/trace_chains.tcl > $(SPARE_TESTS)/unlisted_trace.log 2>&1
	grep -h "scan chains: cannot read $(SPARE_TESTS)/absent.csv" $(SPARE_TESTS)/unlisted_trace.log | cut -c1-200
	LAYOUT=$< BAD_LAYOUT=$(SPARE_TESTS)/skipped_flop.def openroad -no_init -exit tests/spare/skip_flop.tcl \
	  > $(SPARE_TESTS)/skip_flop.log 2>&1 || { tail -5 $(SPARE_TESTS)/skip_flop.log; false; }
	grep -h "^skip flop:" $(SPARE_TESTS)/skip_flop.log | cut -c1-200
	! PLACED_DEF=$(SPARE_TESTS)/skipped_flop.def SPARE_LIST=$(SPARE_REPORT_LIST) $(CHECK_FLOORPLAN) \
	  > $(SPARE_TESTS)/skipped_flop.log 2>&1
	grep -h "^FAIL\|^PASS spare_list\|^floorplan check" $(SPARE_TESTS)/skipped_flop.log | cut -c1-200
	grep -q "^FAIL scan_cover: [0-9]* scan flops, 1 in no chain, [1-9][0-9]* spare flops left out$$" $(SPARE_TESTS)/skipped_flop.log
	test $$(grep -c "^FAIL" $(SPARE_TESTS)/skipped_flop.log) -eq 1
