# TRIAL METAL-ONLY ECO
# The spare-only change list of the trial goes onto a copy of the release 1.3 layout in
# $(TRIAL_BUILD), by metal and via changes alone, timed with the release 1.2 constraints. The stage
# writes the final layout, its netlist, the spares it used and those still free.
TRIAL_BUILD ?= build/fno_tile_trial
ECO13_BUILD ?= build/fno_tile_eco13
TRIAL_PATCH = $(TRIAL_BUILD)/patch/spare.patch
TRIAL_SPARES = $(ECO13_BUILD)/spare/spares.csv
METAL_ECO_INPUTS = $(ECO13_BUILD)/final/fno_tile.def $(TRIAL_SPARES) $(TRIAL_PATCH) flow/metal_eco.tcl flow/scan.tcl \
  flow/clock_source.tcl $(ECO12_CONSTRAINTS)/fno_tile_func.sdc $(ECO12_CONSTRAINTS)/fno_tile_shift.sdc $(TIMED_COMMON)

# Arguments: the build folder, the build that it starts from, the spare list and the log.
metal_eco = BUILD=$(1) RELEASE_BUILD=$(2) NETLIST_PATCH=$(TRIAL_PATCH) SPARE_LIST=$(3) SDC_DIR=$(ECO12_CONSTRAINTS) \
  THREADS=$(THREADS) $(LAYOUT) -exit flow/metal_eco.tcl > $(4) 2>&1

$(TRIAL_BUILD)/final/inputs.sha256: $(METAL_ECO_INPUTS) FORCE
	$(call stamp,THREADS=$(THREADS))

$(TRIAL_BUILD)/final/fno_tile.odb $(TRIAL_BUILD)/final/fno_tile.def $(TRIAL_BUILD)/final/fno_tile.v \
  $(TRIAL_BUILD)/final/spares.csv $(TRIAL_BUILD)/final/used_spares.csv &: $(TRIAL_BUILD)/final/inputs.sha256
	$(call metal_eco,$(TRIAL_BUILD),$(ECO13_BUILD),$(TRIAL_SPARES),$(@D)/metal_eco.log) || { tail -20 $(@D)/metal_eco.log; false; }
	grep -h "^metal_eco:" $(@D)/metal_eco.log | cut -c1-300

.PHONY: trial-layout trial-checks test-metal-eco-release
trial-layout: $(TRIAL_BUILD)/final/fno_tile.gds

# The project's floorplan and scan checks on the trial layout, which leave out the spares still free.
TRIAL_CHECKS = CHECKS=$(TRIAL_BUILD)/checks FLOORPLAN_LAYOUT=$(TRIAL_BUILD)/final/fno_tile.def \
  SCAN_LAYOUT=$(TRIAL_BUILD)/final/fno_tile.def SPARE_LIST=$(TRIAL_BUILD)/final/spares.csv

trial-checks: $(TRIAL_BUILD)/final/fno_tile.def $(TRIAL_BUILD)/final/spares.csv
	$(MAKE) --no-print-directory check-floorplan scan-flush scan-flush-held $(TRIAL_CHECKS)

# Release 1.2 has no spares, so its list is the header alone. The same patch must stop the stage
# before any change, with every master of the patch listed as missing in full, and leave no layout.
METAL_ECO_RELEASE = $(TRIAL_BUILD)/release_1.2

test-metal-eco-release: $(ECO12_BUILD)/final/fno_tile.odb $(TRIAL_PATCH) flow/metal_eco.tcl
	rm -rf $(METAL_ECO_RELEASE)
	mkdir -p $(METAL_ECO_RELEASE)
	echo "name,master,kind,cluster,x_um,y_um" > $(METAL_ECO_RELEASE)/spares.csv
	! $(call metal_eco,$(METAL_ECO_RELEASE),$(ECO12_BUILD),$(METAL_ECO_RELEASE)/spares.csv,$(METAL_ECO_RELEASE)/metal_eco.log)
	awk '$$1 == "add_cell" {count[$$3]++} END {for (master in count) printf "metal_eco: missing %d of %s, %d in the patch and 0 free\n", \
	  count[master], master, count[master]}' $(TRIAL_PATCH) | sort > $(METAL_ECO_RELEASE)/expected.txt
	grep "^metal_eco: missing " $(METAL_ECO_RELEASE)/metal_eco.log | sort > $(METAL_ECO_RELEASE)/missing.txt
	cat $(METAL_ECO_RELEASE)/missing.txt
	test -s $(METAL_ECO_RELEASE)/expected.txt
	cmp $(METAL_ECO_RELEASE)/expected.txt $(METAL_ECO_RELEASE)/missing.txt
	grep -h "metal_eco: stopped before any change, $$(grep -c '^add_cell ' $(TRIAL_PATCH)) patch cells have no free spare$$" \
	  $(METAL_ECO_RELEASE)/metal_eco.log
	test ! -e $(METAL_ECO_RELEASE)/final -a ! -e $(METAL_ECO_RELEASE)/metal_eco
