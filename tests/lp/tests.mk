# Release 1.3's lockstep runs: every run of the locked bench on the gated top and release 1.1's top side by side
# (tests/lp/lockstep_top.sv), whose outputs must agree at every falling clock edge in every mode, in Verilator as
# sign-off builds it and in the four-state simulator. A gated clock that rises after the ungated flops' update must
# fail both. Included by the project's Makefile.

LP_LOCKSTEP_OUT := build/lp_lockstep
LP_LOCKSTEP_BAD_OUT := build/lp_lockstep_bad
LP_LOCKSTEP_TESTS := workload windows taps markers sclk_stop fields status fifo resets test_modes drops_clear
LP_LOCKSTEP_FOUR_STATE_TESTS := $(LP_LOCKSTEP_TESTS)
LP_LOCKSTEP_FAULT := tests/lp/faults/gated_clock_after_flops.patch
LP_LOCKSTEP_SECONDS = 600
LP_LOCKSTEP_JOBS = 4

# folder, gated RTL folder: both source copies, then the file list of the bench with the lockstep top
define lp_lockstep_sources
	rm -rf $(1)
	mkdir -p $(1)
	python3 tests/lp/lockstep.py --reference $(LP_BASE)/rtl --gated $(2) --out $(1)/src
	{ echo $(1)/src/gated/bpr_pkg.sv; ls $(1)/src/gated/*.sv $(1)/src/ref/*.sv | grep -v '/bpr_pkg\.sv$$'; \
	  printf '%s\n' $(call top_bench,$(LP_SRC)) tests/lp/lockstep_top.sv; } > $(1)/design.f
	for file in $$(cat $(1)/design.f); do test -f $$file || { echo "missing file: $$file"; exit 1; }; done
endef

# folder: the Verilator bench, compiled in parts at -O1 as sign-off compiles it, which takes minutes less
define lp_lockstep_verilate
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' --Mdir $(1)/obj --top-module bpr_tb -o bench -I$(LP_SRC)/tb \
	  $(addprefix -v ,$(KIT_CORE_MODELS)) -f $(1)/design.f > $(1)/build.log 2>&1 || \
	  { tail -20 $(1)/build.log; echo "lp-lockstep: the bench does not build"; exit 1; }
endef

# folder, tests: one Verilator run a test, four at a time; the time-out counts as a failure
define lp_lockstep_verilator_runs
	printf '%s\n' $(2) | xargs -P $(LP_LOCKSTEP_JOBS) -I{} sh -c 'timeout $(LP_LOCKSTEP_SECONDS) $(1)/obj/bench \
	  +verilator+seed+1 +test={} +period_ns=7.5 > $(1)/verilator_{}.log 2>&1; echo "exit $$?" >> $(1)/verilator_{}.log'
endef

# folder, tests: one four-state run a test, one at a time; the simulator's time-out counts as a failure
define lp_lockstep_four_state_runs
	{ printf '%s\n' $(SIM_MODEL_OPTIONS) $(call sim_include,$(LP_SRC)/tb) $(KIT_CORE_MODELS); cat $(1)/design.f; } > $(1)/four_state.f
	for test in $(2); do \
	  if $(call simulate,$(1)/four_state.f,bpr_tb,1,$(1)/four_state_$$test.log,+test=$$test +period_ns=7.5); \
	  then echo "exit 0" >> $(1)/four_state_$$test.log; else echo "exit $$?" >> $(1)/four_state_$$test.log; fi; \
	done
endef

# a run passes with the bench's verdict, exit 0 and no output that differs
lp_lockstep_passed = grep -q '^BENCH PASS' $(1) && grep -q '^exit 0$$' $(1) && grep -q '^lockstep: [0-9]* comparisons, 0 with' $(1) && \
  ! grep -q 'lockstep: outputs' $(1)

.PHONY: lp-lockstep lp-lockstep-four-state lp-lockstep-bad
lp-lockstep: lp-src
	$(call lp_lockstep_sources,$(LP_LOCKSTEP_OUT),$(LP_SRC)/rtl)
	$(call lp_lockstep_verilate,$(LP_LOCKSTEP_OUT))
	$(call lp_lockstep_verilator_runs,$(LP_LOCKSTEP_OUT),$(LP_LOCKSTEP_TESTS))
	@status=0; for test in $(LP_LOCKSTEP_TESTS); do log=$(LP_LOCKSTEP_OUT)/verilator_$$test.log; \
	  if $(call lp_lockstep_passed,$$log); then echo "lp-lockstep: $$test: $$(grep '^lockstep:' $$log)"; \
	  else tail -5 $$log; echo "lp-lockstep: $$test FAILED"; status=1; fi; done; exit $$status

lp-lockstep-four-state: lp-src
	$(call lp_lockstep_sources,$(LP_LOCKSTEP_OUT)_four_state,$(LP_SRC)/rtl)
	$(call lp_lockstep_four_state_runs,$(LP_LOCKSTEP_OUT)_four_state,$(LP_LOCKSTEP_FOUR_STATE_TESTS))
	@status=0; for test in $(LP_LOCKSTEP_FOUR_STATE_TESTS); do log=$(LP_LOCKSTEP_OUT)_four_state/four_state_$$test.log; \
	  if $(call lp_lockstep_passed,$$log); then echo "lp-lockstep-four-state: $$test: $$(grep '^lockstep:' $$log)"; \
	  else tail -5 $$log; echo "lp-lockstep-four-state: $$test FAILED"; status=1; fi; done; exit $$status

# the gated clock taken one update late, after the ungated flops have moved, must fail in both simulators,
# and by the lockstep comparison
lp-lockstep-bad: lp-src
	rm -rf $(LP_LOCKSTEP_BAD_OUT)/rtl
	mkdir -p $(LP_LOCKSTEP_BAD_OUT)
	cp -r $(LP_SRC)/rtl $(LP_LOCKSTEP_BAD_OUT)/
	patch -d $(LP_LOCKSTEP_BAD_OUT) -p1 --no-backup-if-mismatch < $(LP_LOCKSTEP_FAULT)
	$(call lp_lockstep_sources,$(LP_LOCKSTEP_BAD_OUT)/run,$(LP_LOCKSTEP_BAD_OUT)/rtl)
	$(call lp_lockstep_verilate,$(LP_LOCKSTEP_BAD_OUT)/run)
	$(call lp_lockstep_verilator_runs,$(LP_LOCKSTEP_BAD_OUT)/run,workload)
	$(call lp_lockstep_four_state_runs,$(LP_LOCKSTEP_BAD_OUT)/run,workload)
	@for log in $(LP_LOCKSTEP_BAD_OUT)/run/verilator_workload.log $(LP_LOCKSTEP_BAD_OUT)/run/four_state_workload.log; do \
	  if $(call lp_lockstep_passed,$$log); then echo "lp-lockstep-bad: the late gated clock passed in $$log"; exit 1; fi; \
	  grep -m1 'lockstep: outputs' $$log || { tail -5 $$log; echo "lp-lockstep-bad: $$log failed without a lockstep difference"; exit 1; }; \
	done
	@echo "lp-lockstep-bad: the late gated clock failed in both simulators"

# mutant 12 of the top's draw, mom_sums without reset, proved to change no output of the gated feed and moment unit,
# with a bad twin that must fail
.PHONY: lp-survivor-proofs
lp-survivor-proofs: lp-src
	python3 tests/proofs/survivors.py build/proofs_lp --lp
