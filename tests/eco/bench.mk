# ECO BENCH
# The bench of each patched copy is built as the sign-off builds it. On the release 1.0 RTL the
# settings run must stop on the wrong results of a run whose settings were written after its start.
ECO_BENCH_BUILD = $(ECO_BUILD)/bench
ECO_BENCH_FAULT = BENCH FAIL 8 result beats differ from tests/cases/apb.hex

# Arguments: the copy's design description. Prints the RTL and bench files, or the settings run's
# plusargs with the first clock's period added last.
ECO_BENCH_FILES = python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(' '.join(d['files'] + d['bench']['files']))"
ECO_BENCH_ARGS = python3 -c "import json, sys; d = json.load(open(sys.argv[1])); \
  runs = [p for p in d['bench']['plusargs'] if p.split()[0] == '+test=settings']; \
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

.PHONY: eco-bench eco-bench-release

# Same rules as the premises runs: a zero exit, and BENCH PASS as the last line before the
# simulator's closing report, with no BENCH FAIL, error or failed assertion.
eco-bench: $(ECO_BENCH_BUILD)/src/bench
	@args=$$($(ECO_BENCH_ARGS) $(ECO_BUILD)/design.json); log=$(ECO_BENCH_BUILD)/settings.log; \
	test -n "$$args" || { echo "eco-bench: no single settings run in $(ECO_BUILD)/design.json"; exit 1; }; \
	rm -f $$log; $< $$args > $$log 2>&1; status=$$?; \
	if test $$status -eq 0 && test "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" \
	  && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" $$log; then \
	  echo "eco-bench: pass, $$args"; else echo "eco-bench: FAIL, $$args (see $$log)"; tail -5 $$log; exit 1; fi

# The 1.0 run must end cleanly at the bench's own failure: a zero exit, the simulator's $finish,
# and the expected BENCH FAIL line as the last line before the closing report. A crash, a
# missing log or any other failure does not count.
eco-bench-release: $(ECO_BENCH_BUILD)/release_src/bench
	@args=$$($(ECO_BENCH_ARGS) $(ECO_BUILD)/release_design.json); log=$(ECO_BENCH_BUILD)/release_settings.log; \
	test -n "$$args" || { echo "eco-bench-release: no single settings run in $(ECO_BUILD)/release_design.json"; exit 1; }; \
	rm -f $$log; $< $$args > $$log 2>&1; status=$$?; \
	if test $$status -eq 0 && test -s $$log && grep -q "Verilog \$$finish" $$log \
	  && test "$$(grep -v "^- " $$log | tail -n 1)" = "$(ECO_BENCH_FAULT)" \
	  && ! grep -q "BENCH PASS\|%Error\|Assertion failed" $$log; then \
	  echo "eco-bench-release: fails on the release 1.0 RTL as expected, $$args"; grep "BENCH FAIL" $$log; \
	else echo "eco-bench-release: the expected failure was not seen, $$args (see $$log)"; tail -5 $$log; exit 1; fi
