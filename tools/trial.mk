# TRIAL SYNTHESIS
# The trial RTL is synthesized guided by the choices of the release 1.2 build, so that its operators
# are built as in release 1.2.
TRIAL_SYNTH_INPUTS = $(TRIAL_RTL) $(ECO12_BUILD)/synth/fno_tile.v tools/synth.tcl constraints/fno_tile_func.sdc tools/tools.mk

$(TRIAL_BUILD)/synth/inputs.sha256: $(TRIAL_SYNTH_INPUTS) FORCE
	$(call stamp,LANES=$(LANES))

$(TRIAL_BUILD)/synth/fno_tile.v: $(TRIAL_BUILD)/synth/inputs.sha256
	SYNTH_LIKE=$(ECO12_BUILD)/synth/choices.txt $(SYNTHESIS) tools/synth.tcl $(@D) $(LANES) $(THREADS) $(TRIAL_RTL) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	cat $(@D)/cell_counts.txt

# SPARE MAPPING
$(TRIAL_PATCH_DIR)/fragment_spare.v: $(TRIAL_PATCH_DIR)/fragment.v $(TRIAL_PATCH_DIR)/spare_masters.txt tools/spare_map.tcl
	$(SYNTHESIS) tools/spare_map.tcl $@ $< $(TRIAL_PATCH_DIR)/spare_masters.txt > $(@D)/spare_map.log 2>&1 \
	  || { tail -20 $(@D)/spare_map.log; false; }

# SPARE-ONLY PROOF
# The netlists of both change lists are compared register by register, a new register paired with
# its spare flip-flop by name. Only exit 0 proves them equal.
# Arguments: run name, candidate netlist, expected exit.
define trial_proof
	cd "$$(readlink -f $(TRIAL_PROOF))" || exit 1; start=$$(date +%s); \
	$(EQCHECK) inputs/full.v inputs/$(2) --top patch_logic --paired $(addprefix --lib ,$(EQCHECK_LIBRARIES)) \
	  $$(sed 's/^/--clock /' inputs/clocks.txt) --threads $(THREADS) --wall $(EQCHECK_BUDGET) \
	  --report $(1).json --log $(1).log > $(1).out 2>&1; status=$$?; \
	echo "eqcheck $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep -m 1 -v "^generated-by\|^$$" $(1).out; \
	test $$status -eq $(3)
endef

.PHONY: trial-spare-proof test-trial-spare-proof

trial-spare-proof: $(TRIAL_PROOF)/inputs/full.v $(TRIAL_PROOF)/inputs/spare.v
	$(call trial_proof,spare,spare.v,0)

test-trial-spare-proof: $(TRIAL_PROOF)/inputs/full.v $(TRIAL_PROOF)/inputs/fault.v
	$(call trial_proof,fault,fault.v,1)

# EQUIVALENCE
# The trial's final netlist against the trial RTL, with scan held off, as for release 1.2. The
# metal-only stage keeps the names of the spares that it uses, so in the copy for the check each
# spare register takes the name of the register that it holds. Without the name the synthesis
# hints miss that register, and the proof ended undecided.
.PHONY: equivalence-trial equivalence-trial-synth equivalence-trial-patched

equivalence-trial: $(TRIAL_RTL) $(TRIAL_BUILD)/final/fno_tile.odb $(TRIAL_BUILD)/final/used_spares.csv
	$(MAKE) --no-print-directory $(TRIAL_BUILD)/eqcheck/inputs/final.v EQCHECK_BUILD=$(TRIAL_BUILD) EQCHECK_RTL='$(TRIAL_RTL)'
	python3 scripts/spare_patch.py rename $(TRIAL_BUILD)/eqcheck/inputs/final.v --used $(TRIAL_BUILD)/final/used_spares.csv \
	  --out $(TRIAL_BUILD)/eqcheck/inputs/final.v
	$(MAKE) eqcheck-final EQCHECK_BUILD=$(TRIAL_BUILD) EQCHECK_RTL='$(TRIAL_RTL)'

equivalence-trial-synth: $(TRIAL_RTL) $(TRIAL_BUILD)/synth/fno_tile.v
	$(MAKE) eqcheck-synth EQCHECK_BUILD=$(TRIAL_BUILD) EQCHECK_RTL='$(TRIAL_RTL)'

# Before the metal-only stage has run, the layout's netlist with each change list applied is proved
# in the same way, with the reference and hints of the final proof.
equivalence-trial-patched: trial-eqcheck-patched-netlist trial-eqcheck-patched-spare

trial-eqcheck-patched-%: EQCHECK_BUILD = $(TRIAL_BUILD)/patched_$*

trial-eqcheck-patched-netlist: $(TRIAL_BUILD)/patched_netlist/fno_tile_noscan.v
trial-eqcheck-patched-spare: $(TRIAL_BUILD)/patched_spare/fno_tile_noscan.v

trial-eqcheck-patched-%: $(TRIAL_RTL) tools/eqcheck/job.tcl
	$(MAKE) --no-print-directory $(TRIAL_BUILD)/eqcheck/inputs/reference_noscan.v $(TRIAL_BUILD)/eqcheck/inputs/stages/hints.lec \
	  EQCHECK_BUILD=$(TRIAL_BUILD) EQCHECK_RTL='$(TRIAL_RTL)'
	rm -rf $(EQCHECK_INPUTS)
	mkdir -p $(EQCHECK_INPUTS)
	cp -r $(addprefix $(TRIAL_BUILD)/eqcheck/inputs/,reference_noscan.v reference_noscan.v.boxes stages) $(EQCHECK_INPUTS)/
	cp $(EQCHECK_BUILD)/fno_tile_noscan.v $(EQCHECK_INPUTS)/final.v
	$(call eqcheck_run,final,final.v,reference_noscan.v,1,0)
