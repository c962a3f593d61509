# hand-off views of release 1.4 (bpr_top_sp, the spare base) and release 1.4.1 (bpr_top_sp_meco, the metal-only
# change); included by the project's Makefile after handoff_lp.mk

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
