# the drop count clear at a saturated count, on a patched source copy; included by the project's Makefile

SATURATED_SOURCE ?= $(ECO_SRC)
SATURATED_BENCH := tests/eco/saturated_clear_tb.sv
SATURATED_TOP := saturated_clear_tb
SATURATED_FAULT := tests/eco/faults/saturated_clear_ignored.patch
SATURATED_SECONDS = 120

# one build folder a source copy; the grade's copy runs at the grade's sclk period
SATURATED_OUT ?= build/eco_saturated$(if $(filter $(ECO_SRC),$(SATURATED_SOURCE)),,_$(notdir $(patsubst %/src,%,$(SATURATED_SOURCE))))
SATURATED_PERIOD_NS ?= $(if $(filter $(S150_SRC),$(SATURATED_SOURCE)),6.666,7.5)
SATURATED_BAD_OUT := build/eco_saturated_bad

# folder, RTL folder: build the bench; the file list is read when the recipe runs, after the copy is made
define saturated_build
	rm -rf $(1)/obj
	mkdir -p $(1)/obj
	test -f $(2)/bpr_pkg.sv || { echo "missing file: $(2)/bpr_pkg.sv"; exit 1; }
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir $(1)/obj --top-module $(SATURATED_TOP) \
	  $(2)/bpr_pkg.sv $$(ls $(2)/*.sv | grep -v '/bpr_pkg\.sv$$') $(addprefix -v ,$(CELL_MODELS)) $(SATURATED_BENCH) \
	  > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; echo "$(SATURATED_TOP): build failed"; exit 1; }
endef

# folder, more options: one run; the time-out counts as a failure
saturated_sim = timeout $(SATURATED_SECONDS) $(1)/obj/V$(SATURATED_TOP) +period_ns=$(SATURATED_PERIOD_NS) $(2) > $(1)/run.log 2>&1

.PHONY: eco-saturated-clear eco-saturated-clear-bad

eco-saturated-clear: eco-src $(if $(filter $(S150_SRC),$(SATURATED_SOURCE)),s150-src)
	$(call saturated_build,$(SATURATED_OUT),$(SATURATED_SOURCE)/rtl)
	$(call saturated_sim,$(SATURATED_OUT)) || { tail -20 $(SATURATED_OUT)/run.log; echo "$(SATURATED_TOP): run failed"; exit 1; }
	grep -q '^UNIT PASS' $(SATURATED_OUT)/run.log || { tail -20 $(SATURATED_OUT)/run.log; echo "$(SATURATED_TOP): no UNIT PASS"; exit 1; }
	@echo "eco-saturated-clear: $(SATURATED_TOP) on $(SATURATED_SOURCE): UNIT PASS"

# a copy whose FIFO skips the clear while the count is at 0xFFFF must fail, and by the bench's own check
# the FIFO's own assertion sees the fault first, so the run goes on past assertion failures to the bench's verdict
eco-saturated-clear-bad: eco-src
	rm -rf $(SATURATED_BAD_OUT)/rtl
	mkdir -p $(SATURATED_BAD_OUT)
	cp -r $(ECO_SRC)/rtl $(SATURATED_BAD_OUT)/
	patch -d $(SATURATED_BAD_OUT) -p1 --no-backup-if-mismatch < $(SATURATED_FAULT)
	$(call saturated_build,$(SATURATED_BAD_OUT),$(SATURATED_BAD_OUT)/rtl)
	if $(call saturated_sim,$(SATURATED_BAD_OUT),+verilator+error+limit+10000); then \
	  tail -20 $(SATURATED_BAD_OUT)/run.log; echo "eco-saturated-clear-bad: the fault passed"; exit 1; \
	fi
	grep '^FAIL clear at saturation: DROPS' $(SATURATED_BAD_OUT)/run.log || \
	  { tail -20 $(SATURATED_BAD_OUT)/run.log; echo "eco-saturated-clear-bad: failed without the bench's verdict"; exit 1; }
	@echo "eco-saturated-clear-bad: failed as expected"

# The patched bench's drops_clear run at both sclk periods of the project, seeds 1 to 8, on each period's own source
# copy: the sclk-stop sweep reaches a time-out and an answer in every run (design review R20). Not in CI.
SWEEP_OUT := build/drops_clear_sweep
SWEEP_SEEDS := 1 2 3 4 5 6 7 8
SWEEP_SECONDS = 300
SWEEP_JOBS = 4
sweep_source = $(if $(filter 6.666,$(1)),$(S150_SRC),$(ECO_SRC))
sweep_rtl = $(1)/rtl/bpr_pkg.sv $$(ls $(1)/rtl/*.sv | grep -v '/bpr_pkg\.sv$$')
# period (ns): build that period's bench as sign-off builds it
define sweep_build
	rm -rf $(SWEEP_OUT)/$(1)/obj
	mkdir -p $(SWEEP_OUT)/$(1)
	test -f $(call sweep_source,$(1))/tb/bpr_tb.sv || { echo "missing file: $(call sweep_source,$(1))/tb/bpr_tb.sv"; exit 1; }
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --x-initial unique --x-assign unique --Mdir $(SWEEP_OUT)/$(1)/obj --top-module bpr_tb -o bench \
	  -I$(call sweep_source,$(1))/tb $(call sweep_rtl,$(call sweep_source,$(1))) $(addprefix -v ,$(KIT_CORE_MODELS)) \
	  $(call top_bench,$(call sweep_source,$(1))) > $(SWEEP_OUT)/$(1)/build.log 2>&1 || \
	  { tail -20 $(SWEEP_OUT)/$(1)/build.log; echo "drops-clear-sweep: the bench does not build at $(1) ns"; exit 1; }

endef
.PHONY: drops-clear-sweep drops-clear-sweep-bad
drops-clear-sweep: eco-src s150-src
	$(foreach period,7.5 6.666,$(call sweep_build,$(period)))
	for period in 7.5 6.666; do for seed in $(SWEEP_SEEDS); do echo $$period $$seed; done; done | \
	  xargs -P $(SWEEP_JOBS) -n 2 sh -c 'timeout $(SWEEP_SECONDS) $(SWEEP_OUT)/$$0/obj/bench +verilator+seed+$$1 \
	    +test=drops_clear +seed=$$1 +period_ns=$$0 > $(SWEEP_OUT)/$$0/seed_$$1.log 2>&1; echo "exit $$?" >> $(SWEEP_OUT)/$$0/seed_$$1.log'
	python3 scripts/drops_clear_sweep.py $(foreach period,7.5 6.666,$(foreach seed,$(SWEEP_SEEDS),\
	  $(period):$(seed):$(SWEEP_OUT)/$(period)/seed_$(seed).log)) | tee $(SWEEP_OUT)/verdict.txt

# an edited excerpt of a run whose stops all timed out, with the bench's own failure, and one of a run cut off
# before its verdict must both fail
SWEEP_BAD := tests/cases/drops_clear_sweep_bad
drops-clear-sweep-bad:
	mkdir -p $(SWEEP_OUT)
	@if python3 scripts/drops_clear_sweep.py 6.666:1:$(SWEEP_BAD)/only_timeouts.log > $(SWEEP_OUT)/bad_timeouts.txt; then \
	  cat $(SWEEP_OUT)/bad_timeouts.txt; echo "drops-clear-sweep-bad: a sweep without an answer passed"; exit 1; \
	fi
	grep 'FAIL last bench verdict BENCH FAIL 1 failures; no stop was answered' $(SWEEP_OUT)/bad_timeouts.txt
	@if python3 scripts/drops_clear_sweep.py 7.5:1:$(SWEEP_BAD)/cut_off.log > $(SWEEP_OUT)/bad_cut_off.txt; then \
	  cat $(SWEEP_OUT)/bad_cut_off.txt; echo "drops-clear-sweep-bad: a cut-off run passed"; exit 1; \
	fi
	grep 'FAIL last bench verdict missing; 0 outcomes lines; 0 edges lines' $(SWEEP_OUT)/bad_cut_off.txt
	@echo "drops-clear-sweep-bad: both logs failed as expected"
