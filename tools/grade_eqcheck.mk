# GRADE EQUIVALENCE
# The 1.60 GHz grade's synthesized and final netlists against grade/rtl, with the eqcheck targets of
# tools/eqcheck.mk. The proofs take the grade's netlists as they stand and never start a synthesis
# or layout stage, so a netlist older than its RTL fails the proof instead of being rebuilt.
GRADE_EQCHECK = EQCHECK_BUILD=$(GRADE_BUILD) EQCHECK_RTL='$$(GRADE_RTL)' \
  -o $(GRADE_BUILD)/synth/fno_tile.v -o $(GRADE_BUILD)/final/fno_tile.odb

.PHONY: equivalence-grade equivalence-grade-synth equivalence-grade-final test-equivalence-grade

equivalence-grade-synth:
	test -f $(GRADE_BUILD)/synth/fno_tile.v || { echo "equivalence-grade-synth: no synthesized netlist in $(GRADE_BUILD)"; false; }
	$(MAKE) eqcheck-synth $(GRADE_EQCHECK)

equivalence-grade-final:
	test -f $(GRADE_BUILD)/final/fno_tile.odb || { echo "equivalence-grade-final: no final layout in $(GRADE_BUILD)"; false; }
	$(MAKE) eqcheck-final $(GRADE_EQCHECK)

equivalence-grade: equivalence-grade-synth equivalence-grade-final

# A copy of the grade's final netlist with one gate changed has to be found unequal.
test-equivalence-grade:
	test -f $(GRADE_BUILD)/final/fno_tile.odb || { echo "test-equivalence-grade: no final layout in $(GRADE_BUILD)"; false; }
	$(MAKE) test-eqcheck $(GRADE_EQCHECK)
