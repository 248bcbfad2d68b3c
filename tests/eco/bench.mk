# ECO BENCH
# The bench of each patched copy is built as the sign-off builds it. Each release's new run must pass
# on its own RTL and stop on the release before it: on the release 1.0 RTL the settings run stops on
# the wrong results of a run whose settings were written after its start, and on the release 1.1 RTL
# the test clock run stops on a register that clk could not write in test mode.
ECO_BENCH_BUILD = $(ECO_BUILD)/bench
ECO_BENCH_FAULT = BENCH FAIL 8 result beats differ from tests/cases/apb.hex
ECO12_BENCH_BUILD = $(ECO12_BUILD)/bench
ECO12_BENCH_FAULT = BENCH FAIL written on clk in test mode: register 0x008 reads 00000002, expected 000000a5 under mask 000000ff

# Arguments: the copy's design description, and for the plusargs the run's test name. Prints the RTL
# and bench files, or the run's plusargs with the first clock's period added last.
ECO_BENCH_FILES = python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(' '.join(d['files'] + d['bench']['files']))"
ECO_BENCH_ARGS = python3 -c "import json, sys; d = json.load(open(sys.argv[1])); \
  runs = [p for p in d['bench']['plusargs'] if p.split()[0] == '+test=' + sys.argv[2]]; \
  print(runs[0] + ' +period_ns=' + str(d['clocks'][0]['period_ns']) if len(runs) == 1 else '')"

# Arguments: the design description and the copy's folder. Verilator leaves the binary as it was
# when the copy's sources did not change, so it is touched to stay newer than the copy.
define eco_bench_build
	mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --x-initial unique --x-assign unique --Mdir $(@D) --top-module fno_tile_tb -o bench \
	  $(2)/models/*.sv $$($(ECO_BENCH_FILES) $(1)) > $(@D).build.log 2>&1 || { tail -20 $(@D).build.log; false; }
	touch $@
endef

$(ECO_BENCH_BUILD)/src/bench: $(ECO_BUILD)/design.json
	$(call eco_bench_build,$(ECO_BUILD)/design.json,$(ECO_SOURCE))

$(ECO_BENCH_BUILD)/release_src/bench: $(ECO_BUILD)/release_design.json
	$(call eco_bench_build,$(ECO_BUILD)/release_design.json,$(ECO_RELEASE_SOURCE))

$(ECO12_BENCH_BUILD)/src/bench: $(ECO12_BUILD)/design.json
	$(call eco_bench_build,$(ECO12_BUILD)/design.json,$(ECO12_SOURCE))

$(ECO12_BENCH_BUILD)/release_src/bench: $(ECO12_BUILD)/release_design.json
	$(call eco_bench_build,$(ECO12_BUILD)/release_design.json,$(ECO12_RELEASE_SOURCE))

# Same rules as the premises runs: a zero exit, and BENCH PASS as the last line before the
# simulator's closing report, with no BENCH FAIL, error or failed assertion.
# Arguments: target name, bench, design description, test name, log.
define eco_bench_pass
	@args=$$($(ECO_BENCH_ARGS) $(3) $(4)); log=$(5); \
	test -n "$$args" || { echo "$(1): no single $(4) run in $(3)"; exit 1; }; \
	rm -f $$log; $(2) $$args > $$log 2>&1; status=$$?; \
	if test $$status -eq 0 && test "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" \
	  && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
	  echo "$(1): pass, $$args"; else echo "$(1): FAIL, $$args (see $$log)"; tail -5 $$log; exit 1; fi
endef

# The earlier release's run must end cleanly at the bench's own failure: a zero exit, the
# simulator's $finish, and the expected BENCH FAIL line as the last line before the closing report.
# A crash, a missing log or any other failure does not count.
# Arguments: target name, bench, design description, test name, log, expected line, release.
define eco_bench_fail
	@args=$$($(ECO_BENCH_ARGS) $(3) $(4)); log=$(5); \
	test -n "$$args" || { echo "$(1): no single $(4) run in $(3)"; exit 1; }; \
	rm -f $$log; $(2) $$args > $$log 2>&1; status=$$?; \
	if test $$status -eq 0 && test -s $$log && grep -q "Verilog \$$finish" $$log \
	  && test "$$(grep -v "^- " $$log | tail -n 1)" = "$(6)" \
	  && ! grep -q "BENCH PASS\|%Error\|Assertion failed" $$log; then \
	  echo "$(1): fails on the release $(7) RTL as expected, $$args"; grep "BENCH FAIL" $$log; \
	else echo "$(1): the expected failure was not seen, $$args (see $$log)"; tail -5 $$log; exit 1; fi
endef

.PHONY: eco-bench eco-bench-release eco12-bench eco12-bench-release

eco-bench: $(ECO_BENCH_BUILD)/src/bench
	$(call eco_bench_pass,eco-bench,$<,$(ECO_BUILD)/design.json,settings,$(ECO_BENCH_BUILD)/settings.log)

eco-bench-release: $(ECO_BENCH_BUILD)/release_src/bench
	$(call eco_bench_fail,eco-bench-release,$<,$(ECO_BUILD)/release_design.json,settings,$(ECO_BENCH_BUILD)/release_settings.log,$(ECO_BENCH_FAULT),1.0)

eco12-bench: $(ECO12_BENCH_BUILD)/src/bench
	$(call eco_bench_pass,eco12-bench,$<,$(ECO12_BUILD)/design.json,test_clock,$(ECO12_BENCH_BUILD)/test_clock.log)

eco12-bench-release: $(ECO12_BENCH_BUILD)/release_src/bench
	$(call eco_bench_fail,eco12-bench-release,$<,$(ECO12_BUILD)/release_design.json,test_clock,$(ECO12_BENCH_BUILD)/release_test_clock.log,$(ECO12_BENCH_FAULT),1.1)
