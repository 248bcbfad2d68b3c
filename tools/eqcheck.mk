# EQUIVALENCE CHECK
# The released layout by default. EQCHECK_BUILD and EQCHECK_RTL name another build and its RTL.
EQCHECK = eqcheck
EQCHECK_BUILD ?= $(BUILD)
EQCHECK_RTL ?= $(RTL)
# The build whose synthesis gives the stages. A layout ECO without synthesis of its own takes
# those of the release whose RTL it keeps.
EQCHECK_SYNTH_BUILD ?= $(EQCHECK_BUILD)
EQCHECK_DIR = $(EQCHECK_BUILD)/eqcheck
EQCHECK_INPUTS = $(EQCHECK_DIR)/inputs
EQCHECK_BUDGET = 600
EQCHECK_LIBRARY_DIR = $(PLATFORM_DIR)/lib/NLDM

# eqcheck refuses a path through a symbolic link, so the libraries go by their real paths. The
# order is that of synthesis, LVT inverters first, because the first file sets the units.
EQCHECK_LIBRARIES = $(realpath \
  $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(EQCHECK_LIBRARY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
  $(EQCHECK_LIBRARY_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach macro,fakeram7_256x256 fakeram7_256x32 fakeram7_128x64,$(EQCHECK_LIBRARY_DIR)/$(macro).lib))

.PHONY: eqcheck eqcheck-synth eqcheck-final test-eqcheck

# REFERENCES
# The RTL ties scan_out low and only the stitched chains drive it, so the reference for the
# final netlist has no scan outputs.
$(EQCHECK_INPUTS)/reference.v: EQCHECK_REMOVED_PORTS =
$(EQCHECK_INPUTS)/reference_noscan.v: EQCHECK_REMOVED_PORTS = --remove-port scan_out

$(EQCHECK_INPUTS)/reference.v $(EQCHECK_INPUTS)/reference_noscan.v: $(EQCHECK_RTL) tools/eqcheck.mk
	mkdir -p $(@D)
	$(SYNTHESIS) ref --top fno_tile -G LANES=$(LANES) $(addprefix --lib ,$(EQCHECK_LIBRARIES)) $(EQCHECK_REMOVED_PORTS) \
	  --findings $(EQCHECK_DIR)/$(basename $(@F)).findings -o $@ $(EQCHECK_RTL) > $(EQCHECK_DIR)/$(basename $(@F)).log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/$(basename $(@F)).log; false; }

# SYNTHESIZED NETLIST AND STAGES
# The stages come from the same synthesis run as the netlist, and guide both checks.
$(EQCHECK_INPUTS)/synth.v: $(EQCHECK_BUILD)/synth/fno_tile.v
	mkdir -p $(@D)
	cp $< $@

$(EQCHECK_INPUTS)/stages/hints.lec: $(EQCHECK_SYNTH_BUILD)/synth/fno_tile.v
	rm -rf $(@D)
	mkdir -p $(EQCHECK_INPUTS)
	cp -r $(EQCHECK_SYNTH_BUILD)/synth/stages $(@D)

# FINAL NETLIST
$(EQCHECK_DIR)/fno_tile_final.v $(EQCHECK_INPUTS)/final.v &: $(EQCHECK_BUILD)/final/fno_tile.odb tools/eqcheck/write_netlist.tcl
	mkdir -p $(EQCHECK_INPUTS)
	LAYOUT_DB=$(EQCHECK_BUILD)/final/fno_tile.odb NETLIST=$(EQCHECK_DIR)/fno_tile_final.v CHECK_NETLIST=$(EQCHECK_INPUTS)/final.v \
	  $(LAYOUT) -exit tools/eqcheck/write_netlist.tcl > $(EQCHECK_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(EQCHECK_DIR)/write_netlist.log; false; }
	grep -h "^netlist:" $(EQCHECK_DIR)/write_netlist.log

# RUNS
# Arguments: job, netlist, reference, scan, expected exit. Only exit 0 proves the netlist equal.
# Exit 2 is no answer within the budget, which can hide a real fault, so it fails like exit 1.
define eqcheck_run
	tclsh tools/eqcheck/job.tcl $(1) $(2) $(3) $(4) $(THREADS) $(EQCHECK_BUDGET) $(EQCHECK_LIBRARIES) > $(EQCHECK_DIR)/$(1).yaml
	cd "$$(readlink -f $(EQCHECK_DIR))" || exit 1; start=$$(date +%s); \
	$(EQCHECK) --config $(1).yaml > $(1).out 2>&1; status=$$?; \
	echo "eqcheck $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -h "Verdict:" $(1).out | sed 's/.*Verdict: //'; \
	test $$status -eq $(5)
endef

SYNTH_JOB_INPUTS = $(EQCHECK_INPUTS)/reference.v $(EQCHECK_INPUTS)/synth.v $(EQCHECK_INPUTS)/stages/hints.lec
FINAL_JOB_INPUTS = $(EQCHECK_INPUTS)/reference_noscan.v $(EQCHECK_INPUTS)/final.v $(EQCHECK_INPUTS)/stages/hints.lec

eqcheck-synth: $(SYNTH_JOB_INPUTS) tools/eqcheck/job.tcl
	$(call eqcheck_run,synth,synth.v,reference.v,0,0)

eqcheck-final: $(FINAL_JOB_INPUTS) tools/eqcheck/job.tcl
	$(call eqcheck_run,final,final.v,reference_noscan.v,1,0)

eqcheck: eqcheck-synth eqcheck-final

# WRONG NETLIST
# A copy of the final netlist with one gate changed has to be found unequal, with exit 1.
$(EQCHECK_INPUTS)/fault.v: $(EQCHECK_INPUTS)/final.v tests/equivalence/change_gate.tcl
	tclsh tests/equivalence/change_gate.tcl $< $@

test-eqcheck: $(FINAL_JOB_INPUTS) $(EQCHECK_INPUTS)/fault.v tools/eqcheck/job.tcl
	$(call eqcheck_run,fault,fault.v,reference_noscan.v,1,1)

# The CI and the README name the proof by what it does.
.PHONY: equivalence
equivalence: eqcheck

# The release 1.1 ECO's netlists against its patched RTL.
.PHONY: equivalence-eco
equivalence-eco:
	$(MAKE) eqcheck EQCHECK_BUILD=$(ECO_BUILD) EQCHECK_RTL='$$(ECO_RTL)'

# The release 1.2 ECO's netlists against its RTL.
.PHONY: equivalence-eco12
equivalence-eco12:
	$(MAKE) eqcheck EQCHECK_BUILD=$(ECO12_BUILD) EQCHECK_RTL='$$(ECO12_RTL)'

# The release 1.3 final netlist against the release 1.2 RTL, which it keeps. Its spares drive
# nothing.
.PHONY: equivalence-eco13
equivalence-eco13:
	$(MAKE) eqcheck-final EQCHECK_BUILD=$(ECO13_BUILD) EQCHECK_SYNTH_BUILD=$(ECO12_BUILD) EQCHECK_RTL='$$(ECO12_RTL)'
