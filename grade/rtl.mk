# RTL OF THE GRADE
# grade/rtl.diff is the grade's RTL against that of release 1.2, which make builds as the patched copy
# of the release 1.2 ECO. It is generated and committed; check-grade-rtl-diff fails when a new
# generation differs from it.
.PHONY: grade-rtl-diff check-grade-rtl-diff test-grade-rtl-diff

$(GRADE_BUILD)/rtl.diff: $(ECO12_RTL) $(wildcard grade/rtl/*.sv) scripts/grade_diff.py
	mkdir -p $(@D)
	python3 scripts/grade_diff.py $(ECO12_SOURCE)/rtl grade/rtl $@

grade-rtl-diff: $(GRADE_BUILD)/rtl.diff
	cp $< grade/rtl.diff

check-grade-rtl-diff: $(GRADE_BUILD)/rtl.diff
	cmp $< grade/rtl.diff
	@echo "check-grade-rtl-diff: grade/rtl.diff is the change of grade/rtl against the release 1.2 RTL"

# A copy of the grade's RTL with one more line must give another diff.
test-grade-rtl-diff: $(GRADE_BUILD)/rtl.diff
	rm -rf $(GRADE_BUILD)/tests/rtl && mkdir -p $(GRADE_BUILD)/tests/rtl
	cp grade/rtl/*.sv $(GRADE_BUILD)/tests/rtl/
	echo "// planted line" >> $(GRADE_BUILD)/tests/rtl/fft_core.sv
	python3 scripts/grade_diff.py $(ECO12_SOURCE)/rtl $(GRADE_BUILD)/tests/rtl $(GRADE_BUILD)/tests/planted.diff
	! cmp -s $(GRADE_BUILD)/tests/planted.diff grade/rtl.diff
	@echo "test-grade-rtl-diff: the planted line changes the diff"
