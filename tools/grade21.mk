# RELEASE 2.1
# The stages after the release 2.0 spare stage, run in $(R21_BUILD) by laypnr. The hold option is the
# grade's. The final stage is the 1.40 GHz flow's own.
# CLOCK TREE OPTIONS
# The grade's. Sink clusters up to 80 um across cut about 800 cells from the repair after the tree
# but left the routed setup 1.3 ps at sign-off, under the kept 5 ps (run 025).
R21_REGISTER_TREE_OPTIONS = $(GRADE_REGISTER_TREE_OPTIONS)
# ECO SETUP REPAIR
# laypnr's repair_timing stops where a step gains less slack than it costs in area, and on a trial
# it stopped 4 ps short of the ECO's setup margin (run 025). A higher worth of slack lets it reach
# the margin.
R21_ECO_SETUP_CONFIG = set_opt_config -area_per_period 20
$(R21_BUILD)/cts/fno_tile.odb $(R21_BUILD)/cts/fno_tile.def &: $(R21_BUILD)/cts/inputs.sha256
	BUILD=$(R21_BUILD) START=$(R21_START).odb THREADS=$(THREADS) HOLD_OPTIONS="$(GRADE_HOLD_OPTIONS)" \
	  REGISTER_TREE_OPTIONS="$(R21_REGISTER_TREE_OPTIONS)" SRAM_TREE_OPTIONS="$(GRADE_SRAM_TREE_OPTIONS)" \
	  $(LAYOUT) -exit grade21/flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; false; }
	grep -h "^cts:\|^scan order: [0-9]\|^scan order: chain\|^scan order: .* removed" $(@D)/cts.log

$(R21_BUILD)/route/fno_tile.odb $(R21_BUILD)/route/fno_tile.def $(R21_BUILD)/route/fno_tile.spef &: $(R21_BUILD)/route/inputs.sha256
	BUILD=$(R21_BUILD) THREADS=$(THREADS) HOLD_OPTIONS="$(GRADE_HOLD_OPTIONS)" \
	  $(LAYOUT) -exit grade21/flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; false; }
	grep -h "^route:" $(@D)/route.log

$(R21_BUILD)/recover/fno_tile.odb $(R21_BUILD)/recover/fno_tile.def $(R21_BUILD)/recover/fno_tile.spef &: $(R21_BUILD)/recover/inputs.sha256
	BUILD=$(R21_BUILD) THREADS=$(THREADS) INPUT=$(R21_BUILD)/route/fno_tile OUTPUT=$(R21_BUILD)/recover/fno_tile \
	  $(LAYOUT) -exit grade21/flow/recovery.tcl > $(@D)/recover.log 2>&1 || { tail -20 $(@D)/recover.log; false; }
	grep -h "^recover:" $(@D)/recover.log

$(R21_BUILD)/eco/fno_tile.odb $(R21_BUILD)/eco/fno_tile.def &: $(R21_BUILD)/eco/inputs.sha256
	BUILD=$(R21_BUILD) THREADS=$(THREADS) HOLD_OPTIONS="$(GRADE_HOLD_OPTIONS)" ECO_SETUP_CONFIG="$(R21_ECO_SETUP_CONFIG)" ECO_MODE=func \
	  $(LAYOUT) -exit grade21/flow/eco.tcl > $(@D)/eco_func.log 2>&1 || { tail -20 $(@D)/eco_func.log; false; }
	grep -h "^eco:" $(@D)/eco_func.log
	BUILD=$(R21_BUILD) THREADS=$(THREADS) HOLD_OPTIONS="$(GRADE_HOLD_OPTIONS)" ECO_SETUP_CONFIG="$(R21_ECO_SETUP_CONFIG)" ECO_MODE=shift \
	  $(LAYOUT) -exit grade21/flow/eco.tcl > $(@D)/eco_shift.log 2>&1 || { tail -20 $(@D)/eco_shift.log; false; }
	grep -h "^eco:" $(@D)/eco_shift.log

$(R21_BUILD)/final/fno_tile.odb $(R21_BUILD)/final/fno_tile.def &: $(R21_BUILD)/final/inputs.sha256
	BUILD=$(R21_BUILD) THREADS=$(THREADS) $(LAYOUT) -exit flow/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; false; }
	grep -h "^final:" $(@D)/finish.log
	python3 scripts/slvt_share.py $(@D)/fno_tile.def | tail -1
