# release 1.3, clock gating of the 133 MHz grade: release 1.1's sources under the column name bpr_acc_col_lp with the
# release's load enable patch, synthesized with clock gates and laid out at 7.5 ns by the scripts in flow/lp; included
# by the project's Makefile

LP_PATCH := lp/load_enables.patch
LP_BASE := build/lp/base
LP_SRC := build/lp/src
LP_COLUMN := bpr_acc_col_lp
LP_TOP := bpr_top_lp
LP_LEVELS := $(LP_COLUMN) $(LP_TOP)

# release 1.1's patched copy (eco-src) with the column module and its instances renamed, then the load enable patch
.PHONY: lp-base lp-src
lp-base: eco-src
	@$(STAGE) build/lp/base.stamp build/lp/base.log -- scripts/grade_source.py build/eco/src.stamp -- \
	  python3 scripts/grade_source.py --source $(ECO_SRC) --out $(LP_BASE) --column bpr_acc_col --grade-column $(LP_COLUMN) --instances 4
	@tail -1 build/lp/base.log

lp-src: lp-base
	@$(STAGE) build/lp/src.stamp build/lp/src.log -- $(LP_PATCH) build/lp/base.stamp -- \
	  sh -c 'rm -rf $(LP_SRC) && mkdir -p build/lp && cp -r $(LP_BASE) $(LP_SRC) && \
	    if test -s $(LP_PATCH); then patch -d $(LP_SRC) -p1 --no-backup-if-mismatch < $(LP_PATCH); fi'

# the patch from an edited copy of the renamed base in LP_WORK
LP_WORK ?= build/lp_work
LP_PATCH_DIR := build/lp_patch
.PHONY: lp-patch
lp-patch: lp-base
	rm -rf $(LP_PATCH_DIR) && mkdir -p $(LP_PATCH_DIR)/a/tests $(LP_PATCH_DIR)/b/tests
	cp -r $(LP_BASE)/rtl $(LP_BASE)/tb $(LP_PATCH_DIR)/a/ && cp -r $(LP_BASE)/tests/unit $(LP_PATCH_DIR)/a/tests/
	cp -r $(LP_WORK)/rtl $(LP_WORK)/tb $(LP_PATCH_DIR)/b/ && cp -r $(LP_WORK)/tests/unit $(LP_PATCH_DIR)/b/tests/
	{ echo 'release 1.3: load enables and clock gates; written by make lp-patch from $(LP_WORK) against release 1.1 with the column renamed'; echo; \
	  cd $(LP_PATCH_DIR) && { diff -ruN a b || test $$? -eq 1; } | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/'; } > $(LP_PATCH).new
	mv $(LP_PATCH).new $(LP_PATCH)

# the unit benches on the release's source copy; LP_UNIT_BENCHES picks some by name
LP_UNIT_BENCHES ?= $(notdir $(basename $(UNIT_BENCHES)))
.PHONY: lp-unit
lp-unit: lp-src
	$(MAKE) unit RTL_SOURCE=$(LP_SRC)/rtl UNIT_BENCHES='$(addprefix $(LP_SRC)/tests/unit/,$(addsuffix .sv,$(LP_UNIT_BENCHES)))' \
	  UNIT_OUT=build/lp_unit

# the stages of both levels, in the style of the grade S150's; layout and synthesis on 8 threads
LP_SETTINGS := flow/lp/settings.tcl
LP_SYNTH := tools/synth_lp.tcl
LP_THREADS := 8
lp_module = $(if $(filter $(LP_TOP),$(1)),bpr_top,$(LP_COLUMN))
lp_sdc = constraints/$(1)/func.sdc
lp_sdc_files = $(sort $(wildcard constraints/$(1)/*.sdc))
LP_COLUMN_LEF := build/$(LP_COLUMN)/$(LP_COLUMN).lef
LP_COLUMN_LIBERTY := $(foreach corner,slow typ fast,build/$(LP_COLUMN)/$(LP_COLUMN)_$(corner).lib)
lp_views_of = $(if $(filter $(LP_TOP),$(1)),$(LP_COLUMN_LEF) $(LP_COLUMN_LIBERTY))
lp_env = LEVEL=$(1) BUILD_DIR=build/$(1) NETLIST=build/$(1)/synth.v SDC_FILE=$(call lp_sdc,$(1)) THREADS=$(LP_THREADS)
lp_gds_lefs = $(KIT_LEFS) $(if $(filter $(LP_TOP),$(1)),$(LP_COLUMN_LEF))
lp_gds_cells = $(KIT_GDS) $(if $(filter $(LP_TOP),$(1)),build/$(LP_COLUMN)/final.gds)

# the top reads the column's abstract and timing views from the floorplan on, from this release's column build only
define lp_stages
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) cts-$(1) route-$(1) final-$(1)
synth-$(1): lp-src
	@$$(STAGE) build/$(1)/synth.stamp build/$(1)/synth.log -- $$(LP_SYNTH) build/lp/src.stamp $$(call lp_sdc_files,$(1)) -- \
	  env THREADS=$$(LP_THREADS) $$(SYNTH) $$(LP_SYNTH) $$(call lp_module,$(1)) build/$(1) $$(LP_SRC)/rtl $$(call lp_sdc,$(1))
	@grep -E 'FLOW-040|SEQ-011' build/$(1)/synth.log

floorplan-$(1): synth-$(1) $(if $(filter $(LP_TOP),$(1)),views-$(LP_COLUMN))
	@$$(STAGE) build/$(1)/floorplan.stamp build/$(1)/floorplan.log -- $$(LP_SETTINGS) flow/lp/floorplan.tcl flow/lp/floorplan_$(1).tcl \
	  flow/tracks.tcl flow/lp/scan_replace.tcl flow/lp/gate_scan_enable.tcl build/$(1)/synth.v $$(call lp_sdc_files,$(1)) \
	  $(if $(filter $(LP_TOP),$(1)),flow/s150/release_1_1_pins.tcl $$(LP_COLUMN_LEF) $$(LP_COLUMN_LIBERTY) build/$$(LP_COLUMN)/cell_area.txt) -- \
	  env $$(call lp_env,$(1)) $$(LAYOUT) flow/lp/floorplan.tcl
	@grep -E '^(floorplan|scan):' build/$(1)/floorplan.log

pdn-$(1): floorplan-$(1)
	@$$(STAGE) build/$(1)/pdn.stamp build/$(1)/pdn.log -- $$(LP_SETTINGS) flow/lp/pdn.tcl build/$(1)/floorplan.odb -- \
	  env $$(call lp_env,$(1)) $$(LAYOUT) flow/lp/pdn.tcl

place-$(1): pdn-$(1)
	@$$(STAGE) build/$(1)/place.stamp build/$(1)/place.log -- $$(LP_SETTINGS) flow/lp/place.tcl flow/lp/column_regions.tcl flow/lp/scan_stitch.tcl flow/lp/gate_groups.tcl flow/report_timing.tcl \
	  build/$(1)/pdn.odb $$(call lp_sdc_files,$(1)) $(if $(filter $(LP_TOP),$(1)),build/$$(LP_COLUMN)/scan_chains.txt) -- \
	  env $$(call lp_env,$(1)) $$(LAYOUT) flow/lp/place.tcl
	@cat build/$(1)/timing_placed.rpt

cts-$(1): place-$(1) $(if $(filter $(LP_TOP),$(1)),views-$(LP_COLUMN))
	@$$(STAGE) build/$(1)/cts.stamp build/$(1)/cts.log -- $$(LP_SETTINGS) $$(TIMED_STAGE) flow/lp/cts.tcl flow/lp/clock_adjust.tcl flow/fanout_trees.tcl \
	  flow/port_buffers.tcl flow/test_clock_branch.tcl build/$(1)/place_dp.odb $$(call lp_sdc_files,$(1)) $$(call lp_views_of,$(1)) -- \
	  env $$(call lp_env,$(1)) CORNERS="$$(TIMED_CORNERS)" $$(LAYOUT) flow/lp/cts.tcl
	@cat build/$(1)/timing_cts.rpt

route-$(1): cts-$(1)
	@$$(STAGE) build/$(1)/route.stamp build/$(1)/route.log -- $$(LP_SETTINGS) $$(TIMED_STAGE) flow/lp/route.tcl flow/s150/column_antennas.tcl \
	  build/$(1)/cts.odb $$(call lp_sdc_files,$(1)) $$(call lp_views_of,$(1)) -- \
	  env $$(call lp_env,$(1)) CORNERS="$$(TIMED_CORNERS)" $$(LAYOUT) flow/lp/route.tcl
	@grep -E '^route:' build/$(1)/route.log
	@cat build/$(1)/timing_route.rpt

# the files that sign-off reads, after the top's scripted repair round on the routed database
final-$(1): $(if $(filter $(LP_TOP),$(1)),eco-$(1) final-$(LP_COLUMN),route-$(1))
	@$$(STAGE) build/$(1)/gds.stamp build/$(1)/gds.log -- flow/gds.py build/$(1)/final.def $$(call lp_gds_lefs,$(1)) $$(call lp_gds_cells,$(1)) -- \
	  $$(KLAYOUT) -zz -r flow/gds.py -rd def_file=build/$(1)/final.def -rd out_file=build/$(1)/final.gds -rd top_cell=$$(call lp_module,$(1)) \
	  -rd map_file=$$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$$(call lp_gds_lefs,$(1))" -rd gds_files="$$(call lp_gds_cells,$(1))"
	@grep -E '^gds:' build/$(1)/gds.log
endef
$(foreach level,$(LP_LEVELS),$(eval $(call lp_stages,$(level))))

.PHONY: eco-$(LP_TOP)
eco-$(LP_TOP): route-$(LP_TOP)
	@$(STAGE) build/$(LP_TOP)/eco.stamp build/$(LP_TOP)/eco.log -- $(LP_SETTINGS) $(TIMED_STAGE) flow/lp/eco.tcl \
	  build/$(LP_TOP)/route.stamp $(call lp_sdc_files,$(LP_TOP)) $(call lp_views_of,$(LP_TOP)) -- \
	  env $(call lp_env,$(LP_TOP)) CORNERS="$(TIMED_CORNERS)" $(LAYOUT) flow/lp/eco.tcl
	@grep -E '^eco:' build/$(LP_TOP)/eco.log
	@cat build/$(LP_TOP)/timing_eco.rpt

# The column's abstract from its routed database, and its timing views on the parasitics of its own sign-off timing,
# derated as sign-off derates, one corner a session, as the grade S150's column views are written
LP_COLUMN_SLACK := build/$(LP_COLUMN)/signoff_slack
.PHONY: lef-$(LP_COLUMN) views-$(LP_COLUMN)
lef-$(LP_COLUMN): route-$(LP_COLUMN)
	@$(STAGE) build/$(LP_COLUMN)/lef.stamp build/$(LP_COLUMN)/lef.log -- $(LP_SETTINGS) flow/lp/abstract.tcl flow/views.tcl \
	  build/$(LP_COLUMN)/route.stamp -- \
	  env $(call lp_env,$(LP_COLUMN)) VIEW=lef $(LAYOUT) flow/lp/abstract.tcl

views-$(LP_COLUMN): final-$(LP_COLUMN) lef-$(LP_COLUMN)
	@$(STAGE) build/$(LP_COLUMN)/views.stamp build/$(LP_COLUMN)/views.log -- $(LP_SETTINGS) flow/lp/abstract.tcl flow/views.tcl \
	  flow/handoff_model.tcl flow/stage_modes.tcl build/$(LP_COLUMN)/gds.stamp signoff/$(LP_COLUMN).toml $(call lp_sdc_files,$(LP_COLUMN)) -- \
	  sh -c 'signoff run signoff/$(LP_COLUMN).toml --only slack -j 8 --out $(LP_COLUMN_SLACK) && \
	    for corner in slow typ fast; do \
	      env $(call lp_env,$(LP_COLUMN)) VIEW=liberty CORNER=$$corner SIGNOFF_PARASITICS=$(LP_COLUMN_SLACK)/parasitics \
	        $(LAYOUT) flow/lp/abstract.tcl || exit 1; \
	    done'
	@grep -E '^views:' build/$(LP_COLUMN)/views.log

# the routed pictures of both levels, from the DEF that sign-off reads
.PHONY: lp-pictures
lp-pictures: doc/images/$(LP_COLUMN)_routed.png doc/images/$(LP_TOP)_routed.png
doc/images/$(LP_COLUMN)_routed.png doc/images/$(LP_TOP)_routed.png: doc/images/%_routed.png: build/%/final.def flow/lp/picture.tcl
	mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen LEVEL=$* BUILD_DIR=build/$* IMAGE=$@ PICTURE_DEF=final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit flow/lp/picture.tcl > build/$*/picture_routed.log 2>&1

# each level's synthesized netlist against the patched RTL, with the hints of its own synthesis
.PHONY: lp-eqcheck lp-eqcheck-bad
lp-eqcheck: synth-$(LP_COLUMN) synth-$(LP_TOP)
	$(foreach level,$(LP_LEVELS),EQCHECK="$(EQCHECK)" tools/eqcheck_lp.sh $(level) build/$(level)/synth.v build/lp_eq/$(level) \
	  > build/lp_eq_$(level).log 2>&1 || { tail -5 build/lp_eq_$(level).log; exit 1; }; grep Verdict build/lp_eq_$(level).log$(newline))

# the column's netlist with its first clock gate held open must fail the proof, and as a difference
lp-eqcheck-bad: synth-$(LP_COLUMN)
	@if EQCHECK="$(EQCHECK)" tools/eqcheck_lp.sh $(LP_COLUMN) build/$(LP_COLUMN)/synth.v build/lp_eq/$(LP_COLUMN)_bad open-gate \
	    > build/lp_eq_bad.log 2>&1; then \
	  echo "lp-eqcheck-bad: the open gate passed"; exit 1; \
	fi
	@grep 'Verdict: NOT-EQUIVALENT (exit 1)' build/lp_eq_bad.log
	@echo "lp-eqcheck-bad: failed as expected"

# first synthesis counts by unit: cells from a synthesis of the top with its units kept apart, clock gates and gated
# register bits from each level's netlist
.PHONY: lp-count
lp-count: synth-$(LP_COLUMN) synth-$(LP_TOP)
	@$(STAGE) build/$(LP_TOP)/count.stamp build/$(LP_TOP)/count.log -- $(LP_SYNTH) build/lp/src.stamp $(call lp_sdc_files,$(LP_TOP)) -- \
	  env THREADS=$(LP_THREADS) $(SYNTH) $(LP_SYNTH) bpr_top build/$(LP_TOP)/count $(LP_SRC)/rtl $(call lp_sdc,$(LP_TOP)) count
	python3 scripts/lp_gate_count.py --netlist build/$(LP_TOP)/synth.v --count-log build/$(LP_TOP)/count.log \
	  --top-rtl $(LP_SRC)/rtl/bpr_top.sv > build/lp_count_$(LP_TOP).rst
	python3 scripts/lp_gate_count.py --netlist build/$(LP_COLUMN)/synth.v --by-register > build/lp_count_$(LP_COLUMN).rst
	@grep -A5 '^   \* - all' build/lp_count_$(LP_TOP).rst build/lp_count_$(LP_COLUMN).rst
