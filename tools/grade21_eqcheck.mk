# RELEASE 2.1 EQUIVALENCE
# The release 2.1 final netlist against grade/rtl, with the stages of the grade's synthesis, which
# release 2.1 shares. As for the grade, the proof never starts a synthesis or layout stage.
R21_EQCHECK = EQCHECK_BUILD=$(R21_BUILD) EQCHECK_SYNTH_BUILD=$(GRADE_BUILD) EQCHECK_RTL='$$(GRADE_RTL)' \
  -o $(GRADE_BUILD)/synth/fno_tile.v -o $(R21_BUILD)/final/fno_tile.odb

.PHONY: equivalence-r21 test-equivalence-r21

equivalence-r21:
	test -f $(R21_BUILD)/final/fno_tile.odb || { echo "equivalence-r21: no final layout in $(R21_BUILD)"; false; }
	$(MAKE) eqcheck-final $(R21_EQCHECK)

# A copy of the release 2.1 final netlist with one gate changed has to be found unequal.
test-equivalence-r21:
	test -f $(R21_BUILD)/final/fno_tile.odb || { echo "test-equivalence-r21: no final layout in $(R21_BUILD)"; false; }
	$(MAKE) test-eqcheck $(R21_EQCHECK)
