UNIT = build/unit
UNIT_THREADS = 2
UNIT_VERILATOR = verilator --binary --timing -j $(UNIT_THREADS)
UNIT_MODEL = model/fno_ref.py
UNIT_CELLS = models/ICGx1_ASAP7_75t_L.sv
UNIT_FFT_RTL = rtl/fft_core.sv rtl/fft_stage.sv rtl/fft_twiddle_mult.sv rtl/fft_twiddle_rom.sv

# The including Makefile keeps its own default goal.
UNIT_DEFAULT_GOAL := $(.DEFAULT_GOAL)

.PHONY: unit unit-fft unit-fwd unit-inv unit-mix unit-ctrl FORCE

# PASS AND FAIL WORDS
# A run passes when the simulator exits with 0, its last line before the simulator's report is the
# bench's pass line, and no line carries a fail word.
UNIT_PASS_fft = ^PASS$$
UNIT_PASS_fwd = ^[1-9][0-9]* passed, 0 failed$$
UNIT_PASS_inv = ^PASS [0-9]+ beats checked$$
UNIT_PASS_mix = ^PASS$$
UNIT_PASS_ctrl = ^PASS$$
UNIT_FAIL_WORDS = ERROR|FAIL|%Error|%Fatal|[Tt]imeout|did not finish

# Run names carry the lane count first, as in lanes4_late.
unit_lanes = $(patsubst lanes%,%,$(firstword $(subst _, ,$(1))))
unit_set = $(patsubst lanes$(call unit_lanes,$(1))_%,%,$(1))

# RUN TEMPLATE
# Arguments: bench, run, simulator binary, vector folder (or empty), plusargs.
define unit_run
UNIT_RESULTS_$(1) += $(UNIT)/$(1)/runs/$(2).result
$(UNIT)/$(1)/runs/$(2).result: $(3) $(if $(4),$(4).log) FORCE
$(UNIT)/$(1)/runs/$(2).result: UNIT_RUN = $(3) $(if $(4),+vectors=$(4)) $(5)
endef

$(UNIT)/%.result:
	@mkdir -p $(@D)
	@$(UNIT_RUN) > $(basename $@).log 2>&1; \
	status=$$?; \
	last=$$(grep -v '^- ' $(basename $@).log | tail -1); \
	if test $$status -eq 0 && echo "$$last" | grep -Eq '$(UNIT_PASS_$(firstword $(subst /, ,$*)))' && \
	  ! grep -Eq '$(UNIT_FAIL_WORDS)' $(basename $@).log; then \
	  echo passed > $@; \
	  echo "passed: $(subst /runs/,/,$*)"; \
	else \
	  echo failed > $@; \
	  echo "failed: $(subst /runs/,/,$*), exit $$status, $(basename $@).log"; \
	  grep -E -m 5 '$(UNIT_FAIL_WORDS)' $(basename $@).log || true; \
	fi

define unit_tally
	@passed=0; \
	failed=0; \
	for result in $(1); do \
	  if grep -qx passed $$result 2>/dev/null; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# FFT CORE
# Every vector file mixes random gaps, all 32 shift masks and a reset in mid-transform.
$(UNIT)/fft/obj/Vfft_core_tb: tests/unit/fft_core_tb.sv $(UNIT_FFT_RTL)
	@mkdir -p $(@D)
	$(UNIT_VERILATOR) --top-module fft_core_tb -Mdir $(@D) $^ > $(@D)/verilator.log 2>&1 || { tail -20 $(@D)/verilator.log; false; }

$(UNIT)/fft/vectors/seed%.log: tests/unit/fft_core_vectors.py $(UNIT_MODEL)
	@mkdir -p $(@D)
	python3 tests/unit/fft_core_vectors.py $(basename $@) --seed $* > $@.new 2>&1 || { tail -20 $@.new; false; }
	mv $@.new $@

$(foreach seed,1 2 3 4,$(eval $(call unit_run,fft,seed$(seed),$(UNIT)/fft/obj/Vfft_core_tb,$(UNIT)/fft/vectors/seed$(seed))))

# FORWARD PATH
# One run holds every case: full rate, random gaps with bad tlast, the late batch, a blocked bank,
# the rows pattern and a reset with the clock stopped.
UNIT_FWD_RTL = rtl/act_ingress.sv rtl/fwd_engine.sv rtl/fwd_scheduler.sv rtl/fwd_row_split.sv \
  rtl/fwd_column_gather.sv rtl/fwd_round_sat.sv rtl/sram_256x32.sv rtl/clock_gate.sv $(UNIT_FFT_RTL) \
  models/fakeram7_256x32.sv $(UNIT_CELLS)

$(UNIT)/fwd/obj/Vfwd_path_tb: tests/unit/fwd_path_tb.sv $(UNIT_FWD_RTL)
	@mkdir -p $(@D)
	$(UNIT_VERILATOR) --top-module fwd_path_tb -Mdir $(@D) $^ > $(@D)/verilator.log 2>&1 || { tail -20 $(@D)/verilator.log; false; }

$(UNIT)/fwd/vectors/cases.log: tests/unit/fwd_path_vectors.py $(UNIT_MODEL)
	@mkdir -p $(@D)
	python3 tests/unit/fwd_path_vectors.py $(basename $@) > $@.new 2>&1 || { tail -20 $@.new; false; }
	mv $@.new $@

$(eval $(call unit_run,fwd,cases,$(UNIT)/fwd/obj/Vfwd_path_tb,$(UNIT)/fwd/vectors/cases))

# INVERSE PATH
UNIT_INV_RTL = rtl/inv_column_fetch.sv rtl/inv_row_fetch.sv rtl/inv_engine.sv rtl/out_pair_buffer.sv \
  rtl/out_residual.sv rtl/out_egress.sv $(UNIT_FFT_RTL) rtl/clock_gate.sv rtl/sram_256x32.sv \
  models/fakeram7_256x32.sv $(UNIT_CELLS)

$(UNIT)/inv/lanes%/Vinv_path_tb: tests/unit/inv_path_tb.sv $(UNIT_INV_RTL)
	@mkdir -p $(@D)
	$(UNIT_VERILATOR) -DFNO_LANES=$* --top-module inv_path_tb -Mdir $(@D) $^ > $(@D)/verilator.log 2>&1 || { tail -20 $(@D)/verilator.log; false; }

# vector sets
UNIT_INV_chain2 = --source chain +batches=2 +seed=1
UNIT_INV_chain3 = --source chain +batches=3 +seed=2
UNIT_INV_rows = --source chain +batches=1 +pattern=rows
UNIT_INV_random2 = --source random +batches=2 +seed=4 +inv_shift=0x0101 +out_shift=0x0500
UNIT_INV_random3 = --source random +batches=3 +seed=17 +inv_shift=0x0201 +out_shift=0x0700
UNIT_INV_columns3 = --source random +batches=3 +seed=7 +inv_shift=0x0003 +out_shift=0x0200
UNIT_INV_unshifted = --source random +batches=2 +seed=18 +inv_shift=0x0000 +out_shift=0x0000
UNIT_INV_full_shift = --source random +batches=2 +seed=20 +inv_shift=0x1f1f +out_shift=0x1f00

$(UNIT)/inv/vectors/%.log: tests/unit/inv_path_vectors.py $(UNIT_MODEL)
	@mkdir -p $(@D)
	python3 tests/unit/inv_path_vectors.py $(basename $@) --lanes $(call unit_lanes,$*) $(UNIT_INV_$(call unit_set,$*)) > $@.new 2>&1 || { tail -20 $@.new; false; }
	mv $@.new $@

# runs: lanes, name, vector set, plusargs
unit_inv_run = $(eval $(call unit_run,inv,lanes$(1)_$(2),$(UNIT)/inv/lanes$(1)/Vinv_path_tb,$(UNIT)/inv/vectors/lanes$(1)_$(3),$(4)))

$(call unit_inv_run,8,plain,chain2,)
$(call unit_inv_run,8,stall,chain3,+out_stall=30 +res_gap=30 +seed=3)
$(call unit_inv_run,8,heavy_stall,chain2,+out_stall=90 +res_gap=50 +seed=11)
$(call unit_inv_run,8,random,random2,+out_stall=50 +res_gap=20 +seed=4)
$(call unit_inv_run,8,random_stall,random2,+out_stall=70 +res_gap=90 +seed=12)
$(call unit_inv_run,8,unshifted,unshifted,)
$(call unit_inv_run,8,full_shift,full_shift,+out_stall=10 +seed=5)
$(call unit_inv_run,8,rows,rows,)
$(call unit_inv_run,8,late,chain3,+late_batch=2 +late_cycles=20000 +out_stall=10 +res_gap=10)
$(call unit_inv_run,8,late_short,chain3,+late_batch=1 +late_cycles=3000)
$(call unit_inv_run,8,reset,chain3,+reset_at=5000 +out_stall=20 +seed=16)
$(call unit_inv_run,8,bad_tlast,chain2,+bad_tlast=127)
$(call unit_inv_run,4,plain,chain2,)
$(call unit_inv_run,4,stall,chain3,+out_stall=40 +res_gap=40 +seed=6)
$(call unit_inv_run,4,late,random3,+late_batch=2 +late_cycles=8000 +out_stall=25 +seed=17)
$(call unit_inv_run,4,reset,unshifted,+reset_at=20000 +bad_tlast=700 +seed=18)
$(call unit_inv_run,2,plain,chain2,)
$(call unit_inv_run,2,stall,chain3,+out_stall=60 +res_gap=30 +seed=19)
$(call unit_inv_run,2,late,columns3,+late_batch=1 +late_cycles=10000 +out_stall=20 +res_gap=50 +seed=7)
$(call unit_inv_run,2,full_shift,full_shift,+out_stall=5 +seed=20)
$(call unit_inv_run,2,reset,chain2,+reset_at=12000 +res_gap=20 +seed=21)

# MIXING PATH
# The vectors script and the bench take the same plusargs, so each run has its own vector folder.
UNIT_MIX_RTL = rtl/mode_buffer.sv rtl/weight_stage.sv rtl/mix_ctrl.sv rtl/mix_lane.sv rtl/mixed_buffer.sv \
  rtl/clock_gate.sv rtl/sram_128x64.sv rtl/sram_256x256.sv models/fakeram7_128x64.sv models/fakeram7_256x256.sv \
  $(UNIT_CELLS)

$(UNIT)/mix/lanes%/Vmix_path_tb: tests/unit/mix_path_tb.sv $(UNIT_MIX_RTL)
	@mkdir -p $(@D)
	$(UNIT_VERILATOR) -DFNO_LANES=$* --top-module mix_path_tb -Mdir $(@D) $^ > $(@D)/verilator.log 2>&1 || { tail -20 $(@D)/verilator.log; false; }

# runs
UNIT_MIX_random = +batches=2 +seed=1 +out_shift=0x0004
UNIT_MIX_gaps = +batches=3 +seed=2 +wamp=7 +out_shift=0x0001 +weight_gap=40 +mode_gap=30 +read_gap=30 \
  +read_delay=70000 +mode_delay=3000
UNIT_MIX_starve = +batches=2 +seed=5 +out_shift=0x0006 +weight_gap=85
UNIT_MIX_bad_tlast = +batches=1 +seed=3 +wamp=0 +out_shift=0x0000 +bad_tlast=4000
UNIT_MIX_reset = +batches=1 +seed=4 +wamp=0 +out_shift=0x0009 +reset_first
UNIT_MIX_full_shift = +batches=1 +seed=6 +wamp=0 +out_shift=0x001f
UNIT_MIX_rows = +batches=2 +pattern=rows +out_shift=0x0000
UNIT_MIX_RUNS = random gaps starve bad_tlast reset full_shift rows

$(UNIT)/mix/vectors/%.log: tests/unit/mix_path_vectors.py $(UNIT_MODEL)
	@mkdir -p $(@D)
	python3 tests/unit/mix_path_vectors.py --lanes $(call unit_lanes,$*) --out $(basename $@) $(UNIT_MIX_$(call unit_set,$*)) > $@.new 2>&1 || { tail -20 $@.new; false; }
	mv $@.new $@

$(foreach lanes,8 4 2,$(foreach run,$(UNIT_MIX_RUNS),$(eval $(call unit_run,mix,lanes$(lanes)_$(run),$(UNIT)/mix/lanes$(lanes)/Vmix_path_tb,$(UNIT)/mix/vectors/lanes$(lanes)_$(run),$(UNIT_MIX_$(run))))))

# RUN CONTROL
# The seed sets both clock phases and every random delay and reset point.
UNIT_CTRL_RTL = rtl/sync_2ff.sv rtl/reset_sync.sv rtl/apb_regs.sv rtl/tile_ctrl.sv

$(UNIT)/ctrl/obj/Vctrl_tb: tests/unit/ctrl_tb.sv $(UNIT_CTRL_RTL)
	@mkdir -p $(@D)
	$(UNIT_VERILATOR) --sched-zero-delay --timescale 1ps/1ps --top-module ctrl_tb -Mdir $(@D) $^ > $(@D)/verilator.log 2>&1 || { tail -20 $(@D)/verilator.log; false; }

$(foreach seed,1 2 3 4,$(eval $(call unit_run,ctrl,seed$(seed),$(UNIT)/ctrl/obj/Vctrl_tb,,+seed=$(seed))))

# TARGETS
unit: $(foreach bench,fft fwd inv mix ctrl,$(UNIT_RESULTS_$(bench)))
	$(call unit_tally,$^)

unit-fft: $(UNIT_RESULTS_fft)
	$(call unit_tally,$^)

unit-fwd: $(UNIT_RESULTS_fwd)
	$(call unit_tally,$^)

unit-inv: $(UNIT_RESULTS_inv)
	$(call unit_tally,$^)

unit-mix: $(UNIT_RESULTS_mix)
	$(call unit_tally,$^)

unit-ctrl: $(UNIT_RESULTS_ctrl)
	$(call unit_tally,$^)

.DEFAULT_GOAL := $(UNIT_DEFAULT_GOAL)
