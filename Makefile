BUILD = build/fno_tile
ECO_BUILD = build/fno_tile_eco
ECO12_BUILD = build/fno_tile_eco12
ECO12_CONSTRAINTS = constraints/release_1.2
ECO13_BUILD = build/fno_tile_eco13
# The layout that is signed off and handed over, with its constraints. Release 1.1 is a functional
# ECO on the release 1.0 layout, which the flow's stages rebuild in $(BUILD), release 1.2 puts a
# test clock select into the release 1.1 layout, and release 1.3 adds spare cells to the release 1.2
# layout. Release 1.3 keeps the RTL and constraints of release 1.2.
SIGNED = $(ECO13_BUILD)
SIGNED_CONSTRAINTS = $(ECO12_CONSTRAINTS)
RELEASE = 1.3
SIGNOFF_CONFIG = signoff/fno_tile_eco13.toml
THREADS = 4
LANES = 8
RTL = $(sort $(wildcard rtl/*.sv))

include tools/tools.mk

.PHONY: synth floorplan place cts route eco final views handoff signoff check-floorplan test-floorplan test-floorplan-wires FORCE

synth: $(BUILD)/synth/fno_tile.v
floorplan: $(BUILD)/floorplan/fno_tile.odb
place: $(BUILD)/place/fno_tile.odb
cts: $(BUILD)/cts/fno_tile.odb
route: $(BUILD)/route/fno_tile.odb
eco: $(BUILD)/eco/fno_tile.odb
final: $(BUILD)/final/fno_tile.gds $(BUILD)/final/fno_tile.png

# STAGE INPUTS
# A stage runs again only when the content of its inputs or its settings changes. Each stamp lists
# them with their checksums, and is rewritten only when that list differs.
FLOW_COMMON = flow/settings.tcl flow/libraries.tcl tools/tools.mk
SYNTH_INPUTS = tools/synth.tcl constraints/fno_tile_func.sdc tools/tools.mk $(RTL)
FLOORPLAN_INPUTS = $(BUILD)/synth/fno_tile.v flow/floorplan.tcl flow/outline.tcl flow/pins.csv flow/pdn.tcl $(FLOW_COMMON)
PLACE_INPUTS = $(BUILD)/floorplan/fno_tile.def flow/place.tcl flow/scan.tcl constraints/fno_tile_func.sdc $(FLOW_COMMON)
TIMED_COMMON = flow/timing.tcl constraints/fno_tile_func.sdc $(FLOW_COMMON)
CTS_INPUTS = $(BUILD)/place/fno_tile.def flow/cts.tcl $(TIMED_COMMON)
ROUTE_INPUTS = $(BUILD)/cts/fno_tile.def flow/route.tcl $(TIMED_COMMON)
ECO_INPUTS = $(BUILD)/route/fno_tile.def flow/eco.tcl constraints/fno_tile_shift.sdc $(TIMED_COMMON)
FINAL_INPUTS = $(BUILD)/eco/fno_tile.def flow/finish.tcl $(FLOW_COMMON)

define stamp
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth/inputs.sha256: $(SYNTH_INPUTS) FORCE
	$(call stamp,LANES=$(LANES))

$(BUILD)/floorplan/inputs.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/place/inputs.sha256: $(PLACE_INPUTS) FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/cts/inputs.sha256: $(CTS_INPUTS) FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/route/inputs.sha256: $(ROUTE_INPUTS) FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/eco/inputs.sha256: $(ECO_INPUTS) FORCE
	$(call stamp,THREADS=$(THREADS))

$(BUILD)/final/inputs.sha256: $(FINAL_INPUTS) FORCE
	$(call stamp,THREADS=$(THREADS))

# GDS AND PICTURE
# The GDS is streamed from the final DEF with the platform's layer map, and the cells' layouts are
# merged in as instances.
%/final/fno_tile.gds: %/final/fno_tile.def flow/gds_merge.py
	klayout -zz -rd in_def=$< -rd platform=$(PLATFORM_DIR) -rd out_gds=$@ \
	  -r flow/gds_merge.py > $(@D)/gds_merge.log 2>&1 || { tail -20 $(@D)/gds_merge.log; false; }
	grep -h "^gds:" $(@D)/gds_merge.log

%/final/fno_tile.png: %/final/fno_tile.def flow/picture.tcl
	DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; false; }

.PHONY: readme-picture
readme-picture: $(SIGNED)/final/fno_tile_units.png

%/final/fno_tile_units.png: %/final/fno_tile.def flow/unit_picture.py
	klayout -zz -rd in_def=$< -rd platform=$(PLATFORM_DIR) -rd out_png=$@ \
	  -r flow/unit_picture.py > $(@D)/unit_picture.log 2>&1 || { tail -20 $(@D)/unit_picture.log; false; }
	grep -h "^picture:" $(@D)/unit_picture.log

# HAND-OFF VIEWS
# GDS, abstract LEF, netlist, SPEF, a timing model at each corner and the constraints of each mode,
# of the signed layout.
VIEWS = $(addprefix $(SIGNED)/views/fno_tile,.gds .lef .v .spef _slow.lib _fast.lib _func.sdc _shift.sdc)

views: $(VIEWS)
	python3 scripts/check_views.py $(SIGNED)/views

$(SIGNED)/views/fno_tile.gds: $(SIGNED)/final/fno_tile.gds
	mkdir -p $(@D)
	cp $< $@

$(SIGNED)/views/model.sdc: $(SIGNED_CONSTRAINTS)/fno_tile_func.sdc
	mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

# OWN CHECKS OF THE SIGNED LAYOUT
SIGNED_CHECKS = CHECKS=$(SIGNED)/checks LOOP_NETLIST=$(SIGNED)/final/fno_tile.def \
  SLVT_DESIGN=$(SIGNED)/final/fno_tile.def CLOCK_LAYOUT=$(SIGNED)/final/fno_tile.def \
  SCAN_LAYOUT=$(SIGNED)/final/fno_tile.def XCHECK_NETLIST=$(SIGNED)/final/fno_tile.def \
  FLOORPLAN_LAYOUT=$(SIGNED)/final/fno_tile.def SKEW_LAYOUT=$(SIGNED)/final/fno_tile.def \
  SDC=$(SIGNED_CONSTRAINTS)/fno_tile_func.sdc SHIFT_SDC=$(SIGNED_CONSTRAINTS)/fno_tile_shift.sdc \
  SKEW_SDC=$(SIGNED_CONSTRAINTS)/fno_tile_shift.sdc SPARE_LIST=$(SIGNED)/spare/spares.csv \
  SPARE_LAYOUT=$(SIGNED)/final/fno_tile.def

# HAND-OFF
# The views, the loop report at both corners and a manifest of their checksums and commit.
HANDOFF = $(SIGNED)/handoff

handoff: views
	$(MAKE) --no-print-directory loop-report $(SIGNED_CHECKS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(VIEWS) $(HANDOFF)/
	cp $(SIGNED)/checks/loop_slow.rpt $(HANDOFF)/fno_tile_loop_slow.rpt
	cp $(SIGNED)/checks/loop_fast.rpt $(HANDOFF)/fno_tile_loop_fast.rpt
	cp $(SIGNED)/spare/spares.csv $(HANDOFF)/fno_tile_spares.csv
	python3 scripts/check_views.py $(HANDOFF)
	python3 scripts/manifest.py $(HANDOFF) $(RELEASE) --spares

# SIGN-OFF
# The release 1.0 layout is rebuilt to GDS and the ECOs of releases 1.1, 1.2 and 1.3 applied to it.
# The sign-off command runs on the result, then the project's own checks, and each prints one line.
# Any failure fails the target.
# SIGNOFF_OPTIONS=--release applies the release bars.
SIGNOFF_OPTIONS ?=
SIGNOFF_LOGS = $(SIGNED)/signoff_logs
# The sign-off reads the resynthesized netlist of release 1.2, which the layout stages do not need.
# Release 1.3 has the same RTL, so that netlist serves it too.
# test-eco-patch holds release 1.1's committed netlist patch to a new generation. The scan flush
# runs with both clocks and with apb_pclk held low, and the skewed shift timing with apb_pclk 60 ps
# ahead of clk and 30 ps behind it.
OWN_CHECKS = check-release-layout check-release-1.1-layout check-release-1.2-layout check-release-1.3-layout test-eco-patch check-floorplan \
  loop-report clock-report slvt-share scan-flush scan-flush-held skew-timing xcheck spare-report \
  check-spare-except handoff

# make signoff signs off release 1.3, rebuilds release 2.0 at its final DEF, and signs off release
# 2.1 of the 1.60 GHz grade (grade21/release.mk).
.PHONY: signoff-release-1.3
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-release-1.3 || failed=1; \
	$(MAKE) --no-print-directory check-release-2.0-layout || failed=1; \
	$(MAKE) --no-print-directory signoff-r21 || failed=1; \
	test $$failed -eq 0

signoff-release-1.3: $(SIGNED)/final/fno_tile.gds $(SIGNED)/final/fno_tile.png $(ECO12_BUILD)/design.json $(ECO12_BUILD)/synth/fno_tile.v
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS) > $(SIGNOFF_LOGS)/signoff.log 2>&1 || failed=1; \
	verdict=$$(tail -n 1 $(SIGNOFF_LOGS)/signoff.log); \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=1 ;; esac; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check $(SIGNED_CHECKS) \
	    > $(SIGNOFF_LOGS)/$$check.log 2>&1; then echo "signoff: PASS $$check"; \
	  else echo "signoff: FAIL $$check, see $(SIGNOFF_LOGS)/$$check.log"; failed=1; fi; \
	done; \
	echo "signoff: $$verdict"; \
	test $$failed -eq 0

# FLOORPLAN AND SCAN RULES
CHECK_FLOORPLAN = FLOORPLAN_DEF=$(BUILD)/floorplan/fno_tile.def openroad -exit scripts/check_floorplan.tcl
PLANTED_FAULTS = macro_halo macro_face south_pins west_pins scan_chain pin_table

# The placed layout by default; make signoff gives the signed one.
FLOORPLAN_LAYOUT ?= $(BUILD)/place/fno_tile.def

check-floorplan: $(FLOORPLAN_LAYOUT)
	PLACED_DEF=$(FLOORPLAN_LAYOUT) $(CHECK_FLOORPLAN) > $(dir $(FLOORPLAN_LAYOUT))check_floorplan.log 2>&1; \
	status=$$?; grep "^FAIL\|^floorplan check" $(dir $(FLOORPLAN_LAYOUT))check_floorplan.log; exit $$status

# The check must also fail on a copy of the placed layout with one planted fault for each of six rules.
test-floorplan: check-floorplan
	mkdir -p $(BUILD)/tests
	PLACED_DEF=$(BUILD)/place/fno_tile.def BAD_DEF=$(BUILD)/tests/bad_floorplan.def \
	  openroad -exit tests/floorplan/make_bad_floorplan.tcl > $(BUILD)/tests/make_bad_floorplan.log 2>&1
	! PLACED_DEF=$(BUILD)/tests/bad_floorplan.def $(CHECK_FLOORPLAN) > $(BUILD)/tests/bad_floorplan.log 2>&1
	@caught=0; missed=0; \
	for rule in $(PLANTED_FAULTS); do \
	  if grep -q "^FAIL $$rule:" $(BUILD)/tests/bad_floorplan.log; then caught=$$((caught + 1)); \
	  else echo "planted fault not caught: $$rule"; missed=$$((missed + 1)); fi; \
	done; \
	echo "$$caught passed, $$missed failed"; test $$missed -eq 0

# On a routed layout the check reads the wires too. It must fail on a copy of the signed layout with
# one signal wire moved up to M8.
test-floorplan-wires: $(SIGNED)/final/fno_tile.def
	mkdir -p $(SIGNED)/tests
	awk '/^NETS /{nets=1} nets && !done && /ROUTED M2 /{sub(/ROUTED M2 /, "ROUTED M8 "); done=1} {print}' $< \
	  > $(SIGNED)/tests/high_wire.def
	! PLACED_DEF=$(SIGNED)/tests/high_wire.def $(CHECK_FLOORPLAN) > $(SIGNED)/tests/high_wire.log 2>&1
	grep -h "^FAIL routing_layers: .*above M7" $(SIGNED)/tests/high_wire.log

# RELEASE 1.0 LAYOUT
# The ECO starts from the release 1.0 final layout, which the flow's stages rebuild from the
# committed files. Its DEF must be the one that release 1.0 signed off (run 011).
.PHONY: check-release-layout
check-release-layout: $(BUILD)/final/fno_tile.def
	md5sum -c eco/release_1.0_final_def.md5

# RELEASE 1.1 ECO
# The release 1.0 RTL, bench and flow stay as they are, so that the release 1.0 layout is rebuilt
# from them. The ECO's RTL and test changes are patches in eco/, applied here to copies: src takes
# them all, and release_src takes the test changes alone, to show the new tests failing on the
# release 1.0 RTL.
ECO_SOURCE = $(ECO_BUILD)/src
ECO_RELEASE_SOURCE = $(ECO_BUILD)/release_src
ECO_TEST_PATCHES = $(filter-out eco/rtl.patch eco/netlist.patch,$(wildcard eco/*.patch))
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(RTL))
ECO_COPIED = rtl tb tests models design.json

define eco_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(ECO_COPIED) $(1)/
	for patch in $(2); do patch -d $(1) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
endef

.PHONY: eco-source
eco-source: $(ECO_BUILD)/design.json $(ECO_BUILD)/release_design.json

$(ECO_BUILD)/design.json $(ECO_RTL) &: eco/rtl.patch $(ECO_TEST_PATCHES) $(RTL) scripts/eco_design.py $(shell find tb tests models -type f) design.json
	$(call eco_copy,$(ECO_SOURCE),eco/rtl.patch $(ECO_TEST_PATCHES))
	python3 scripts/eco_design.py $(ECO_SOURCE)/design.json $(ECO_BUILD)/design.json

$(ECO_BUILD)/release_design.json: $(ECO_TEST_PATCHES) $(RTL) scripts/eco_design.py $(shell find tb tests models -type f) design.json
	$(call eco_copy,$(ECO_RELEASE_SOURCE),$(ECO_TEST_PATCHES))
	python3 scripts/eco_design.py $(ECO_RELEASE_SOURCE)/design.json $@

include tools/eco.mk
include tests/eco/bench.mk
include tests/eco/proof.mk

.PHONY: eco-layout
eco-layout: check-release-layout $(ECO_BUILD)/final/fno_tile.gds $(ECO_BUILD)/final/fno_tile.png

# NETLIST PATCH
# eco/netlist.patch and its change list are generated by scripts/eco_patch.py from the synthesized
# netlists of both releases, and committed. The layout stage reads the committed patch, and
# test-eco-patch fails when a new generation differs from it.
ECO_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,\
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))

$(ECO_BUILD)/patch/netlist.patch: $(BUILD)/synth/fno_tile.v $(ECO_BUILD)/synth/fno_tile.v $(BUILD)/final/fno_tile.def scripts/eco_patch.py
	mkdir -p $(@D)
	python3 scripts/eco_patch.py $(BUILD)/synth/fno_tile.v $(ECO_BUILD)/synth/fno_tile.v --patch $@ \
	  --changes $(@D)/netlist_changes.txt --liberty $(ECO_LIBERTY) --layout $(BUILD)/final/fno_tile.def

.PHONY: eco-patch test-eco-patch
eco-patch: $(ECO_BUILD)/patch/netlist.patch
	cp $< eco/netlist.patch
	cp $(ECO_BUILD)/patch/netlist_changes.txt eco/netlist_changes.txt

test-eco-patch: $(ECO_BUILD)/patch/netlist.patch
	cmp $< eco/netlist.patch
	cmp $(ECO_BUILD)/patch/netlist_changes.txt eco/netlist_changes.txt
	@echo "test-eco-patch: the committed patch is the one generated"

# RELEASE 1.1 LAYOUT
# Release 1.2 starts from the release 1.1 final layout, which the ECO above rebuilds. Its DEF must be
# the one that release 1.1 signed off (run 013).
.PHONY: check-release-1.1-layout
check-release-1.1-layout: $(ECO_BUILD)/final/fno_tile.def
	md5sum -c eco/release_1.1_final_def.md5

# RELEASE 1.2 ECO
# A test clock select at the root of the APB tree hands clk to the APB registers in test mode. The
# RTL and test changes of release 1.2 are patches in eco/release_1.2, applied to a copy on top of
# those of release 1.1. A second copy takes the test changes alone, on the release 1.1 RTL.
ECO12_PATCH_DIR = eco/release_1.2
ECO12_RTL_PATCH = $(ECO12_PATCH_DIR)/rtl.patch
ECO12_TEST_PATCHES = $(filter-out $(ECO12_RTL_PATCH),$(sort $(wildcard $(ECO12_PATCH_DIR)/*.patch)))
ECO12_SOURCE = $(ECO12_BUILD)/src
ECO12_RELEASE_SOURCE = $(ECO12_BUILD)/release_src
ECO12_RTL = $(addprefix $(ECO12_SOURCE)/,$(RTL) rtl/apb_clock_select.sv)
ECO12_COPY_INPUTS = eco/rtl.patch $(ECO_TEST_PATCHES) $(ECO12_TEST_PATCHES) $(RTL) scripts/eco_design.py \
  $(shell find tb tests models -type f) design.json

.PHONY: eco12-source
eco12-source: $(ECO12_BUILD)/design.json $(ECO12_BUILD)/release_design.json

$(ECO12_BUILD)/design.json $(ECO12_RTL) &: $(ECO12_RTL_PATCH) $(ECO12_COPY_INPUTS)
	$(call eco_copy,$(ECO12_SOURCE),eco/rtl.patch $(ECO_TEST_PATCHES) $(ECO12_RTL_PATCH) $(ECO12_TEST_PATCHES))
	python3 scripts/eco_design.py $(ECO12_SOURCE)/design.json $(ECO12_BUILD)/design.json

$(ECO12_BUILD)/release_design.json: $(ECO12_COPY_INPUTS)
	$(call eco_copy,$(ECO12_RELEASE_SOURCE),eco/rtl.patch $(ECO_TEST_PATCHES) $(ECO12_TEST_PATCHES))
	python3 scripts/eco_design.py $(ECO12_RELEASE_SOURCE)/design.json $@

include tools/eco12.mk

.PHONY: eco12-layout
eco12-layout: check-release-layout check-release-1.1-layout $(ECO12_BUILD)/final/fno_tile.gds $(ECO12_BUILD)/final/fno_tile.png

# RELEASE 1.2 LAYOUT
# Release 1.3 starts from the release 1.2 final layout, which the ECO above rebuilds. Its DEF must be
# the one that release 1.2 signed off (run 015).
.PHONY: check-release-1.2-layout
check-release-1.2-layout: $(ECO12_BUILD)/final/fno_tile.def
	md5sum -c eco/release_1.2_final_def.md5

# RELEASE 1.3 SPARES
# Spare cells in clusters over the release 1.2 layout, for later metal-only changes. The RTL, its
# patches and the constraints are those of release 1.2.
include tools/eco13.mk

.PHONY: eco13-layout
eco13-layout: check-release-layout check-release-1.1-layout check-release-1.2-layout \
  $(ECO13_BUILD)/final/fno_tile.gds $(ECO13_BUILD)/final/fno_tile.png

# The sign-off's clock tree rule counts each spare flip-flop and clock gate as an added sink, though
# its clock pin is tied low. The configuration excepts them by name, and the names must be exactly
# those of the spare list. A list with one name too few must fail.
SPARE_EXCEPT_MASTERS = SDFHx1_ASAP7_75t_L ICGx1_ASAP7_75t_L
.PHONY: check-spare-except test-spare-except
check-spare-except: $(ECO13_BUILD)/spare/spares.csv
	python3 scripts/spare_names.py --check $(SIGNOFF_CONFIG) $< $(SPARE_EXCEPT_MASTERS)

test-spare-except: $(ECO13_BUILD)/spare/spares.csv
	mkdir -p $(ECO13_BUILD)/tests
	grep -v '"spare_x01_y01_sdfh_0",' $(SIGNOFF_CONFIG) > $(ECO13_BUILD)/tests/short_except.toml
	! python3 scripts/spare_names.py --check $(ECO13_BUILD)/tests/short_except.toml $< $(SPARE_EXCEPT_MASTERS) \
	  > $(ECO13_BUILD)/tests/short_except.log 2>&1
	grep "^spare_names: FAIL" $(ECO13_BUILD)/tests/short_except.log

# TRIAL METAL-ONLY CHANGE
# A planted change made from the spares of a copy of the release 1.3 layout. It is no release, and
# make signoff does not run it.
include tests/spare/trial.mk
include tools/trial.mk
include tools/metal_eco.mk

# TESTS
include tests/unit/unit.mk
include tests/tests.mk
include scripts/checks.mk

# RELEASE 1.3 LAYOUT
# The 1.60 GHz grade must drop into the place of the release 1.3 layout, whose DEF must be the one
# that release 1.3 signed off (run 017).
.PHONY: check-release-1.3-layout
check-release-1.3-layout: $(ECO13_BUILD)/final/fno_tile.def
	md5sum -c eco/release_1.3_final_def.md5

# SPEED GRADE
# The 1.60 GHz grade, release 2.0, is a layout of its own from synthesis, of the RTL in grade/rtl.
include grade/gap.mk
include grade/grade.mk
include grade/rtl.mk
include grade/verify.mk
include tools/grade_eqcheck.mk
include grade/checks.mk
include grade/release.mk

# RELEASE 2.1
# The grade laid out again from its placement, with the chains ordered on the clock tree, margins
# from measurement and a recovery stage after routing.
include grade21/grade21.mk
include grade21/release.mk
include grade21/breakdown.mk
include tools/grade21_eqcheck.mk
include grade/mutants/mutants.mk
