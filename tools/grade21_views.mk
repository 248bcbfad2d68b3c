# VIEWS OF RELEASE 2.1
# As for the grade, each view is written in a session of its own, with only its corner read.
$(R21_BUILD)/views/fno_tile.lef $(R21_BUILD)/views/fno_tile.v $(R21_BUILD)/views/fno_tile.spef &: $(R21_BUILD)/final/fno_tile.odb $(SIGNED_VIEWS_SCRIPTS)
	mkdir -p $(@D)
	BUILD=$(R21_BUILD) SDC_DIR=$(GRADE_CONSTRAINTS) THREADS=$(THREADS) VIEW=layout $(LAYOUT) -exit flow/views_signed.tcl > $(@D)/layout.log 2>&1 || { tail -20 $(@D)/layout.log; false; }
	grep -h "^views:" $(@D)/layout.log

$(R21_BUILD)/views/fno_tile_%.lib: $(R21_BUILD)/views/model.sdc $(R21_BUILD)/views/fno_tile.spef $(SIGNED_VIEWS_SCRIPTS)
	BUILD=$(R21_BUILD) SDC_DIR=$(GRADE_CONSTRAINTS) THREADS=$(THREADS) VIEW=$* $(LAYOUT) -exit flow/views_signed.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; false; }
	grep -h "^views:" $(@D)/$*.log

$(R21_BUILD)/views/fno_tile_%.sdc: $(GRADE_CONSTRAINTS)/fno_tile_%.sdc $(R21_BUILD)/views/fno_tile.spef $(SIGNED_VIEWS_SCRIPTS)
	BUILD=$(R21_BUILD) SDC_DIR=$(GRADE_CONSTRAINTS) THREADS=$(THREADS) VIEW=$* $(LAYOUT) -exit flow/views_signed.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; false; }
	grep -h "^views:" $(@D)/$*.log
