# RELEASE 2.0
# The 1.60 GHz grade's hand-off views, with its loop report and spare list, in a folder of its own.
GRADE_VIEWS = $(addprefix $(GRADE_BUILD)/views/fno_tile,.gds .lef .v .spef _slow.lib _fast.lib _func.sdc _shift.sdc)
GRADE_HANDOFF = $(GRADE_BUILD)/handoff
GRADE_RELEASE = 2.0

.PHONY: grade-views grade-handoff signoff-grade

grade-views: $(GRADE_VIEWS)
	python3 scripts/grade_check_views.py $(GRADE_BUILD)/views

$(GRADE_BUILD)/views/fno_tile.gds: $(GRADE_BUILD)/final/fno_tile.gds
	mkdir -p $(@D)
	cp $< $@

$(GRADE_BUILD)/views/model.sdc: $(GRADE_CONSTRAINTS)/fno_tile_func.sdc
	mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

include tools/grade_views.mk

grade-handoff: grade-views
	$(MAKE) --no-print-directory grade-loop-report GRADE_LOOP_NETLIST=$(GRADE_BUILD)/final/fno_tile.def
	rm -rf $(GRADE_HANDOFF)
	mkdir -p $(GRADE_HANDOFF)
	cp $(GRADE_VIEWS) $(GRADE_HANDOFF)/
	cp $(GRADE_CHECK_DIR)/grade_loop_slow.rpt $(GRADE_HANDOFF)/fno_tile_loop_slow.rpt
	cp $(GRADE_CHECK_DIR)/grade_loop_fast.rpt $(GRADE_HANDOFF)/fno_tile_loop_fast.rpt
	cp $(GRADE_SPARE_LIST) $(GRADE_HANDOFF)/fno_tile_spares.csv
	python3 scripts/grade_check_views.py $(GRADE_HANDOFF)
	python3 scripts/manifest.py $(GRADE_HANDOFF) "$(GRADE_RELEASE), the 1.60 GHz grade (clk 625 ps)" --spares

# SIGN-OFF OF THE GRADE
# The sign-off command on the grade's layout, then the grade's own checks and its hand-off, each
# with one line. Any failure fails the target.
GRADE_SIGNOFF_CONFIG = signoff/fno_tile_1g6.toml
GRADE_SIGNOFF_LOGS = $(GRADE_BUILD)/signoff_logs
GRADE_OWN_CHECKS = check-release-1.3-layout $(GRADE_CHECK_LIST) grade-handoff

signoff-grade: $(GRADE_BUILD)/final/fno_tile.gds $(GRADE_BUILD)/final/fno_tile.png $(GRADE_BUILD)/design.json \
  $(GRADE_BUILD)/synth/fno_tile.v $(ECO13_BUILD)/final/fno_tile.def
	@rm -rf $(GRADE_SIGNOFF_LOGS)
	@mkdir -p $(GRADE_SIGNOFF_LOGS)
	@failed=0; \
	signoff run $(GRADE_SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS) > $(GRADE_SIGNOFF_LOGS)/signoff.log 2>&1 || failed=1; \
	verdict=$$(tail -n 1 $(GRADE_SIGNOFF_LOGS)/signoff.log); \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=1 ;; esac; \
	for check in $(GRADE_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(GRADE_SIGNOFF_LOGS)/$$check.log 2>&1; then \
	    echo "signoff grade: PASS $$check"; \
	  else echo "signoff grade: FAIL $$check, see $(GRADE_SIGNOFF_LOGS)/$$check.log"; failed=1; fi; \
	done; \
	echo "signoff grade: $$verdict"; \
	test $$failed -eq 0

# The release 1.3 views, whose clk period is 714 ps, must fail the grade's views check.
.PHONY: test-grade-views
test-grade-views: $(SIGNED)/views/fno_tile_func.sdc
	mkdir -p $(GRADE_BUILD)/tests
	! python3 scripts/grade_check_views.py $(SIGNED)/views > $(GRADE_BUILD)/tests/views_714.log 2>&1
	grep -h "^FAIL sdc: func mode: clock clk should have period 625.0$$" $(GRADE_BUILD)/tests/views_714.log

# The grade's picture for the README, drawn as the release picture is.
.PHONY: grade-readme-picture
grade-readme-picture: $(GRADE_BUILD)/final/fno_tile_units.png
