# Narwhal-BPR: one target a step; `make ci` runs the landing checks in order.

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci

# a fresh clone has no build folder; the work tree may link it elsewhere
$(shell test -e build || mkdir -p build)

LEVELS := bpr_acc_col bpr_top
CI_OUT := build/signoff-ci
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
RTL := rtl/bpr_pkg.sv $(filter-out rtl/bpr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
UNIT_BENCHES := $(sort $(wildcard tests/unit/*_tb.sv))

include tools/flow.mk

.PHONY: ci check-tools bench unit synth place early check-floorplan eqcheck signoff

# the flow's own tools, as tools/flow.mk names them
check-tools:
	for tool in $(firstword $(SYNTH)) $(firstword $(LAYOUT)) $(firstword $(EQCHECK)); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

ci:
	$(MAKE) bench
	$(MAKE) unit
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) eqcheck

# lock, design and bench of every level
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(CI_OUT)/$$level; \
	done

# unit benches, each of which ends on UNIT PASS
unit:
	test -n "$(UNIT_BENCHES)"
	for bench in $(UNIT_BENCHES); do \
	  top=$$(basename $$bench .sv); \
	  out=build/unit/$$top; \
	  rm -rf $$out; \
	  mkdir -p $$out; \
	  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir $$out --top-module $$top \
	    $(RTL) $(addprefix -v ,$(CELL_MODELS)) $$bench > $$out/build.log 2>&1 || { tail -20 $$out/build.log; exit 1; }; \
	  $$out/V$$top > $$out/run.log 2>&1 || { tail -20 $$out/run.log; exit 1; }; \
	  grep -q '^UNIT PASS' $$out/run.log || { tail -20 $$out/run.log; echo "$$top: no UNIT PASS"; exit 1; }; \
	  echo "$$top: UNIT PASS"; \
	done

synth: synth-bpr_acc_col synth-bpr_top

place: place-bpr_acc_col place-bpr_top

# constraints and taps of each placed level
early: place
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --early build/$$level/place_gp.def --out $(CI_OUT)/$$level.early; \
	done

check-floorplan: check-floorplan-bpr_acc_col check-floorplan-bpr_top

eqcheck: eqcheck-bpr_top

# every level to GDS and its whole sign-off run, the column first since the top reads its result
signoff: final-bpr_acc_col final-bpr_top
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml; \
	done
