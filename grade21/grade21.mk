# RELEASE 2.1 LAYOUT
# Release 2.1 is the 1.60 GHz grade laid out again from the release 2.0 placement with its spares
# (the grade's spare stage), in a build folder of its own. Its stages order the scan chains on the
# clock tree, repair to measured margins and recover power after routing. The release 2.0 stages and
# their files stay as they are.
R21_BUILD = build/fno_tile_1g6_r21
R21_START = $(GRADE_BUILD)/spare/fno_tile

.PHONY: r21 r21-cts r21-route r21-recover r21-eco r21-final

r21: $(R21_BUILD)/final/fno_tile.gds $(R21_BUILD)/final/fno_tile.png
r21-cts: $(R21_BUILD)/cts/fno_tile.odb
r21-route: $(R21_BUILD)/route/fno_tile.odb
r21-recover: $(R21_BUILD)/recover/fno_tile.odb
r21-eco: $(R21_BUILD)/eco/fno_tile.odb
r21-final: $(R21_BUILD)/final/fno_tile.def

# STAGE INPUTS
R21_COMMON = grade21/flow/settings.tcl grade/flow/settings.tcl flow/settings.tcl flow/libraries.tcl tools/grade21.mk
R21_TIMED = grade/flow/timing.tcl flow/timing.tcl $(GRADE_FUNC_SDC) $(R21_COMMON)
R21_CTS_INPUTS = $(R21_START).def grade21/flow/cts.tcl grade21/flow/restitch.tcl grade/flow/scan.tcl flow/scan.tcl \
  $(GRADE_SHIFT_SDC) $(R21_TIMED)
R21_ROUTE_INPUTS = $(R21_BUILD)/cts/fno_tile.def grade21/flow/route.tcl $(R21_TIMED)
R21_RECOVER_INPUTS = $(R21_BUILD)/route/fno_tile.def grade21/flow/recovery.tcl $(GRADE_SHIFT_SDC) $(R21_TIMED)
R21_ECO_INPUTS = $(R21_BUILD)/recover/fno_tile.def grade21/flow/eco.tcl $(GRADE_SHIFT_SDC) $(R21_TIMED)
R21_FINAL_INPUTS = $(R21_BUILD)/eco/fno_tile.def flow/finish.tcl flow/settings.tcl flow/libraries.tcl tools/grade21.mk

$(R21_BUILD)/cts/inputs.sha256: $(R21_CTS_INPUTS) FORCE
	$(call stamp,THREADS=$(THREADS))

$(R21_BUILD)/route/inputs.sha256: $(R21_ROUTE_INPUTS) FORCE
	$(call stamp,THREADS=$(THREADS))

$(R21_BUILD)/recover/inputs.sha256: $(R21_RECOVER_INPUTS) FORCE
	$(call stamp,THREADS=$(THREADS))

$(R21_BUILD)/eco/inputs.sha256: $(R21_ECO_INPUTS) FORCE
	$(call stamp,THREADS=$(THREADS))

$(R21_BUILD)/final/inputs.sha256: $(R21_FINAL_INPUTS) FORCE
	$(call stamp,THREADS=$(THREADS))

include tools/grade21.mk
