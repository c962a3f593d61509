# Narwhal-BPR: one target a step; `make ci` runs the landing checks in order.

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci

# a fresh clone has no build folder; the work tree may link it elsewhere
$(shell test -e build || mkdir -p build)

LEVELS := bpr_acc_col bpr_top
CI_OUT := build/signoff-ci
PDK_ROOT ?= /opt/pdk
# the Python with the klayout module; the machine sets PYTHON_EXE, and python3 has the module too
PYTHON_EXE ?= python3
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_CORE_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CELL_MODELS := $(KIT_CORE_MODELS) $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
# source folder: the top's bench as sign-off builds it, with the SRAM model that reports to its bank checks
top_bench = $(1)/tb/bpr_model_pkg.sv $(1)/tb/bpr_bank_pkg.sv $(1)/tb/sram_256x64_model.sv $(1)/tb/bpr_tb.sv
RTL_SOURCE ?= rtl
RTL := $(RTL_SOURCE)/bpr_pkg.sv $(filter-out $(RTL_SOURCE)/bpr_pkg.sv,$(sort $(wildcard $(RTL_SOURCE)/*.sv)))
UNIT_BENCHES := $(sort $(wildcard tests/unit/*_tb.sv))
UNIT_OUT ?= build/unit

# the top's routed build and its sign-off folder; another build of the top, an ECO's say, is checked by setting both
TOP_BUILD ?= build/bpr_top
TOP_SIGNOFF ?= build/signoff/bpr_top
TOP_LAYOUT ?= $(TOP_SIGNOFF)/layout/final.v
TOP_PARASITICS ?= $(TOP_SIGNOFF)/parasitics
TOP_SIGNOFF_REPORT ?= $(TOP_SIGNOFF)/report.json

include tools/flow.mk
include tools/sim.mk
include tools/eco.mk
include tools/s150.mk
include tools/lp.mk
include tools/meco.mk
include tools/sp.mk
include tools/fix.mk
include handoff_s150.mk
include handoff_lp.mk
include handoff_sp.mk
include checks_s150.mk
include checks_lp.mk
include checks_sp.mk
include tests/eco/tests.mk
include tests/lp/tests.mk
include tests/meco/tests.mk
include tests/fix/tests.mk
include tests/fix/proofs.mk

.PHONY: ci check-tools bench unit synth place early check-floorplan equivalence signoff

# the flow's own tools, as tools/flow.mk names them
check-tools:
	for tool in $(firstword $(SYNTH)) $(firstword $(LAYOUT)) $(firstword $(EQUIVALENCE)) sby yices-smt2; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

ci:
	$(MAKE) bench
	$(MAKE) unit
	$(MAKE) fix-unit
	$(MAKE) fix-tests fix-tests-before fix-tests-before-1-5
	$(MAKE) fix-early
	$(MAKE) fix-check-floorplan fix-check-floorplan-pending-bad
	$(MAKE) fix-frozen-start-check fix-frozen-start-check-bad
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad
	$(MAKE) equivalence
	$(MAKE) netlist-tests
	$(MAKE) clock-report-bad
	$(MAKE) clock-report-capture-bad
	$(MAKE) flat-timing-bad
	$(MAKE) antenna-strict-bad
	$(MAKE) controller-results-bad
	$(MAKE) integration-tables-bad
	$(MAKE) eco-saturated-clear eco-saturated-clear-bad
	$(MAKE) s150-src-bad s150-cell-names-bad s150-handoff-rename-bad s150-workload-bad
	$(MAKE) lp-handoff-rename-bad lp-power-table-bad lp-power-whole-config-bad lp-same-layout-bad
	$(MAKE) drops-clear-sweep-bad
	$(MAKE) power-breakdown-bad
	$(MAKE) sp-scripts-bad clock-report-closed-bad
	$(MAKE) survivor-proofs

# three surviving mutants of the top proved to change no output, each proof with a bad twin that must fail
.PHONY: survivor-proofs
survivor-proofs:
	python3 tests/proofs/survivors.py build/proofs

# lock, design, bench, coverage and mutants of release 1.5's top, whose column is release 1.3's; lock, design, bench,
# coverage and mutants of release 1.0's levels, and lock, design and bench of the 150 MHz grade's two levels, of
# release 1.3's two levels and of release 1.4's base on their patched copies. The ECO of release 1.1 and the metal-only
# change of release 1.4.1 are outside CI: their levels are built and checked at commit c573a0c.
bench:
	$(MAKE) fix-src
	signoff run signoff/bpr_top_sp_fix.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/bpr_top_sp-fix
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/$$level; \
	done
	$(MAKE) s150-src
	for config in $(S150_LEVELS); do \
	  signoff run signoff/$$config.toml --only lock,design,bench -j 8 --out $(CI_OUT)/$$config; \
	done
	$(MAKE) lp-src
	for config in $(LP_LEVELS); do \
	  signoff run signoff/$$config.toml --only lock,design,bench -j 8 --out $(CI_OUT)/$$config; \
	done
	signoff run signoff/$(SP_TOP).toml --only lock,design,bench -j 8 --out $(CI_OUT)/$(SP_TOP)

# unit benches, each of which ends on UNIT PASS
unit:
	test -n "$(UNIT_BENCHES)"
	for bench in $(UNIT_BENCHES); do \
	  top=$$(basename $$bench .sv); \
	  out=$(UNIT_OUT)/$$top; \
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

equivalence: equivalence-bpr_top

# The hand-off: release 1.3's column and release 1.5's top to GDS, the whole sign-off run of each, one at a time, then
# the project's own checks on the top; SIGNOFF_OPTIONS=--record writes the runs' figures to runs/signoff.csv. Every
# earlier release's layouts, sign-off and own checks are made by make signoff at commit c573a0c.
SIGNOFF_CORES = 8
SIGNOFF_OPTIONS ?=
SIGNOFF_CONFIGS := bpr_acc_col_lp bpr_top_sp_fix
signoff: views-bpr_acc_col_lp final-bpr_top_fix
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_CORES) $(SIGNOFF_OPTIONS) || status=1; \
	done; \
	$(MAKE) fix-checks || status=1; \
	$(MAKE) fix-survivor-proofs || status=1; \
	rows=$$(grep -c -v -E '^[[:space:]]*(#|$$)' signoff/pending); \
	if [ "$$rows" != 0 ]; then \
	  echo "make signoff: $$rows open rows in signoff/pending, so the design is not signed off:"; \
	  grep -v -E '^[[:space:]]*(#|$$)' signoff/pending | cut -d' ' -f1; status=1; \
	fi; \
	exit $$status

# The grade's pin compatibility is judged against release 1.1's routed layout. Its DEF names release 1.1's column,
# which the grade's sign-off does not read, so the start is that DEF without its wiring and its four columns.
S150_FROZEN_START := build/s150/release_1_1_pins.def
.PHONY: s150-frozen-start
s150-frozen-start: eco-final
	python3 scripts/frozen_start.py --def $(ECO_BUILD)/final.def --out $(S150_FROZEN_START) --drop-master bpr_acc_col

# the grade's pin table, written from release 1.1's routed layout and committed; the check fails where it differs
.PHONY: s150-pin-table s150-pin-table-check
s150-pin-table: eco-final
	python3 scripts/pin_table.py --def $(ECO_BUILD)/final.def --out flow/s150/release_1_1_pins.tcl \
	  --source "release 1.1's routed layout (make eco-final)"
s150-pin-table-check: eco-final
	python3 scripts/pin_table.py --def $(ECO_BUILD)/final.def --out build/s150/release_1_1_pins.tcl \
	  --source "release 1.1's routed layout (make eco-final)"
	diff flow/s150/release_1_1_pins.tcl build/s150/release_1_1_pins.tcl

# the project's own checks on the ECO'd top, with its sign-off parasitics; every check runs, then any failure fails
eco_top = TOP_BUILD=$(ECO_BUILD) TOP_SIGNOFF=$(ECO_SIGNOFF)
.PHONY: eco-checks
eco-checks:
	status=0; \
	for check in clock-report flat-timing; do $(MAKE) $$check $(eco_top) || status=1; done; \
	for check in scan-flush xcheck; do \
	  $(MAKE) $$check TOP_NETLIST=$(ECO_BUILD)/final.v COLUMN_NETLIST=build/bpr_acc_col/final.v \
	    TOP_CHAINS=$(ECO_BUILD)/scan_chains.txt RTL_SOURCE=$(ECO_SRC)/rtl || status=1; \
	done; \
	for check in occ-final select-timing select-timing-bad; do $(MAKE) $$check $(eco_top) || status=1; done; \
	$(MAKE) antenna-strict ANTENNA_TOP_GDS=$(ECO_BUILD)/final.gds || status=1; \
	exit $$status

# netlist tests; the netlists are make variables, so the same targets take the routed ones later
TOP_NETLIST ?= build/bpr_top/place.v
COLUMN_NETLIST ?= build/bpr_acc_col/place.v
TOP_CHAINS ?= build/bpr_top/scan_chains.txt
COLUMN_CHAINS ?= build/bpr_acc_col/scan_chains.txt
TOP_SDF ?=
SIM_SEED ?= 1
NETLIST_OUT := build/netlist
NETLIST_TESTS := tests/netlist

.PHONY: netlist-tests scan-flush scan-flush-fault xcheck xcheck-fault occ-netlist occ-netlist-fault

netlist-tests: scan-flush xcheck occ-netlist scan-flush-fault xcheck-fault occ-netlist-fault

# folder, design files: a fresh folder and an option file for the simulator
define netlist_files
	rm -rf $(1)
	mkdir -p $(1)
	for file in $(2); do test -f $$file || { echo "missing file: $$file"; exit 1; }; done
	printf '%s\n' $(SIM_MODEL_OPTIONS) $(call sim_include,$(1)) $(CELL_MODELS) $(2) > $(1)/files.f
endef

# folder, top, pass line, simulator options: the run must exit 0 and print its pass line
define expect_pass
	$(call simulate,$(1)/files.f,$(2),$(SIM_SEED),$(1)/sim.log,$(4)) || { tail -30 $(1)/sim.log; echo "$(2): run failed"; exit 1; }
	grep '^$(3)' $(1)/sim.log || { tail -30 $(1)/sim.log; echo "$(2): no pass line"; exit 1; }
endef

# folder, top, fail line, simulator options: the run must fail, and by the bench's own check
define expect_fail
	if $(call simulate,$(1)/files.f,$(2),$(SIM_SEED),$(1)/sim.log,$(4)); then tail -30 $(1)/sim.log; echo "$(2): the fault passed"; exit 1; fi
	grep '^$(3)' $(1)/sim.log || { tail -30 $(1)/sim.log; echo "$(2): failed without the bench's verdict"; exit 1; }
endef

# every chain of the top, with the four columns as their own netlists
SCAN_FLUSH_FILES = $(TOP_NETLIST) $(COLUMN_NETLIST) $(NETLIST_TESTS)/scan_flush_tb.sv
scan-flush:
	$(call netlist_files,$(NETLIST_OUT)/scan_flush,$(SCAN_FLUSH_FILES))
	python3 scripts/scan_chains.py --chains $(TOP_CHAINS) --column-chains $(COLUMN_CHAINS) --include $(NETLIST_OUT)/scan_flush/chains.svh
	$(call expect_pass,$(NETLIST_OUT)/scan_flush,scan_flush_tb,SCAN FLUSH PASS,$(SIM_ZERO_DELAY))

# copies of the top with one link of chain 1 cut, or two links of chain 3 swapped, must fail
SCAN_FAULT = $(NETLIST_OUT)/scan_flush_fault
scan-flush-fault:
	mkdir -p $(SCAN_FAULT)
	python3 scripts/netlist_fault.py --netlist $(TOP_NETLIST) --out $(SCAN_FAULT)/bpr_top_cut.v \
	  cut-link --chains $(TOP_CHAINS) --chain 1 --position 200
	$(call netlist_files,$(SCAN_FAULT)/cut,$(SCAN_FAULT)/bpr_top_cut.v $(COLUMN_NETLIST) $(NETLIST_TESTS)/scan_flush_tb.sv)
	python3 scripts/scan_chains.py --chains $(TOP_CHAINS) --column-chains $(COLUMN_CHAINS) --include $(SCAN_FAULT)/cut/chains.svh
	$(call expect_fail,$(SCAN_FAULT)/cut,scan_flush_tb,FAIL chain 1 ,$(SIM_ZERO_DELAY))
	python3 scripts/netlist_fault.py --netlist $(TOP_NETLIST) --out $(SCAN_FAULT)/bpr_top_swap.v \
	  swap-links --chains $(TOP_CHAINS) --chain 3 --position 100
	$(call netlist_files,$(SCAN_FAULT)/swap,$(SCAN_FAULT)/bpr_top_swap.v $(COLUMN_NETLIST) $(NETLIST_TESTS)/scan_flush_tb.sv)
	python3 scripts/scan_chains.py --chains $(TOP_CHAINS) --column-chains $(COLUMN_CHAINS) --include $(SCAN_FAULT)/swap/chains.svh
	$(call expect_fail,$(SCAN_FAULT)/swap,scan_flush_tb,FAIL chain 3 ,$(SIM_ZERO_DELAY))
	@echo "scan-flush-fault: both faults failed as expected"

# control outputs known after reset, on the RTL and on the netlist
XCHECK_RTL_FILES = $(RTL) $(NETLIST_TESTS)/xcheck_tb.sv
XCHECK_NETLIST_FILES = $(RTL_SOURCE)/bpr_pkg.sv $(TOP_NETLIST) $(COLUMN_NETLIST) $(NETLIST_TESTS)/xcheck_tb.sv
xcheck:
	$(call netlist_files,$(NETLIST_OUT)/xcheck_rtl,$(XCHECK_RTL_FILES))
	$(call expect_pass,$(NETLIST_OUT)/xcheck_rtl,xcheck_tb,XCHECK PASS,$(SIM_ZERO_DELAY))
	$(call netlist_files,$(NETLIST_OUT)/xcheck_netlist,$(XCHECK_NETLIST_FILES))
	$(call expect_pass,$(NETLIST_OUT)/xcheck_netlist,xcheck_tb,XCHECK PASS,$(SIM_ZERO_DELAY))

# an RTL copy whose register port acknowledge has no reset must fail
XCHECK_FAULT = $(NETLIST_OUT)/xcheck_fault
xcheck-fault:
	rm -rf $(XCHECK_FAULT)/rtl
	mkdir -p $(XCHECK_FAULT)/rtl
	cp $(RTL) $(XCHECK_FAULT)/rtl/
	patch -d $(XCHECK_FAULT) -p1 --no-backup-if-mismatch < $(NETLIST_TESTS)/reg_ack_without_reset.patch
	$(call netlist_files,$(XCHECK_FAULT)/sim,$(addprefix $(XCHECK_FAULT)/rtl/,$(notdir $(RTL))) $(NETLIST_TESTS)/xcheck_tb.sv)
	$(call expect_fail,$(XCHECK_FAULT)/sim,xcheck_tb,FAIL reg_ack unknown,$(SIM_ZERO_DELAY))
	@echo "xcheck-fault: failed as expected"

# both clock controllers on the netlist, every run before the verdict: runs of sclk offset (ps), cclk offset (ps) and control delay after tclk rises (ns),
# the controls inside the high phase of tclk as the test protocol gives
OCC_RUNS = 0:0:16 1300:2500:16 2900:7100:16 6100:3700:9 0:5000:9 3700:5000:3 5600:9900:3
OCC_TOLERANCE_PS = $(if $(TOP_SDF),100,1)
OCC_PLUSARGS ?=
# the bench's sclk period (ps), 7500 when empty
OCC_SCLK_PERIOD_PS ?=
OCC_OUT ?= $(NETLIST_OUT)/occ
OCC_CORNER ?=

# folder, netlist: the option file and the probes of one netlist
define occ_files
	$(call netlist_files,$(1),$(2) $(COLUMN_NETLIST) $(NETLIST_TESTS)/clock_monitor.sv $(NETLIST_TESTS)/occ_netlist_tb.sv)
	python3 scripts/clock_probes.py --netlist $(2) --include $(1)/occ_probes.svh
endef

occ_period = $(if $(1), $(call sim_parameter,SCLK_PERIOD_PS,$(1)))
occ_plusargs = +sclk_offset_ps=$(word 1,$(subst :, ,$(1))) +cclk_offset_ps=$(word 2,$(subst :, ,$(1))) +control_ns=$(word 3,$(subst :, ,$(1)))

# the commit of the bench and each input with its digest and time, for the results page
define occ_inputs
	{ echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- tests scripts Makefile tools || echo ' with changes')"; \
	  for file in $(TOP_NETLIST) $(COLUMN_NETLIST) $(TOP_SDF); do \
	    echo "input $$file $$(md5sum < $$file | cut -c1-8) $$(date -u -r $$file '+%Y-%m-%d %H:%M')"; \
	  done; \
	  $(if $(OCC_CORNER),echo "corner $(OCC_CORNER)";) \
	  echo "tolerance_ps $(OCC_TOLERANCE_PS)"; \
	  echo "runs $(OCC_RUNS)"; } > $(1)
endef

occ-netlist:
	$(call occ_files,$(OCC_OUT),$(TOP_NETLIST))
	$(call occ_inputs,$(OCC_OUT)/inputs.txt)
	failed=0; \
	for run in $(OCC_RUNS); do \
	  set -- $$(echo $$run | tr : ' '); \
	  log=$(OCC_OUT)/sim_$$1_$$2_$$3.log; \
	  if $(call simulate,$(OCC_OUT)/files.f,occ_netlist_tb,$(SIM_SEED),$$log,$(call sim_delays,$(TOP_SDF)) \
	      +sclk_offset_ps=$$1 +cclk_offset_ps=$$2 +control_ns=$$3 +tolerance_ps=$(OCC_TOLERANCE_PS) $(OCC_PLUSARGS)$(call occ_period,$(OCC_SCLK_PERIOD_PS))); then \
	    grep '^OCC PASS' $$log || { tail -20 $$log; echo "occ_netlist_tb: no pass line in $$log"; failed=$$((failed + 1)); }; \
	  else \
	    grep '^FAIL' $$log | head -10 || tail -20 $$log; echo "occ_netlist_tb: $$log failed"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed = 0 || { echo "occ-netlist: $$failed of $(words $(OCC_RUNS)) runs failed"; exit 1; }
	@echo "occ-netlist: $(words $(OCC_RUNS)) runs passed"

# copies of the top with the sclk controller's mux select on raw scan_en, or without its second pulse flop, must fail
OCC_FAULT = $(NETLIST_OUT)/occ_fault
OCC_FAULT_RUN = 1300:2500:16
occ-netlist-fault:
	mkdir -p $(OCC_FAULT)
	python3 scripts/netlist_fault.py --netlist $(TOP_NETLIST) --out $(OCC_FAULT)/bpr_top_raw_select.v \
	  raw-select --instance 'u_occ_sclk.u_mux.u_cell' --net scan_en
	$(call occ_files,$(OCC_FAULT)/raw_select,$(OCC_FAULT)/bpr_top_raw_select.v)
	$(call expect_fail,$(OCC_FAULT)/raw_select,occ_netlist_tb,FAIL u_occ_sclk output: high phase,$(SIM_ZERO_DELAY) $(call occ_plusargs,$(OCC_FAULT_RUN))$(call occ_period,$(OCC_SCLK_PERIOD_PS)))
	python3 scripts/netlist_fault.py --netlist $(TOP_NETLIST) --out $(OCC_FAULT)/bpr_top_one_pulse.v \
	  drop-flop --instance 'u_occ_sclk.pulse_second$$_DFFE_PN0P_'
	$(call occ_files,$(OCC_FAULT)/one_pulse,$(OCC_FAULT)/bpr_top_one_pulse.v)
	$(call expect_fail,$(OCC_FAULT)/one_pulse,occ_netlist_tb,FAIL u_occ_sclk output: capture in sclk: 1 functional,$(SIM_ZERO_DELAY) $(call occ_plusargs,$(OCC_FAULT_RUN))$(call occ_period,$(OCC_SCLK_PERIOD_PS)))
	@echo "occ-netlist-fault: both faults failed as expected"

# clock report and flat timing: the top linked with all four columns, each level's routed netlist and extracted parasitics
# stricter antenna rules on each level's GDS
# The kit's deck clears a whole net once any diode joins it, even through a higher metal than the one judged. The copy
# made here counts a diode only where it joins the net at the metal being judged, so that wires into the columns'
# edges, whose diodes the abstract hides, are judged as drawn. The copy lives in the build folder.
KIT_ANTENNA_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_OUT := build/antenna
ANTENNA_THREADS = 4
strict_antenna = klayout -b -r $(ANTENNA_OUT)/strict.drc -rd threads=$(ANTENNA_THREADS) -rd input=$(abspath $(1)) -rd topcell=$(2) \
  -rd report=$(abspath $(3)).lyrdb > $(3).log 2>&1 || { tail -20 $(3).log; echo "FAIL antenna $(2): the deck stopped"; exit 1; }

.PHONY: antenna-deck antenna-strict antenna-strict-bad
antenna-deck:
	mkdir -p $(ANTENNA_OUT)
	test -f $(KIT_ANTENNA_DECK)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(dir $(KIT_ANTENNA_DECK))'|" $(KIT_ANTENNA_DECK) > $(ANTENNA_OUT)/strict.drc
	test $$(diff $(KIT_ANTENNA_DECK) $(ANTENNA_OUT)/strict.drc | grep -c '^>') -eq 4 || { echo "antenna-deck: the kit's deck has changed"; exit 1; }

# each level's top cell and GDS, and the stages that make them; another build sets all three
ANTENNA_TOP_GDS ?= build/bpr_top/final.gds
ANTENNA_COLUMN_GDS ?= build/bpr_acc_col/final.gds
ANTENNA_COLUMN_CELL ?= bpr_acc_col
ANTENNA_STAGES ?= final-bpr_acc_col final-bpr_top
antenna_cells = $(ANTENNA_COLUMN_CELL) bpr_top
antenna_gds = $(if $(filter bpr_top,$(1)),$(ANTENNA_TOP_GDS),$(ANTENNA_COLUMN_GDS))
antenna-strict: antenna-deck $(ANTENNA_STAGES)
	$(foreach level,$(antenna_cells),rm -f $(ANTENNA_OUT)/$(level).lyrdb$(newline)\
	  $(call strict_antenna,$(call antenna_gds,$(level)),$(level),$(ANTENNA_OUT)/$(level))$(newline)\
	  python3 scripts/antenna_report.py $(level) $(ANTENNA_OUT)/$(level).lyrdb$(newline))

# an inverter with 400 um of Metal2 on its input and no diode must fail
antenna-strict-bad: antenna-deck
	rm -f $(ANTENNA_OUT)/bad.lyrdb
	klayout -b -r scripts/antenna_case.py -rd cells=$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds -rd out=$(ANTENNA_OUT)/bad.gds
	$(call strict_antenna,$(ANTENNA_OUT)/bad.gds,antenna_case,$(ANTENNA_OUT)/bad)
	if python3 scripts/antenna_report.py antenna_case $(ANTENNA_OUT)/bad.lyrdb > $(ANTENNA_OUT)/bad.txt; then \
	  cat $(ANTENNA_OUT)/bad.txt; echo "antenna-strict-bad: the long wire passed"; exit 1; \
	fi
	grep 'Ant.b_Metal2' $(ANTENNA_OUT)/bad.txt
	@echo "antenna-strict-bad: failed as expected"

include tools/measure.mk

MEASURE_OUT := build/measure
MEASURE_MODES ?= func shift capture
MEASURE_CORNERS ?= slow fast
COLUMN_LAYOUT ?= build/signoff/bpr_acc_col/layout/final.v
COLUMN_PARASITICS ?= build/signoff/bpr_acc_col/parasitics
COLUMNS := u_acc_col0 u_acc_col1 u_acc_col2 u_acc_col3
# each level's constraints and the column's cell name, which names its Liberty views
TOP_CONSTRAINTS ?= constraints/bpr_top
COLUMN_CONSTRAINTS ?= constraints/bpr_acc_col
COLUMN_CELL ?= bpr_acc_col

# the specification's clock limits: domain, port and insertion delay (ns) of each domain, then skew and SRAM lead (ns)
CLOCK_DOMAINS := sclk sclk 3.0 cclk cclk 2.7
CLOCK_LIMITS := MEASURE_SKEW_LIMIT=0.6 MEASURE_LEAD_LIMIT=0.3

# sign-off's corner names for cells and parasitics, and the SRAM's own
corner_cells = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)
corner_sram = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m55C)
corner_liberty = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(call corner_cells,$(1)).lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(call corner_sram,$(1)).lib

# mode, corner, top, netlists, parasitics, constraints, report, further libraries: the settings of one timer session
measure_settings = MEASURE_MODE=$(1) MEASURE_CORNER=$(2) MEASURE_TOP=$(3) MEASURE_LIBERTY="$(call corner_liberty,$(2)) $(8)" \
  MEASURE_NETLISTS="$(4)" MEASURE_PARASITICS="$(5)" MEASURE_SDC="$(6)" MEASURE_REPORT=$(7)

flat_netlists = $(TOP_LAYOUT) $(COLUMN_LAYOUT)
flat_parasitics = - $(TOP_PARASITICS)/$(call corner_cells,$(1)).spef \
  $(foreach column,$(COLUMNS),$(column) $(COLUMN_PARASITICS)/$(call corner_cells,$(1)).spef)
flat_settings = $(call measure_settings,$(1),$(2),bpr_top,$(flat_netlists),$(call flat_parasitics,$(2)),$(TOP_CONSTRAINTS)/$(1).sdc,$(3))

define newline


endef

.PHONY: clock-report clock-report-column clock-report-bad flat-timing flat-timing-views flat-timing-bad

# the ADC capture leaf's pins and its bounds at each corner, set by a build whose capture has a floor
CAPTURE_PINS ?=
CAPTURE_CEILING ?=
capture_settings = $(if $(CAPTURE_PINS), MEASURE_CAPTURE_PINS="$(CAPTURE_PINS)" MEASURE_CAPTURE_FLOOR=$(CAPTURE_FLOOR_$(1)) \
  MEASURE_CAPTURE_CEILING=$(CAPTURE_CEILING))

# insertion delay, skew and SRAM lead per domain, mode and corner; every session runs, then any failure fails the target
clock_settings = $(call flat_settings,$(1),$(2),$(3)) MEASURE_DOMAINS="$(CLOCK_DOMAINS)" $(CLOCK_LIMITS)$(call capture_settings,$(2))
clock-report:
	mkdir -p $(MEASURE_OUT)/clock
	rm -f $(MEASURE_OUT)/clock/failed
	@$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),\
	  $(call timer_run,$(call clock_settings,$(mode),$(corner),$(MEASURE_OUT)/clock/$(mode)_$(corner).rpt),scripts/clock_report.tcl,\
	  $(MEASURE_OUT)/clock/$(mode)_$(corner).rpt,$(MEASURE_OUT)/clock/$(mode)_$(corner).log) || touch $(MEASURE_OUT)/clock/failed$(newline)))
	@echo "clock-report: one line a domain, mode and corner"
	@grep -h -E '^(PASS|FAIL)' $(MEASURE_OUT)/clock/*.rpt
	test ! -e $(MEASURE_OUT)/clock/failed

# the column alone, its own sclk at its clk port, with its own constraints
column_clock_settings = $(call measure_settings,$(1),$(2),$(COLUMN_CELL),$(COLUMN_LAYOUT),- $(COLUMN_PARASITICS)/$(call corner_cells,$(2)).spef,\
  $(COLUMN_CONSTRAINTS)/$(1).sdc,$(3)) MEASURE_DOMAINS="sclk clk 3.0" $(CLOCK_LIMITS)
clock-report-column:
	mkdir -p $(MEASURE_OUT)/clock_column
	rm -f $(MEASURE_OUT)/clock_column/failed
	@$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),\
	  $(call timer_run,$(call column_clock_settings,$(mode),$(corner),$(MEASURE_OUT)/clock_column/$(mode)_$(corner).rpt),scripts/clock_report.tcl,\
	  $(MEASURE_OUT)/clock_column/$(mode)_$(corner).rpt,$(MEASURE_OUT)/clock_column/$(mode)_$(corner).log) || touch $(MEASURE_OUT)/clock_column/failed$(newline)))
	test ! -e $(MEASURE_OUT)/clock_column/failed

# one sink of the case's block is clocked through eight delay cells: the report must fail on it and name both limits,
# must fail again when a parasitics file is missing, and once more on a walk that misses a sink
CLOCK_BAD := tests/cases/clock_bad
CLOCK_BAD_OUT := $(MEASURE_OUT)/clock_bad
clock_bad_settings = $(call measure_settings,func,slow,clock_bad,$(CLOCK_BAD)/clock_bad.v,- $(CLOCK_BAD)/clock_bad_top.spef u_block $(1),\
  $(CLOCK_BAD)/clock_bad.sdc,$(2)) MEASURE_DOMAINS="sclk clk 3.0" $(CLOCK_LIMITS)
# a sink behind a tri-state buffer: the walk stops short of it, and the count of the port's clock pins must say so
# before any parasitics are read
SHORT_WALK := tests/cases/clock_short_walk
short_walk_settings = $(call measure_settings,func,slow,clock_tristate,$(SHORT_WALK)/clock_tristate.v,\
  - $(CLOCK_BAD)/clock_bad_top.spef,$(CLOCK_BAD)/clock_bad.sdc,$(1)) MEASURE_DOMAINS="sclk clk 3.0" $(CLOCK_LIMITS)
clock-report-bad:
	mkdir -p $(CLOCK_BAD_OUT)
	@if $(call timer_run,$(call clock_bad_settings,$(CLOCK_BAD)/clock_bad_block.spef,$(CLOCK_BAD_OUT)/delayed.rpt),scripts/clock_report.tcl,\
	    $(CLOCK_BAD_OUT)/delayed.rpt,$(CLOCK_BAD_OUT)/delayed.log); then \
	  echo "clock-report-bad: the delayed sink passed"; exit 1; \
	fi
	grep '^FAIL clock sclk func slow: insertion .* over 3.0 ns, skew .* over 0.6 ns' $(CLOCK_BAD_OUT)/delayed.rpt
	@if $(call timer_run,$(call clock_bad_settings,$(CLOCK_BAD)/absent.spef,$(CLOCK_BAD_OUT)/missing.rpt),scripts/clock_report.tcl,\
	    $(CLOCK_BAD_OUT)/missing.rpt,$(CLOCK_BAD_OUT)/missing.log); then \
	  echo "clock-report-bad: a missing input passed"; exit 1; \
	fi
	grep '^FAIL clock report func slow: missing input $(CLOCK_BAD)/absent.spef' $(CLOCK_BAD_OUT)/missing.rpt
	@if $(call timer_run,$(call short_walk_settings,$(CLOCK_BAD_OUT)/short_walk.rpt),scripts/clock_report.tcl,\
	    $(CLOCK_BAD_OUT)/short_walk.rpt,$(CLOCK_BAD_OUT)/short_walk.log); then \
	  echo "clock-report-bad: a walk that misses a sink passed"; exit 1; \
	fi
	grep '^FAIL clock report func slow: the sclk walk reaches 1 sinks and misses 1 of the 2 register and macro clock pins that clk reaches, first sample/CLK$$' \
	  $(CLOCK_BAD_OUT)/short_walk.rpt
	@echo "clock-report-bad: all three inputs failed as expected"

# A falling-edge capture flop one inverter off the root of the case's clock, against the grade's floor at fast: the
# capture leaf must fail and name the floor while its domain passes, and a pattern that matches no sink must fail.
CAPTURE_BAD := tests/cases/clock_capture_early
CAPTURE_BAD_OUT := $(MEASURE_OUT)/clock_capture_bad
capture_bad_settings = $(call measure_settings,func,fast,clock_capture,$(CAPTURE_BAD)/clock_capture.v,- $(CAPTURE_BAD)/clock_capture.spef,\
  $(CAPTURE_BAD)/clock_capture.sdc,$(2)) MEASURE_DOMAINS="sclk clk 3.0" $(CLOCK_LIMITS) MEASURE_CAPTURE_PINS="$(1)" \
  MEASURE_CAPTURE_FLOOR=$(S150_CAPTURE_FLOOR_fast) MEASURE_CAPTURE_CEILING=$(S150_CAPTURE_CEILING)
.PHONY: clock-report-capture-bad
clock-report-capture-bad:
	mkdir -p $(CAPTURE_BAD_OUT)
	@if $(call timer_run,$(call capture_bad_settings,capture_*/CLK,$(CAPTURE_BAD_OUT)/early.rpt),scripts/clock_report.tcl,\
	    $(CAPTURE_BAD_OUT)/early.rpt,$(CAPTURE_BAD_OUT)/early.log); then \
	  echo "clock-report-capture-bad: the early capture leaf passed"; exit 1; \
	fi
	grep '^PASS clock sclk func fast$$' $(CAPTURE_BAD_OUT)/early.rpt
	grep '^FAIL clock capture leaf func fast: .* earliest insertion [0-9.]* ns under the floor $(S150_CAPTURE_FLOOR_fast) ns$$' \
	  $(CAPTURE_BAD_OUT)/early.rpt
	@if $(call timer_run,$(call capture_bad_settings,no_such_flop/CLK,$(CAPTURE_BAD_OUT)/unmatched.rpt),scripts/clock_report.tcl,\
	    $(CAPTURE_BAD_OUT)/unmatched.rpt,$(CAPTURE_BAD_OUT)/unmatched.log); then \
	  echo "clock-report-capture-bad: a pattern that matches no sink passed"; exit 1; \
	fi
	grep '^FAIL clock capture leaf func fast: no sink matches no_such_flop/CLK$$' $(CAPTURE_BAD_OUT)/unmatched.rpt
	@echo "clock-report-capture-bad: both cases failed as expected"

# worst setup and hold slack per clock and the worst paths across the column boundary, per mode and corner,
# beside the top's own sign-off figures; negative slack fails the target once every session has run
flat_timing_settings = $(call flat_settings,$(1),$(2),$(3)) MEASURE_BLOCKS="$(COLUMNS)" MEASURE_PATHS=$(4) \
  MEASURE_REFERENCE=$(TOP_SIGNOFF_REPORT)
flat-timing:
	mkdir -p $(MEASURE_OUT)/flat
	rm -f $(MEASURE_OUT)/flat/failed
	@$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),\
	  $(call timer_run,$(call flat_timing_settings,$(mode),$(corner),$(MEASURE_OUT)/flat/$(mode)_$(corner).rpt,$(MEASURE_OUT)/flat/$(mode)_$(corner).paths),\
	  scripts/flat_timing.tcl,$(MEASURE_OUT)/flat/$(mode)_$(corner).rpt,$(MEASURE_OUT)/flat/$(mode)_$(corner).log) || touch $(MEASURE_OUT)/flat/failed$(newline)))
	@echo "flat-timing: one line a mode and corner"
	@grep -h -E '^(PASS|FAIL) flat' $(MEASURE_OUT)/flat/*.rpt
	test ! -e $(MEASURE_OUT)/flat/failed

# the top with each column by its Liberty view, as the top's sign-off times it, for the comparison with flat timing
COLUMN_VIEWS_DIR ?= build/bpr_acc_col
views_settings = $(call measure_settings,$(1),$(2),bpr_top,$(TOP_LAYOUT),- $(TOP_PARASITICS)/$(call corner_cells,$(2)).spef,\
  $(TOP_CONSTRAINTS)/$(1).sdc,$(3),$(COLUMN_VIEWS_DIR)/$(COLUMN_CELL)_$(2).lib) MEASURE_BLOCKS="$(COLUMNS)" MEASURE_PATHS=$(4) \
  MEASURE_REFERENCE=$(TOP_SIGNOFF_REPORT)
flat-timing-views:
	mkdir -p $(MEASURE_OUT)/views
	rm -f $(MEASURE_OUT)/views/failed
	@$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),\
	  $(call timer_run,$(call views_settings,$(mode),$(corner),$(MEASURE_OUT)/views/$(mode)_$(corner).rpt,$(MEASURE_OUT)/views/$(mode)_$(corner).paths),\
	  scripts/flat_timing.tcl,$(MEASURE_OUT)/views/$(mode)_$(corner).rpt,$(MEASURE_OUT)/views/$(mode)_$(corner).log) || touch $(MEASURE_OUT)/views/failed$(newline)))
	@grep -h -E '^(PASS|FAIL) flat' $(MEASURE_OUT)/views/*.rpt
	test ! -e $(MEASURE_OUT)/views/failed

# the same case, timed flat with its block's parasitics under u_block: the delayed capture clock misses hold on
# the path into the block
flat-timing-bad:
	mkdir -p $(CLOCK_BAD_OUT)
	@if $(call timer_run,$(call measure_settings,func,slow,clock_bad,$(CLOCK_BAD)/clock_bad.v,- $(CLOCK_BAD)/clock_bad_top.spef u_block $(CLOCK_BAD)/clock_bad_block.spef,\
	    $(CLOCK_BAD)/clock_bad.sdc,$(CLOCK_BAD_OUT)/flat.rpt) MEASURE_BLOCKS=u_block MEASURE_PATHS=$(CLOCK_BAD_OUT)/flat.paths,\
	    scripts/flat_timing.tcl,$(CLOCK_BAD_OUT)/flat.rpt,$(CLOCK_BAD_OUT)/flat.log); then \
	  echo "flat-timing-bad: the hold miss passed"; exit 1; \
	fi
	grep -E '^  into +hold +-[0-9.]+  launch/Q -> u_block/capture/D  FAIL' $(CLOCK_BAD_OUT)/flat.rpt
	grep '^FAIL flat timing func slow: negative slack' $(CLOCK_BAD_OUT)/flat.rpt
	@echo "flat-timing-bad: failed as expected"

# each clock mux's select against the clock edges at its inputs and each clock gate's enable against its clock, at
# slow and fast: in func, shift and capture the select is held; the switches between shift and capture move it.
# The muxes and gates are found from the clock ports; every session runs, then any failure fails the target.
SELECT_OUT := build/select_timing
SELECT_CONTEXTS := func shift capture switch
SELECT_CORNERS ?= slow fast
SELECT_NETLIST ?= $(TOP_LAYOUT)
SELECT_PARASITICS ?= $(TOP_PARASITICS)
# the test protocol (specification, Clocks, modes and resets): scan_en moves 0 to 16 ns after tclk rises and stays low
# for four tclk cycles in a capture, which gives two pulses
SELECT_PROTOCOL := SELECT_TEST_CLOCK=tclk SELECT_FUNCTIONAL_CLOCKS="sclk cclk" SELECT_CAPTURE_TCLK_CYCLES=4 SELECT_CAPTURE_PULSES=2 \
  SELECT_SCAN_ENABLE=scan_en SELECT_SCAN_ENABLE_DELAY="0 16"
select_sdc = $(TOP_CONSTRAINTS)/$(if $(filter switch,$(1)),shift,$(1)).sdc
# context, corner, report, netlist, parasitics folder: one timer session
select_settings = $(call measure_settings,$(1),$(2),bpr_top,$(4),- $(5)/$(call corner_cells,$(2)).spef,$(call select_sdc,$(1)),$(3),\
  $(COLUMN_VIEWS_DIR)/$(COLUMN_CELL)_$(2).lib) SELECT_CONTEXT=$(1) $(SELECT_PROTOCOL)
# folder, netlist, parasitics folder: every context at every corner
define select_sessions
	mkdir -p $(1)
	rm -f $(1)/failed $(1)/*.rpt
	$(foreach context,$(SELECT_CONTEXTS),$(foreach corner,$(SELECT_CORNERS),\
	  @$(call timer_run,$(call select_settings,$(context),$(corner),$(1)/$(context)_$(corner).rpt,$(2),$(3)),scripts/select_timing.tcl,\
	  $(1)/$(context)_$(corner).rpt,$(1)/$(context)_$(corner).log) || touch $(1)/failed$(newline)))
endef

.PHONY: select-timing select-timing-bad
select-timing:
	$(call select_sessions,$(SELECT_OUT),$(SELECT_NETLIST),$(SELECT_PARASITICS))
	@echo "select-timing: one line a context and corner"
	@grep -h -E '^(PASS|FAIL) select' $(SELECT_OUT)/*.rpt
	test ! -e $(SELECT_OUT)/failed

# the fault of run r16 planted in a copy of the netlist and its parasitics: a delay cell on the cclk mux's tclk input.
# The switch must fail at both corners and name the mux; the modes, whose selects are held, still pass.
# A second copy feeds the cclk mux from the clock before its gate, which leaves that gate out of the report: it must fail.
SELECT_BAD_OUT := $(SELECT_OUT)/bad
SELECT_BYPASS_OUT := $(SELECT_OUT)/bypass
select_fault = python3 scripts/select_fault.py --instance u_occ_cclk.u_mux.u_cell --netlist $(SELECT_NETLIST) --netlist-out $(1)/final.v \
  $(foreach corner,$(SELECT_CORNERS),--spef $(SELECT_PARASITICS)/$(call corner_cells,$(corner)).spef \
  --spef-out $(1)/parasitics/$(call corner_cells,$(corner)).spef) $(2)
select-timing-bad:
	rm -rf $(SELECT_BAD_OUT) $(SELECT_BYPASS_OUT)
	mkdir -p $(SELECT_BAD_OUT)/parasitics $(SELECT_BYPASS_OUT)/parasitics
	$(call select_fault,$(SELECT_BAD_OUT),--pin A1 delay --cell sg13g2_dlygate4sd3_1 --cell-input A --cell-output X)
	$(call select_sessions,$(SELECT_BAD_OUT),$(SELECT_BAD_OUT)/final.v,$(SELECT_BAD_OUT)/parasitics)
	@grep -h -E '^(PASS|FAIL) select' $(SELECT_BAD_OUT)/*.rpt
	test -e $(SELECT_BAD_OUT)/failed || { echo "select-timing-bad: the delayed tclk input passed"; exit 1; }
	@$(foreach corner,$(SELECT_CORNERS),grep -E '^  u_occ_cclk.u_mux.u_cell +select (rise|fall) .* after A1 falls .*FAIL' \
	  $(SELECT_BAD_OUT)/switch_$(corner).rpt || { echo "select-timing-bad: $(corner) does not fail at the cclk mux"; exit 1; }$(newline))
	grep '^FAIL select timing switch .* at u_occ_cclk.u_mux.u_cell$$' $(SELECT_BAD_OUT)/switch_*.rpt
	$(call select_fault,$(SELECT_BYPASS_OUT),--pin A0 rewire --to u_occ_cclk.u_gate.u_cell/CLK)
	@if $(call timer_run,$(call select_settings,func,slow,$(SELECT_BYPASS_OUT)/func_slow.rpt,$(SELECT_BYPASS_OUT)/final.v,\
	    $(SELECT_BYPASS_OUT)/parasitics),scripts/select_timing.tcl,$(SELECT_BYPASS_OUT)/func_slow.rpt,$(SELECT_BYPASS_OUT)/func_slow.log); then \
	  echo "select-timing-bad: the bypassed gate passed"; exit 1; \
	fi
	grep '^FAIL select timing func slow: clock gate u_occ_cclk.u_gate.u_cell feeds 0 clock muxes of cclk' $(SELECT_BYPASS_OUT)/func_slow.rpt
	@echo "select-timing-bad: the delayed tclk input failed at the cclk mux, and the bypassed gate failed, as expected"

# results pages and the generated tables of the integration notes; each names the run and the commit of the flow that
# made the layout, so set both for a new build
RESULTS_RUN ?= r15
RESULTS_LAYOUT_COMMIT ?= c513f53
RESULTS_BAD_OUT := build/results_bad

.PHONY: controller-results controller-results-bad integration-tables integration-tables-bad

# the controller results page from the logs of occ-final, both corners; a missing or unread log fails it and leaves the
# page as it was
controller-results:
	python3 scripts/controller_results.py --logs $(OCC_FINAL_OUT) --corners $(OCC_CORNERS) --run $(RESULTS_RUN) \
	  --layout-commit $(RESULTS_LAYOUT_COMMIT) --out doc/controller_results.rst

# the grade's page, from the logs of its own checks at its own sclk period
S150_RESULTS_RUN ?= r31
S150_RESULTS_LAYOUT_COMMIT ?= 1a51800
.PHONY: s150-controller-results
s150-controller-results:
	python3 scripts/controller_results.py --logs $(S150_CHECKS_OUT)/netlist/occ_final --corners $(OCC_CORNERS) \
	  --run $(S150_RESULTS_RUN) --layout-commit $(S150_RESULTS_LAYOUT_COMMIT) --sclk-period-ns 6.666 \
	  --title "Clock controller results, speed grade S150" --out doc/controller_results_s150.rst

# each log set must fail the page and write nothing: a slow log cut short after its fifth window, as by a time-out,
# a set with no fast corner, and logs of release 1.1's period given as the grade's
CONTROLLER_BAD := tests/cases/controller_results_bad
# case, expected line
define expect_results_fail
	rm -f $(RESULTS_BAD_OUT)/$(1).rst
	@if python3 scripts/controller_results.py --logs $(CONTROLLER_BAD)/$(1) --corners $(OCC_CORNERS) --run bad --layout-commit bad \
	    --out $(RESULTS_BAD_OUT)/$(1).rst 2> $(RESULTS_BAD_OUT)/$(1).log; then \
	  echo "controller-results-bad: $(1) passed"; exit 1; \
	fi
	grep '^FAIL controller results: $(2)' $(RESULTS_BAD_OUT)/$(1).log
	test ! -e $(RESULTS_BAD_OUT)/$(1).rst
endef
controller-results-bad:
	mkdir -p $(RESULTS_BAD_OUT)
	$(call expect_results_fail,cut_log,$(CONTROLLER_BAD)/cut_log/slow/sim_0_0_16.log: no OCC PASS or OCC FAIL line)
	$(call expect_results_fail,one_corner,$(CONTROLLER_BAD)/one_corner: no logs of the fast corner)
	rm -f $(RESULTS_BAD_OUT)/grade_period.rst
	@if python3 scripts/controller_results.py --logs $(CONTROLLER_BAD)/one_corner --corners slow --run bad --layout-commit bad \
	    --sclk-period-ns 6.666 --out $(RESULTS_BAD_OUT)/grade_period.rst 2> $(RESULTS_BAD_OUT)/grade_period.log; then \
	  echo "controller-results-bad: logs at 7.5 ns passed as the grade's"; exit 1; \
	fi
	grep '^FAIL controller results: .*: no periods line, so its sclk period is 7.5 ns, not 6.666 ns' $(RESULTS_BAD_OUT)/grade_period.log
	test ! -e $(RESULTS_BAD_OUT)/grade_period.rst
	@echo "controller-results-bad: all three log sets failed as expected"

# pins and supplies from the routed DEF, insertion delays from the clock report, port budgets, slacks and mean register
# arrivals from the top's sign-off timing; every table is read before any is written
INTEGRATION_TABLES := doc/integration
TOP_TIMING ?= $(TOP_SIGNOFF)/timing
integration-tables:
	python3 scripts/integration_tables.py --def $(TOP_BUILD)/final.def --clock-report $(MEASURE_OUT)/clock --timing $(TOP_TIMING) \
	  --run $(RESULTS_RUN) --layout-commit $(RESULTS_LAYOUT_COMMIT) --out $(INTEGRATION_TABLES)

# a clock report with the cclk row of one session missing must fail the tables and write nothing
INTEGRATION_BAD := tests/cases/integration_tables_bad
integration-tables-bad:
	rm -rf $(RESULTS_BAD_OUT)/integration
	mkdir -p $(RESULTS_BAD_OUT)
	@if python3 scripts/integration_tables.py --def $(INTEGRATION_BAD)/pins.def --clock-report $(INTEGRATION_BAD)/clock \
	    --timing $(INTEGRATION_BAD)/timing --run bad --layout-commit bad --out $(RESULTS_BAD_OUT)/integration \
	    2> $(RESULTS_BAD_OUT)/integration_tables.log; then \
	  echo "integration-tables-bad: the missing row passed"; exit 1; \
	fi
	grep '^FAIL integration tables: $(INTEGRATION_BAD)/clock/func_fast.rpt: rows of \[.sclk.\], sclk and cclk expected' \
	  $(RESULTS_BAD_OUT)/integration_tables.log
	test ! -e $(RESULTS_BAD_OUT)/integration
	@echo "integration-tables-bad: failed as expected"

# read-back of the hand-off views, each once in the tool that uses it: LEF and Liberty with the netlist in the timer,
# each mode's constraints against the netlist, the GDS in KLayout, the abstract against the floorplan, the manifest;
# every check runs, then any failure fails the target
HANDOFF_CHECK_OUT := build/handoff_check
comma := ,
KIT_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
KIT_LAYERS := $(PLATFORM_DIR)/sg13g2.lyp
handoff_cells = $(word 2,$(subst :, ,$(filter $(1):%,slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C)))
handoff_sram = $(word 2,$(subst :, ,$(filter $(1):%,slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m55C)))
kit_liberty = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(call handoff_cells,$(1)).lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(call handoff_sram,$(1)).lib

# level, folder: the views that the level's own netlist links with (the columns' at the top)
inner_lefs = $(KIT_LEF) $(if $(filter bpr_top,$(1)),$(2)/bpr_acc_col.lef)
inner_liberty = $(call kit_liberty,$(3)) $(if $(filter bpr_top,$(1)),$(2)/bpr_acc_col_$(3).lib)

# level, corner, folder, report, more settings: the level's LEF and Liberty linked by a stand-in of the level above
link_settings = CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_NETLIST=$(3)/$(1).v CHECK_REPORT=$(strip $(4)) \
  CHECK_LEFS="$(call inner_lefs,$(1),$(3)) $(3)/$(1).lef" CHECK_LIBERTY="$(call inner_liberty,$(1),$(3),$(2)) $(3)/$(1)_$(2).lib" $(5)

# the ADC inputs count from the sclk pin in func and capture (integration notes, Clocks); tclk is held there, so the
# test_dom flop and the first stage of its synchronizers are timed in shift alone
sdc_pin_timed = $(if $(filter bpr_top:func bpr_top:capture,$(1):$(2)),adc_data* adc_rev)
sdc_untimed = $(if $(filter bpr_top:func bpr_top:capture,$(1):$(2)),u_occ_*.dom_q*/D u_occ_*.u_dom_sync.stage1*/D)

# level, mode, folder, constraints, report: one mode's constraints against the level's netlist at slow
sdc_settings = CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_SDC=$(strip $(4)) CHECK_REPORT=$(strip $(5)) CHECK_NETLIST=$(3)/$(1).v \
  CHECK_SPEF=$(3)/$(1)_slow.spef CHECK_LEFS="$(call inner_lefs,$(1),$(3))" CHECK_LIBERTY="$(call inner_liberty,$(1),$(3),slow)" \
  CHECK_PIN_TIMED="$(call sdc_pin_timed,$(1),$(2))" CHECK_UNTIMED="$(call sdc_untimed,$(1),$(2))"

gds_holds = --holds RM_IHPSG13_1P_256x64_c2_bm_bist=$(if $(filter bpr_top,$(1)),10 --holds bpr_acc_col=4,2)

# command, log: one check, whose failure is recorded and does not stop the others
handoff_run = ( $(1) > $(strip $(2)) 2>&1; status=$$?; grep -h -E '^(PASS|FAIL)' $(2) || tail -5 $(2); \
  [ $$status -eq 0 ] || { echo "failed: $(2)"; touch $(HANDOFF_CHECK_OUT)/failed; } )

.PHONY: handoff-check handoff-check-bad
handoff-check:
	rm -rf $(HANDOFF_CHECK_OUT)
	mkdir -p $(HANDOFF_CHECK_OUT)
	@$(call handoff_run,python3 scripts/handoff_manifest.py verify $(HANDOFF),$(HANDOFF_CHECK_OUT)/manifest.log)
	@$(foreach level,$(LEVELS),\
	  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run,env $(call link_settings,$(level),$(corner),$(HANDOFF),\
	    $(HANDOFF_CHECK_OUT)/link_$(level)_$(corner).rpt) $(TIMER) scripts/handoff_link_check.tcl,$(HANDOFF_CHECK_OUT)/link_$(level)_$(corner).log)$(newline))\
	  $(foreach mode,$(HANDOFF_MODES),$(call handoff_run,env $(call sdc_settings,$(level),$(mode),$(HANDOFF),$(HANDOFF)/$(level)_$(mode).sdc,\
	    $(HANDOFF_CHECK_OUT)/sdc_$(level)_$(mode).rpt) $(TIMER) scripts/handoff_sdc_check.tcl,$(HANDOFF_CHECK_OUT)/sdc_$(level)_$(mode).log)$(newline))\
	  $(call handoff_run,python3 scripts/check_abstract.py --level $(level) --lef $(HANDOFF)/$(level).lef,$(HANDOFF_CHECK_OUT)/abstract_$(level).log)$(newline)\
	  $(call handoff_run,$(PYTHON_EXE) scripts/check_gds.py --level $(level) --gds $(HANDOFF)/$(level).gds --layers $(KIT_LAYERS) \
	    --lef $(HANDOFF)/$(level).lef $(call gds_holds,$(level)),$(HANDOFF_CHECK_OUT)/gds_$(level).log)$(newline))
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_run,env $(call link_settings,bpr_acc_col,$(corner),$(HANDOFF),\
	  $(HANDOFF_CHECK_OUT)/link_bpr_acc_col_in_top_$(corner).rpt,CHECK_USER_NETLIST=$(HANDOFF)/bpr_top.v CHECK_USER_TOP=bpr_top) \
	  $(TIMER) scripts/handoff_link_check.tcl,$(HANDOFF_CHECK_OUT)/link_bpr_acc_col_in_top_$(corner).log)$(newline))
	test ! -e $(HANDOFF_CHECK_OUT)/failed
	@echo "handoff-check: every view read back"

# each check once on a copy of a good column view with one planted fault: it must fail, and for that reason
HANDOFF_BAD := $(HANDOFF_CHECK_OUT)/bad
# case, command, expected line: the command must fail and print the line
define expect_check_fail
	if $(2) > $(HANDOFF_BAD)/$(1).log 2>&1; then cat $(HANDOFF_BAD)/$(1).log; echo "handoff-check-bad: $(1) passed"; exit 1; fi
	grep -F -- '$(strip $(3))' $(HANDOFF_BAD)/$(1).log || { tail -20 $(HANDOFF_BAD)/$(1).log; echo "handoff-check-bad: $(1) failed for another reason"; exit 1; }
endef
bad_sdc = env $(call sdc_settings,bpr_acc_col,$(2),$(HANDOFF),$(HANDOFF_BAD)/$(1)/bpr_acc_col_$(2).sdc,$(HANDOFF_BAD)/$(1).rpt) \
  $(TIMER) scripts/handoff_sdc_check.tcl
handoff-check-bad:
	$(PYTHON_EXE) scripts/handoff_bad_cases.py --handoff $(HANDOFF) --out $(HANDOFF_BAD)
	$(call expect_check_fail,sdc_missing_port,$(call bad_sdc,sdc_missing_port,func),FAIL sdc bpr_acc_col func: matches nothing: get_ports no_such_port)
	$(call expect_check_fail,sdc_ideal_tree,$(call bad_sdc,sdc_ideal_tree,shift),FAIL sdc bpr_acc_col shift: input delay of rd_en has no reference pin)
	$(call expect_check_fail,sdc_open_output,$(call bad_sdc,sdc_open_output,func),FAIL sdc bpr_acc_col func: unconstrained endpoint sum_valid)
	$(call expect_check_fail,lib_missing_pin,env $(call link_settings,bpr_acc_col,slow,$(HANDOFF),$(HANDOFF_BAD)/lib_missing_pin.rpt,\
	  CHECK_LIBERTY="$(call kit_liberty,slow) $(HANDOFF_BAD)/lib_missing_pin/bpr_acc_col_slow.lib") $(TIMER) scripts/handoff_link_check.tcl,\
	  FAIL link bpr_acc_col slow: Liberty has no pin rd_en)
	$(call expect_check_fail,lib_missing_file,env $(call link_settings,bpr_acc_col,slow,$(HANDOFF),$(HANDOFF_BAD)/lib_missing_file.rpt,\
	  CHECK_LIBERTY="$(call kit_liberty,slow) $(HANDOFF_BAD)/absent.lib") $(TIMER) scripts/handoff_link_check.tcl,\
	  FAIL link bpr_acc_col slow: missing input $(HANDOFF_BAD)/absent.lib)
	$(call expect_check_fail,lef_wrong_side,python3 scripts/check_abstract.py --level bpr_acc_col --lef $(HANDOFF_BAD)/lef_wrong_side/bpr_acc_col.lef,\
	  FAIL abstract bpr_acc_col: pin acc_first: on the west edge$(comma) expected east)
	$(call expect_check_fail,lef_supply_metal5,python3 scripts/check_abstract.py --level bpr_acc_col --lef $(HANDOFF_BAD)/lef_supply_metal5/bpr_acc_col.lef,\
	  FAIL abstract bpr_acc_col: supply pin VDD: shape on Metal5$(comma) expected TopMetal1)
	$(call expect_check_fail,lef_open_metal3,python3 scripts/check_abstract.py --level bpr_acc_col --lef $(HANDOFF_BAD)/lef_open_metal3/bpr_acc_col.lef,\
	  FAIL abstract bpr_acc_col: obstruction: Metal3 does not cover the block)
	$(call expect_check_fail,gds_renamed_top,$(PYTHON_EXE) scripts/check_gds.py --level bpr_acc_col --gds $(HANDOFF_BAD)/gds_renamed_top/bpr_acc_col.gds \
	  --layers $(KIT_LAYERS) --lef $(HANDOFF)/bpr_acc_col.lef $(call gds_holds,bpr_acc_col),FAIL gds bpr_acc_col: top cells bpr_acc_col_renamed$(comma) expected bpr_acc_col alone)
	python3 scripts/handoff_manifest.py write $(HANDOFF_BAD)/manifest_changed
	echo "// changed after the manifest" >> $(HANDOFF_BAD)/manifest_changed/bpr_acc_col.v
	$(call expect_check_fail,manifest_changed,python3 scripts/handoff_manifest.py verify $(HANDOFF_BAD)/manifest_changed,\
	  FAIL manifest: bpr_acc_col.v: )
	@echo "handoff-check-bad: all ten planted faults failed as expected"

# the hand-off Liberty of each level against the level's own sign-off timing on the worst path of each port group and
# data edge, setup, hold and clock-to-output late and early at slow and fast, in each mode that the Liberty holds for;
# the sign-off folders come from 'signoff run ... --only slack --out FOLDER' or a whole run, by default the one that
# the views were timed on. A Liberty more than 5 ps better than sign-off anywhere fails.
SIGNOFF_SLACK_TOP ?= $(HANDOFF_SIGNOFF_TOP)
SIGNOFF_SLACK_COLUMN ?= $(HANDOFF_SIGNOFF_COLUMN)
LIBERTY_COMPARE_OUT := build/liberty_vs_signoff
# the top's model is written in func, whose port paths capture shares; shift runs the top's trees on tclk, which has
# no arc. The column's clk carries sclk or tclk, and its model keeps the scan paths.
LIBERTY_TOP_MODES = func capture
LIBERTY_COLUMN_MODES = func capture shift
liberty_compare = python3 scripts/liberty_vs_signoff.py --level $(1) --signoff $(2) --liberty '$(3)/$(1)_{corner}.lib' \
  $(foreach mode,$(4),--mode $(mode)) --out $(5)
.PHONY: liberty-vs-signoff liberty-vs-signoff-bad
liberty-vs-signoff:
	rm -rf $(LIBERTY_COMPARE_OUT)
	mkdir -p $(LIBERTY_COMPARE_OUT)
	$(call liberty_compare,bpr_top,$(SIGNOFF_SLACK_TOP),$(HANDOFF),$(LIBERTY_TOP_MODES),$(LIBERTY_COMPARE_OUT)/bpr_top) > $(LIBERTY_COMPARE_OUT)/bpr_top.md; \
	  top=$$?; cat $(LIBERTY_COMPARE_OUT)/bpr_top.md; \
	  $(call liberty_compare,bpr_acc_col,$(SIGNOFF_SLACK_COLUMN),$(HANDOFF),$(LIBERTY_COLUMN_MODES),$(LIBERTY_COMPARE_OUT)/bpr_acc_col) > $(LIBERTY_COMPARE_OUT)/bpr_acc_col.md; \
	  column=$$?; cat $(LIBERTY_COMPARE_OUT)/bpr_acc_col.md; [ $$top -eq 0 ] && [ $$column -eq 0 ]

# a copy of the column's views whose fast hold requirement at rd_en is 0.05 ns smaller must fail the comparison,
# and for that arc
LIBERTY_BAD := $(LIBERTY_COMPARE_OUT)_bad
liberty-vs-signoff-bad:
	rm -rf $(LIBERTY_BAD)
	$(PYTHON_EXE) scripts/handoff_bad_cases.py --handoff $(HANDOFF) --out $(LIBERTY_BAD)/cases
	@if $(call liberty_compare,bpr_acc_col,$(SIGNOFF_SLACK_COLUMN),$(LIBERTY_BAD)/cases/lib_hold_lowered,func,$(LIBERTY_BAD)/paths) \
	    > $(LIBERTY_BAD)/compare.md 2>&1; then \
	  cat $(LIBERTY_BAD)/compare.md; echo "liberty-vs-signoff-bad: the lowered hold passed"; exit 1; \
	fi
	grep -F 'FAIL liberty bpr_acc_col func fast rd_en: hold at rd_en (hold_rising), data rise is ' $(LIBERTY_BAD)/compare.md
	@! grep -v -F 'FAIL liberty bpr_acc_col func fast rd_en: ' $(LIBERTY_BAD)/compare.md | grep '^FAIL' || \
	  { echo "liberty-vs-signoff-bad: failed for another reason too"; exit 1; }
	@echo "liberty-vs-signoff-bad: failed as expected"

# power of each grade's top by unit and by kind, from the sign-off power check of a build; POWER_BUILD names another
POWER_BUILD ?= build
POWER_OUT := build/power
.PHONY: power-breakdown power-breakdown-bad
power-breakdown:
	mkdir -p $(POWER_OUT)
	python3 scripts/power_breakdown.py $(POWER_BUILD) | tee $(POWER_OUT)/breakdown.txt

# release 1.1 in release 1.3's power window, five turns of acquisition (specification, Release 1.3, Power scenario): each
# released configuration with the window alone; the column runs first, since the top counts each column with it
POWER_WINDOW_OUT := build/power_window
POWER_PLAN := lp/gating_plan.tsv
.PHONY: power-window-release-1-1 power-load-rates
power-window-release-1-1:
	signoff run signoff/window/bpr_acc_col.toml --only power -j 3 --out $(POWER_WINDOW_OUT)/bpr_acc_col
	signoff run signoff/window/bpr_top_eco.toml --only power -j 3 --out $(POWER_WINDOW_OUT)/bpr_top-eco

# that window by unit and kind, the register groups' change rates, and the gating plan priced against them
power-load-rates:
	mkdir -p $(POWER_OUT)
	python3 scripts/power_breakdown.py --signoff $(POWER_WINDOW_OUT) --tops bpr_top-eco --load-rates --plan $(POWER_PLAN) \
	  | tee $(POWER_OUT)/window_release_1_1.txt

# rows that miss the reported total, an instance of no unit and a cut line must each fail, for its own reason; a plan
# whose load rate lies below a group's measured change rate must fail the load rates
POWER_BAD := tests/cases/power_breakdown_bad
# case, expected message
define expect_power_fail
	@if python3 scripts/power_breakdown.py $(POWER_BAD)/$(1) --tops bpr_top > $(POWER_OUT)/bad_$(1).txt; then \
	  cat $(POWER_OUT)/bad_$(1).txt; echo "power-breakdown-bad: $(1) passed"; exit 1; \
	fi
	grep -F 'FAIL power breakdown: $(2)' $(POWER_OUT)/bad_$(1).txt

endef
power-breakdown-bad:
	mkdir -p $(POWER_OUT)
	$(call expect_power_fail,sum_off,bpr_top: the units add up to 4.0000 mW$(comma) the report gives 5.0000 mW)
	$(call expect_power_fail,unknown_instance,bpr_top: instance u_mystery.state$$_DFF_PP0_ (sg13g2_dfrbpq_1) falls in no row)
	$(call expect_power_fail,cut_line,$(POWER_BAD)/cut_line/signoff/bpr_top/power/instances.tsv:3: unparsed line)
	@if python3 scripts/power_breakdown.py $(POWER_BAD)/load_above_plan --tops bpr_top --load-rates \
	    --plan $(POWER_BAD)/load_above_plan/plan.tsv > $(POWER_OUT)/bad_load_above_plan.txt; then \
	  cat $(POWER_OUT)/bad_load_above_plan.txt; echo "power-breakdown-bad: load_above_plan passed"; exit 1; \
	fi
	grep -F 'FAIL power breakdown: $(POWER_BAD)/load_above_plan/plan.tsv:3: u_fir.acc changes in 0.5000 of the cycles, above its planned load rate 0.2500' \
	  $(POWER_OUT)/bad_load_above_plan.txt
	@echo "power-breakdown-bad: all four cases failed as expected"
