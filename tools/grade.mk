# SPEED GRADE
# The 1.60 GHz grade's synthesis and layout stages, run in $(GRADE_BUILD). The floorplan and final
# stages are the 1.40 GHz flow's own, and the GDS and picture come from the Makefile's rules.
GRADE_REGISTER_TREE_OPTIONS = -max_skew 35
GRADE_SRAM_TREE_OPTIONS = -no_tree_balance
# HOLD REPAIR OPTIONS
# laypnr's hold repair also pads ends that already meet the margin. On the first routed grade a
# functional pass with 48 ends under the margin took 2,957 buffers, so only the ends that miss are
# repaired.
GRADE_HOLD_OPTIONS = -hold_missed_only

# SYNTHESIS
$(GRADE_BUILD)/synth/fno_tile.v: $(GRADE_BUILD)/synth/inputs.sha256
	$(SYNTHESIS) tools/grade_synth.tcl $(@D) $(LANES) $(THREADS) $(GRADE_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	grep -h "FLOW-040" $(@D)/synth.log || true
	cat $(@D)/cell_counts.txt

# LAYOUT
$(GRADE_BUILD)/floorplan/fno_tile.odb $(GRADE_BUILD)/floorplan/fno_tile.def &: $(GRADE_BUILD)/floorplan/inputs.sha256
	BUILD=$(GRADE_BUILD) THREADS=$(THREADS) $(LAYOUT) -exit flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; false; }
	grep -h "^floorplan:" $(@D)/floorplan.log
	python3 scripts/slvt_share.py $(@D)/fno_tile.def | tail -1

$(GRADE_BUILD)/place/fno_tile.odb $(GRADE_BUILD)/place/fno_tile.def &: $(GRADE_BUILD)/place/inputs.sha256
	BUILD=$(GRADE_BUILD) THREADS=$(THREADS) $(LAYOUT) -exit grade/flow/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; false; }
	grep -h "^scan: chain\|^place:" $(@D)/place.log

$(GRADE_BUILD)/spare/fno_tile.odb $(GRADE_BUILD)/spare/fno_tile.def $(GRADE_BUILD)/spare/spares.csv $(GRADE_BUILD)/spare/dont_touch.txt &: $(GRADE_BUILD)/spare/inputs.sha256
	BUILD=$(GRADE_BUILD) THREADS=$(THREADS) $(LAYOUT) -exit grade/flow/spare_stage.tcl > $(@D)/spare.log 2>&1 || { tail -20 $(@D)/spare.log; false; }
	grep -h "^spare:" $(@D)/spare.log | cut -c1-300

$(GRADE_BUILD)/cts/fno_tile.odb $(GRADE_BUILD)/cts/fno_tile.def &: $(GRADE_BUILD)/cts/inputs.sha256
	BUILD=$(GRADE_BUILD) THREADS=$(THREADS) HOLD_OPTIONS="$(GRADE_HOLD_OPTIONS)" REGISTER_TREE_OPTIONS="$(GRADE_REGISTER_TREE_OPTIONS)" \
	  SRAM_TREE_OPTIONS="$(GRADE_SRAM_TREE_OPTIONS)" $(LAYOUT) -exit grade/flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; false; }
	grep -h "^cts:" $(@D)/cts.log

$(GRADE_BUILD)/route/fno_tile.odb $(GRADE_BUILD)/route/fno_tile.def $(GRADE_BUILD)/route/fno_tile.spef &: $(GRADE_BUILD)/route/inputs.sha256
	BUILD=$(GRADE_BUILD) THREADS=$(THREADS) HOLD_OPTIONS="$(GRADE_HOLD_OPTIONS)" $(LAYOUT) -exit grade/flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; false; }
	grep -h "^route:" $(@D)/route.log

$(GRADE_BUILD)/eco/fno_tile.odb $(GRADE_BUILD)/eco/fno_tile.def &: $(GRADE_BUILD)/eco/inputs.sha256
	BUILD=$(GRADE_BUILD) THREADS=$(THREADS) HOLD_OPTIONS="$(GRADE_HOLD_OPTIONS)" ECO_MODE=func $(LAYOUT) -exit grade/flow/eco.tcl > $(@D)/eco_func.log 2>&1 || { tail -20 $(@D)/eco_func.log; false; }
	grep -h "^eco:" $(@D)/eco_func.log
	BUILD=$(GRADE_BUILD) THREADS=$(THREADS) HOLD_OPTIONS="$(GRADE_HOLD_OPTIONS)" ECO_MODE=shift $(LAYOUT) -exit grade/flow/eco.tcl > $(@D)/eco_shift.log 2>&1 || { tail -20 $(@D)/eco_shift.log; false; }
	grep -h "^eco:" $(@D)/eco_shift.log

$(GRADE_BUILD)/final/fno_tile.odb $(GRADE_BUILD)/final/fno_tile.def &: $(GRADE_BUILD)/final/inputs.sha256
	BUILD=$(GRADE_BUILD) THREADS=$(THREADS) $(LAYOUT) -exit flow/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; false; }
	grep -h "^final:" $(@D)/finish.log
	python3 scripts/slvt_share.py $(@D)/fno_tile.def | tail -1
