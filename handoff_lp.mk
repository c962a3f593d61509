# hand-off views of release 1.3, the clock-gated 133 MHz grade, their read-back and the cell names against the views
# of releases 1.1 and 1.2; included by the project's Makefile after tools/lp.mk

# The release's views in build/handoff_lp, as the grade's in build/handoff_s150: the GDS of each level (the top's with
# the four columns inside), abstracts, timing models per corner, each in a session of its own, on the level's sign-off
# parasitics with sign-off's derates and the margins of flow/lp/handoff.tcl, netlists, sign-off's SPEF at slow (max RC) and fast
# (min RC), and the constraints of each mode. Sign-off and LVS run on the top's module name bpr_top, so the sessions
# write the views under the module's name into build/handoff_lp_views, and the rename step copies them into the
# hand-off folder with the top named bpr_top_lp. The column's module already carries its cell name, bpr_acc_col_lp.
# LP_HANDOFF_SIGNOFF_TOP and LP_HANDOFF_SIGNOFF_COLUMN name the sign-off folders (a whole run or one with --only
# slack), whose layout must be the build's. LP_HANDOFF_LEVELS picks levels (both by default), and LP_HANDOFF_BUILD
# the stages built first; empty, it hands off the build folders as they stand.
LP_HANDOFF := build/handoff_lp
LP_HANDOFF_VIEWS := build/handoff_lp_views
LP_HANDOFF_LEVELS ?= $(LP_COLUMN) $(LP_TOP)
LP_HANDOFF_BUILD ?= $(addprefix final-,$(LP_HANDOFF_LEVELS))
LP_HANDOFF_SIGNOFF_TOP ?= build/signoff/$(LP_TOP)
LP_HANDOFF_SIGNOFF_COLUMN ?= build/signoff/$(LP_COLUMN)
# The SPEF files are sign-off's extraction with this *DATE line in place of the extraction's run time, so that a
# rebuild of the views repeats every SHA-256. The Unix epoch stands for no date.
LP_SPEF_DATE := 00:00:00 Thursday January 1, 1970
LP_SPEF_CORNERS := slow fast
lp_handoff_signoff = $(if $(filter $(LP_TOP),$(1)),$(LP_HANDOFF_SIGNOFF_TOP),$(LP_HANDOFF_SIGNOFF_COLUMN))
# the sessions' threads, apart from the stages' so that the stamps keep
LP_HANDOFF_THREADS ?= $(LP_THREADS)
lp_handoff_env = $(call lp_env,$(1)) THREADS=$(LP_HANDOFF_THREADS) SIGNOFF_PARASITICS=$(call lp_handoff_signoff,$(1))/parasitics \
  HANDOFF_DIR=$(LP_HANDOFF_VIEWS)/$(1)
lp_handoff_log = $(LP_HANDOFF_VIEWS)/logs/$(1)_$(2).log
lp_rename = $(if $(filter-out $(call lp_module,$(1)),$(1)),--rename $(call lp_module,$(1))=$(1))

.PHONY: lp-handoff
lp-handoff: $(LP_HANDOFF_BUILD)
	$(foreach level,$(LP_HANDOFF_LEVELS),python3 scripts/same_layout.py $(call lp_handoff_signoff,$(level))/layout/final.def build/$(level)/final.def || \
	  { echo "lp-handoff: $(call lp_handoff_signoff,$(level)) signed off another layout than build/$(level)/final.def"; exit 1; }$(newline))
	rm -rf $(LP_HANDOFF) $(LP_HANDOFF_VIEWS)
	mkdir -p $(LP_HANDOFF) $(LP_HANDOFF_VIEWS)/logs
	$(foreach level,$(LP_HANDOFF_LEVELS),\
	  for corner in $(HANDOFF_CORNERS); do \
	    env $(call lp_handoff_env,$(level)) CORNER=$$corner $(LAYOUT) flow/lp/handoff.tcl \
	      > $(call lp_handoff_log,$(level),$$corner) 2>&1 || { tail -20 $(call lp_handoff_log,$(level),$$corner); exit 1; }; \
	    grep '^handoff:' $(call lp_handoff_log,$(level),$$corner); \
	  done; \
	  for mode in $(HANDOFF_MODES); do \
	    env $(call lp_handoff_env,$(level)) CORNERS="$(TIMED_CORNERS)" MODE=$$mode $(LAYOUT) flow/lp/handoff_sdc.tcl \
	      > $(call lp_handoff_log,$(level),$$mode) 2>&1 || { tail -20 $(call lp_handoff_log,$(level),$$mode); exit 1; }; \
	    grep '^handoff:' $(call lp_handoff_log,$(level),$$mode); \
	  done;$(newline)\
	  $(foreach corner,$(LP_SPEF_CORNERS),python3 scripts/spef_date.py write --date "$(LP_SPEF_DATE)" \
	    $(call lp_handoff_signoff,$(level))/parasitics/$(call handoff_cells,$(corner)).spef \
	    $(LP_HANDOFF_VIEWS)/$(level)/$(call lp_module,$(level))_$(corner).spef$(newline))\
	  cp build/$(level)/final.v $(LP_HANDOFF_VIEWS)/$(level)/$(call lp_module,$(level)).v$(newline)\
	  cp build/$(level)/final.gds $(LP_HANDOFF_VIEWS)/$(level)/$(call lp_module,$(level)).gds$(newline)\
	  $(PYTHON_EXE) scripts/handoff_rename.py --views $(LP_HANDOFF_VIEWS)/$(level) --out $(LP_HANDOFF) $(call lp_rename,$(level))$(newline))
	python3 scripts/handoff_manifest.py write $(LP_HANDOFF)
	ls -l $(LP_HANDOFF)

# An old name left where the rename does not look must fail the step and name its line, under the release's name.
LP_RENAME_BAD := tests/cases/cell_names_rename_bad
LP_RENAME_BAD_OUT := build/handoff_lp_rename_bad
.PHONY: lp-handoff-rename-bad
lp-handoff-rename-bad:
	rm -rf $(LP_RENAME_BAD_OUT)
	mkdir -p $(LP_RENAME_BAD_OUT)
	@if $(PYTHON_EXE) scripts/handoff_rename.py --views $(LP_RENAME_BAD) --out $(LP_RENAME_BAD_OUT)/views --rename bpr_top=$(LP_TOP) \
	    > $(LP_RENAME_BAD_OUT)/rename.log 2>&1; then \
	  cat $(LP_RENAME_BAD_OUT)/rename.log; echo "lp-handoff-rename-bad: the footprint's old name passed"; exit 1; \
	fi
	grep -F "FAIL rename: $(LP_RENAME_BAD)/bpr_top_slow.lib:5: bpr_top left in 'cell_footprint : bpr_top ;'" $(LP_RENAME_BAD_OUT)/rename.log
	test -z "$$(ls -A $(LP_RENAME_BAD_OUT)/views)"
	@echo "lp-handoff-rename-bad: failed as expected"

# The read-back of the release's views, as s150-handoff-check reads the grade's, under the release's cell names, and
# the date line of each SPEF file; every check runs, then any failure fails the target. The abstract check takes
# release 1.1's pin rules for the release's levels.
LP_HANDOFF_CHECK_OUT := build/handoff_lp_check
lp_inner_lefs = $(KIT_LEF) $(if $(filter $(LP_TOP),$(1)),$(2)/$(LP_COLUMN).lef)
lp_inner_liberty = $(call kit_liberty,$(3)) $(if $(filter $(LP_TOP),$(1)),$(2)/$(LP_COLUMN)_$(3).lib)
lp_link_settings = CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_NETLIST=$(3)/$(1).v CHECK_REPORT=$(strip $(4)) \
  CHECK_LEFS="$(call lp_inner_lefs,$(1),$(3)) $(3)/$(1).lef" \
  CHECK_LIBERTY="$(call lp_inner_liberty,$(1),$(3),$(2)) $(3)/$(1)_$(2).lib" $(5)

# the ADC inputs count from the sclk pin in func and capture, and tclk is held there (integration notes, Clocks)
lp_sdc_pin_timed = $(if $(filter $(LP_TOP):func $(LP_TOP):capture,$(1):$(2)),adc_data* adc_rev)
lp_sdc_untimed = $(if $(filter $(LP_TOP):func $(LP_TOP):capture,$(1):$(2)),u_occ_*.dom_q*/D u_occ_*.u_dom_sync.stage1*/D)
lp_sdc_settings = CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_SDC=$(strip $(4)) CHECK_REPORT=$(strip $(5)) CHECK_NETLIST=$(3)/$(1).v \
  CHECK_SPEF=$(3)/$(1)_slow.spef CHECK_LEFS="$(call lp_inner_lefs,$(1),$(3))" \
  CHECK_LIBERTY="$(call lp_inner_liberty,$(1),$(3),slow)" \
  CHECK_PIN_TIMED="$(call lp_sdc_pin_timed,$(1),$(2))" CHECK_UNTIMED="$(call lp_sdc_untimed,$(1),$(2))"
lp_gds_holds = --holds RM_IHPSG13_1P_256x64_c2_bm_bist=$(if $(filter $(LP_TOP),$(1)),10 --holds $(LP_COLUMN)=4,2)
lp_spef_files = $(foreach level,$(LP_HANDOFF_LEVELS),$(foreach corner,$(LP_SPEF_CORNERS),$(LP_HANDOFF)/$(level)_$(corner).spef))

# command, log: one check, whose failure is recorded and does not stop the others
lp_handoff_run = ( status=0; $(1) > $(strip $(2)) 2>&1 || status=$$?; grep -h -E '^(PASS|FAIL)' $(2) || tail -5 $(2); \
  [ $$status -eq 0 ] || { echo "failed: $(2)"; touch $(LP_HANDOFF_CHECK_OUT)/failed; } )

.PHONY: lp-handoff-check
lp-handoff-check:
	rm -rf $(LP_HANDOFF_CHECK_OUT)
	mkdir -p $(LP_HANDOFF_CHECK_OUT)
	@$(call lp_handoff_run,python3 scripts/handoff_manifest.py verify $(LP_HANDOFF),$(LP_HANDOFF_CHECK_OUT)/manifest.log)
	@$(call lp_handoff_run,python3 scripts/spef_date.py verify --date "$(LP_SPEF_DATE)" $(lp_spef_files),$(LP_HANDOFF_CHECK_OUT)/spef_date.log)
	@$(foreach level,$(LP_HANDOFF_LEVELS),\
	  $(foreach corner,$(HANDOFF_CORNERS),$(call lp_handoff_run,env $(call lp_link_settings,$(level),$(corner),$(LP_HANDOFF),\
	    $(LP_HANDOFF_CHECK_OUT)/link_$(level)_$(corner).rpt) $(TIMER) scripts/handoff_link_check.tcl,\
	    $(LP_HANDOFF_CHECK_OUT)/link_$(level)_$(corner).log)$(newline))\
	  $(foreach mode,$(HANDOFF_MODES),$(call lp_handoff_run,env $(call lp_sdc_settings,$(level),$(mode),$(LP_HANDOFF),\
	    $(LP_HANDOFF)/$(level)_$(mode).sdc,$(LP_HANDOFF_CHECK_OUT)/sdc_$(level)_$(mode).rpt) $(TIMER) scripts/handoff_sdc_check.tcl,\
	    $(LP_HANDOFF_CHECK_OUT)/sdc_$(level)_$(mode).log)$(newline))\
	  $(call lp_handoff_run,python3 scripts/check_abstract_lp.py --level $(level) --lef $(LP_HANDOFF)/$(level).lef,\
	    $(LP_HANDOFF_CHECK_OUT)/abstract_$(level).log)$(newline)\
	  $(call lp_handoff_run,$(PYTHON_EXE) scripts/check_gds.py --level $(level) --gds $(LP_HANDOFF)/$(level).gds --layers $(KIT_LAYERS) \
	    --lef $(LP_HANDOFF)/$(level).lef $(call lp_gds_holds,$(level)),$(LP_HANDOFF_CHECK_OUT)/gds_$(level).log)$(newline))
	@$(if $(filter $(LP_TOP),$(LP_HANDOFF_LEVELS)),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call lp_handoff_run,env $(call lp_link_settings,$(LP_COLUMN),$(corner),$(LP_HANDOFF),\
	  $(LP_HANDOFF_CHECK_OUT)/link_$(LP_COLUMN)_in_top_$(corner).rpt,CHECK_USER_NETLIST=$(LP_HANDOFF)/$(LP_TOP).v CHECK_USER_TOP=$(LP_TOP)) \
	  $(TIMER) scripts/handoff_link_check.tcl,$(LP_HANDOFF_CHECK_OUT)/link_$(LP_COLUMN)_in_top_$(corner).log)$(newline)),true)
	test ! -e $(LP_HANDOFF_CHECK_OUT)/failed
	@echo "lp-handoff-check: every view of $(LP_HANDOFF_LEVELS) read back"

# handoff-check-bad plants its faults in release 1.1's column views for the same link, constraint, GDS and manifest
# scripts. The release's own checks are seen to fail here on copies of its column views: an abstract whose macro
# keeps the grade's column name, a SPEF with the extraction's run time and a SPEF without a date line.
LP_HANDOFF_BAD := $(LP_HANDOFF_CHECK_OUT)_bad
LP_EXTRACTION_DATE := 07:13:06 Thursday December 24, 2026
.PHONY: lp-handoff-check-bad
lp-handoff-check-bad:
	rm -rf $(LP_HANDOFF_BAD)
	mkdir -p $(LP_HANDOFF_BAD)/dated $(LP_HANDOFF_BAD)/undated
	sed -e 's/^MACRO $(LP_COLUMN)$$/MACRO $(S150_COLUMN)/' -e 's/^END $(LP_COLUMN)$$/END $(S150_COLUMN)/' \
	  $(LP_HANDOFF)/$(LP_COLUMN).lef > $(LP_HANDOFF_BAD)/$(LP_COLUMN).lef
	@if python3 scripts/check_abstract_lp.py --level $(LP_COLUMN) --lef $(LP_HANDOFF_BAD)/$(LP_COLUMN).lef \
	    > $(LP_HANDOFF_BAD)/abstract.log 2>&1; then \
	  cat $(LP_HANDOFF_BAD)/abstract.log; echo "lp-handoff-check-bad: the grade's column name passed"; exit 1; \
	fi
	grep -F 'FAIL abstract $(LP_COLUMN): macro is $(S150_COLUMN), expected $(LP_COLUMN)' $(LP_HANDOFF_BAD)/abstract.log
	@! grep -v -F 'macro is $(S150_COLUMN)' $(LP_HANDOFF_BAD)/abstract.log | grep '^FAIL abstract $(LP_COLUMN): [^0-9]' || \
	  { echo "lp-handoff-check-bad: the abstract failed for another reason too"; exit 1; }
	python3 scripts/spef_date.py write --date "$(LP_EXTRACTION_DATE)" $(LP_HANDOFF)/$(LP_COLUMN)_slow.spef \
	  $(LP_HANDOFF_BAD)/dated/$(LP_COLUMN)_slow.spef
	@if python3 scripts/spef_date.py verify --date "$(LP_SPEF_DATE)" $(LP_HANDOFF)/$(LP_COLUMN)_fast.spef \
	    $(LP_HANDOFF_BAD)/dated/$(LP_COLUMN)_slow.spef > $(LP_HANDOFF_BAD)/spef_dated.log 2>&1; then \
	  cat $(LP_HANDOFF_BAD)/spef_dated.log; echo "lp-handoff-check-bad: the extraction's date passed"; exit 1; \
	fi
	grep -F 'FAIL spef date: $(LP_HANDOFF_BAD)/dated/$(LP_COLUMN)_slow.spef:3: *DATE "$(LP_EXTRACTION_DATE)", expected *DATE "$(LP_SPEF_DATE)"' \
	  $(LP_HANDOFF_BAD)/spef_dated.log
	@test "$$(grep -c '^FAIL' $(LP_HANDOFF_BAD)/spef_dated.log)" -eq 1 || { echo "lp-handoff-check-bad: the good SPEF failed too"; exit 1; }
	sed -e '/^\*DATE /d' $(LP_HANDOFF)/$(LP_COLUMN)_fast.spef > $(LP_HANDOFF_BAD)/undated/$(LP_COLUMN)_fast.spef
	@if python3 scripts/spef_date.py verify --date "$(LP_SPEF_DATE)" $(LP_HANDOFF_BAD)/undated/$(LP_COLUMN)_fast.spef \
	    > $(LP_HANDOFF_BAD)/spef_undated.log 2>&1; then \
	  cat $(LP_HANDOFF_BAD)/spef_undated.log; echo "lp-handoff-check-bad: the SPEF without a date passed"; exit 1; \
	fi
	grep -F 'FAIL spef date: $(LP_HANDOFF_BAD)/undated/$(LP_COLUMN)_fast.spef: 0 *DATE lines in the header, expected 1' \
	  $(LP_HANDOFF_BAD)/spef_undated.log
	@echo "lp-handoff-check-bad: all three planted faults failed as expected"

# No cell name of the release's views (GDS cells, LEF macros, Liberty libraries and cells, netlist modules and the
# cells they instantiate) may stand in the views of release 1.1 or release 1.2 for other content, so that a chip
# library can hold all three. Both comparisons run, then either failure fails the target.
LP_RELEASE_1_1_VIEWS ?= build/handoff
LP_RELEASE_1_2_VIEWS ?= build/handoff_s150
LP_CELL_NAMES_OUT := build/lp_cell_names
# views, label, list: the release's views against one earlier release's
lp_cell_names = $(PYTHON_EXE) scripts/check_cell_names.py --grade $(LP_HANDOFF) --grade-label "release 1.3" \
  --release $(1) --release-label "$(2)" --list $(3)
.PHONY: lp-cell-names lp-cell-names-bad
lp-cell-names:
	rm -rf $(LP_CELL_NAMES_OUT)
	mkdir -p $(LP_CELL_NAMES_OUT)
	status=0; \
	$(call lp_cell_names,$(LP_RELEASE_1_1_VIEWS),release 1.1,$(LP_CELL_NAMES_OUT)/release_1_1.tsv) || status=1; \
	$(call lp_cell_names,$(LP_RELEASE_1_2_VIEWS),release 1.2,$(LP_CELL_NAMES_OUT)/release_1_2.tsv) || status=1; \
	[ $$status -eq 0 ]

# The release's column views handed off under release 1.2's column name, as a hand-off that kept the grade's name
# would give them, must fail on that name in every view that defines it; the kit's cells, equal on both sides, pass.
LP_CELL_NAMES_BAD_OUT := build/lp_cell_names_bad
lp-cell-names-bad:
	rm -rf $(LP_CELL_NAMES_BAD_OUT)
	mkdir -p $(LP_CELL_NAMES_BAD_OUT)/column
	cp $(LP_HANDOFF)/$(LP_COLUMN).* $(LP_HANDOFF)/$(LP_COLUMN)_*.lib $(LP_CELL_NAMES_BAD_OUT)/column/
	$(PYTHON_EXE) scripts/handoff_rename.py --views $(LP_CELL_NAMES_BAD_OUT)/column --out $(LP_CELL_NAMES_BAD_OUT)/views \
	  --rename $(LP_COLUMN)=$(S150_COLUMN) > $(LP_CELL_NAMES_BAD_OUT)/rename.log
	@if $(PYTHON_EXE) scripts/check_cell_names.py --grade $(LP_CELL_NAMES_BAD_OUT)/views --grade-label "release 1.3" \
	    --release $(LP_RELEASE_1_2_VIEWS) --release-label "release 1.2" --list $(LP_CELL_NAMES_BAD_OUT)/names.tsv \
	    > $(LP_CELL_NAMES_BAD_OUT)/check.log 2>&1; then \
	  cat $(LP_CELL_NAMES_BAD_OUT)/check.log; echo "lp-cell-names-bad: the grade's column name passed"; exit 1; \
	fi
	grep -F 'FAIL cell names: $(S150_COLUMN): GDS cell of $(LP_CELL_NAMES_BAD_OUT)/views/$(S150_COLUMN).gds differs' $(LP_CELL_NAMES_BAD_OUT)/check.log
	grep -F 'FAIL cell names: $(S150_COLUMN): LEF macro of $(LP_CELL_NAMES_BAD_OUT)/views/$(S150_COLUMN).lef differs' $(LP_CELL_NAMES_BAD_OUT)/check.log
	grep -F 'FAIL cell names: $(S150_COLUMN): Verilog module of $(LP_CELL_NAMES_BAD_OUT)/views/$(S150_COLUMN).v differs' $(LP_CELL_NAMES_BAD_OUT)/check.log
	grep -F 'FAIL cell names: $(S150_COLUMN): Liberty cell of $(LP_CELL_NAMES_BAD_OUT)/views/$(S150_COLUMN)_' $(LP_CELL_NAMES_BAD_OUT)/check.log
	@! grep '^FAIL cell names: ' $(LP_CELL_NAMES_BAD_OUT)/check.log | grep -v -F -e ': $(S150_COLUMN): ' -e ': $(S150_COLUMN)_' \
	  -e 'findings; list in' || { echo "lp-cell-names-bad: failed on another name too"; exit 1; }
	@echo "lp-cell-names-bad: failed as expected"

# The power table of the release's integration notes, from sign-off's report of each run: the top with its four
# columns and the column, in the acquisition window that the limits set and over the whole workload run, each on the
# layout of the build folder. A report that is not there leaves its cell "to be run"; name the run of each report that is.
LP_POWER_TABLE := doc/integration/power_lp.rst
LP_POWER_TOP_REPORT ?= build/signoff/$(LP_TOP)/report.json
LP_POWER_TOP_RUN ?= unnamed
LP_POWER_TOP_WHOLE_REPORT ?=
LP_POWER_TOP_WHOLE_RUN ?= unnamed
LP_POWER_COLUMN_REPORT ?= build/signoff/$(LP_COLUMN)/report.json
LP_POWER_COLUMN_RUN ?= unnamed
LP_POWER_COLUMN_WHOLE_REPORT ?=
LP_POWER_COLUMN_WHOLE_RUN ?= unnamed
.PHONY: lp-power-table lp-power-table-bad
lp-power-table:
	python3 scripts/lp_power_table.py --out $(LP_POWER_TABLE) \
	  --def $(LP_TOP) build/$(LP_TOP)/final.def --def $(LP_COLUMN) build/$(LP_COLUMN)/final.def \
	  --report $(LP_TOP) $(LP_POWER_TOP_RUN) '$(LP_POWER_TOP_REPORT)' \
	  --report $(LP_TOP) $(LP_POWER_TOP_WHOLE_RUN) '$(LP_POWER_TOP_WHOLE_REPORT)' \
	  --report $(LP_COLUMN) $(LP_POWER_COLUMN_RUN) '$(LP_POWER_COLUMN_REPORT)' \
	  --report $(LP_COLUMN) $(LP_POWER_COLUMN_WHOLE_RUN) '$(LP_POWER_COLUMN_WHOLE_REPORT)'

# a report whose power was taken at the fast corner must fail the table and write nothing
LP_POWER_BAD := tests/cases/lp_power_table_bad
LP_POWER_BAD_OUT := build/lp_power_table_bad
lp-power-table-bad:
	rm -rf $(LP_POWER_BAD_OUT)
	mkdir -p $(LP_POWER_BAD_OUT)
	@if python3 scripts/lp_power_table.py --out $(LP_POWER_BAD_OUT)/power_lp.rst --report $(LP_TOP) bad $(LP_POWER_BAD)/report.json \
	    --def $(LP_TOP) $(LP_POWER_BAD)/final.def \
	    2> $(LP_POWER_BAD_OUT)/table.log; then \
	  echo "lp-power-table-bad: the fast corner's power passed"; exit 1; \
	fi
	grep -F 'FAIL lp power table: $(LP_POWER_BAD)/report.json: power in mode func at fast_1p32V_m40C, expected func at typ_1p20V_25C' \
	  $(LP_POWER_BAD_OUT)/table.log
	test ! -e $(LP_POWER_BAD_OUT)/power_lp.rst
	@echo "lp-power-table-bad: failed as expected"

# Sign-off's power check over the whole workload run, a run of its own for each level with its own --out, on
# measurement configurations that scripts/whole_run_config.py writes from the levels' own (their limits fix the
# window). The column runs first. Sign-off counts a column by its report only where that is a whole sign-off, so the
# top's configuration gives each column the column's whole-run figure as power.macro_mw (sign-off's note names it).
LP_POWER_WHOLE_OUT ?= build/power_whole
LP_POWER_WHOLE_CORES ?= 4
.PHONY: lp-power-whole lp-power-whole-config-bad
lp-power-whole: $(LP_HANDOFF_BUILD)
	python3 scripts/whole_run_config.py --config signoff/$(LP_COLUMN).toml --out $(LP_POWER_WHOLE_OUT)/config
	signoff run $(LP_POWER_WHOLE_OUT)/config/$(LP_COLUMN).toml --only power -j $(LP_POWER_WHOLE_CORES) --out $(LP_POWER_WHOLE_OUT)/$(LP_COLUMN)
	column_mw=$$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" \
	  $(LP_POWER_WHOLE_OUT)/$(LP_COLUMN)/report.json) && \
	python3 scripts/whole_run_config.py --config signoff/$(LP_TOP).toml --out $(LP_POWER_WHOLE_OUT)/config \
	  --macro-report $(LP_COLUMN) $(LP_POWER_WHOLE_OUT)/$(LP_COLUMN)/report.json --macro-mw $(LP_COLUMN) $$column_mw
	signoff run $(LP_POWER_WHOLE_OUT)/config/$(LP_TOP).toml --only power -j $(LP_POWER_WHOLE_CORES) --out $(LP_POWER_WHOLE_OUT)/$(LP_TOP)

# limits without a [power] table must fail the writer and write no configuration
LP_POWER_WHOLE_BAD := build/power_whole_bad
lp-power-whole-config-bad:
	rm -rf $(LP_POWER_WHOLE_BAD) && mkdir -p $(LP_POWER_WHOLE_BAD)/signoff
	awk '/^\[power\]/ { skip = 1; next } /^\[/ { skip = 0 } !skip' signoff/$(LP_COLUMN).limits.toml \
	  > $(LP_POWER_WHOLE_BAD)/signoff/no_power.limits.toml
	sed 's#^include = .*#include = "$(LP_POWER_WHOLE_BAD)/signoff/no_power.limits.toml"#' signoff/$(LP_COLUMN).toml \
	  > $(LP_POWER_WHOLE_BAD)/signoff/no_power.toml
	@if python3 scripts/whole_run_config.py --config $(LP_POWER_WHOLE_BAD)/signoff/no_power.toml \
	    --out $(LP_POWER_WHOLE_BAD)/out 2> $(LP_POWER_WHOLE_BAD)/writer.log; then \
	  echo "lp-power-whole-config-bad: limits without a [power] table passed"; exit 1; \
	fi
	grep -F 'FAIL whole-run config: $(LP_POWER_WHOLE_BAD)/signoff/no_power.limits.toml: no [power] table' $(LP_POWER_WHOLE_BAD)/writer.log
	test ! -e $(LP_POWER_WHOLE_BAD)/out/no_power.toml
	@echo "lp-power-whole-config-bad: failed as expected"

# sign-off's DEF lists a region's members in another order than the flow's; the hand-off takes the two as one layout
# only where every other line is equal, so one moved cell must fail
LP_SAME_LAYOUT_BAD := build/same_layout_bad
.PHONY: lp-same-layout-bad
lp-same-layout-bad: final-$(LP_COLUMN)
	rm -rf $(LP_SAME_LAYOUT_BAD) && mkdir -p $(LP_SAME_LAYOUT_BAD)
	awk '!done && /^    - y_bins_q.*PLACED \( [0-9]+ / { sub(/PLACED \( /, "PLACED ( 1000"); done = 1 } { print }' \
	  build/$(LP_COLUMN)/final.def > $(LP_SAME_LAYOUT_BAD)/moved.def
	@if python3 scripts/same_layout.py build/$(LP_COLUMN)/final.def $(LP_SAME_LAYOUT_BAD)/moved.def 2> $(LP_SAME_LAYOUT_BAD)/check.log; then \
	  echo "lp-same-layout-bad: a moved cell passed"; exit 1; \
	fi
	grep -F 'FAIL same layout: build/$(LP_COLUMN)/final.def and $(LP_SAME_LAYOUT_BAD)/moved.def differ at line' $(LP_SAME_LAYOUT_BAD)/check.log
	@echo "lp-same-layout-bad: failed as expected"
