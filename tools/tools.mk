# TOOLS
SYNTHESIS = gatesyn
LAYOUT = laypnr
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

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
