# TOOLS
SYNTHESIS = gatesyn
LAYOUT = laypnr
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# CLOCK TREE OPTIONS
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and the bound holds a
# reserve for routing inside it. Its slew aim comes from the clock pin limit that flow/cts.tcl
# sets. -no_tree_balance keeps the SRAM branch from waiting for the register tree.
REGISTER_TREE_OPTIONS = -max_skew 35
SRAM_TREE_OPTIONS = -no_tree_balance

# SYNTHESIS
$(BUILD)/synth/fno_tile.v: $(BUILD)/synth/inputs.sha256
	$(SYNTHESIS) tools/synth.tcl $(@D) $(LANES) $(THREADS) $(RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	grep -h "FLOW-040" $(@D)/synth.log || true
	cat $(@D)/cell_counts.txt

# LAYOUT
$(BUILD)/floorplan/fno_tile.odb $(BUILD)/floorplan/fno_tile.def &: $(BUILD)/floorplan/inputs.sha256
	BUILD=$(BUILD) THREADS=$(THREADS) $(LAYOUT) -exit flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -20 $(@D)/floorplan.log; false; }
	grep -h "^floorplan:" $(@D)/floorplan.log

$(BUILD)/place/fno_tile.odb $(BUILD)/place/fno_tile.def &: $(BUILD)/place/inputs.sha256
	BUILD=$(BUILD) THREADS=$(THREADS) $(LAYOUT) -exit flow/place.tcl > $(@D)/place.log 2>&1 || { tail -20 $(@D)/place.log; false; }
	grep -h "^scan:\|^place:" $(@D)/place.log

$(BUILD)/cts/fno_tile.odb $(BUILD)/cts/fno_tile.def &: $(BUILD)/cts/inputs.sha256
	BUILD=$(BUILD) THREADS=$(THREADS) REGISTER_TREE_OPTIONS="$(REGISTER_TREE_OPTIONS)" SRAM_TREE_OPTIONS="$(SRAM_TREE_OPTIONS)" \
	  $(LAYOUT) -exit flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; false; }
	grep -h "^cts:" $(@D)/cts.log

$(BUILD)/route/fno_tile.odb $(BUILD)/route/fno_tile.def &: $(BUILD)/route/inputs.sha256
	BUILD=$(BUILD) THREADS=$(THREADS) $(LAYOUT) -exit flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; false; }
	grep -h "^route:" $(@D)/route.log

$(BUILD)/eco/fno_tile.odb $(BUILD)/eco/fno_tile.def &: $(BUILD)/eco/inputs.sha256
	BUILD=$(BUILD) THREADS=$(THREADS) ECO_MODE=func $(LAYOUT) -exit flow/eco.tcl > $(@D)/eco_func.log 2>&1 || { tail -20 $(@D)/eco_func.log; false; }
	grep -h "^eco:" $(@D)/eco_func.log
	BUILD=$(BUILD) THREADS=$(THREADS) ECO_MODE=shift $(LAYOUT) -exit flow/eco.tcl > $(@D)/eco_shift.log 2>&1 || { tail -20 $(@D)/eco_shift.log; false; }
	grep -h "^eco:" $(@D)/eco_shift.log

$(BUILD)/final/fno_tile.odb $(BUILD)/final/fno_tile.def &: $(BUILD)/final/inputs.sha256
	BUILD=$(BUILD) THREADS=$(THREADS) $(LAYOUT) -exit flow/finish.tcl > $(@D)/finish.log 2>&1 || { tail -20 $(@D)/finish.log; false; }
	grep -h "^final:" $(@D)/finish.log

# HAND-OFF VIEWS
# Each view is written in a session of its own, with only its corner read.
$(BUILD)/views/fno_tile.lef $(BUILD)/views/fno_tile.v $(BUILD)/views/fno_tile.spef &: $(BUILD)/final/fno_tile.odb flow/views.tcl
	mkdir -p $(@D)
	BUILD=$(BUILD) THREADS=$(THREADS) VIEW=layout $(LAYOUT) -exit flow/views.tcl > $(@D)/layout.log 2>&1 || { tail -20 $(@D)/layout.log; false; }
	grep -h "^views:" $(@D)/layout.log

$(BUILD)/views/fno_tile_%.lib: $(BUILD)/views/model.sdc $(BUILD)/views/fno_tile.spef flow/views.tcl
	BUILD=$(BUILD) THREADS=$(THREADS) VIEW=$* $(LAYOUT) -exit flow/views.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; false; }
	grep -h "^views:" $(@D)/$*.log

$(BUILD)/views/fno_tile_%.sdc: constraints/fno_tile_%.sdc $(BUILD)/views/fno_tile.spef flow/views.tcl
	BUILD=$(BUILD) THREADS=$(THREADS) VIEW=$* $(LAYOUT) -exit flow/views.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; false; }
	grep -h "^views:" $(@D)/$*.log

# EQUIVALENCE
include tools/eqcheck.mk
