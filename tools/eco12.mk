# RELEASE 1.2 ECO
# The changed RTL is synthesized guided by the release 1.1 build's choices. The layout stages start
# from the release 1.1 final database in $(ECO_BUILD) and run in $(ECO12_BUILD): the select at the
# root of the APB tree, the hold repair of the paths at the APB registers in shift mode, and the
# flow's own final stage.
ECO12_SYNTH_INPUTS = $(ECO12_RTL) $(ECO_BUILD)/synth/fno_tile.v tools/synth.tcl constraints/fno_tile_func.sdc tools/tools.mk

$(ECO12_BUILD)/synth/inputs.sha256: $(ECO12_SYNTH_INPUTS) FORCE
	$(call stamp,LANES=$(LANES))

$(ECO12_BUILD)/synth/fno_tile.v: $(ECO12_BUILD)/synth/inputs.sha256
	SYNTH_LIKE=$(ECO_BUILD)/synth/choices.txt $(SYNTHESIS) tools/synth.tcl $(@D) $(LANES) $(THREADS) $(ECO12_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	cat $(@D)/cell_counts.txt

$(ECO12_BUILD)/route/inputs.sha256: $(ECO_BUILD)/final/fno_tile.def flow/clock_select_eco.tcl $(FLOW_COMMON) flow/timing.tcl FORCE
	$(call stamp,THREADS=$(THREADS))

$(ECO12_BUILD)/route/fno_tile.odb $(ECO12_BUILD)/route/fno_tile.def $(ECO12_BUILD)/route/fno_tile.spef &: $(ECO12_BUILD)/route/inputs.sha256
	BUILD=$(ECO12_BUILD) RELEASE_BUILD=$(ECO_BUILD) THREADS=$(THREADS) \
	  $(LAYOUT) -exit flow/clock_select_eco.tcl > $(@D)/select.log 2>&1 || { tail -20 $(@D)/select.log; false; }
	grep -h "^select:" $(@D)/select.log | cut -c1-300

$(ECO12_BUILD)/eco/inputs.sha256: $(ECO12_BUILD)/route/fno_tile.def flow/clock_select_hold.tcl $(ECO12_CONSTRAINTS)/fno_tile_func.sdc \
  $(ECO12_CONSTRAINTS)/fno_tile_shift.sdc $(TIMED_COMMON) FORCE
	$(call stamp,THREADS=$(THREADS))

$(ECO12_BUILD)/eco/fno_tile.odb $(ECO12_BUILD)/eco/fno_tile.def &: $(ECO12_BUILD)/eco/inputs.sha256
	BUILD=$(ECO12_BUILD) SDC_DIR=$(ECO12_CONSTRAINTS) THREADS=$(THREADS) ECO_MODE=func \
	  $(LAYOUT) -exit flow/clock_select_hold.tcl > $(@D)/hold_func.log 2>&1 || { tail -20 $(@D)/hold_func.log; false; }
	grep -h "^select_hold:" $(@D)/hold_func.log | cut -c1-300
	BUILD=$(ECO12_BUILD) SDC_DIR=$(ECO12_CONSTRAINTS) THREADS=$(THREADS) ECO_MODE=shift \
	  $(LAYOUT) -exit flow/clock_select_hold.tcl > $(@D)/hold_shift.log 2>&1 || { tail -20 $(@D)/hold_shift.log; false; }
	grep -h "^select_hold:" $(@D)/hold_shift.log | cut -c1-300

$(ECO12_BUILD)/final/inputs.sha256: $(ECO12_BUILD)/eco/fno_tile.def flow/finish.tcl $(FLOW_COMMON) FORCE
	$(call stamp,THREADS=$(THREADS))

$(ECO12_BUILD)/final/fno_tile.odb $(ECO12_BUILD)/final/fno_tile.def &: $(ECO12_BUILD)/final/inputs.sha256
	BUILD=$(ECO12_BUILD) THREADS=$(THREADS) $(LAYOUT) -exit flow/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; false; }
	grep -h "^final:" $(@D)/finish.log
