# VIEWS OF THE GRADE
# As for the signed release, each view is written in a session of its own, with only its corner read,
# and with the grade's constraints.
$(GRADE_BUILD)/views/fno_tile.lef $(GRADE_BUILD)/views/fno_tile.v $(GRADE_BUILD)/views/fno_tile.spef &: $(GRADE_BUILD)/final/fno_tile.odb $(SIGNED_VIEWS_SCRIPTS)
	mkdir -p $(@D)
	BUILD=$(GRADE_BUILD) SDC_DIR=$(GRADE_CONSTRAINTS) THREADS=$(THREADS) VIEW=layout $(LAYOUT) -exit flow/views_signed.tcl > $(@D)/layout.log 2>&1 || { tail -20 $(@D)/layout.log; false; }
	grep -h "^views:" $(@D)/layout.log

$(GRADE_BUILD)/views/fno_tile_%.lib: $(GRADE_BUILD)/views/model.sdc $(GRADE_BUILD)/views/fno_tile.spef $(SIGNED_VIEWS_SCRIPTS)
	BUILD=$(GRADE_BUILD) SDC_DIR=$(GRADE_CONSTRAINTS) THREADS=$(THREADS) VIEW=$* $(LAYOUT) -exit flow/views_signed.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; false; }
	grep -h "^views:" $(@D)/$*.log

$(GRADE_BUILD)/views/fno_tile_%.sdc: $(GRADE_CONSTRAINTS)/fno_tile_%.sdc $(GRADE_BUILD)/views/fno_tile.spef $(SIGNED_VIEWS_SCRIPTS)
	BUILD=$(GRADE_BUILD) SDC_DIR=$(GRADE_CONSTRAINTS) THREADS=$(THREADS) VIEW=$* $(LAYOUT) -exit flow/views_signed.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; false; }
	grep -h "^views:" $(@D)/$*.log
