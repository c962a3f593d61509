# the project's own checks on the 150 MHz grade's routed top, as eco-checks runs them on release 1.1's; included by the
# project's Makefile

# the grade's builds, sign-off folders, constraints and sources; another build of the same layout of files is
# checked by setting these
S150_TOP_BUILD ?= build/$(S150_TOP)
S150_COLUMN_BUILD ?= build/$(S150_COLUMN)
S150_TOP_SIGNOFF ?= build/signoff/$(S150_TOP)
S150_COLUMN_SIGNOFF ?= build/signoff/$(S150_COLUMN)
S150_TOP_CONSTRAINTS ?= constraints/$(S150_TOP)
S150_COLUMN_CONSTRAINTS ?= constraints/$(S150_COLUMN)
S150_COLUMN_CELL ?= $(S150_COLUMN)
S150_RTL_SOURCE ?= $(S150_SRC)/rtl
S150_CHECKS_OUT ?= build/s150_checks

# the SDF writer reads the grade's top with the grade's settings, which load the grade's column views
S150_SDF_LEVEL ?= $(S150_TOP)
S150_SDF_LAYOUT_ENV ?= s150_env
S150_SDF_SETTINGS ?= $(S150_SETTINGS)

# sclk period of the grade (ps)
S150_SCLK_PERIOD_PS ?= 6666

# Bounds on the ADC capture leaf's insertion delay (specification, Speed grade S150). The floor is
# 3.4 + d + t_setup + 0.22 + 0.333 - 3.333 ns with release 1.1's adc_data[22] path (run r24): d = 0.053 ns and
# t_setup = 0.131 ns at fast, d = 0.127 ns and t_setup = 0.345 ns at slow. The ceiling is the insertion limit,
# which lies below the hold ceiling of 3.45 ns + d.
S150_CAPTURE_PINS ?= u_front.capture_*/CLK
S150_CAPTURE_FLOOR_fast ?= 0.804
S150_CAPTURE_FLOOR_slow ?= 1.092
S150_CAPTURE_CEILING ?= 3.0

s150_top = TOP_BUILD=$(S150_TOP_BUILD) TOP_SIGNOFF=$(S150_TOP_SIGNOFF) TOP_CONSTRAINTS=$(S150_TOP_CONSTRAINTS) \
  COLUMN_LAYOUT=$(S150_COLUMN_SIGNOFF)/layout/final.v COLUMN_PARASITICS=$(S150_COLUMN_SIGNOFF)/parasitics \
  COLUMN_CONSTRAINTS=$(S150_COLUMN_CONSTRAINTS) COLUMN_VIEWS_DIR=$(S150_COLUMN_BUILD) COLUMN_CELL=$(S150_COLUMN_CELL)
s150_capture = CAPTURE_PINS='$(S150_CAPTURE_PINS)' CAPTURE_FLOOR_slow=$(S150_CAPTURE_FLOOR_slow) \
  CAPTURE_FLOOR_fast=$(S150_CAPTURE_FLOOR_fast) CAPTURE_CEILING=$(S150_CAPTURE_CEILING)
s150_netlists = TOP_NETLIST=$(S150_TOP_BUILD)/final.v COLUMN_NETLIST=$(S150_COLUMN_BUILD)/final.v \
  TOP_CHAINS=$(S150_TOP_BUILD)/scan_chains.txt COLUMN_CHAINS=$(S150_COLUMN_BUILD)/scan_chains.txt \
  RTL_SOURCE=$(S150_RTL_SOURCE)
s150_controllers = OCC_COLUMN_NETLIST=$(S150_COLUMN_BUILD)/final.v OCC_SCLK_PERIOD_PS=$(S150_SCLK_PERIOD_PS) \
  SDF_LEVEL=$(S150_SDF_LEVEL) SDF_LAYOUT_ENV=$(S150_SDF_LAYOUT_ENV) SDF_SETTINGS=$(S150_SDF_SETTINGS)
s150_antenna = ANTENNA_TOP_GDS=$(S150_TOP_BUILD)/final.gds ANTENNA_COLUMN_GDS=$(S150_COLUMN_BUILD)/final.gds \
  ANTENNA_COLUMN_CELL=$(S150_COLUMN_CELL) ANTENNA_STAGES=
# the grade's reports stay apart from release 1.1's
s150_outputs = MEASURE_OUT=$(S150_CHECKS_OUT)/measure NETLIST_OUT=$(S150_CHECKS_OUT)/netlist \
  SELECT_OUT=$(S150_CHECKS_OUT)/select_timing ANTENNA_OUT=$(S150_CHECKS_OUT)/antenna

# every check runs, then any failure fails, so each check is a make call of its own; the grade's stages are not run
# from here, so a missing file fails its check
s150_check = $(MAKE) $(1) || status=1;
.PHONY: s150-checks
s150-checks:
	status=0; \
	$(call s150_check,clock-report $(s150_top) $(s150_capture) $(s150_outputs)) \
	$(call s150_check,s150-clock-sinks-bad) \
	$(call s150_check,flat-timing $(s150_top) $(s150_outputs)) \
	$(call s150_check,scan-flush $(s150_netlists) $(s150_outputs)) \
	$(call s150_check,xcheck $(s150_netlists) $(s150_outputs)) \
	$(call s150_check,occ-final $(s150_top) $(s150_controllers) $(s150_outputs)) \
	$(call s150_check,select-timing $(s150_top) $(s150_outputs)) \
	$(call s150_check,select-timing-bad $(s150_top) $(s150_outputs)) \
	$(call s150_check,antenna-strict $(s150_antenna) $(s150_outputs)) \
	$(call s150_check,s150-workload) \
	$(call s150_check,s150-workload-bad) \
	$(call s150_check,check-floorplan-s150) \
	exit $$status

# The released bench on the grade's source copy at the grade's period, in Verilator as sign-off runs it. Its
# throughput limit is the specification's (Speed grade S150, Bench).
S150_WORKLOAD_SOURCE ?= $(S150_SRC)
S150_WORKLOAD_STAGE ?= s150-src
S150_WORKLOAD_PERIOD_NS ?= 6.666
S150_WORKLOAD_OUT ?= $(S150_CHECKS_OUT)/workload
S150_WORKLOAD_SECONDS = 900
S150_SLOT_PERIOD_LIMIT = 4.0
workload_rtl = $(1)/rtl/bpr_pkg.sv $(filter-out $(1)/rtl/bpr_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv)))
workload_bench = $(call top_bench,$(1))

# log, period (ns): the bench's own verdict, one throughput figure within the limit and one FIFO headroom figure
# that is not negative
workload_verdict = awk -v limit=$(S150_SLOT_PERIOD_LIMIT) -v period_ns=$(2) -v file=$(1) ' \
  /^BENCH PASS$$/ { passed = 1 } \
  /^FIGURE slot_period_cycles / { period = $$3; periods++ } \
  /^FIGURE fifo_headroom_records / { headroom = $$3; headrooms++ } \
  END { \
    if (!passed) fault = fault "; no BENCH PASS"; \
    if (periods != 1) fault = fault "; " periods + 0 " slot period figures"; \
    else if (period + 0 > limit + 0) fault = fault "; slot period " period " cycles over " limit; \
    if (headrooms != 1) fault = fault "; " headrooms + 0 " FIFO headroom figures"; \
    else if (headroom + 0 < 0) fault = fault "; FIFO headroom " headroom " records"; \
    verdict = fault == "" ? "PASS" : "FAIL"; \
    print verdict " workload at " period_ns " ns: slot period " (periods ? period : "-") " cycles (limit " limit \
      "), FIFO headroom " (headrooms ? headroom : "-") " records, " file (fault == "" ? "" : ": " substr(fault, 3)); \
    exit fault != ""; \
  }' $(1)

.PHONY: s150-workload s150-workload-bad
s150-workload: $(S150_WORKLOAD_STAGE)
	rm -rf $(S150_WORKLOAD_OUT)
	mkdir -p $(S150_WORKLOAD_OUT)
	for file in $(call workload_rtl,$(S150_WORKLOAD_SOURCE)) $(call workload_bench,$(S150_WORKLOAD_SOURCE)); do \
	  test -f $$file || { echo "FAIL workload: missing file $$file"; exit 1; }; \
	done
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --x-initial unique --x-assign unique --Mdir $(S150_WORKLOAD_OUT)/obj --top-module bpr_tb -o bench \
	  -I$(S150_WORKLOAD_SOURCE)/tb $(call workload_rtl,$(S150_WORKLOAD_SOURCE)) $(addprefix -v ,$(KIT_CORE_MODELS)) \
	  $(call workload_bench,$(S150_WORKLOAD_SOURCE)) > $(S150_WORKLOAD_OUT)/build.log 2>&1 || \
	  { tail -20 $(S150_WORKLOAD_OUT)/build.log; echo "FAIL workload: the bench does not build"; exit 1; }
	timeout $(S150_WORKLOAD_SECONDS) $(S150_WORKLOAD_OUT)/obj/bench +verilator+seed+1 +test=workload \
	  +period_ns=$(S150_WORKLOAD_PERIOD_NS) > $(S150_WORKLOAD_OUT)/run.log 2>&1 || \
	  { status=$$?; tail -20 $(S150_WORKLOAD_OUT)/run.log; echo "FAIL workload: the run ended with status $$status"; exit 1; }
	@grep -E '^(FIGURE|BENCH)' $(S150_WORKLOAD_OUT)/run.log || true
	@$(call workload_verdict,$(S150_WORKLOAD_OUT)/run.log,$(S150_WORKLOAD_PERIOD_NS))

# logs of a run that lost slots (4.250 cycles a record) and of a run cut off before its figures must fail the
# verdict, each for its own reason
WORKLOAD_BAD := tests/cases/workload_bad
WORKLOAD_BAD_OUT = $(S150_CHECKS_OUT)/workload_bad
# case, expected reason
define expect_workload_fail
	@if $(call workload_verdict,$(WORKLOAD_BAD)/$(1).log,6.666) > $(WORKLOAD_BAD_OUT)/$(1).txt; then \
	  cat $(WORKLOAD_BAD_OUT)/$(1).txt; echo "s150-workload-bad: $(1) passed"; exit 1; \
	fi
	grep '^FAIL workload at 6.666 ns: .*: $(2)$$' $(WORKLOAD_BAD_OUT)/$(1).txt
endef
s150-workload-bad:
	mkdir -p $(WORKLOAD_BAD_OUT)
	$(call expect_workload_fail,slots_lost,slot period 4.250 cycles over $(S150_SLOT_PERIOD_LIMIT))
	$(call expect_workload_fail,cut_off,no BENCH PASS; 0 slot period figures; 0 FIFO headroom figures)
	@echo "s150-workload-bad: both logs failed as expected"

# floorplan and scan targets on the grade's placed levels, with the grade's column cell and settings
.PHONY: check-floorplan-s150
check-floorplan-s150:
	python3 scripts/check_floorplan.py --level bpr_acc_col --def $(S150_COLUMN_BUILD)/place_dp.def \
	  --start-def $(S150_COLUMN_BUILD)/floorplan.def $(CELL_LEFS) --chains $(S150_COLUMN_BUILD)/scan_chains.txt \
	  --settings $(S150_SETTINGS)
	python3 scripts/check_floorplan.py --level bpr_top --def $(S150_TOP_BUILD)/place_dp.def \
	  --start-def $(S150_TOP_BUILD)/floorplan.def --column-start-def $(S150_COLUMN_BUILD)/floorplan.def \
	  $(CELL_LEFS) --lef $(S150_COLUMN_LEF) --column-cell $(S150_COLUMN_CELL) \
	  --chains $(S150_TOP_BUILD)/scan_chains.txt --column-chains $(S150_COLUMN_BUILD)/scan_chains.txt \
	  --settings $(S150_SETTINGS)

# The grade's top with each column linked as its timing abstract, and with the column's netlist left out: the clock
# report must fail on each, since either hides the 1,408 sinks inside the columns (design review R21)
SINKS_BAD_OUT = $(S150_CHECKS_OUT)/clock_sinks_bad
sinks_bad_settings = $(call measure_settings,func,slow,bpr_top,$(S150_TOP_SIGNOFF)/layout/final.v,\
  - $(S150_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef,$(S150_TOP_CONSTRAINTS)/func.sdc,$(2),$(1)) \
  MEASURE_DOMAINS="$(CLOCK_DOMAINS)" $(CLOCK_LIMITS)
.PHONY: s150-clock-sinks-bad
s150-clock-sinks-bad:
	mkdir -p $(SINKS_BAD_OUT)
	@if $(call timer_run,$(call sinks_bad_settings,$(S150_COLUMN_BUILD)/$(S150_COLUMN_CELL)_slow.lib,$(SINKS_BAD_OUT)/abstract.rpt),\
	    scripts/clock_report.tcl,$(SINKS_BAD_OUT)/abstract.rpt,$(SINKS_BAD_OUT)/abstract.log); then \
	  echo "s150-clock-sinks-bad: the columns linked as abstracts passed"; exit 1; \
	fi
	grep '^FAIL clock report func slow: 4 instances link as a block.s timing abstract, first u_acc_col0 ($(S150_COLUMN_CELL))$$' \
	  $(SINKS_BAD_OUT)/abstract.rpt
	@if $(call timer_run,$(call sinks_bad_settings,,$(SINKS_BAD_OUT)/empty.rpt),\
	    scripts/clock_report.tcl,$(SINKS_BAD_OUT)/empty.rpt,$(SINKS_BAD_OUT)/empty.log); then \
	  echo "s150-clock-sinks-bad: the columns without their netlist passed"; exit 1; \
	fi
	grep '^FAIL clock report func slow: 4 instances link as empty boxes, first u_acc_col0$$' $(SINKS_BAD_OUT)/empty.rpt
	@echo "s150-clock-sinks-bad: both cases failed as expected"
