# RELEASE 2.1
# The grade's own checks on the release 2.1 layout, its hand-off views and its sign-off. The checks
# are the grade's, given the release 2.1 layout. Floorplan and spare list are the grade's, because
# release 2.1 starts from the grade's spare stage.
R21_RELEASE = 2.1
R21_SIGNOFF_CONFIG = signoff/fno_tile_1g6_r21.toml
R21_SIGNOFF_LOGS = $(R21_BUILD)/signoff_logs
R21_CHECK_DIR = $(R21_BUILD)/checks
R21_LAYOUT = $(R21_BUILD)/final/fno_tile.def
R21_CHECK_INPUTS = GRADE_LAYOUT=$(R21_LAYOUT) GRADE_CHECK_DIR=$(R21_CHECK_DIR) GRADE_LOOP_NETLIST=$(R21_LAYOUT) \
  GRADE_TRACER_LAYOUT=$(R21_LAYOUT)
R21_VIEWS = $(addprefix $(R21_BUILD)/views/fno_tile,.gds .lef .v .spef _slow.lib _fast.lib _func.sdc _shift.sdc)
R21_HANDOFF = $(R21_BUILD)/handoff

.PHONY: check-release-2.0-layout r21-checks r21-views r21-handoff signoff-r21 r21-readme-picture

# The release 2.0 layout must rebuild at the final DEF that its sign-off read (run 022), because
# release 2.1's drop-in check compares against it.
check-release-2.0-layout: $(GRADE_BUILD)/final/fno_tile.def
	md5sum -c eco/release_2.0_final_def.md5

# A floorplan check that fails is open, not failed, where signoff/pending lists each of its failures
# under release_2.1_RULE with the figure measured (scripts/listed_miss.py). Open checks pass the
# target, as SIGNOFF OPEN does; with SIGNOFF_OPTIONS=--release, as under the release bars, they fail.
R21_PENDING_PREFIX = release_2.1_
R21_LISTED_MISS = python3 scripts/listed_miss.py --prefix $(R21_PENDING_PREFIX) --summary '^floorplan check: ([0-9]+) failed'

r21-checks: $(R21_LAYOUT)
	@mkdir -p $(R21_CHECK_DIR)
	@failed=0; open=0; \
	for check in $(GRADE_CHECK_LIST); do \
	  log=$(R21_CHECK_DIR)/$$check.log; \
	  if $(MAKE) --no-print-directory $$check $(R21_CHECK_INPUTS) > $$log 2>&1; \
	  then echo "release 2.1 checks: PASS $$check"; \
	  elif test $$check = grade-check-floorplan && $(R21_LISTED_MISS) $$log > $$log.listed; then \
	    sed 's/^/  /' $$log.listed; echo "release 2.1 checks: OPEN $$check, see $$log"; open=1; \
	  else test -f $$log.listed && sed 's/^/  /' $$log.listed; \
	    echo "release 2.1 checks: FAIL $$check, see $$log"; failed=1; fi; \
	done; \
	case "$(SIGNOFF_OPTIONS)" in *--release*) \
	  if test $$open -ne 0; then echo "release 2.1 checks: FAIL, open checks under the release bars"; failed=1; fi ;; \
	esac; \
	test $$failed -eq 0

# HAND-OFF
r21-views: $(R21_VIEWS)
	python3 scripts/grade_check_views.py $(R21_BUILD)/views

$(R21_BUILD)/views/fno_tile.gds: $(R21_BUILD)/final/fno_tile.gds
	mkdir -p $(@D)
	cp $< $@

$(R21_BUILD)/views/model.sdc: $(GRADE_CONSTRAINTS)/fno_tile_func.sdc
	mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

include tools/grade21_views.mk

r21-handoff: r21-views
	$(MAKE) --no-print-directory grade-loop-report $(R21_CHECK_INPUTS)
	rm -rf $(R21_HANDOFF)
	mkdir -p $(R21_HANDOFF)
	cp $(R21_VIEWS) $(R21_HANDOFF)/
	cp $(R21_CHECK_DIR)/grade_loop_slow.rpt $(R21_HANDOFF)/fno_tile_loop_slow.rpt
	cp $(R21_CHECK_DIR)/grade_loop_fast.rpt $(R21_HANDOFF)/fno_tile_loop_fast.rpt
	cp $(GRADE_SPARE_LIST) $(R21_HANDOFF)/fno_tile_spares.csv
	python3 scripts/grade_check_views.py $(R21_HANDOFF)
	python3 scripts/manifest.py $(R21_HANDOFF) "$(R21_RELEASE), the 1.60 GHz grade (clk 625 ps)" --spares

# SIGN-OFF
# The sign-off command on the release 2.1 layout, then the release 2.0 layout check, the grade's
# own checks on release 2.1, its equivalence proof and its hand-off, each with one line. A check
# with failures that signoff/pending lists reads OPEN.
R21_OWN_CHECKS = check-release-2.0-layout r21-checks equivalence-r21 r21-handoff

signoff-r21: $(R21_BUILD)/final/fno_tile.gds $(R21_BUILD)/final/fno_tile.png $(GRADE_BUILD)/design.json \
  $(GRADE_BUILD)/synth/fno_tile.v $(GRADE_BUILD)/final/fno_tile.def
	@rm -rf $(R21_SIGNOFF_LOGS)
	@mkdir -p $(R21_SIGNOFF_LOGS)
	@failed=0; \
	signoff run $(R21_SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS) > $(R21_SIGNOFF_LOGS)/signoff.log 2>&1 || failed=1; \
	verdict=$$(tail -n 1 $(R21_SIGNOFF_LOGS)/signoff.log); \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=1 ;; esac; \
	for check in $(R21_OWN_CHECKS); do \
	  log=$(R21_SIGNOFF_LOGS)/$$check.log; \
	  if $(MAKE) --no-print-directory $$check > $$log 2>&1; then \
	    if grep -q "^release 2.1 checks: OPEN" $$log; then \
	      echo "signoff 2.1: OPEN $$check, $$(grep -c "^release 2.1 checks: OPEN" $$log) listed in signoff/pending, see $$log"; \
	    else echo "signoff 2.1: PASS $$check"; fi; \
	  else echo "signoff 2.1: FAIL $$check, see $$log"; failed=1; fi; \
	done; \
	echo "signoff 2.1: $$verdict"; \
	test $$failed -eq 0

# The README's picture of release 2.1, drawn as the release pictures are.
r21-readme-picture: $(R21_BUILD)/final/fno_tile_units.png
