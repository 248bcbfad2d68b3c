# SURVIVORS OF THE SECOND MUTANT DRAW
# Each survivor of the draw with seed 2 has a test that must pass on grade/rtl and fail on a copy of
# grade/rtl with that mutant applied, or a proof that the mutant's outputs equal the design's.
ifndef MUTANT_SOURCE
BUILD_MUTANTS ?= build/grade_mutants
MUTANT_SOURCE = $(sort $(wildcard grade/rtl/*.sv))
MUTANT_APPLY = grade/mutants/apply_mutant.tcl
MUTANT_VERILATOR = verilator --binary --timing -j 4
MUTANT_TESTED = 5 10 28 93 105
MUTANT_PROVED = 4 31 100 102
MUTANT_OPEN = 3

# The default goal stays the including Makefile's.
MUTANT_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: grade-mutant-tests FORCE
.PHONY: $(foreach number,$(MUTANT_TESTED) $(MUTANT_PROVED) $(MUTANT_OPEN),grade-mutant-$(number))

# RTL COPIES
# m0 is grade/rtl unchanged. The p copies carry renamed modules for the formal models.
$(BUILD_MUTANTS)/rtl/m%/fno_tile.sv: $(MUTANT_SOURCE) $(MUTANT_APPLY)
	tclsh $(MUTANT_APPLY) $* grade/rtl $(@D)

$(BUILD_MUTANTS)/rtl/p%/fno_tile.sv: $(MUTANT_SOURCE) $(MUTANT_APPLY)
	tclsh $(MUTANT_APPLY) $* grade/rtl $(@D) mutant_

.PRECIOUS: $(BUILD_MUTANTS)/rtl/m%/fno_tile.sv $(BUILD_MUTANTS)/rtl/p%/fno_tile.sv

# The models of the clock select's cells come with the release 1.2 patch, which adds them.
MUTANT_CELLS = $(BUILD_MUTANTS)/cells
MUTANT_SELECT_CELLS = $(MUTANT_CELLS)/NAND2x2_ASAP7_75t_L.sv $(MUTANT_CELLS)/INVx1_ASAP7_75t_L.sv

$(MUTANT_CELLS)/%.sv: eco/release_1.2/rtl.patch
	@mkdir -p $(@D)
	awk -v file="b/models/$*.sv" '/^diff / { take = 0 } $$1 == "+++" { take = ($$2 == file); next } \
	  take && /^\+/ { print substr($$0, 2) }' $< > $@.new
	@grep -q "^module $*" $@.new || { echo "no model of $* in $<"; rm -f $@.new; false; }
	mv $@.new $@

# BENCHES
MUTANT_EGRESS_RTL = out_egress.sv out_pair_buffer.sv out_residual.sv clock_gate.sv
MUTANT_MIX_RTL = mode_buffer.sv weight_stage.sv mix_ctrl.sv mix_lane.sv mixed_buffer.sv clock_gate.sv \
  sram_128x64.sv sram_256x256.sv

$(BUILD_MUTANTS)/bench/egress/m%/Vout_egress_tb: grade/mutants/out_egress_tb.sv $(BUILD_MUTANTS)/rtl/m%/fno_tile.sv \
  models/ICGx1_ASAP7_75t_L.sv
	@mkdir -p $(@D)
	$(MUTANT_VERILATOR) --top-module out_egress_tb -Mdir $(@D) grade/mutants/out_egress_tb.sv \
	  $(addprefix $(BUILD_MUTANTS)/rtl/m$*/,$(MUTANT_EGRESS_RTL)) models/ICGx1_ASAP7_75t_L.sv \
	  > $(@D)/verilator.log 2>&1 || { tail -20 $(@D)/verilator.log; false; }

$(BUILD_MUTANTS)/bench/tile/m%/Vtile_ports_tb: grade/mutants/tile_ports_tb.sv $(BUILD_MUTANTS)/rtl/m%/fno_tile.sv \
  $(MUTANT_SELECT_CELLS) $(wildcard models/*.sv)
	@mkdir -p $(@D)
	$(MUTANT_VERILATOR) --timescale 1ns/1ps --no-sched-zero-delay --top-module tile_ports_tb -Mdir $(@D) \
	  grade/mutants/tile_ports_tb.sv $(sort $(wildcard $(BUILD_MUTANTS)/rtl/m$*/*.sv)) $(wildcard models/*.sv) \
	  $(MUTANT_SELECT_CELLS) > $(@D)/verilator.log 2>&1 || { tail -20 $(@D)/verilator.log; false; }

$(BUILD_MUTANTS)/bench/mix/m%/Vmix_path_tb: tests/unit/mix_path_tb.sv $(BUILD_MUTANTS)/rtl/m%/fno_tile.sv \
  models/fakeram7_128x64.sv models/fakeram7_256x256.sv models/ICGx1_ASAP7_75t_L.sv
	@mkdir -p $(@D)
	$(MUTANT_VERILATOR) -DFNO_LANES=8 --top-module mix_path_tb -Mdir $(@D) tests/unit/mix_path_tb.sv \
	  $(addprefix $(BUILD_MUTANTS)/rtl/m$*/,$(MUTANT_MIX_RTL)) models/fakeram7_128x64.sv \
	  models/fakeram7_256x256.sv models/ICGx1_ASAP7_75t_L.sv > $(@D)/verilator.log 2>&1 \
	  || { tail -20 $(@D)/verilator.log; false; }

.PRECIOUS: $(BUILD_MUTANTS)/bench/%

# The mix shift of 21 puts the rounding half at bit 20 of the accumulator.
MUTANT_MIX_ARGS = +batches=1 +seed=6 +wamp=0 +out_shift=0x0015
MUTANT_MIX_VECTORS = $(BUILD_MUTANTS)/bench/mix/shift21

$(MUTANT_MIX_VECTORS)/mixed_words.hex: tests/unit/mix_path_vectors.py model/fno_ref.py
	@mkdir -p $(@D)
	python3 tests/unit/mix_path_vectors.py --lanes 8 --out $(@D) $(MUTANT_MIX_ARGS) > $(@D)/vectors.log 2>&1 \
	  || { tail -20 $(@D)/vectors.log; false; }

# RUNS
# A run passes on its exit code, a pass line last before the simulator's report and no fail word. On
# the mutant it must stop with the failure that the test looks for, and any other ending counts as
# not caught. MUTANT_COPY_<survivor> runs a test on another survivor's copy, to see the target fail.
# Arguments: survivor, bench, run's plusargs, the failure expected on the mutant.
MUTANT_PASS = ^PASS$$
MUTANT_FAIL_WORDS = ERROR|FAIL|%Error|%Fatal|[Tt]imeout

define mutant_test
MUTANT_COPY_$(1) ?= $(1)
grade-mutant-$(1): $(BUILD_MUTANTS)/bench/$(2)/m0/$(MUTANT_BINARY_$(2)) \
  $(BUILD_MUTANTS)/bench/$(2)/m$$(MUTANT_COPY_$(1))/$(MUTANT_BINARY_$(2)) $(MUTANT_INPUTS_$(2)) FORCE
	@mkdir -p $(BUILD_MUTANTS)/runs
	@original=$(BUILD_MUTANTS)/runs/$(1)_original.log; mutant=$(BUILD_MUTANTS)/runs/$(1)_mutant.log; \
	$(BUILD_MUTANTS)/bench/$(2)/m0/$(MUTANT_BINARY_$(2)) $(3) > $$$$original 2>&1; status=$$$$?; \
	last=$$$$(grep -v '^- ' $$$$original | tail -1); \
	if test $$$$status -eq 0 && echo "$$$$last" | grep -Eq '$$(MUTANT_PASS)' && ! grep -Eq '$$(MUTANT_FAIL_WORDS)' $$$$original; then \
	  echo "grade-mutant-$(1): passes on grade/rtl: $$$$last"; \
	else echo "grade-mutant-$(1): FAILS on grade/rtl, exit $$$$status (see $$$$original)"; exit 1; fi; \
	$(BUILD_MUTANTS)/bench/$(2)/m$$(MUTANT_COPY_$(1))/$(MUTANT_BINARY_$(2)) $(3) > $$$$mutant 2>&1; status=$$$$?; \
	seen=$$$$(grep -E -m 1 '$(4)' $$$$mutant); \
	if test $$$$status -ne 0 && test -n "$$$$seen" && ! grep -q '$$(MUTANT_PASS)' $$$$mutant; then \
	  echo "grade-mutant-$(1): mutant $$(MUTANT_COPY_$(1)) caught: $$$$seen"; \
	else echo "grade-mutant-$(1): mutant $$(MUTANT_COPY_$(1)) NOT caught, exit $$$$status (see $$$$mutant)"; exit 1; fi
endef

MUTANT_BINARY_egress = Vout_egress_tb
MUTANT_BINARY_tile = Vtile_ports_tb
MUTANT_BINARY_mix = Vmix_path_tb
MUTANT_INPUTS_mix = $(MUTANT_MIX_VECTORS)/mixed_words.hex

$(eval $(call mutant_test,5,egress,+test=reset_drain,ERROR.*idle out_tdata after the core reset))
$(eval $(call mutant_test,10,mix,+vectors=$(MUTANT_MIX_VECTORS) $(MUTANT_MIX_ARGS),FAIL: [0-9]+ errors))
$(eval $(call mutant_test,28,tile,+test=scan_gates,ERROR.*in 64 cycles with scan_en high))
$(eval $(call mutant_test,93,tile,+test=reset_start,ERROR.*before the core left reset))
$(eval $(call mutant_test,105,egress,+test=final_stall,FAIL: no result and no out_done))

# PROOFS
# A survivor that no input of the tile reaches is run beside the design in a miter, which must prove
# every output equal by k-induction, and each miter must fail on a planted fault of the same kind that
# reaches the outputs. The miters hold helper invariants: every register that the mutant leaves
# alone stays equal, from a common start state, and the few that it changes keep a stated relation.
MUTANT_FORMAL = $(BUILD_MUTANTS)/formal
MUTANT_FORMAL_FILES = $(wildcard grade/mutants/formal/*)

MUTANT_EGRESS_UNIT = $(MUTANT_EGRESS_RTL)
MUTANT_FFT_UNIT = fft_core.sv fft_stage.sv fft_twiddle_mult.sv fft_twiddle_rom.sv
MUTANT_FWD_UNIT = fwd_engine.sv fwd_scheduler.sv fwd_row_split.sv fwd_column_gather.sv fwd_round_sat.sv \
  sram_256x32.sv clock_gate.sv $(MUTANT_FFT_UNIT)

# Registers of each unit, from its flattened model with memories mapped to registers.
MUTANT_TOP_egress = out_egress
MUTANT_TOP_fft = fft_core
MUTANT_TOP_fwd = fwd_engine

$(MUTANT_FORMAL)/%.json: $(BUILD_MUTANTS)/rtl/m0/fno_tile.sv grade/mutants/formal/sram_blackbox.sv
	@mkdir -p $(@D)
	yosys -q -l $(basename $@).log -p "read_slang --top $(MUTANT_TOP_$*) \
	  $(addprefix $(BUILD_MUTANTS)/rtl/m0/,$(MUTANT_$(shell echo $* | tr a-z A-Z)_UNIT)) \
	  grade/mutants/formal/sram_blackbox.sv models/ICGx1_ASAP7_75t_L.sv; \
	  proc; flatten; memory_map; opt_clean; write_json $@.new" && mv $@.new $@

# Registers that each mutant changes, and their port aliases, which the miter relates by hand. Each
# pattern matches whole names.
MUTANT_EXCLUDE_102 = 'beats_left'
MUTANT_EXCLUDE_4 = 'gen_stage\[0\]\.u_stage\.(delay_first\[[0-9]+\]|butterfly_first|out_first)' \
  'gen_stage\[0\]\.u_stage\.gen_multiply\.u_twiddle_mult\.(in|product|partial|rounded|out)_first' \
  'gen_stage\[1\]\.u_stage\.(in_first|shift_held|halve|out_shift)' 'gen_stage\[2\]\.u_stage\.in_shift' \
  'stage_first' 'stage_shift'
MUTANT_EXCLUDE_31 = $(MUTANT_EXCLUDE_4)
MUTANT_EXCLUDE_100 = 'column_bin' 'u_scheduler\.column_bin' 'tag_push' 'tag_entry\[[01]\]' 'out_tag' \
  'u_column_gather\.(in_bin|mode_bin|word_addr)' 'u_fft\..*'
MUTANT_EXCLUDE_3 = 'read_row' 'bin_addr\[[01]\]' 'u_fft\..*'

# Arguments: run name, sby file, sby task or empty, mutant copy, unit, survivor whose exclusions hold,
# and the ending it must have: PASS, or FAIL on a failed assertion.
define mutant_proof
$(MUTANT_FORMAL)/$(1)/result: $(MUTANT_FORMAL_FILES) grade/mutants/register_list.py $(BUILD_MUTANTS)/rtl/m0/fno_tile.sv \
  $(if $(4),$(BUILD_MUTANTS)/rtl/p$(4)/fno_tile.sv) $(if $(5),$(MUTANT_FORMAL)/$(5).json)
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	@ln -s $(abspath $(BUILD_MUTANTS)/rtl/m0) $$(@D)/original
	@ln -s $(abspath grade/mutants/formal) $$(@D)/formal
	@ln -s $(abspath models) $$(@D)/models
	$(if $(4),@ln -s $(abspath $(BUILD_MUTANTS)/rtl/p$(4)) $$(@D)/mutant)
	$(if $(5),@python3 grade/mutants/register_list.py $(MUTANT_FORMAL)/$(5).json $(MUTANT_TOP_$(5)) $$(@D)/registers.svh \
	  $(addprefix --exclude ,$(MUTANT_EXCLUDE_$(6))) > $$(@D)/registers.log 2>&1 || { cat $$(@D)/registers.log; false; })
	@cp grade/mutants/formal/$(2).sby $$(@D)/$(2).sby
	@start=$$$$(date +%s); (cd $$(@D) && sby -f -d run $(2).sby $(3)) > $$(@D)/sby.log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	line=$$$$(grep -m 1 "failed assertion" $$(@D)/sby.log | sed 's/.*failed assertion //'); \
	if test "$(7)" = PASS && test $$$$status -eq 0 && grep -q "DONE (PASS, rc=0)" $$(@D)/sby.log; then \
	  echo "proved in $$$$seconds s" > $$@; \
	elif test "$(7)" = FAIL && test $$$$status -eq 2 && grep -q "DONE (FAIL, rc=2)" $$(@D)/sby.log && test -n "$$$$line"; then \
	  echo "failed as it must in $$$$seconds s: $$$$line" > $$@; \
	else echo "proof $(1): ended with exit $$$$status, not $(7) (see $$(@D)/sby.log)"; exit 1; fi
	@echo "proof $(1): $$$$(cat $$@)"
endef

$(eval $(call mutant_proof,102,egress,,102,egress,102,PASS))
$(eval $(call mutant_proof,102x,egress,,102x,egress,102,FAIL))
$(eval $(call mutant_proof,feed,feed,check,,,,PASS))
$(eval $(call mutant_proof,feed_planted,feed,planted,,,,FAIL))
$(eval $(call mutant_proof,4,fft,,4,fft,4,PASS))
$(eval $(call mutant_proof,31,fft,,31,fft,31,PASS))
$(eval $(call mutant_proof,4x,fft,,4x,fft,4,FAIL))
$(eval $(call mutant_proof,100,fwd,m100,100,fwd,100,PASS))
$(eval $(call mutant_proof,100x,fwd,m100,100x,fwd,100,FAIL))
$(eval $(call mutant_proof,3,fwd,m3,3,fwd,3,PASS))
$(eval $(call mutant_proof,3x,fwd,m3,3x,fwd,3,FAIL))

.PRECIOUS: $(MUTANT_FORMAL)/%.json $(MUTANT_FORMAL)/%/result

# Survivors and the runs that show them equal at the outputs.
MUTANT_PROOFS_102 = 102 102x
MUTANT_PROOFS_4 = feed feed_planted 4 4x
MUTANT_PROOFS_31 = feed feed_planted 31 4x
MUTANT_PROOFS_100 = 100 100x

define mutant_proved
grade-mutant-$(1): $(foreach run,$(MUTANT_PROOFS_$(1)),$(MUTANT_FORMAL)/$(run)/result)
	@echo "grade-mutant-$(1): outputs proved equal to the design's"
endef

$(foreach number,$(MUTANT_PROVED),$(eval $(call mutant_proved,$(number))))

# Survivor 3 is proved equal only under a premise of the whole tile, that no column read is active or
# starting at a run start, and so it stays open.
grade-mutant-3: $(MUTANT_FORMAL)/3/result $(MUTANT_FORMAL)/3x/result
	@echo "grade-mutant-3: outputs equal only under the unproved premise of an idle column read at every run start; open"

# ALL SURVIVORS
grade-mutant-tests: $(foreach number,$(MUTANT_TESTED) $(MUTANT_PROVED) $(MUTANT_OPEN),grade-mutant-$(number))
	@echo "grade-mutant-tests: $(words $(MUTANT_TESTED)) survivors caught by their tests, $(words $(MUTANT_PROVED)) proved equal at the outputs, $(words $(MUTANT_OPEN)) open ($(MUTANT_OPEN))"

.DEFAULT_GOAL := $(MUTANT_DEFAULT_GOAL)
endif
