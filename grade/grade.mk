# SPEED GRADE LAYOUT
# The 1.60 GHz grade is laid out from its own synthesis in $(GRADE_BUILD), with the outline and the
# pin table of the 1.40 GHz tile. Its stage scripts in grade/flow read the 1.40 GHz flow's settings,
# libraries and reports, and change only what the grade needs. The spare stage places the release
# 1.3 spare plan.
GRADE_BUILD = build/fno_tile_1g6
GRADE_RTL = $(sort $(wildcard grade/rtl/*.sv))
GRADE_FUNC_SDC = constraints/release_2.0/fno_tile_func.sdc
GRADE_SHIFT_SDC = constraints/release_2.0/fno_tile_shift.sdc

.PHONY: grade grade-synth grade-floorplan grade-place grade-spare grade-cts grade-route grade-eco grade-final

grade: $(GRADE_BUILD)/final/fno_tile.gds $(GRADE_BUILD)/final/fno_tile.png
grade-synth: $(GRADE_BUILD)/synth/fno_tile.v
grade-floorplan: $(GRADE_BUILD)/floorplan/fno_tile.odb
grade-place: $(GRADE_BUILD)/place/fno_tile.odb
grade-spare: $(GRADE_BUILD)/spare/fno_tile.odb
grade-cts: $(GRADE_BUILD)/cts/fno_tile.odb
grade-route: $(GRADE_BUILD)/route/fno_tile.odb
grade-eco: $(GRADE_BUILD)/eco/fno_tile.odb
grade-final: $(GRADE_BUILD)/final/fno_tile.def

# STAGE INPUTS
# As for the 1.40 GHz stages, each stamp lists the inputs of its stage with their checksums.
GRADE_COMMON = grade/flow/settings.tcl flow/settings.tcl flow/libraries.tcl tools/grade.mk
GRADE_TIMED = grade/flow/timing.tcl flow/timing.tcl $(GRADE_FUNC_SDC) $(GRADE_COMMON)
GRADE_SYNTH_INPUTS = tools/grade_synth.tcl $(GRADE_FUNC_SDC) tools/grade.mk $(GRADE_RTL)
GRADE_FLOORPLAN_INPUTS = $(GRADE_BUILD)/synth/fno_tile.v flow/floorplan.tcl flow/outline.tcl flow/pins.csv flow/pdn.tcl \
  flow/settings.tcl flow/libraries.tcl tools/grade.mk
GRADE_PLACE_INPUTS = $(GRADE_BUILD)/floorplan/fno_tile.def grade/flow/place.tcl grade/flow/scan.tcl flow/scan.tcl $(GRADE_TIMED)
GRADE_SPARE_INPUTS = $(GRADE_BUILD)/place/fno_tile.def grade/flow/spare_stage.tcl grade/flow/spares.tcl $(GRADE_COMMON)
GRADE_CTS_INPUTS = $(GRADE_BUILD)/spare/fno_tile.def grade/flow/cts.tcl $(GRADE_SHIFT_SDC) $(GRADE_TIMED)
GRADE_ROUTE_INPUTS = $(GRADE_BUILD)/cts/fno_tile.def grade/flow/route.tcl $(GRADE_TIMED)
GRADE_ECO_INPUTS = $(GRADE_BUILD)/route/fno_tile.def grade/flow/eco.tcl $(GRADE_SHIFT_SDC) $(GRADE_TIMED)
GRADE_FINAL_INPUTS = $(GRADE_BUILD)/eco/fno_tile.def flow/finish.tcl flow/settings.tcl flow/libraries.tcl tools/grade.mk

$(GRADE_BUILD)/synth/inputs.sha256: $(GRADE_SYNTH_INPUTS) FORCE
	$(call stamp,LANES=$(LANES))

$(GRADE_BUILD)/floorplan/inputs.sha256: $(GRADE_FLOORPLAN_INPUTS) FORCE
	$(call stamp,THREADS=$(THREADS))

$(GRADE_BUILD)/place/inputs.sha256: $(GRADE_PLACE_INPUTS) FORCE
	$(call stamp,THREADS=$(THREADS))

$(GRADE_BUILD)/spare/inputs.sha256: $(GRADE_SPARE_INPUTS) FORCE
	$(call stamp,THREADS=$(THREADS))

$(GRADE_BUILD)/cts/inputs.sha256: $(GRADE_CTS_INPUTS) FORCE
	$(call stamp,THREADS=$(THREADS))

$(GRADE_BUILD)/route/inputs.sha256: $(GRADE_ROUTE_INPUTS) FORCE
	$(call stamp,THREADS=$(THREADS))

$(GRADE_BUILD)/eco/inputs.sha256: $(GRADE_ECO_INPUTS) FORCE
	$(call stamp,THREADS=$(THREADS))

$(GRADE_BUILD)/final/inputs.sha256: $(GRADE_FINAL_INPUTS) FORCE
	$(call stamp,THREADS=$(THREADS))

include tools/grade.mk
