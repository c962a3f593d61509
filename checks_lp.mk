# the project's own checks on release 1.3's clock-gated top with its column, as s150-checks runs them on the 150 MHz
# grade's; included by the project's Makefile after tools/lp.mk

# the release's builds, sign-off folders, constraints and sources; another build of the same layout of files is
# checked by setting these
LP_TOP_BUILD ?= build/$(LP_TOP)
LP_COLUMN_BUILD ?= build/$(LP_COLUMN)
LP_TOP_SIGNOFF ?= build/signoff/$(LP_TOP)
LP_COLUMN_SIGNOFF ?= build/signoff/$(LP_COLUMN)
LP_TOP_CONSTRAINTS ?= constraints/$(LP_TOP)
LP_COLUMN_CONSTRAINTS ?= constraints/$(LP_COLUMN)
LP_COLUMN_CELL ?= $(LP_COLUMN)
LP_RTL_SOURCE ?= $(LP_SRC)/rtl
LP_CHECKS_OUT ?= build/lp_checks

# the release's one clock gate cell, inferred in the column and instantiated at the top
LP_CLOCK_GATE := sg13g2_slgcp_1

lp_top = TOP_BUILD=$(LP_TOP_BUILD) TOP_SIGNOFF=$(LP_TOP_SIGNOFF) TOP_CONSTRAINTS=$(LP_TOP_CONSTRAINTS) \
  COLUMN_LAYOUT=$(LP_COLUMN_SIGNOFF)/layout/final.v COLUMN_PARASITICS=$(LP_COLUMN_SIGNOFF)/parasitics \
  COLUMN_CONSTRAINTS=$(LP_COLUMN_CONSTRAINTS) COLUMN_VIEWS_DIR=$(LP_COLUMN_BUILD) COLUMN_CELL=$(LP_COLUMN_CELL)
lp_netlists = TOP_NETLIST=$(LP_TOP_BUILD)/final.v COLUMN_NETLIST=$(LP_COLUMN_BUILD)/final.v \
  TOP_CHAINS=$(LP_TOP_BUILD)/scan_chains.txt COLUMN_CHAINS=$(LP_COLUMN_BUILD)/scan_chains.txt \
  RTL_SOURCE=$(LP_RTL_SOURCE)
# the SDF writer reads the top with the release's settings, which load the release's column views; its files stay
# in the checks' folder, so that a build read from elsewhere is only read
lp_controllers = OCC_COLUMN_NETLIST=$(LP_COLUMN_BUILD)/final.v SDF_LEVEL=$(LP_TOP) SDF_LAYOUT_ENV=lp_env \
  SDF_SETTINGS=$(LP_SETTINGS) FINAL_SDF_SLOW=$(LP_CHECKS_OUT)/sdf/final.sdf FINAL_SDF_FAST=$(LP_CHECKS_OUT)/sdf/final_fast.sdf
lp_antenna = ANTENNA_TOP_GDS=$(LP_TOP_BUILD)/final.gds ANTENNA_COLUMN_GDS=$(LP_COLUMN_BUILD)/final.gds \
  ANTENNA_COLUMN_CELL=$(LP_COLUMN_CELL) ANTENNA_STAGES=
# the release's reports stay apart from release 1.1's
lp_outputs = MEASURE_OUT=$(LP_CHECKS_OUT)/measure NETLIST_OUT=$(LP_CHECKS_OUT)/netlist \
  SELECT_OUT=$(LP_CHECKS_OUT)/select_timing ANTENNA_OUT=$(LP_CHECKS_OUT)/antenna

# Every check runs, then any failure fails, so each check is a make call of its own. The release's stages are not
# run from here, so a missing file fails its check; the source copy is the one stage, since xcheck reads its RTL.
lp_check = $(MAKE) $(1) || status=1;
.PHONY: lp-checks
lp-checks:
	status=0; \
	$(call lp_check,clock-report $(lp_top) $(lp_outputs)) \
	$(call lp_check,clock-report-typ $(lp_top) $(lp_outputs)) \
	$(call lp_check,clock-report-gate-bad $(lp_outputs)) \
	$(call lp_check,flat-timing $(lp_top) $(lp_outputs)) \
	$(call lp_check,scan-gated-chains $(lp_netlists) $(lp_outputs)) \
	$(call lp_check,scan-gated-chains-bad $(lp_netlists) $(lp_outputs)) \
	$(call lp_check,scan-flush $(lp_netlists) $(lp_outputs)) \
	$(call lp_check,scan-flush-gate-bad $(lp_netlists) $(lp_outputs)) \
	$(call lp_check,lp-src) \
	$(call lp_check,xcheck $(lp_netlists) $(lp_outputs)) \
	mkdir -p $(LP_CHECKS_OUT)/sdf; \
	$(call lp_check,occ-final $(lp_top) $(lp_controllers) $(lp_outputs)) \
	$(call lp_check,select-timing $(lp_top) $(lp_outputs)) \
	$(call lp_check,select-timing-bad $(lp_top) $(lp_outputs)) \
	$(call lp_check,select-timing-gate-ahead-bad $(lp_top) $(lp_outputs)) \
	$(call lp_check,antenna-strict $(lp_antenna) $(lp_outputs)) \
	$(call lp_check,check-floorplan-lp) \
	exit $$status

# The clock report at the typical corner, every mode, where sign-off's clock slew limit holds: 150 ps at every sink
# and at every clock gate's output (design review R23). Insertion, skew and lead are judged there as at slow and fast.
CLOCK_SLEW_LIMIT = 0.150
typ_liberty = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
typ_parasitics = - $(TOP_PARASITICS)/typ_1p20V_25C.spef \
  $(foreach column,$(COLUMNS),$(column) $(COLUMN_PARASITICS)/typ_1p20V_25C.spef)
typ_clock_settings = MEASURE_MODE=$(1) MEASURE_CORNER=typ MEASURE_TOP=bpr_top MEASURE_LIBERTY="$(typ_liberty)" \
  MEASURE_NETLISTS="$(flat_netlists)" MEASURE_PARASITICS="$(typ_parasitics)" MEASURE_SDC="$(TOP_CONSTRAINTS)/$(1).sdc" \
  MEASURE_REPORT=$(2) MEASURE_DOMAINS="$(CLOCK_DOMAINS)" $(CLOCK_LIMITS) MEASURE_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT)
.PHONY: clock-report-typ
clock-report-typ:
	mkdir -p $(MEASURE_OUT)/clock
	rm -f $(MEASURE_OUT)/clock/failed_typ
	@$(foreach mode,$(MEASURE_MODES),\
	  $(call timer_run,$(call typ_clock_settings,$(mode),$(MEASURE_OUT)/clock/$(mode)_typ.rpt),scripts/clock_report.tcl,\
	  $(MEASURE_OUT)/clock/$(mode)_typ.rpt,$(MEASURE_OUT)/clock/$(mode)_typ.log) || touch $(MEASURE_OUT)/clock/failed_typ$(newline))
	@echo "clock-report-typ: one line a domain and mode"
	@grep -h -E '^(PASS|FAIL)' $(MEASURE_OUT)/clock/*_typ.rpt
	test ! -e $(MEASURE_OUT)/clock/failed_typ

# Two gates of the release's cell in a small case: the report must pass and walk both. The same case with CLK and
# GATE of one gate swapped must fail on that gate, whose sinks neither the walk nor the count would see.
CLOCK_GATE_CASE := tests/cases/clock_gates
CLOCK_GATE_OUT = $(MEASURE_OUT)/clock_gate_bad
clock_gate_settings = $(call measure_settings,func,slow,clock_gates,$(1),- $(CLOCK_GATE_CASE)/clock_gates.spef,\
  $(CLOCK_GATE_CASE)/clock_gates.sdc,$(2)) MEASURE_DOMAINS="sclk clk 3.0" $(CLOCK_LIMITS) MEASURE_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT)
.PHONY: clock-report-gate-bad
clock-report-gate-bad:
	mkdir -p $(CLOCK_GATE_OUT)
	@$(call timer_run,$(call clock_gate_settings,$(CLOCK_GATE_CASE)/clock_gates.v,$(CLOCK_GATE_OUT)/good.rpt),scripts/clock_report.tcl,\
	  $(CLOCK_GATE_OUT)/good.rpt,$(CLOCK_GATE_OUT)/good.log)
	grep '^  clock gates: 2 gates walked from clock pin to output; 4 of the 5 sinks lie behind 2 leaf gates, 2 each, 1 behind none$$' $(CLOCK_GATE_OUT)/good.rpt
	python3 scripts/netlist_fault.py --netlist $(CLOCK_GATE_CASE)/clock_gates.v --out $(CLOCK_GATE_OUT)/clock_gates_swapped.v \
	  swap-pins --instance u_gate_buffered --pins CLK GATE
	@if $(call timer_run,$(call clock_gate_settings,$(CLOCK_GATE_OUT)/clock_gates_swapped.v,$(CLOCK_GATE_OUT)/swapped.rpt),\
	    scripts/clock_report.tcl,$(CLOCK_GATE_OUT)/swapped.rpt,$(CLOCK_GATE_OUT)/swapped.log); then \
	  echo "clock-report-gate-bad: the gate entered at GATE passed"; exit 1; \
	fi
	grep '^FAIL clock report func slow: clock gate u_gate_buffered (sg13g2_slgcp_1): the sclk walk reaches it at GATE, which has no arc' \
	  $(CLOCK_GATE_OUT)/swapped.rpt
	@echo "clock-report-gate-bad: the good case passed and the swapped gate failed, as expected"

# every flop behind a gate of the release's cell, at the top and in the column, is on a chain, so the flush shifts
# through it; a column chain map without its first flop must fail
SCAN_GATED_OUT = $(NETLIST_OUT)/scan_gated
scan_gated = python3 scripts/scan_chains.py --chains $(TOP_CHAINS) --column-chains $(1) --include $(SCAN_GATED_OUT)/chains.svh \
  --netlist $(TOP_NETLIST) --column-netlist $(COLUMN_NETLIST) --gate-cell $(LP_CLOCK_GATE)
.PHONY: scan-gated-chains scan-gated-chains-bad
scan-gated-chains:
	mkdir -p $(SCAN_GATED_OUT)
	$(call scan_gated,$(COLUMN_CHAINS)) | grep -E '^(top|column):'

scan-gated-chains-bad:
	mkdir -p $(SCAN_GATED_OUT)
	awk 'NR == 1 { $$4 = $$4 - 1; print; next } NR > 2' $(COLUMN_CHAINS) > $(SCAN_GATED_OUT)/column_chains_short.txt
	@if $(call scan_gated,$(SCAN_GATED_OUT)/column_chains_short.txt) > $(SCAN_GATED_OUT)/bad.log 2>&1; then \
	  cat $(SCAN_GATED_OUT)/bad.log; echo "scan-gated-chains-bad: a gated flop off the chain passed"; exit 1; \
	fi
	grep '^FAIL scan chains: column: 1 flop behind a clock gate is on no chain' $(SCAN_GATED_OUT)/bad.log
	@echo "scan-gated-chains-bad: failed as expected"

# A copy of the routed top with SCE of one gate tied to 0: the first gate of the release's cell whose flops are on a
# chain. Its flops shift only where the functional enable opens the gate, so the flush must fail on that chain.
SCAN_GATE_FAULT = $(NETLIST_OUT)/scan_flush_gate
.PHONY: scan-flush-gate-bad
scan-flush-gate-bad:
	mkdir -p $(SCAN_GATE_FAULT)
	python3 scripts/netlist_fault.py --netlist $(TOP_NETLIST) --out $(SCAN_GATE_FAULT)/bpr_top_sce_low.v \
	  tie-gate-test --chains $(TOP_CHAINS) --cell $(LP_CLOCK_GATE) --pin SCE | tee $(SCAN_GATE_FAULT)/fault.txt
	$(call netlist_files,$(SCAN_GATE_FAULT)/sim,$(SCAN_GATE_FAULT)/bpr_top_sce_low.v $(COLUMN_NETLIST) $(NETLIST_TESTS)/scan_flush_tb.sv)
	python3 scripts/scan_chains.py --chains $(TOP_CHAINS) --column-chains $(COLUMN_CHAINS) --include $(SCAN_GATE_FAULT)/sim/chains.svh
	chain=$$(sed -n 's/^tie: .* on chain \([0-9][0-9]*\).*/\1/p' $(SCAN_GATE_FAULT)/fault.txt); test -n "$$chain"; \
	if $(call simulate,$(SCAN_GATE_FAULT)/sim/files.f,scan_flush_tb,$(SIM_SEED),$(SCAN_GATE_FAULT)/sim/sim.log,$(SIM_ZERO_DELAY)); then \
	  tail -30 $(SCAN_GATE_FAULT)/sim/sim.log; echo "scan-flush-gate-bad: the gate with SCE at 0 passed"; exit 1; \
	fi; \
	grep "^FAIL chain $$chain " $(SCAN_GATE_FAULT)/sim/sim.log | head -3 || \
	  { tail -30 $(SCAN_GATE_FAULT)/sim/sim.log; echo "scan-flush-gate-bad: failed without a mismatch on chain $$chain"; exit 1; }
	@echo "scan-flush-gate-bad: failed as expected"

# The third fault of the select timing check (design review R24): the top's first gate of the release's cell, which
# sits behind the sclk mux, moved onto the mux's functional input, ahead of the mux. The session must fail on that
# gate, not on the controller's.
SELECT_AHEAD_OUT = $(SELECT_OUT)/gate_ahead
.PHONY: select-timing-gate-ahead-bad
select-timing-gate-ahead-bad:
	rm -rf $(SELECT_AHEAD_OUT)
	mkdir -p $(SELECT_AHEAD_OUT)/parasitics
	python3 scripts/select_fault.py --instance u_occ_sclk.u_mux.u_cell --pin A0 --netlist $(SELECT_NETLIST) \
	  --netlist-out $(SELECT_AHEAD_OUT)/final.v --spef $(SELECT_PARASITICS)/$(call corner_cells,slow).spef \
	  --spef-out $(SELECT_AHEAD_OUT)/parasitics/$(call corner_cells,slow).spef gate-ahead --cell $(LP_CLOCK_GATE) --clock-pin CLK
	@if $(call timer_run,$(call select_settings,func,slow,$(SELECT_AHEAD_OUT)/func_slow.rpt,$(SELECT_AHEAD_OUT)/final.v,\
	    $(SELECT_AHEAD_OUT)/parasitics),scripts/select_timing.tcl,$(SELECT_AHEAD_OUT)/func_slow.rpt,$(SELECT_AHEAD_OUT)/func_slow.log); then \
	  echo "select-timing-gate-ahead-bad: the gate ahead of the mux passed"; exit 1; \
	fi
	grep '^FAIL select timing func slow: clock gate .* is on the way of sclk ahead of its clock mux' $(SELECT_AHEAD_OUT)/func_slow.rpt
	@! grep -q '^FAIL select timing func slow: clock gate u_occ_sclk' $(SELECT_AHEAD_OUT)/func_slow.rpt || \
	  { echo "select-timing-gate-ahead-bad: failed at the controller's gate"; exit 1; }
	@echo "select-timing-gate-ahead-bad: failed as expected"

# floorplan and scan targets on the release's placed levels, with its column cell and settings; both levels run. A
# caller may hold the top's utilization miss to a pending row (LP_TOP_FLOORPLAN_PENDING = --pending FILE --key KEY).
LP_TOP_FLOORPLAN_PENDING ?=
.PHONY: check-floorplan-lp
check-floorplan-lp:
	status=0; \
	python3 scripts/check_floorplan.py --level bpr_acc_col --def $(LP_COLUMN_BUILD)/place_dp.def \
	  --start-def $(LP_COLUMN_BUILD)/floorplan.def $(CELL_LEFS) --chains $(LP_COLUMN_BUILD)/scan_chains.txt \
	  --settings $(LP_SETTINGS) || status=1; \
	python3 scripts/check_floorplan.py --level bpr_top --def $(LP_TOP_BUILD)/place_dp.def \
	  --start-def $(LP_TOP_BUILD)/floorplan.def --column-start-def $(LP_COLUMN_BUILD)/floorplan.def \
	  $(CELL_LEFS) --lef $(LP_COLUMN_BUILD)/$(LP_COLUMN_CELL).lef --column-cell $(LP_COLUMN_CELL) \
	  --chains $(LP_TOP_BUILD)/scan_chains.txt --column-chains $(LP_COLUMN_BUILD)/scan_chains.txt \
	  --settings $(LP_SETTINGS) $(LP_TOP_FLOORPLAN_PENDING) || status=1; \
	exit $$status

# The release's hand-off Liberty against its sign-off, as s150-liberty-vs-signoff holds the grade's: the worst path of
# each port group and data edge at slow and fast, func and capture at the top and func, capture and shift in the
# column. A Liberty more than 5 ps better than sign-off anywhere fails. It joins lp-checks once the release's hand-off
# views exist.
LP_HANDOFF ?= build/handoff_lp
LP_HANDOFF_LEVELS ?= $(LP_COLUMN) $(LP_TOP)
LP_SIGNOFF_SLACK_TOP ?= $(LP_TOP_SIGNOFF)
LP_SIGNOFF_SLACK_COLUMN ?= $(LP_COLUMN_SIGNOFF)
LP_LIBERTY_COMPARE_OUT := build/liberty_vs_signoff_lp
lp_liberty_signoff = $(if $(filter $(LP_TOP),$(1)),$(LP_SIGNOFF_SLACK_TOP),$(LP_SIGNOFF_SLACK_COLUMN))
lp_liberty_modes = $(if $(filter $(LP_TOP),$(1)),$(LIBERTY_TOP_MODES),$(LIBERTY_COLUMN_MODES))
.PHONY: lp-liberty-vs-signoff
lp-liberty-vs-signoff:
	rm -rf $(LP_LIBERTY_COMPARE_OUT)
	mkdir -p $(LP_LIBERTY_COMPARE_OUT)
	status=0; \
	$(foreach level,$(LP_HANDOFF_LEVELS),\
	  $(call liberty_compare,$(level),$(call lp_liberty_signoff,$(level)),$(LP_HANDOFF),$(call lp_liberty_modes,$(level)),\
	    $(LP_LIBERTY_COMPARE_OUT)/$(level)) > $(LP_LIBERTY_COMPARE_OUT)/$(level).md || status=1; \
	  cat $(LP_LIBERTY_COMPARE_OUT)/$(level).md;) \
	[ $$status -eq 0 ]
