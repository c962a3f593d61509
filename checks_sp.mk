# the project's own checks on release 1.4's spare base and release 1.4.1's metal-only change, as lp-checks runs them
# on release 1.3's top; included by the project's Makefile after checks_lp.mk
# The clock report leaves out the sinks behind spare gates closed by tie cells (MEASURE_CLOSED_GATES=1, a setting that
# release 1.3's checks do not give, so their reports are as before), with its bad case.
#
# The spare levels reuse release 1.3's column build and constraints. Release 1.3's check that every flop behind a
# gate is on a chain gives way to the spare scan check, which leaves a spare flop out only by its structure, and the
# floorplan check counts the spares in the starting utilization. The spare pin access check joins them.

SP_TOP_BUILD ?= build/$(SP_TOP)
SP_TOP_SIGNOFF ?= build/signoff/$(SP_TOP)
SP_CHECKS_OUT ?= build/sp_checks
# the RTL that the four-state check reads, and the stage that makes its source copy
SP_RTL_SOURCE ?= $(LP_SRC)/rtl
SP_SOURCE_STAGE ?= lp-src
# the placed build whose floorplan is checked (SP_FLOORPLAN, the level's own when empty): a metal-only change keeps
# its base's
SP_FLOORPLAN ?=
SP_FLOORPLAN_BUILD ?= $(LP_TOP_BUILD)
# the floorplan DEF of the placed database that the spares went into
SP_BASE_FLOORPLAN ?= build/$(LP_TOP)/floorplan.def
# checks that only a metal-only change has
SP_EXTRA_CHECKS ?=
SP_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

.PHONY: sp-checks sp-checks-run
sp-checks:
	$(MAKE) sp-checks-run LP_TOP_BUILD=$(SP_TOP_BUILD) LP_TOP_SIGNOFF=$(SP_TOP_SIGNOFF) LP_CHECKS_OUT=$(SP_CHECKS_OUT) MEASURE_CLOSED_GATES=1 \
	  LP_RTL_SOURCE=$(SP_RTL_SOURCE) SP_SOURCE_STAGE=$(SP_SOURCE_STAGE) \
	  SP_FLOORPLAN_BUILD=$(if $(SP_FLOORPLAN),$(SP_FLOORPLAN),$(SP_TOP_BUILD)) SP_EXTRA_CHECKS="$(SP_EXTRA_CHECKS)" \
	  SP_BASE_FLOORPLAN=$(SP_BASE_FLOORPLAN)

# the same checks on release 1.4.1's layout, its chain map with the new flop and the patched RTL
.PHONY: meco-checks
meco-checks:
	$(MAKE) sp-checks SP_TOP_BUILD=$(MECO_BUILD) SP_TOP_SIGNOFF=build/signoff/bpr_top_sp_meco SP_CHECKS_OUT=build/meco_checks \
	  SP_RTL_SOURCE=$(MECO_SRC)/rtl SP_SOURCE_STAGE=meco-src SP_FLOORPLAN=build/$(SP_TOP) \
	  SP_EXTRA_CHECKS="changed-paths changed-paths-bad"

sp-checks-run:
	status=0; \
	$(call lp_check,clock-report $(lp_top) $(lp_outputs)) \
	$(call lp_check,clock-report-typ $(lp_top) $(lp_outputs)) \
	$(call lp_check,clock-report-gate-bad $(lp_outputs)) \
	$(call lp_check,clock-report-closed-bad $(lp_outputs)) \
	$(call lp_check,flat-timing $(lp_top) $(lp_outputs)) \
	$(call lp_check,spare-scan) \
	$(call lp_check,spare-scan-bad) \
	$(call lp_check,scan-flush $(lp_netlists) $(lp_outputs)) \
	$(call lp_check,scan-flush-spare-gate-bad $(lp_netlists) $(lp_outputs)) \
	$(call lp_check,$(SP_SOURCE_STAGE)) \
	$(call lp_check,xcheck $(lp_netlists) $(lp_outputs)) \
	mkdir -p $(LP_CHECKS_OUT)/sdf; \
	$(call lp_check,occ-final $(lp_top) $(lp_controllers) $(lp_outputs)) \
	$(call lp_check,select-timing $(lp_top) $(lp_outputs)) \
	$(call lp_check,select-timing-bad $(lp_top) $(lp_outputs)) \
	$(call lp_check,select-timing-gate-ahead-bad $(lp_top) $(lp_outputs)) \
	$(call lp_check,antenna-strict $(lp_antenna) $(lp_outputs)) \
	$(call lp_check,check-floorplan-sp) \
	$(call lp_check,spare-access) \
	$(call lp_check,spare-access-bad) \
	$(foreach check,$(SP_EXTRA_CHECKS),$(call lp_check,$(check) $(lp_top) $(lp_outputs))) \
	exit $$status

# every scan flop is on a chain or takes no clock edge by its structure
SP_SCAN_OUT = $(LP_CHECKS_OUT)/spare_scan
spare_scan = python3 scripts/spare_scan.py --chains $(LP_TOP_BUILD)/scan_chains.txt --netlist $(1) --gate-cell $(LP_CLOCK_GATE)
.PHONY: spare-scan spare-scan-bad
spare-scan:
	mkdir -p $(SP_SCAN_OUT)
	$(call spare_scan,$(LP_TOP_BUILD)/final.v) > $(SP_SCAN_OUT)/spare_scan.txt || { cat $(SP_SCAN_OUT)/spare_scan.txt; exit 1; }
	grep -E '^(top|PASS)' $(SP_SCAN_OUT)/spare_scan.txt

# a spare gate opened by scan_en, and a spare flop on its gate's input clock, must each fail
spare-scan-bad:
	mkdir -p $(SP_SCAN_OUT)
	for fault in open-gate clock-flop; do \
	  python3 scripts/spare_fault.py $$fault --netlist $(LP_TOP_BUILD)/final.v --out $(SP_SCAN_OUT)/$$fault.v || exit 1; \
	  if $(call spare_scan,$(SP_SCAN_OUT)/$$fault.v) > $(SP_SCAN_OUT)/$$fault.log 2>&1; then \
	    echo "spare-scan-bad: $$fault passed"; exit 1; \
	  fi; \
	  grep -E '^FAIL spare scan: [0-9]+ clocked scan flops? (is|are) on no chain' $(SP_SCAN_OUT)/$$fault.log || \
	    { cat $(SP_SCAN_OUT)/$$fault.log; exit 1; }; \
	done
	@echo "spare-scan-bad: both faults failed as expected"

# The floorplan check on the placed base: its starting utilization counts release 1.3's floorplan with the spares
# added (make's copy of the floorplan DEF with the base's spare components), and release 1.3's alone beside it.
SP_START_DEF = $(LP_CHECKS_OUT)/floorplan_spares.def
sp_floorplan = python3 scripts/check_floorplan.py --level bpr_top --def $(SP_FLOORPLAN_BUILD)/place_dp.def \
  --start-def $(1) --column-start-def $(LP_COLUMN_BUILD)/floorplan.def \
  $(CELL_LEFS) --lef $(LP_COLUMN_BUILD)/$(LP_COLUMN_CELL).lef --column-cell $(LP_COLUMN_CELL) \
  --chains $(SP_FLOORPLAN_BUILD)/scan_chains.txt --column-chains $(LP_COLUMN_BUILD)/scan_chains.txt --settings $(LP_SETTINGS)
# a caller may hold the utilization miss with spares to a pending row (SP_FLOORPLAN_PENDING = --pending FILE --key KEY)
SP_FLOORPLAN_PENDING ?=
.PHONY: check-floorplan-sp
check-floorplan-sp:
	mkdir -p $(LP_CHECKS_OUT)
	python3 scripts/spare_start_def.py --floorplan $(SP_BASE_FLOORPLAN) --placed $(SP_FLOORPLAN_BUILD)/place_dp.def \
	  --out $(SP_START_DEF)
	@echo "without spares (its figure only; the placed level's own floorplan check judges it):"; \
	  { $(call sp_floorplan,$(SP_BASE_FLOORPLAN)) || true; } | grep '^outline'
	@echo "with spares:"; $(call sp_floorplan,$(SP_START_DEF)) $(SP_FLOORPLAN_PENDING)

# every spare pin keeps a free access point on the routed DEF; a copy with one spare output covered must fail
SP_ACCESS_OUT = $(LP_CHECKS_OUT)/spare_access
.PHONY: spare-access spare-access-bad
spare-access:
	mkdir -p $(SP_ACCESS_OUT)
	python3 scripts/spare_access.py check --def $(LP_TOP_BUILD)/final.def $(addprefix --lef ,$(SP_LEFS)) \
	  > $(SP_ACCESS_OUT)/access.txt || { cat $(SP_ACCESS_OUT)/access.txt; exit 1; }
	cat $(SP_ACCESS_OUT)/access.txt

spare-access-bad:
	mkdir -p $(SP_ACCESS_OUT)
	pin=$$(grep -o -m1 'spare_[a-z0-9]*_nand2_1_0' $(LP_TOP_BUILD)/final.def)/Y; \
	python3 scripts/spare_access.py cover --def $(LP_TOP_BUILD)/final.def $(addprefix --lef ,$(SP_LEFS)) --pin $$pin \
	  --out $(SP_ACCESS_OUT)/covered.def; \
	if python3 scripts/spare_access.py check --def $(SP_ACCESS_OUT)/covered.def $(addprefix --lef ,$(SP_LEFS)) \
	    > $(SP_ACCESS_OUT)/covered.log 2>&1; then \
	  echo "spare-access-bad: the covered pin passed"; exit 1; \
	fi; \
	grep "^  blocked: $$pin$$" $(SP_ACCESS_OUT)/covered.log
	@echo "spare-access-bad: failed as expected"

# The clock report on a spare level leaves out the sinks behind gates closed by tie cells (MEASURE_CLOSED_GATES=1).
# A case with one such gate must pass and list its sink; the same gate with SCE on scan_en, held at 0 by the case's
# constraints, must fail on the unclocked sink, so that no gate closed otherwise than by ties is left out.
CLOSED_GATE_OUT = $(MEASURE_OUT)/closed_gate_bad
closed_gate_settings = MEASURE_CLOSED_GATES=1 $(call measure_settings,func,slow,closed_gates,$(CLOSED_GATE_OUT)/$(1).v,\
  - $(CLOSED_GATE_OUT)/$(1).spef,$(CLOSED_GATE_OUT)/$(1).sdc,$(CLOSED_GATE_OUT)/$(1).rpt) MEASURE_DOMAINS="sclk clk 3.0" $(CLOCK_LIMITS)
.PHONY: clock-report-closed-bad
clock-report-closed-bad:
	python3 scripts/closed_gate_case.py --out $(CLOSED_GATE_OUT)
	@$(call timer_run,$(call closed_gate_settings,tied),scripts/clock_report.tcl,$(CLOSED_GATE_OUT)/tied.rpt,$(CLOSED_GATE_OUT)/tied.log)
	grep '^  closed gates: 1 sinks behind gates with GATE and SCE on tie-low cells take no clock edge and are not timed, first spare/CLK$$' \
	  $(CLOSED_GATE_OUT)/tied.rpt
	@if $(call timer_run,$(call closed_gate_settings,held),scripts/clock_report.tcl,$(CLOSED_GATE_OUT)/held.rpt,$(CLOSED_GATE_OUT)/held.log); then \
	  echo "clock-report-closed-bad: the gate held by case analysis passed"; exit 1; \
	fi
	grep '^FAIL clock sclk func slow: 1 sinks have no single clock, first spare/CLK$$' $(CLOSED_GATE_OUT)/held.rpt
	@echo "clock-report-closed-bad: the tied gate passed and the held gate failed, as expected"

# The spare scripts' bad cases on a small case (scripts/spare_case.py), for CI, where no layout is built: the scan
# check passes and fails on both faults, the access check passes and fails on a covered output, the spare map fails
# on a cluster short of a cell, the starting DEF fails on a floorplan without spares, and the two report tables fail
# on a report without a path and on a missing report.
SP_CASE_OUT := build/sp_case
SP_CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
.PHONY: sp-scripts-bad
sp-scripts-bad:
	python3 scripts/spare_case.py --lef $(SP_CELL_LEF) --out $(SP_CASE_OUT)
	python3 scripts/spare_scan.py --chains $(SP_CASE_OUT)/chains.txt --netlist $(SP_CASE_OUT)/case.v --gate-cell $(LP_CLOCK_GATE) \
	  | grep '^PASS spare scan'
	for fault in open-gate clock-flop; do \
	  python3 scripts/spare_fault.py $$fault --netlist $(SP_CASE_OUT)/case.v --out $(SP_CASE_OUT)/$$fault.v || exit 1; \
	  if python3 scripts/spare_scan.py --chains $(SP_CASE_OUT)/chains.txt --netlist $(SP_CASE_OUT)/$$fault.v \
	      --gate-cell $(LP_CLOCK_GATE) > $(SP_CASE_OUT)/$$fault.log 2>&1; then \
	    echo "sp-scripts-bad: the $$fault case passed the scan check"; exit 1; \
	  fi; \
	  grep -E '^FAIL spare scan: [0-9]+ clocked scan flops? (is|are) on no chain' $(SP_CASE_OUT)/$$fault.log || exit 1; \
	done
	python3 scripts/spare_access.py check --def $(SP_CASE_OUT)/case.def $(addprefix --lef ,$(SP_LEFS)) | grep '^PASS spare access'
	python3 scripts/spare_access.py cover --def $(SP_CASE_OUT)/case.def $(addprefix --lef ,$(SP_LEFS)) \
	  --pin spare_x00y00_nand2_1_0/Y --out $(SP_CASE_OUT)/covered.def
	@if python3 scripts/spare_access.py check --def $(SP_CASE_OUT)/covered.def $(addprefix --lef ,$(SP_LEFS)) \
	    > $(SP_CASE_OUT)/covered.log 2>&1; then \
	  echo "sp-scripts-bad: the covered output passed the access check"; exit 1; \
	fi
	grep '^  blocked: spare_x00y00_nand2_1_0/Y$$' $(SP_CASE_OUT)/covered.log
	python3 scripts/spare_map.py --def $(SP_CASE_OUT)/case.def --lef $(SP_CELL_LEF) --title case --rst $(SP_CASE_OUT)/map.rst \
	  --tsv $(SP_CASE_OUT)/map.tsv
	@if python3 scripts/spare_map.py --def $(SP_CASE_OUT)/case_short.def --lef $(SP_CELL_LEF) --title case \
	    --rst $(SP_CASE_OUT)/short.rst --tsv $(SP_CASE_OUT)/short.tsv > $(SP_CASE_OUT)/short.log 2>&1; then \
	  echo "sp-scripts-bad: a cluster short of a cell passed the spare map"; exit 1; \
	fi
	grep '^FAIL spare map: spare_x00y00 holds .*, not the cluster mix$$' $(SP_CASE_OUT)/short.log
	python3 scripts/spare_start_def.py --floorplan $(SP_CASE_OUT)/floorplan.def --placed $(SP_CASE_OUT)/case.def \
	  --out $(SP_CASE_OUT)/start.def
	@if python3 scripts/spare_start_def.py --floorplan $(SP_CASE_OUT)/floorplan.def --placed $(SP_CASE_OUT)/floorplan.def \
	    --out $(SP_CASE_OUT)/none.def > $(SP_CASE_OUT)/none.log 2>&1; then \
	  echo "sp-scripts-bad: a floorplan without spares passed"; exit 1; \
	fi
	grep '^spare start: no spare_ component' $(SP_CASE_OUT)/none.log
	mkdir -p $(SP_CASE_OUT)/signoff/timing/func/slow_1p08V_125C $(SP_CASE_OUT)/changed
	printf 'no path here\n' > $(SP_CASE_OUT)/signoff/timing/func/slow_1p08V_125C/setup.rpt
	@if python3 scripts/worst_paths.py --signoff $(SP_CASE_OUT)/signoff --title case > $(SP_CASE_OUT)/worst.log 2>&1; then \
	  echo "sp-scripts-bad: a report without a path passed the worst-path table"; exit 1; \
	fi
	grep '^worst paths: no path in $(SP_CASE_OUT)/signoff/timing/func/slow_1p08V_125C/setup.rpt' $(SP_CASE_OUT)/worst.log
	@if python3 scripts/changed_paths_table.py --reports $(SP_CASE_OUT)/changed --title case > $(SP_CASE_OUT)/changed.log 2>&1; then \
	  echo "sp-scripts-bad: a missing changed-paths report passed"; exit 1; \
	fi
	grep '^changed paths table: missing report $(SP_CASE_OUT)/changed/func_slow.rpt' $(SP_CASE_OUT)/changed.log
	@echo "sp-scripts-bad: every case passed or failed as expected"

# the worst setup and hold path through every net that the metal-only change routed, in every mode at slow and fast
CHANGED_NETS ?= $(MECO_BUILD)/eco_nets.txt
.PHONY: changed-paths
changed-paths:
	mkdir -p $(MEASURE_OUT)/changed
	rm -f $(MEASURE_OUT)/changed/failed
	@$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),\
	  $(call timer_run,$(call flat_settings,$(mode),$(corner),$(MEASURE_OUT)/changed/$(mode)_$(corner).rpt) MEASURE_NETS=$(CHANGED_NETS),\
	  scripts/changed_paths.tcl,$(MEASURE_OUT)/changed/$(mode)_$(corner).rpt,$(MEASURE_OUT)/changed/$(mode)_$(corner).log) || \
	  touch $(MEASURE_OUT)/changed/failed$(newline)))
	@grep -h -E '^(PASS|FAIL) changed' $(MEASURE_OUT)/changed/*.rpt
	test ! -e $(MEASURE_OUT)/changed/failed

# a net list with a name that the netlist lacks must fail the session
changed-paths-bad:
	mkdir -p $(MEASURE_OUT)/changed_bad
	{ head -3 $(CHANGED_NETS); echo meco_no_such_net; } > $(MEASURE_OUT)/changed_bad/nets.txt
	@if $(call timer_run,$(call flat_settings,func,slow,$(MEASURE_OUT)/changed_bad/func_slow.rpt) \
	    MEASURE_NETS=$(MEASURE_OUT)/changed_bad/nets.txt,scripts/changed_paths.tcl,$(MEASURE_OUT)/changed_bad/func_slow.rpt,\
	    $(MEASURE_OUT)/changed_bad/func_slow.log); then \
	  echo "changed-paths-bad: a missing net passed"; exit 1; \
	fi
	grep '^FAIL changed paths func slow: no net meco_no_such_net in the netlist' $(MEASURE_OUT)/changed_bad/func_slow.rpt
	@echo "changed-paths-bad: failed as expected"

# Release 1.3's flush bad case with SCE of one gate tied to 0, on a gate whose SCE is on no tie: release 1.3's own
# choice, the first gate with chained flops, falls on release 1.4.1's opened spare gate, whose SCE sits on a tie and
# whose GATE is high, so that no SCE fault closes it (make meco-checks, 00:31 on December 25, 2026: it passed).
SCAN_SPARE_GATE_FAULT = $(NETLIST_OUT)/scan_flush_spare_gate
.PHONY: scan-flush-spare-gate-bad
scan-flush-spare-gate-bad:
	mkdir -p $(SCAN_SPARE_GATE_FAULT)
	python3 scripts/spare_fault.py tie-sce --netlist $(TOP_NETLIST) --chains $(TOP_CHAINS) \
	  --out $(SCAN_SPARE_GATE_FAULT)/bpr_top_sce_low.v | tee $(SCAN_SPARE_GATE_FAULT)/fault.txt
	$(call netlist_files,$(SCAN_SPARE_GATE_FAULT)/sim,$(SCAN_SPARE_GATE_FAULT)/bpr_top_sce_low.v $(COLUMN_NETLIST) $(NETLIST_TESTS)/scan_flush_tb.sv)
	python3 scripts/scan_chains.py --chains $(TOP_CHAINS) --column-chains $(COLUMN_CHAINS) --include $(SCAN_SPARE_GATE_FAULT)/sim/chains.svh
	chain=$$(sed -n 's/^tie: .* on chain \([0-9][0-9]*\).*/\1/p' $(SCAN_SPARE_GATE_FAULT)/fault.txt); test -n "$$chain"; \
	if $(call simulate,$(SCAN_SPARE_GATE_FAULT)/sim/files.f,scan_flush_tb,$(SIM_SEED),$(SCAN_SPARE_GATE_FAULT)/sim/sim.log,$(SIM_ZERO_DELAY)); then \
	  tail -30 $(SCAN_SPARE_GATE_FAULT)/sim/sim.log; echo "scan-flush-spare-gate-bad: the gate with SCE at 0 passed"; exit 1; \
	fi; \
	grep "^FAIL chain $$chain " $(SCAN_SPARE_GATE_FAULT)/sim/sim.log | head -3 || \
	  { tail -30 $(SCAN_SPARE_GATE_FAULT)/sim/sim.log; echo "scan-flush-spare-gate-bad: failed without a mismatch on chain $$chain"; exit 1; }
	@echo "scan-flush-spare-gate-bad: failed as expected"
