# hand-off views of release 1.4 (bpr_top_sp, the spare base) and release 1.4.1 (bpr_top_sp_meco, the metal-only
# change), their read-back, the cell names against the views of releases 1.1 to 1.3 and of each other, and each top's
# Liberty against its sign-off; included by the project's Makefile after handoff_lp.mk

# The views of both releases in build/handoff_sp, as release 1.3's in build/handoff_lp: each top's GDS with the four
# columns inside, abstract, timing models per corner, each in a session of its own, on the level's sign-off
# parasitics with sign-off's derates and release 1.3's top margins (flow/lp/handoff.tcl), netlist, sign-off's SPEF at
# slow (max RC) and fast (min RC) with the fixed date, and the constraints of each mode. A spare level is release
# 1.3's top in release 1.3's flow on a build folder of its own, so the sessions take LEVEL=bpr_top_lp and the level's
# BUILD_DIR, as tools/sp.mk runs them, and write the views under the module's name bpr_top into
# build/handoff_sp_views; the rename step names the top bpr_top_sp or bpr_top_sp_meco. The column is release 1.3's and
# keeps its name, bpr_acc_col_lp: its views are copied from release 1.3's hand-off folder where that stands, after its
# manifest is verified, and written as lp-handoff writes them where it does not.
#
# SP_HANDOFF_LEVELS picks levels (both by default). SP_BUILD_ROOT names the build that holds both levels' folders and
# their sign-off folders under signoff/; SP_HANDOFF_BUILD_BASE, SP_HANDOFF_BUILD_MECO, SP_HANDOFF_SIGNOFF_BASE and
# SP_HANDOFF_SIGNOFF_MECO name each folder alone. Each sign-off must be a whole run of the build's layout. The flow
# sessions read the column's abstract and timing views from this work tree's build/bpr_acc_col_lp, so each level's
# sign-off must have read the same files: the guard compares them with the SHA-256 in its report, and the column's
# GDS and abstract with the views handed off. Release 1.4.1's sign-off must have started from the base handed off.
# SP_HANDOFF_BUILD names the stages built first, the project's own for a level whose folder is this work tree's;
# empty, it hands off the build folders as they stand.
SP_MECO := bpr_top_sp_meco
SP_LEVELS := $(SP_TOP) $(SP_MECO)
SP_HANDOFF := build/handoff_sp
SP_HANDOFF_VIEWS := build/handoff_sp_views
SP_HANDOFF_LEVELS ?= $(SP_LEVELS)
SP_BUILD_ROOT ?= build
SP_HANDOFF_BUILD_BASE ?= $(SP_BUILD_ROOT)/$(SP_TOP)
SP_HANDOFF_BUILD_MECO ?= $(SP_BUILD_ROOT)/$(SP_MECO)
SP_HANDOFF_SIGNOFF_BASE ?= $(SP_BUILD_ROOT)/signoff/$(SP_TOP)
SP_HANDOFF_SIGNOFF_MECO ?= $(SP_BUILD_ROOT)/signoff/$(SP_MECO)
sp_level_build = $(if $(filter $(SP_TOP),$(1)),$(SP_HANDOFF_BUILD_BASE),$(SP_HANDOFF_BUILD_MECO))
sp_handoff_signoff = $(if $(filter $(SP_TOP),$(1)),$(SP_HANDOFF_SIGNOFF_BASE),$(SP_HANDOFF_SIGNOFF_MECO))
sp_own_stage = $(if $(filter build/$(1),$(call sp_level_build,$(1))),$(if $(filter $(SP_TOP),$(1)),final-$(SP_TOP),meco-final))
SP_HANDOFF_BUILD ?= $(foreach level,$(SP_HANDOFF_LEVELS),$(call sp_own_stage,$(level)))
# the sessions' threads
SP_HANDOFF_THREADS ?= 4
sp_handoff_env = LEVEL=$(LP_TOP) BUILD_DIR=$(call sp_level_build,$(1)) SDC_FILE=$(call lp_sdc,$(LP_TOP)) \
  THREADS=$(SP_HANDOFF_THREADS) SIGNOFF_PARASITICS=$(call sp_handoff_signoff,$(1))/parasitics HANDOFF_DIR=$(SP_HANDOFF_VIEWS)/$(1)
sp_handoff_log = $(SP_HANDOFF_VIEWS)/logs/$(1)_$(2).log

# release 1.3's column views, and the folder they are copied from
SP_COLUMN_HANDOFF ?= $(LP_HANDOFF)
SP_COLUMN_VIEWS := $(SP_HANDOFF_VIEWS)/$(LP_COLUMN)
sp_level_views = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
  $(foreach corner,$(LP_SPEF_CORNERS),$(1)_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

# level: the files that the level's sign-off read and the hand-off takes as the same, the column's views that the
# sessions read and the column handed off, and for release 1.4.1 the base that its frozen check started from
sp_signoff_inputs = python3 scripts/signoff_inputs.py --report $(call sp_handoff_signoff,$(1))/report.json \
  $(foreach file,$(LP_COLUMN_LEF) $(LP_COLUMN_LIBERTY),--read $(file)=$(file)) \
  --read build/$(LP_COLUMN)/final.gds=$(SP_COLUMN_VIEWS)/$(LP_COLUMN).gds --read $(LP_COLUMN_LEF)=$(SP_COLUMN_VIEWS)/$(LP_COLUMN).lef \
  $(if $(filter $(SP_MECO),$(1)),--read build/$(SP_TOP)/final.def=$(SP_HANDOFF_BUILD_BASE)/final.def)

# sign-off folder, build folder: the sign-off's DEF is the build's layout
sp_same_layout = python3 scripts/same_layout.py $(1)/layout/final.def $(2)/final.def || \
  { echo "sp-handoff: $(1) signed off another layout than $(2)/final.def"; exit 1; }

.PHONY: sp-handoff sp-handoff-column
sp-handoff: $(SP_HANDOFF_BUILD)
	test -n "$(filter $(SP_LEVELS),$(SP_HANDOFF_LEVELS))" && test -z "$(filter-out $(SP_LEVELS),$(SP_HANDOFF_LEVELS))"
	$(foreach level,$(SP_HANDOFF_LEVELS),$(call sp_same_layout,$(call sp_handoff_signoff,$(level)),$(call sp_level_build,$(level)))$(newline))
	rm -rf $(SP_HANDOFF) $(SP_HANDOFF_VIEWS)
	mkdir -p $(SP_HANDOFF) $(SP_HANDOFF_VIEWS)/logs $(SP_COLUMN_VIEWS)
	if test -d $(SP_COLUMN_HANDOFF); then \
	  python3 scripts/handoff_manifest.py verify $(SP_COLUMN_HANDOFF); \
	  for view in $(call sp_level_views,$(LP_COLUMN)); do cp $(SP_COLUMN_HANDOFF)/$$view $(SP_COLUMN_VIEWS)/; done; \
	else \
	  $(MAKE) sp-handoff-column; \
	fi
	$(foreach level,$(SP_HANDOFF_LEVELS),$(call sp_signoff_inputs,$(level))$(newline))
	$(foreach level,$(SP_HANDOFF_LEVELS),\
	  for corner in $(HANDOFF_CORNERS); do \
	    env $(call sp_handoff_env,$(level)) CORNER=$$corner $(LAYOUT) flow/lp/handoff.tcl \
	      > $(call sp_handoff_log,$(level),$$corner) 2>&1 || { tail -20 $(call sp_handoff_log,$(level),$$corner); exit 1; }; \
	    grep '^handoff:' $(call sp_handoff_log,$(level),$$corner); \
	  done; \
	  for mode in $(HANDOFF_MODES); do \
	    env $(call sp_handoff_env,$(level)) CORNERS="$(TIMED_CORNERS)" MODE=$$mode $(LAYOUT) flow/lp/handoff_sdc.tcl \
	      > $(call sp_handoff_log,$(level),$$mode) 2>&1 || { tail -20 $(call sp_handoff_log,$(level),$$mode); exit 1; }; \
	    grep '^handoff:' $(call sp_handoff_log,$(level),$$mode); \
	  done;$(newline)\
	  $(foreach corner,$(LP_SPEF_CORNERS),python3 scripts/spef_date.py write --date "$(LP_SPEF_DATE)" \
	    $(call sp_handoff_signoff,$(level))/parasitics/$(call handoff_cells,$(corner)).spef \
	    $(SP_HANDOFF_VIEWS)/$(level)/bpr_top_$(corner).spef$(newline))\
	  cp $(call sp_level_build,$(level))/final.v $(SP_HANDOFF_VIEWS)/$(level)/bpr_top.v$(newline)\
	  cp $(call sp_level_build,$(level))/final.gds $(SP_HANDOFF_VIEWS)/$(level)/bpr_top.gds$(newline)\
	  $(PYTHON_EXE) scripts/handoff_rename.py --views $(SP_HANDOFF_VIEWS)/$(level) --out $(SP_HANDOFF) --rename bpr_top=$(level)$(newline))
	$(PYTHON_EXE) scripts/handoff_rename.py --views $(SP_COLUMN_VIEWS) --out $(SP_HANDOFF)
	python3 scripts/handoff_manifest.py write $(SP_HANDOFF)
	ls -l $(SP_HANDOFF)

# the column's views where release 1.3's hand-off folder is missing, as lp-handoff writes them, from release 1.3's
# column sign-off (LP_HANDOFF_SIGNOFF_COLUMN)
sp_column_env = $(call lp_env,$(LP_COLUMN)) THREADS=$(SP_HANDOFF_THREADS) SIGNOFF_PARASITICS=$(LP_HANDOFF_SIGNOFF_COLUMN)/parasitics \
  HANDOFF_DIR=$(SP_COLUMN_VIEWS)
sp-handoff-column:
	$(call sp_same_layout,$(LP_HANDOFF_SIGNOFF_COLUMN),build/$(LP_COLUMN))
	mkdir -p $(SP_COLUMN_VIEWS) $(SP_HANDOFF_VIEWS)/logs
	for corner in $(HANDOFF_CORNERS); do \
	  env $(sp_column_env) CORNER=$$corner $(LAYOUT) flow/lp/handoff.tcl \
	    > $(call sp_handoff_log,$(LP_COLUMN),$$corner) 2>&1 || { tail -20 $(call sp_handoff_log,$(LP_COLUMN),$$corner); exit 1; }; \
	  grep '^handoff:' $(call sp_handoff_log,$(LP_COLUMN),$$corner); \
	done
	for mode in $(HANDOFF_MODES); do \
	  env $(sp_column_env) CORNERS="$(TIMED_CORNERS)" MODE=$$mode $(LAYOUT) flow/lp/handoff_sdc.tcl \
	    > $(call sp_handoff_log,$(LP_COLUMN),$$mode) 2>&1 || { tail -20 $(call sp_handoff_log,$(LP_COLUMN),$$mode); exit 1; }; \
	  grep '^handoff:' $(call sp_handoff_log,$(LP_COLUMN),$$mode); \
	done
	$(foreach corner,$(LP_SPEF_CORNERS),python3 scripts/spef_date.py write --date "$(LP_SPEF_DATE)" \
	  $(LP_HANDOFF_SIGNOFF_COLUMN)/parasitics/$(call handoff_cells,$(corner)).spef $(SP_COLUMN_VIEWS)/$(LP_COLUMN)_$(corner).spef$(newline))
	cp build/$(LP_COLUMN)/final.v $(SP_COLUMN_VIEWS)/$(LP_COLUMN).v
	cp build/$(LP_COLUMN)/final.gds $(SP_COLUMN_VIEWS)/$(LP_COLUMN).gds

# A sign-off that read another column, or a change that started from another base, must fail the guard and name
# the file: the base's report against release 1.3's top GDS in place of the column's, and against a file that it
# did not read.
SP_INPUTS_BAD_OUT := build/handoff_sp_inputs_bad
.PHONY: sp-handoff-inputs-bad
sp-handoff-inputs-bad:
	rm -rf $(SP_INPUTS_BAD_OUT) && mkdir -p $(SP_INPUTS_BAD_OUT)
	@if python3 scripts/signoff_inputs.py --report $(SP_HANDOFF_SIGNOFF_BASE)/report.json \
	    --read build/$(LP_COLUMN)/final.gds=$(LP_HANDOFF)/$(LP_TOP).gds > $(SP_INPUTS_BAD_OUT)/other_column.log 2>&1; then \
	  cat $(SP_INPUTS_BAD_OUT)/other_column.log; echo "sp-handoff-inputs-bad: another column passed"; exit 1; \
	fi
	grep -F 'FAIL signoff inputs: build/$(LP_COLUMN)/final.gds: sign-off read SHA-256 ' $(SP_INPUTS_BAD_OUT)/other_column.log
	@if python3 scripts/signoff_inputs.py --report $(SP_HANDOFF_SIGNOFF_BASE)/report.json \
	    --read build/$(SP_MECO)/final.def=$(SP_HANDOFF_BUILD_BASE)/final.def > $(SP_INPUTS_BAD_OUT)/unread.log 2>&1; then \
	  cat $(SP_INPUTS_BAD_OUT)/unread.log; echo "sp-handoff-inputs-bad: a file that the run did not read passed"; exit 1; \
	fi
	grep -F 'FAIL signoff inputs: build/$(SP_MECO)/final.def is not among the inputs of $(SP_HANDOFF_SIGNOFF_BASE)/report.json' \
	  $(SP_INPUTS_BAD_OUT)/unread.log
	@echo "sp-handoff-inputs-bad: both failed as expected"

# The read-back of the views, as lp-handoff-check reads release 1.3's: the link of each level at each corner, each
# mode's constraints, the abstract under the release's cell name, the GDS, the manifest and the date line of each SPEF
# file, for the column and each top in the folder, and the column linked inside each top; every check runs, then any
# failure fails the target.
SP_HANDOFF_CHECK_OUT := build/handoff_sp_check
SP_CHECK_LEVELS = $(LP_COLUMN) $(SP_HANDOFF_LEVELS)
sp_is_top = $(filter $(SP_LEVELS),$(1))
sp_inner_lefs = $(KIT_LEF) $(if $(call sp_is_top,$(1)),$(2)/$(LP_COLUMN).lef)
sp_inner_liberty = $(call kit_liberty,$(3)) $(if $(call sp_is_top,$(1)),$(2)/$(LP_COLUMN)_$(3).lib)
sp_link_settings = CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_NETLIST=$(3)/$(1).v CHECK_REPORT=$(strip $(4)) \
  CHECK_LEFS="$(call sp_inner_lefs,$(1),$(3)) $(3)/$(1).lef" \
  CHECK_LIBERTY="$(call sp_inner_liberty,$(1),$(3),$(2)) $(3)/$(1)_$(2).lib" $(5)

# the ADC inputs count from the sclk pin in func and capture, and tclk is held there (integration notes, Clocks)
sp_top_mode = $(and $(call sp_is_top,$(1)),$(filter func capture,$(2)))
sp_sdc_pin_timed = $(if $(call sp_top_mode,$(1),$(2)),adc_data* adc_rev)
sp_sdc_untimed = $(if $(call sp_top_mode,$(1),$(2)),u_occ_*.dom_q*/D u_occ_*.u_dom_sync.stage1*/D)
sp_sdc_settings = CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_SDC=$(strip $(4)) CHECK_REPORT=$(strip $(5)) CHECK_NETLIST=$(3)/$(1).v \
  CHECK_SPEF=$(3)/$(1)_slow.spef CHECK_LEFS="$(call sp_inner_lefs,$(1),$(3))" \
  CHECK_LIBERTY="$(call sp_inner_liberty,$(1),$(3),slow)" \
  CHECK_PIN_TIMED="$(call sp_sdc_pin_timed,$(1),$(2))" CHECK_UNTIMED="$(call sp_sdc_untimed,$(1),$(2))"
sp_gds_holds = --holds RM_IHPSG13_1P_256x64_c2_bm_bist=$(if $(call sp_is_top,$(1)),10 --holds $(LP_COLUMN)=4,2)
sp_spef_files = $(foreach level,$(SP_CHECK_LEVELS),$(foreach corner,$(LP_SPEF_CORNERS),$(SP_HANDOFF)/$(level)_$(corner).spef))

# command, log: one check, whose failure is recorded and does not stop the others
sp_handoff_run = ( status=0; $(1) > $(strip $(2)) 2>&1 || status=$$?; grep -h -E '^(PASS|FAIL)' $(2) || tail -5 $(2); \
  [ $$status -eq 0 ] || { echo "failed: $(2)"; touch $(SP_HANDOFF_CHECK_OUT)/failed; } )

.PHONY: sp-handoff-check
sp-handoff-check:
	rm -rf $(SP_HANDOFF_CHECK_OUT)
	mkdir -p $(SP_HANDOFF_CHECK_OUT)
	@$(call sp_handoff_run,python3 scripts/handoff_manifest.py verify $(SP_HANDOFF),$(SP_HANDOFF_CHECK_OUT)/manifest.log)
	@$(call sp_handoff_run,python3 scripts/spef_date.py verify --date "$(LP_SPEF_DATE)" $(sp_spef_files),$(SP_HANDOFF_CHECK_OUT)/spef_date.log)
	@$(foreach level,$(SP_CHECK_LEVELS),\
	  $(foreach corner,$(HANDOFF_CORNERS),$(call sp_handoff_run,env $(call sp_link_settings,$(level),$(corner),$(SP_HANDOFF),\
	    $(SP_HANDOFF_CHECK_OUT)/link_$(level)_$(corner).rpt) $(TIMER) scripts/handoff_link_check.tcl,\
	    $(SP_HANDOFF_CHECK_OUT)/link_$(level)_$(corner).log)$(newline))\
	  $(foreach mode,$(HANDOFF_MODES),$(call sp_handoff_run,env $(call sp_sdc_settings,$(level),$(mode),$(SP_HANDOFF),\
	    $(SP_HANDOFF)/$(level)_$(mode).sdc,$(SP_HANDOFF_CHECK_OUT)/sdc_$(level)_$(mode).rpt) $(TIMER) scripts/handoff_sdc_check.tcl,\
	    $(SP_HANDOFF_CHECK_OUT)/sdc_$(level)_$(mode).log)$(newline))\
	  $(call sp_handoff_run,python3 scripts/check_abstract_sp.py --level $(level) --lef $(SP_HANDOFF)/$(level).lef,\
	    $(SP_HANDOFF_CHECK_OUT)/abstract_$(level).log)$(newline)\
	  $(call sp_handoff_run,$(PYTHON_EXE) scripts/check_gds.py --level $(level) --gds $(SP_HANDOFF)/$(level).gds --layers $(KIT_LAYERS) \
	    --lef $(SP_HANDOFF)/$(level).lef $(call sp_gds_holds,$(level)),$(SP_HANDOFF_CHECK_OUT)/gds_$(level).log)$(newline))
	@$(foreach level,$(SP_HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call sp_handoff_run,env $(call sp_link_settings,$(LP_COLUMN),$(corner),$(SP_HANDOFF),\
	  $(SP_HANDOFF_CHECK_OUT)/link_$(LP_COLUMN)_in_$(level)_$(corner).rpt,CHECK_USER_NETLIST=$(SP_HANDOFF)/$(level).v CHECK_USER_TOP=$(level)) \
	  $(TIMER) scripts/handoff_link_check.tcl,$(SP_HANDOFF_CHECK_OUT)/link_$(LP_COLUMN)_in_$(level)_$(corner).log)$(newline)))
	test ! -e $(SP_HANDOFF_CHECK_OUT)/failed
	@echo "sp-handoff-check: every view of $(SP_CHECK_LEVELS) read back"

# The release's abstract check is seen to fail on a copy of the top's abstract whose macro keeps release 1.3's name.
SP_HANDOFF_BAD := $(SP_HANDOFF_CHECK_OUT)_bad
SP_BAD_LEVEL ?= $(firstword $(SP_HANDOFF_LEVELS))
.PHONY: sp-handoff-check-bad
sp-handoff-check-bad:
	rm -rf $(SP_HANDOFF_BAD)
	mkdir -p $(SP_HANDOFF_BAD)
	sed -e 's/^MACRO $(SP_BAD_LEVEL)$$/MACRO $(LP_TOP)/' -e 's/^END $(SP_BAD_LEVEL)$$/END $(LP_TOP)/' \
	  $(SP_HANDOFF)/$(SP_BAD_LEVEL).lef > $(SP_HANDOFF_BAD)/$(SP_BAD_LEVEL).lef
	@if python3 scripts/check_abstract_sp.py --level $(SP_BAD_LEVEL) --lef $(SP_HANDOFF_BAD)/$(SP_BAD_LEVEL).lef \
	    > $(SP_HANDOFF_BAD)/abstract.log 2>&1; then \
	  cat $(SP_HANDOFF_BAD)/abstract.log; echo "sp-handoff-check-bad: release 1.3's top name passed"; exit 1; \
	fi
	grep -F 'FAIL abstract $(SP_BAD_LEVEL): macro is $(LP_TOP), expected $(SP_BAD_LEVEL)' $(SP_HANDOFF_BAD)/abstract.log
	@! grep -v -F 'macro is $(LP_TOP)' $(SP_HANDOFF_BAD)/abstract.log | grep '^FAIL abstract $(SP_BAD_LEVEL): [^0-9]' || \
	  { echo "sp-handoff-check-bad: the abstract failed for another reason too"; exit 1; }
	@echo "sp-handoff-check-bad: failed as expected"

# No cell name of the new views may stand in the views of release 1.1, 1.2 or 1.3 for other content, and the two new
# releases hold each other to the same rule: bpr_top_sp and bpr_top_sp_meco are different cells, and the kit's cells
# and the column that both hold must be equal. Each release's views are a folder of links into the hand-off folder:
# its top's views and the column's. Each earlier release's folder must stand; a missing one fails. Every comparison
# runs, then any failure fails the target; the two releases are compared where both are handed off.
SP_RELEASE_1_1_VIEWS ?= build/handoff
SP_RELEASE_1_2_VIEWS ?= build/handoff_s150
SP_RELEASE_1_3_VIEWS ?= build/handoff_lp
SP_CELL_NAMES_OUT := build/sp_cell_names
sp_release_label = release $(if $(filter $(SP_TOP),$(1)),1.4,1.4.1)
sp_release_views = $(SP_CELL_NAMES_OUT)/$(1)
# folder, label, against folder, against label, list
sp_cell_names = $(PYTHON_EXE) scripts/check_cell_names.py --grade $(1) --grade-label "$(2)" --release $(3) --release-label "$(4)" --list $(5)
.PHONY: sp-cell-names sp-cell-names-bad
sp-cell-names:
	rm -rf $(SP_CELL_NAMES_OUT)
	$(foreach level,$(SP_HANDOFF_LEVELS),mkdir -p $(call sp_release_views,$(level)) && \
	  for view in $(call sp_level_views,$(level)) $(call sp_level_views,$(LP_COLUMN)); do \
	    test -f $(SP_HANDOFF)/$$view || { echo "sp-cell-names: no $(SP_HANDOFF)/$$view"; exit 1; }; \
	    ln -s $(abspath $(SP_HANDOFF))/$$view $(call sp_release_views,$(level))/$$view; \
	  done$(newline))
	status=0; \
	$(foreach level,$(SP_HANDOFF_LEVELS),\
	  $(foreach release,1_1 1_2 1_3,\
	    $(call sp_cell_names,$(call sp_release_views,$(level)),$(call sp_release_label,$(level)),$(SP_RELEASE_$(release)_VIEWS),$(strip \
	      release $(subst _,.,$(release))),$(SP_CELL_NAMES_OUT)/$(level)_release_$(release).tsv) || status=1;)) \
	$(if $(filter $(SP_TOP),$(SP_HANDOFF_LEVELS)),$(if $(filter $(SP_MECO),$(SP_HANDOFF_LEVELS)),\
	  $(call sp_cell_names,$(call sp_release_views,$(SP_MECO)),release 1.4.1,$(call sp_release_views,$(SP_TOP)),release 1.4,\
	    $(SP_CELL_NAMES_OUT)/$(SP_MECO)_release_1_4.tsv) || status=1;)) \
	[ $$status -eq 0 ]

# Release 1.3's top views handed off under release 1.4's name, as a hand-off that gave release 1.3's top the new name
# would give them, must fail against release 1.4's views on that name in every view that defines it; the kit's cells
# and the column, equal on both sides, pass.
SP_CELL_NAMES_BAD_OUT := build/sp_cell_names_bad
sp-cell-names-bad:
	rm -rf $(SP_CELL_NAMES_BAD_OUT)
	mkdir -p $(SP_CELL_NAMES_BAD_OUT)/top
	for view in $(call sp_level_views,$(LP_TOP)); do cp $(SP_RELEASE_1_3_VIEWS)/$$view $(SP_CELL_NAMES_BAD_OUT)/top/; done
	$(PYTHON_EXE) scripts/handoff_rename.py --views $(SP_CELL_NAMES_BAD_OUT)/top --out $(SP_CELL_NAMES_BAD_OUT)/views \
	  --rename $(LP_TOP)=$(SP_TOP) > $(SP_CELL_NAMES_BAD_OUT)/rename.log
	for view in $(call sp_level_views,$(LP_COLUMN)); do ln -s $(abspath $(SP_HANDOFF))/$$view $(SP_CELL_NAMES_BAD_OUT)/views/$$view; done
	@if $(call sp_cell_names,$(SP_CELL_NAMES_BAD_OUT)/views,release 1.4.1,$(call sp_release_views,$(SP_TOP)),release 1.4,\
	    $(SP_CELL_NAMES_BAD_OUT)/names.tsv) > $(SP_CELL_NAMES_BAD_OUT)/check.log 2>&1; then \
	  cat $(SP_CELL_NAMES_BAD_OUT)/check.log; echo "sp-cell-names-bad: release 1.3's top under release 1.4's name passed"; exit 1; \
	fi
	grep -F 'FAIL cell names: $(SP_TOP): GDS cell of $(SP_CELL_NAMES_BAD_OUT)/views/$(SP_TOP).gds differs' $(SP_CELL_NAMES_BAD_OUT)/check.log
	grep -F 'FAIL cell names: $(SP_TOP): LEF macro of $(SP_CELL_NAMES_BAD_OUT)/views/$(SP_TOP).lef differs' $(SP_CELL_NAMES_BAD_OUT)/check.log
	grep -F 'FAIL cell names: $(SP_TOP): Verilog module of $(SP_CELL_NAMES_BAD_OUT)/views/$(SP_TOP).v differs' $(SP_CELL_NAMES_BAD_OUT)/check.log
	grep -F 'FAIL cell names: $(SP_TOP): Liberty cell of $(SP_CELL_NAMES_BAD_OUT)/views/$(SP_TOP)_' $(SP_CELL_NAMES_BAD_OUT)/check.log
	@! grep '^FAIL cell names: ' $(SP_CELL_NAMES_BAD_OUT)/check.log | grep -v -F -e ': $(SP_TOP): ' -e ': $(SP_TOP)_' \
	  -e 'findings; list in' || { echo "sp-cell-names-bad: failed on another name too"; exit 1; }
	@if $(call sp_cell_names,$(call sp_release_views,$(SP_TOP)),release 1.4,$(SP_CELL_NAMES_BAD_OUT)/absent,release 1.1,\
	    $(SP_CELL_NAMES_BAD_OUT)/absent.tsv) > $(SP_CELL_NAMES_BAD_OUT)/absent.log 2>&1; then \
	  cat $(SP_CELL_NAMES_BAD_OUT)/absent.log; echo "sp-cell-names-bad: a missing views folder passed"; exit 1; \
	fi
	grep -F 'FAIL cell names: could not run: release 1.1: no folder $(SP_CELL_NAMES_BAD_OUT)/absent' $(SP_CELL_NAMES_BAD_OUT)/absent.log
	@echo "sp-cell-names-bad: both failed as expected"

# Each new top's hand-off Liberty against its sign-off, as lp-liberty-vs-signoff holds release 1.3's: the worst path
# of each port group and data edge at slow and fast in func and capture. A Liberty more than 5 ps better than
# sign-off anywhere fails. The column's Liberty is release 1.3's, held to the column's sign-off by lp-liberty-vs-signoff.
SP_SIGNOFF_SLACK_BASE ?= $(SP_HANDOFF_SIGNOFF_BASE)
SP_SIGNOFF_SLACK_MECO ?= $(SP_HANDOFF_SIGNOFF_MECO)
SP_LIBERTY_COMPARE_OUT := build/liberty_vs_signoff_sp
sp_liberty_signoff = $(if $(filter $(SP_TOP),$(1)),$(SP_SIGNOFF_SLACK_BASE),$(SP_SIGNOFF_SLACK_MECO))
.PHONY: sp-liberty-vs-signoff
sp-liberty-vs-signoff:
	rm -rf $(SP_LIBERTY_COMPARE_OUT)
	mkdir -p $(SP_LIBERTY_COMPARE_OUT)
	status=0; \
	$(foreach level,$(SP_HANDOFF_LEVELS),\
	  $(call liberty_compare,$(level),$(call sp_liberty_signoff,$(level)),$(SP_HANDOFF),$(LIBERTY_TOP_MODES),\
	    $(SP_LIBERTY_COMPARE_OUT)/$(level)) > $(SP_LIBERTY_COMPARE_OUT)/$(level).md || status=1; \
	  cat $(SP_LIBERTY_COMPARE_OUT)/$(level).md;) \
	[ $$status -eq 0 ]
