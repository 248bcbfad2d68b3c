# GAP LIST
# The release 1.3 layout timed with the grade's constraints and the parasitics that the release
# 1.3 sign-off extracted, in both modes, setup at the slow corner and hold at the fast one. The
# failing endpoints are then grouped by unit and path class.
GRADE_CONSTRAINTS = constraints/release_2.0
GAP_LAYOUT ?= $(ECO13_BUILD)/final/fno_tile.def
GAP_PARASITICS ?= build/signoff/fno_tile/parasitics
GAP = build/gap_list
GAP_RUNS = func-slow func-fast shift-slow shift-fast

.PHONY: gap-list test-gap-list gap-loop-report $(GAP_RUNS:%=gap-list-%) gap-loop-report-slow gap-loop-report-fast

gap-list: $(GAP_RUNS:%=gap-list-%)
	python3 scripts/gap_classes.py $(GAP_RUNS:%=$(GAP)/gap_%.tsv) | tee $(GAP)/gap_classes.txt

$(GAP_RUNS:%=gap-list-%): gap-list-%: $(GAP_LAYOUT)
	@mkdir -p $(GAP)
	NETLIST=$(GAP_LAYOUT) MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) \
	  SPEF=$(GAP_PARASITICS)/$(if $(filter slow,$(word 2,$(subst -, ,$*))),SS,FF).spef \
	  SDC=$(GRADE_CONSTRAINTS)/fno_tile_$(word 1,$(subst -, ,$*)).sdc REPORT=$(GAP)/gap_$*.tsv \
	  openroad -no_init -exit scripts/gap_list.tcl > $(GAP)/gap_$*.log 2>&1; \
	  $(call verdict,^gap list:,$(GAP)/gap_$*.log)

# The loop report of the same layout at 625 ps. It is expected to fail there, so only a report that
# gives no verdict fails the target.
gap-loop-report: gap-loop-report-slow gap-loop-report-fast

gap-loop-report-slow gap-loop-report-fast: gap-loop-report-%: $(GAP_LAYOUT)
	@mkdir -p $(GAP)
	-NETLIST=$(GAP_LAYOUT) CORNER=$* SPEF=$(GAP_PARASITICS)/$(if $(filter slow,$*),SS,FF).spef \
	  SDC=$(GRADE_CONSTRAINTS)/fno_tile_func.sdc REPORT=$(GAP)/loop_$*.rpt \
	  openroad -no_init -exit scripts/loop_report.tcl > $(GAP)/loop_$*.log 2>&1
	grep -h "^loop report: \(PASS\|FAIL\)" $(GAP)/loop_$*.log

# Without the sign-off's parasitics the list must not be timed, and the grouping must refuse a file
# that is no gap list.
test-gap-list: $(GAP_LAYOUT)
	@mkdir -p $(GAP)/tests
	! NETLIST=$(GAP_LAYOUT) MODE=func CORNER=slow SPEF=$(GAP)/tests/missing.spef \
	  SDC=$(GRADE_CONSTRAINTS)/fno_tile_func.sdc REPORT=$(GAP)/tests/gap.tsv \
	  openroad -no_init -exit scripts/gap_list.tcl > $(GAP)/tests/no_spef.log 2>&1
	grep -h "gap list: SPEF names no file" $(GAP)/tests/no_spef.log
	head -5 constraints/release_2.0/fno_tile_func.sdc > $(GAP)/tests/not_a_list.tsv
	! python3 scripts/gap_classes.py $(GAP)/tests/not_a_list.tsv > $(GAP)/tests/not_a_list.log 2>&1
	grep -h "is not a gap list" $(GAP)/tests/not_a_list.log
