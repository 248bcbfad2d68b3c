# GRADE CHECKS
# The project's own checks on the grade's final layout with the grade's constraints. Most are the
# checks of scripts/checks.mk, run again with their inputs given on the command line. The loop
# report and the chain balance have grade versions, and the grade's scan tracer has a test of its
# own. Each check writes into $(GRADE_CHECK_DIR).
.PHONY: grade-checks grade-check-floorplan grade-scan-flush grade-scan-flush-held grade-chain-balance \
  grade-clock-report grade-slvt-share grade-spare-report grade-xcheck grade-loop-report grade-loop-report-slow \
  grade-loop-report-fast test-grade-xcheck test-grade-checks test-grade-tracer test-grade-loop-report test-grade-loop-copies \
  test-grade-chain-balance

GRADE_BUILD ?= build/fno_tile_1g6
GRADE_CONSTRAINTS ?= constraints/release_2.0
GRADE_LAYOUT ?= $(GRADE_BUILD)/final/fno_tile.def
GRADE_FLOORPLAN ?= $(GRADE_BUILD)/floorplan/fno_tile.def
GRADE_SPARE_LIST ?= $(GRADE_BUILD)/spare/spares.csv
GRADE_CHECK_DIR ?= $(GRADE_BUILD)/checks
GRADE_CHECK_TESTS = $(GRADE_CHECK_DIR)/bad

# The inputs of the shared checks. The floorplan check compares the layout with the grade's own
# floorplan and holds it to the 63% starting utilization of the requirements, as for release 1.3;
# every scan check leaves out the listed spare flip-flops.
GRADE_CHECK_INPUTS = CHECKS=$(GRADE_CHECK_DIR) SLVT_DESIGN=$(GRADE_LAYOUT) CLOCK_LAYOUT=$(GRADE_LAYOUT) \
  SCAN_LAYOUT=$(GRADE_LAYOUT) FLOORPLAN_LAYOUT=$(GRADE_LAYOUT) SPARE_LAYOUT=$(GRADE_LAYOUT) \
  XCHECK_NETLIST=$(GRADE_LAYOUT) SPARE_LIST=$(GRADE_SPARE_LIST) SDC=$(GRADE_CONSTRAINTS)/fno_tile_func.sdc \
  SHIFT_SDC=$(GRADE_CONSTRAINTS)/fno_tile_shift.sdc \
  CHECK_FLOORPLAN='FLOORPLAN_DEF=$(GRADE_FLOORPLAN) openroad -exit scripts/check_floorplan.tcl'

GRADE_CHECK_LIST = grade-check-floorplan grade-scan-flush grade-scan-flush-held grade-chain-balance \
  grade-clock-report grade-slvt-share grade-spare-report grade-loop-report grade-xcheck

grade-checks:
	@mkdir -p $(GRADE_CHECK_DIR)
	@failed=0; \
	for check in $(GRADE_CHECK_LIST); do \
	  if $(MAKE) --no-print-directory $$check > $(GRADE_CHECK_DIR)/$$check.log 2>&1; then echo "grade checks: PASS $$check"; \
	  else echo "grade checks: FAIL $$check, see $(GRADE_CHECK_DIR)/$$check.log"; failed=1; fi; \
	done; \
	test $$failed -eq 0

# SHARED CHECKS
# The scan flush runs with both clocks and with apb_pclk held low.
grade-check-floorplan:
	$(MAKE) --no-print-directory check-floorplan $(GRADE_CHECK_INPUTS)

grade-scan-flush:
	$(MAKE) --no-print-directory scan-flush $(GRADE_CHECK_INPUTS)

grade-scan-flush-held:
	$(MAKE) --no-print-directory scan-flush-held $(GRADE_CHECK_INPUTS)

grade-clock-report:
	$(MAKE) --no-print-directory clock-report $(GRADE_CHECK_INPUTS)

grade-slvt-share:
	$(MAKE) --no-print-directory slvt-share $(GRADE_CHECK_INPUTS)

grade-spare-report:
	$(MAKE) --no-print-directory spare-report $(GRADE_CHECK_INPUTS)

# The four-state reset simulation of the layout's netlist at the grade's clock periods.
grade-xcheck:
	$(MAKE) --no-print-directory xcheck $(GRADE_CHECK_INPUTS)

# It must fail on a copy of that netlist whose busy register has lost its reset.
test-grade-xcheck:
	$(MAKE) --no-print-directory test-xcheck $(GRADE_CHECK_INPUTS)

# CHAIN BALANCE
# The chains are traced back from the scan outputs of the layout. All 16 must reach their scan
# input, every scan flip-flop but the listed spares must be on one, and the longest may hold at
# most 10% more flip-flops than the shortest.
GRADE_CHAIN_COUNT = 16
GRADE_CHAIN_BALANCE = 0.10

# Arguments: the layout, its spare list and the folder of the run.
define grade_chain_trace
	@mkdir -p $(3)
	LAYOUT=$(1) SPARE_LIST=$(2) NETLIST=$(3)/fno_tile.v CHAINS=$(3)/chains.svh \
	  openroad -no_init -exit tests/scan/trace_chains.tcl > $(3)/trace.log 2>&1 || { tail -5 $(3)/trace.log; false; }
endef

GRADE_CHAIN_BALANCE_CHECK = awk -v expected=$(GRADE_CHAIN_COUNT) -v balance=$(GRADE_CHAIN_BALANCE) ' \
  /^scan chain +[0-9]+: +[0-9]+ flops/ { chains++; length_of = $$4; \
    if (chains == 1 || length_of < shortest) shortest = length_of; \
    if (length_of > longest) longest = length_of } \
  /^scan chain +[0-9]+: BROKEN/ { broken++ } \
  /^scan chains: [0-9]+ of [0-9]+ scan flops reached/ { reached = $$3; total = $$5 } \
  END { \
    if (chains != expected || broken) { printf "chain balance: FAIL %d whole chains and %d broken, not %d whole\n", chains, broken, expected; exit 1 } \
    if (total == "" || reached != total) { printf "chain balance: FAIL %s of %s scan flops on a chain\n", reached, total; exit 1 } \
    if (longest > (1 + balance) * shortest) { printf "chain balance: FAIL chains of %d to %d flops, more than %d%% apart\n", shortest, longest, balance * 100; exit 1 } \
    printf "chain balance: PASS %d chains of %d to %d flops, %d scan flops\n", chains, shortest, longest, total }'

grade-chain-balance:
	$(call grade_chain_trace,$(GRADE_LAYOUT),$(GRADE_SPARE_LIST),$(GRADE_CHECK_DIR)/chain_balance)
	$(GRADE_CHAIN_BALANCE_CHECK) $(GRADE_CHECK_DIR)/chain_balance/trace.log

# A copy of the layout with chain 5 cut must fail on its broken chain.
GRADE_CUT_CHAIN = $(GRADE_CHECK_TESTS)/chain_balance

test-grade-chain-balance:
	@mkdir -p $(GRADE_CUT_CHAIN)
	LAYOUT=$(GRADE_LAYOUT) BAD_LAYOUT=$(GRADE_CUT_CHAIN)/cut_chain.def openroad -no_init -exit tests/scan/cut_chain.tcl \
	  > $(GRADE_CUT_CHAIN)/cut_chain.log 2>&1 || { tail -5 $(GRADE_CUT_CHAIN)/cut_chain.log; false; }
	$(call grade_chain_trace,$(GRADE_CUT_CHAIN)/cut_chain.def,$(GRADE_SPARE_LIST),$(GRADE_CUT_CHAIN))
	! $(GRADE_CHAIN_BALANCE_CHECK) $(GRADE_CUT_CHAIN)/trace.log > $(GRADE_CUT_CHAIN)/balance.log
	grep -h "^chain balance: FAIL 15 whole chains and 1 broken, not 16 whole$$" $(GRADE_CUT_CHAIN)/balance.log

# LOOP REPORT
# The grade's loop report finds the copies of the registers that drive every lane and covers each
# lane's paths from its own copies. It times the latest layout of the grade, or its synthesized
# netlist before there is one.
GRADE_LOOP_NETLIST ?= $(firstword $(wildcard $(foreach stage,final eco route cts spare place,$(GRADE_BUILD)/$(stage)/fno_tile.def)) \
  $(GRADE_BUILD)/synth/fno_tile.v)
GRADE_LOOP_SPEF ?= $(if $(filter %.def,$(GRADE_LOOP_NETLIST)),$(wildcard $(dir $(GRADE_LOOP_NETLIST))fno_tile.spef))
GRADE_LOOP_TOOL = $(if $(filter %.def,$(GRADE_LOOP_NETLIST)),openroad,sta)
GRADE_LOOP_FAULTS = add first broadcast stall

grade-loop-report: grade-loop-report-slow grade-loop-report-fast

grade-loop-report-slow grade-loop-report-fast: grade-loop-report-%:
	@mkdir -p $(GRADE_CHECK_DIR)
	NETLIST=$(GRADE_LOOP_NETLIST) SPEF=$(GRADE_LOOP_SPEF) SDC=$(GRADE_CONSTRAINTS)/fno_tile_func.sdc CORNER=$* \
	  REPORT=$(GRADE_CHECK_DIR)/grade_loop_$*.rpt $(GRADE_LOOP_TOOL) -no_init -exit scripts/grade_loop_report.tcl \
	  > $(GRADE_CHECK_DIR)/grade_loop_$*.log 2>&1; \
	  $(call verdict,^grade loop report:,$(GRADE_CHECK_DIR)/grade_loop_$*.log)

# Each planted slow path must fail the report in its own group: the add loop of lane 0, the first
# bit that lane 6 takes, a product register of lane 3 behind the broadcast, and the weight clock
# gate of lane 5.
GRADE_LOOP_BASE ?= $(GRADE_BUILD)/synth/fno_tile.v

test-grade-loop-report:
	@mkdir -p $(GRADE_CHECK_TESTS)/loop
	for fault in $(GRADE_LOOP_FAULTS); do \
	  NETLIST=$(GRADE_LOOP_BASE) FAULT=$$fault BAD_NETLIST=$(GRADE_CHECK_TESTS)/loop/slow_$$fault.v \
	    sta -no_init -exit tests/grade/make_slow_loop.tcl > $(GRADE_CHECK_TESTS)/loop/slow_$$fault.log 2>&1 \
	    || { tail -5 $(GRADE_CHECK_TESTS)/loop/slow_$$fault.log; exit 1; }; \
	  grep -h "^slow loop:" $(GRADE_CHECK_TESTS)/loop/slow_$$fault.log; \
	  if NETLIST=$(GRADE_CHECK_TESTS)/loop/slow_$$fault.v SDC=$(GRADE_CONSTRAINTS)/fno_tile_func.sdc CORNER=slow \
	    REPORT=$(GRADE_CHECK_TESTS)/loop/loop_$$fault.rpt sta -no_init -exit scripts/grade_loop_report.tcl \
	    > $(GRADE_CHECK_TESTS)/loop/loop_$$fault.log 2>&1; then \
	    echo "grade loop report passed with a slow $$fault path"; exit 1; \
	  fi; \
	  group=$$fault; test $$fault = first && group=control; \
	  grep -h "^grade loop report: FAIL .* below zero slack in \([a-z]*, \)*$$group[,;]" $(GRADE_CHECK_TESTS)/loop/loop_$$fault.log || exit 1; \
	done

# Where the netlist has copies, a copy of acc_first that loads from another source must stop the
# report. A netlist without copies fails this test.
test-grade-loop-copies:
	@mkdir -p $(GRADE_CHECK_TESTS)/loop
	NETLIST=$(GRADE_LOOP_BASE) FAULT=source BAD_NETLIST=$(GRADE_CHECK_TESTS)/loop/split_copy.v \
	  sta -no_init -exit tests/grade/make_slow_loop.tcl > $(GRADE_CHECK_TESTS)/loop/split_copy.log 2>&1 \
	  || { tail -5 $(GRADE_CHECK_TESTS)/loop/split_copy.log; false; }
	grep -h "^slow loop:" $(GRADE_CHECK_TESTS)/loop/split_copy.log
	! NETLIST=$(GRADE_CHECK_TESTS)/loop/split_copy.v SDC=$(GRADE_CONSTRAINTS)/fno_tile_func.sdc CORNER=slow \
	  REPORT=$(GRADE_CHECK_TESTS)/loop/split_copy.rpt sta -no_init -exit scripts/grade_loop_report.tcl \
	  > $(GRADE_CHECK_TESTS)/loop/split_copy_report.log 2>&1
	grep -h "grade loop report: copies that do not share a source: u_mix_ctrl.acc_first" \
	  $(GRADE_CHECK_TESTS)/loop/split_copy_report.log | cut -c1-200

# TRACER
# flow/scan.tcl's tracer follows CLK or A, which at the test clock select leads to clk, so it must
# read the APB flip-flops of a grade layout as clocked by another port than apb_pclk. The grade's
# own tracer must read them as apb_pclk. Two copies of the layout with a planted fault in the
# select must each fail the test: one whose select's first input leads to apb_pclk, which the old
# tracer then reads right, and one whose apb_pclk side is held in the functional mode, which leaves
# the grade's tracer no clock to find.
GRADE_TRACER_LAYOUT ?= $(firstword $(wildcard $(foreach stage,final eco route cts spare place,$(GRADE_BUILD)/$(stage)/fno_tile.def)))
GRADE_TRACER = TRACER_FILE=grade/flow/scan.tcl TRACER_PROC=functional_clock_port
GRADE_TRACER_DIR = $(GRADE_CHECK_TESTS)/tracer
GRADE_TRACER_FAULTS = func_side dead_func
GRADE_TRACER_FAILURE_func_side = the old tracer reads [0-9]* APB flip-flops as apb_pclk
GRADE_TRACER_FAILURE_dead_func = the grade tracer reads the APB flip-flops as no port, not apb_pclk alone

test-grade-tracer:
	@mkdir -p $(GRADE_TRACER_DIR)
	test -n "$(GRADE_TRACER_LAYOUT)"
	LAYOUT=$(GRADE_TRACER_LAYOUT) $(GRADE_TRACER) openroad -no_init -exit tests/grade/trace_clocks.tcl \
	  > $(GRADE_TRACER_DIR)/layout.log 2>&1; $(call verdict,^trace clocks:,$(GRADE_TRACER_DIR)/layout.log)
	for fault in $(GRADE_TRACER_FAULTS); do \
	  LAYOUT=$(GRADE_TRACER_LAYOUT) FAULT=$$fault BAD_LAYOUT=$(GRADE_TRACER_DIR)/$$fault.def \
	    openroad -no_init -exit tests/grade/plant_select.tcl > $(GRADE_TRACER_DIR)/plant_$$fault.log 2>&1 \
	    || { tail -5 $(GRADE_TRACER_DIR)/plant_$$fault.log; exit 1; }; \
	  grep -h "^plant select:" $(GRADE_TRACER_DIR)/plant_$$fault.log; \
	  if LAYOUT=$(GRADE_TRACER_DIR)/$$fault.def $(GRADE_TRACER) openroad -no_init -exit tests/grade/trace_clocks.tcl \
	    > $(GRADE_TRACER_DIR)/$$fault.log 2>&1; then \
	    echo "tracer test passed on a layout with the planted fault $$fault"; exit 1; \
	  fi; \
	  case $$fault in \
	    func_side) failure="$(GRADE_TRACER_FAILURE_func_side)" ;; \
	    *) failure="$(GRADE_TRACER_FAILURE_dead_func)" ;; \
	  esac; \
	  grep -h "^trace clocks: FAIL\|^Error" $(GRADE_TRACER_DIR)/$$fault.log | cut -c1-200; \
	  grep -q "$$failure" $(GRADE_TRACER_DIR)/$$fault.log || exit 1; \
	done

test-grade-checks: test-grade-tracer test-grade-loop-report test-grade-chain-balance test-grade-xcheck
