# PREMISE PROOF OF RELEASE 1.1
# The premise proof of tests/premises/formal, run on the patched copies of the ECO section. On src,
# every proof task must pass, and settings_reach must reach each of its writes made while a start is
# open, so that the settings proof is not vacuous. On release_src, the settings task must fail on
# the properties that the held settings of release 1.1 repair.
ECO_PROOF_BUILD = $(abspath $(ECO_BUILD))/premise-proof
ECO_PROOF_FOLDER = tests/premises/formal
ECO_PROOF_TASKS = handshake settings induction
ECO_PROOF_REACHED = reach_batches_zero reach_zero_in_launch reach_fwd_shift reach_inv_shift reach_out_shift
ECO_PROOF_RELEASE_FAILS = batches_at_take settings_held settings_copied

.PHONY: eco-premise-proof eco-premise-proof-release

# The four tasks run side by side, one process each. sby takes the paths of its [files] section from
# the folder it runs in, so it runs beside the file.
eco-premise-proof: $(ECO_BUILD)/design.json
	@mkdir -p $(ECO_PROOF_BUILD)
	@for task in $(ECO_PROOF_TASKS) settings_reach; do \
	  rm -f $(ECO_PROOF_BUILD)/$$task.rc; \
	  { (cd $(ECO_SOURCE)/$(ECO_PROOF_FOLDER) && sby -f -j 1 -d $(ECO_PROOF_BUILD)/$$task fno_tile_premise.sby $$task) \
	    > $(ECO_PROOF_BUILD)/$$task.log 2>&1; echo $$? > $(ECO_PROOF_BUILD)/$$task.rc; } & \
	done; wait; \
	bad=0; \
	for task in $(ECO_PROOF_TASKS); do \
	  log=$(ECO_PROOF_BUILD)/$$task.log; \
	  grep "summary: Elapsed clock\|DONE" $$log; \
	  if test "$$(cat $(ECO_PROOF_BUILD)/$$task.rc 2>/dev/null)" != 0 || ! grep -q "DONE (PASS, rc=0)" $$log; then \
	    echo "eco-premise-proof: $$task not proved (see $$log)"; bad=1; fi; \
	done; \
	log=$(ECO_PROOF_BUILD)/settings_reach.log; \
	grep "failed assertion\|DONE" $$log; \
	if test "$$(cat $(ECO_PROOF_BUILD)/settings_reach.rc 2>/dev/null)" != 2 || ! grep -q "DONE (FAIL, rc=2)" $$log; then \
	  echo "eco-premise-proof: settings_reach did not end with its writes reached (see $$log)"; bad=1; fi; \
	for name in $(ECO_PROOF_REACHED); do \
	  grep -q "failed assertion .*\.$$name at" $$log || { echo "eco-premise-proof: $$name not reached (see $$log)"; bad=1; }; \
	done; \
	if test $$bad -ne 0; then exit 1; fi; \
	echo "eco-premise-proof: PASS"

eco-premise-proof-release: $(ECO_BUILD)/release_design.json
	@mkdir -p $(ECO_PROOF_BUILD)
	@log=$(ECO_PROOF_BUILD)/release_settings.log; \
	(cd $(ECO_RELEASE_SOURCE)/$(ECO_PROOF_FOLDER) && sby -f -j 1 -d $(ECO_PROOF_BUILD)/release_settings fno_tile_premise.sby settings) \
	  > $$log 2>&1; status=$$?; \
	grep "failed assertion\|DONE" $$log; \
	bad=0; \
	if test $$status -ne 2 || ! grep -q "DONE (FAIL, rc=2)" $$log; then bad=1; fi; \
	for name in $(ECO_PROOF_RELEASE_FAILS); do \
	  grep -q "failed assertion .*\.$$name at" $$log || { echo "eco-premise-proof-release: $$name did not fail"; bad=1; }; \
	done; \
	if test $$bad -eq 0; then echo "eco-premise-proof-release: release 1.0 fails the settings proof, as expected"; \
	else echo "eco-premise-proof-release: release 1.0 did NOT fail as expected (see $$log)"; exit 1; fi
