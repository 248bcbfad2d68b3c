# RELEASE 1.1 ECO
# The changed RTL is synthesized as the released RTL was, guided by the released build's choices.
# The layout stages start from the release
# 1.0 final database in $(BUILD) and run in $(ECO_BUILD): the netlist patch, then the flow's own
# timing ECO and final stages.
ECO_SYNTH_INPUTS = $(ECO_RTL) $(BUILD)/synth/fno_tile.v tools/synth.tcl constraints/fno_tile_func.sdc tools/tools.mk
ECO_PATCH_INPUTS = $(BUILD)/final/fno_tile.def eco/netlist.patch flow/function_eco.tcl flow/scan.tcl $(TIMED_COMMON)

$(ECO_BUILD)/synth/inputs.sha256: $(ECO_SYNTH_INPUTS) FORCE
	$(call stamp,LANES=$(LANES))

# The release 1.0 build's choices guide this one, so that its operators are built as they were.
$(ECO_BUILD)/synth/fno_tile.v: $(ECO_BUILD)/synth/inputs.sha256
	SYNTH_LIKE=$(BUILD)/synth/choices.txt $(SYNTHESIS) tools/synth.tcl $(@D) $(LANES) $(THREADS) $(ECO_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	cat $(@D)/cell_counts.txt

$(ECO_BUILD)/route/inputs.sha256: $(ECO_PATCH_INPUTS) FORCE
	$(call stamp,THREADS=$(THREADS))

$(ECO_BUILD)/route/fno_tile.odb $(ECO_BUILD)/route/fno_tile.def &: $(ECO_BUILD)/route/inputs.sha256
	BUILD=$(ECO_BUILD) RELEASE_BUILD=$(BUILD) NETLIST_PATCH=eco/netlist.patch THREADS=$(THREADS) \
	  $(LAYOUT) -exit flow/function_eco.tcl > $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; false; }
	grep -h "^patch:" $(@D)/patch.log | cut -c1-300

$(ECO_BUILD)/eco/inputs.sha256: $(ECO_BUILD)/route/fno_tile.def flow/eco.tcl constraints/fno_tile_shift.sdc $(TIMED_COMMON) FORCE
	$(call stamp,THREADS=$(THREADS))

$(ECO_BUILD)/eco/fno_tile.odb $(ECO_BUILD)/eco/fno_tile.def &: $(ECO_BUILD)/eco/inputs.sha256
	BUILD=$(ECO_BUILD) THREADS=$(THREADS) ECO_MODE=func $(LAYOUT) -exit flow/eco.tcl > $(@D)/eco_func.log 2>&1 || { tail -20 $(@D)/eco_func.log; false; }
	grep -h "^eco:" $(@D)/eco_func.log
	BUILD=$(ECO_BUILD) THREADS=$(THREADS) ECO_MODE=shift $(LAYOUT) -exit flow/eco.tcl > $(@D)/eco_shift.log 2>&1 || { tail -20 $(@D)/eco_shift.log; false; }
	grep -h "^eco:" $(@D)/eco_shift.log

$(ECO_BUILD)/final/inputs.sha256: $(ECO_BUILD)/eco/fno_tile.def flow/finish.tcl $(FLOW_COMMON) FORCE
	$(call stamp,THREADS=$(THREADS))

$(ECO_BUILD)/final/fno_tile.odb $(ECO_BUILD)/final/fno_tile.def &: $(ECO_BUILD)/final/inputs.sha256
	BUILD=$(ECO_BUILD) THREADS=$(THREADS) $(LAYOUT) -exit flow/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; false; }
	grep -h "^final:" $(@D)/finish.log

# VIEWS OF THE SIGNED LAYOUT
# Each view is written in a session of its own, with only its corner read, and with the constraints
# of the signed release.
SIGNED_VIEWS_SCRIPTS = flow/views_signed.tcl flow/views.tcl

$(SIGNED)/views/fno_tile.lef $(SIGNED)/views/fno_tile.v $(SIGNED)/views/fno_tile.spef &: $(SIGNED)/final/fno_tile.odb $(SIGNED_VIEWS_SCRIPTS)
	mkdir -p $(@D)
	BUILD=$(SIGNED) SDC_DIR=$(SIGNED_CONSTRAINTS) THREADS=$(THREADS) VIEW=layout $(LAYOUT) -exit flow/views_signed.tcl > $(@D)/layout.log 2>&1 || { tail -20 $(@D)/layout.log; false; }
	grep -h "^views:" $(@D)/layout.log

$(SIGNED)/views/fno_tile_%.lib: $(SIGNED)/views/model.sdc $(SIGNED)/views/fno_tile.spef $(SIGNED_VIEWS_SCRIPTS)
	BUILD=$(SIGNED) SDC_DIR=$(SIGNED_CONSTRAINTS) THREADS=$(THREADS) VIEW=$* $(LAYOUT) -exit flow/views_signed.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; false; }
	grep -h "^views:" $(@D)/$*.log

$(SIGNED)/views/fno_tile_%.sdc: $(SIGNED_CONSTRAINTS)/fno_tile_%.sdc $(SIGNED)/views/fno_tile.spef $(SIGNED_VIEWS_SCRIPTS)
	BUILD=$(SIGNED) SDC_DIR=$(SIGNED_CONSTRAINTS) THREADS=$(THREADS) VIEW=$* $(LAYOUT) -exit flow/views_signed.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; false; }
	grep -h "^views:" $(@D)/$*.log
