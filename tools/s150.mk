# the 150 MHz grade S150 of both levels: release 1.1's sources under the grade's column name, synthesized and laid
# out at 6.666 ns by the grade's own scripts in flow/s150; included by the project's Makefile

S150_SRC := build/s150/src
S150_COLUMN := bpr_acc_col_s150
S150_TOP := bpr_top_s150
S150_SETTINGS := flow/s150/settings.tcl
S150_SYNTH := tools/synth_s150.tcl
S150_LEVELS := $(S150_COLUMN) $(S150_TOP)
S150_RTL = $(S150_SRC)/rtl/bpr_pkg.sv $(filter-out $(S150_SRC)/rtl/bpr_pkg.sv,$(sort $(wildcard $(S150_SRC)/rtl/*.sv)))

# level name, module, constraints and column views of each grade level
s150_module = $(if $(filter $(S150_TOP),$(1)),bpr_top,$(S150_COLUMN))
s150_sdc = constraints/$(1)/func.sdc
s150_sdc_files = $(sort $(wildcard constraints/$(1)/*.sdc))
S150_COLUMN_LEF := build/$(S150_COLUMN)/$(S150_COLUMN).lef
S150_COLUMN_LIBERTY := $(foreach corner,slow typ fast,build/$(S150_COLUMN)/$(S150_COLUMN)_$(corner).lib)
s150_lef_of = $(if $(filter $(S150_TOP),$(1)),$(S150_COLUMN_LEF))
s150_views_of = $(if $(filter $(S150_TOP),$(1)),$(S150_COLUMN_LEF) $(S150_COLUMN_LIBERTY))
s150_env = LEVEL=$(1) BUILD_DIR=build/$(1) NETLIST=build/$(1)/synth.v SDC_FILE=$(call s150_sdc,$(1))
s150_gds_lefs = $(KIT_LEFS) $(call s150_lef_of,$(1))
s150_gds_cells = $(KIT_GDS) $(if $(filter $(S150_TOP),$(1)),build/$(S150_COLUMN)/final.gds)

# the patched copy of release 1.1 (eco-src), with the column module and its instances renamed
.PHONY: s150-src s150-src-bad
s150-src: eco-src
	@$(STAGE) build/s150/src.stamp build/s150/src.log -- scripts/grade_source.py build/eco/src.stamp -- \
	  python3 scripts/grade_source.py --source $(ECO_SRC) --out $(S150_SRC) --column bpr_acc_col --grade-column $(S150_COLUMN) --instances 4
	@tail -1 build/s150/src.log

# a top that is said to hold five columns must fail the copy
s150-src-bad: eco-src
	@mkdir -p build/s150
	@if python3 scripts/grade_source.py --source $(ECO_SRC) --out build/s150/src_bad --column bpr_acc_col --grade-column $(S150_COLUMN) \
	    --instances 5 > build/s150/src_bad.log 2>&1; then \
	  echo "s150-src-bad: a wrong instance count passed"; exit 1; \
	fi
	grep '^FAIL grade source: 1 declarations of bpr_acc_col and 4 instances in rtl/, expected 1 and 5' build/s150/src_bad.log
	@echo "s150-src-bad: failed as expected"

# the top's stages read the column's abstract and its timing views from the floorplan on
define s150_stages
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) cts-$(1) route-$(1) final-$(1)
synth-$(1): s150-src
	@$$(STAGE) build/$(1)/synth.stamp build/$(1)/synth.log -- $$(S150_SYNTH) build/s150/src.stamp $$(call s150_sdc_files,$(1)) -- \
	  $$(SYNTH) $$(S150_SYNTH) $$(call s150_module,$(1)) build/$(1) $$(S150_SRC)/rtl $$(call s150_sdc,$(1))
	@grep -E 'FLOW-040' build/$(1)/synth.log

floorplan-$(1): synth-$(1) $(if $(filter $(S150_TOP),$(1)),views-$(S150_COLUMN))
	@$$(STAGE) build/$(1)/floorplan.stamp build/$(1)/floorplan.log -- $$(S150_SETTINGS) flow/s150/floorplan.tcl flow/s150/floorplan_$(1).tcl \
	  flow/tracks.tcl flow/scan_replace.tcl build/$(1)/synth.v $$(call s150_sdc_files,$(1)) \
	  $(if $(filter $(S150_TOP),$(1)),flow/s150/release_1_1_pins.tcl $$(S150_COLUMN_LEF) $$(S150_COLUMN_LIBERTY) build/$$(S150_COLUMN)/cell_area.txt) -- \
	  env $$(call s150_env,$(1)) $$(LAYOUT) flow/s150/floorplan.tcl
	@grep -E '^floorplan:' build/$(1)/floorplan.log

pdn-$(1): floorplan-$(1)
	@$$(STAGE) build/$(1)/pdn.stamp build/$(1)/pdn.log -- $$(S150_SETTINGS) flow/s150/pdn.tcl build/$(1)/floorplan.odb -- \
	  env $$(call s150_env,$(1)) $$(LAYOUT) flow/s150/pdn.tcl

place-$(1): pdn-$(1)
	@$$(STAGE) build/$(1)/place.stamp build/$(1)/place.log -- $$(S150_SETTINGS) flow/s150/place.tcl flow/s150/scan_stitch.tcl flow/report_timing.tcl \
	  build/$(1)/pdn.odb $$(call s150_sdc_files,$(1)) $(if $(filter $(S150_TOP),$(1)),build/$$(S150_COLUMN)/scan_chains.txt) -- \
	  env $$(call s150_env,$(1)) $$(LAYOUT) flow/s150/place.tcl
	@cat build/$(1)/timing_placed.rpt

cts-$(1): place-$(1) $(if $(filter $(S150_TOP),$(1)),views-$(S150_COLUMN))
	@$$(STAGE) build/$(1)/cts.stamp build/$(1)/cts.log -- $$(S150_SETTINGS) $$(TIMED_STAGE) flow/s150/cts.tcl flow/s150/clock_adjust.tcl flow/fanout_trees.tcl \
	  flow/port_buffers.tcl flow/test_clock_branch.tcl build/$(1)/place_dp.odb $$(call s150_sdc_files,$(1)) $$(call s150_views_of,$(1)) -- \
	  env $$(call s150_env,$(1)) CORNERS="$$(TIMED_CORNERS)" $$(LAYOUT) flow/s150/cts.tcl
	@cat build/$(1)/timing_cts.rpt

route-$(1): cts-$(1)
	@$$(STAGE) build/$(1)/route.stamp build/$(1)/route.log -- $$(S150_SETTINGS) $$(TIMED_STAGE) flow/s150/route.tcl flow/s150/column_antennas.tcl \
	  build/$(1)/cts.odb $$(call s150_sdc_files,$(1)) $$(call s150_views_of,$(1)) -- \
	  env $$(call s150_env,$(1)) CORNERS="$$(TIMED_CORNERS)" $$(LAYOUT) flow/s150/route.tcl
	@grep -E '^route:' build/$(1)/route.log
	@cat build/$(1)/timing_route.rpt

# the files that sign-off reads, after the top's scripted repair round on the routed database
final-$(1): $(if $(filter $(S150_TOP),$(1)),eco-$(1) final-$(S150_COLUMN),route-$(1))
	@$$(STAGE) build/$(1)/gds.stamp build/$(1)/gds.log -- flow/gds.py build/$(1)/final.def $$(call s150_gds_lefs,$(1)) $$(call s150_gds_cells,$(1)) -- \
	  $$(KLAYOUT) -zz -r flow/gds.py -rd def_file=build/$(1)/final.def -rd out_file=build/$(1)/final.gds -rd top_cell=$$(call s150_module,$(1)) \
	  -rd map_file=$$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$$(call s150_gds_lefs,$(1))" -rd gds_files="$$(call s150_gds_cells,$(1))"
	@grep -E '^gds:' build/$(1)/gds.log
endef
$(foreach level,$(S150_LEVELS),$(eval $(call s150_stages,$(level))))

.PHONY: eco-$(S150_TOP)
eco-$(S150_TOP): route-$(S150_TOP)
	@$(STAGE) build/$(S150_TOP)/eco.stamp build/$(S150_TOP)/eco.log -- $(S150_SETTINGS) $(TIMED_STAGE) flow/s150/eco.tcl \
	  build/$(S150_TOP)/route.stamp $(call s150_sdc_files,$(S150_TOP)) $(call s150_views_of,$(S150_TOP)) -- \
	  env $(call s150_env,$(S150_TOP)) CORNERS="$(TIMED_CORNERS)" $(LAYOUT) flow/s150/eco.tcl
	@grep -E '^eco:' build/$(S150_TOP)/eco.log
	@cat build/$(S150_TOP)/timing_eco.rpt

# The column's abstract from its routed database. Its timing views are written on the parasitics of the column's own
# sign-off timing (the kit's via resistance), derated as sign-off derates, one corner a session, so that the top's
# flow and sign-off read the column as sign-off times it.
S150_COLUMN_SLACK := build/$(S150_COLUMN)/signoff_slack
.PHONY: lef-$(S150_COLUMN) views-$(S150_COLUMN)
lef-$(S150_COLUMN): route-$(S150_COLUMN)
	@$(STAGE) build/$(S150_COLUMN)/lef.stamp build/$(S150_COLUMN)/lef.log -- $(S150_SETTINGS) flow/s150/abstract.tcl flow/views.tcl \
	  build/$(S150_COLUMN)/route.stamp -- \
	  env $(call s150_env,$(S150_COLUMN)) VIEW=lef $(LAYOUT) flow/s150/abstract.tcl

views-$(S150_COLUMN): final-$(S150_COLUMN) lef-$(S150_COLUMN)
	@$(STAGE) build/$(S150_COLUMN)/views.stamp build/$(S150_COLUMN)/views.log -- $(S150_SETTINGS) flow/s150/abstract.tcl flow/views.tcl \
	  flow/handoff_model.tcl flow/stage_modes.tcl build/$(S150_COLUMN)/gds.stamp signoff/$(S150_COLUMN).toml $(call s150_sdc_files,$(S150_COLUMN)) -- \
	  sh -c 'signoff run signoff/$(S150_COLUMN).toml --only slack -j 4 --out $(S150_COLUMN_SLACK) && \
	    for corner in slow typ fast; do \
	      env $(call s150_env,$(S150_COLUMN)) VIEW=liberty CORNER=$$corner SIGNOFF_PARASITICS=$(S150_COLUMN_SLACK)/parasitics \
	        $(LAYOUT) flow/s150/abstract.tcl || exit 1; \
	    done'
	@grep -E '^views:' build/$(S150_COLUMN)/views.log

# the unit benches on the grade's source copy; S150_UNIT_BENCHES picks some by name
S150_UNIT_BENCHES ?= $(notdir $(basename $(UNIT_BENCHES)))
.PHONY: s150-unit
s150-unit: s150-src
	$(MAKE) unit RTL_SOURCE=$(S150_SRC)/rtl UNIT_BENCHES='$(addprefix $(S150_SRC)/tests/unit/,$(addsuffix .sv,$(S150_UNIT_BENCHES)))' \
	  UNIT_OUT=build/s150_unit

# the routed pictures of the grade's levels, from the DEF that sign-off reads
.PHONY: s150-pictures
s150-pictures: doc/images/bpr_acc_col_s150_routed.png doc/images/bpr_top_s150_routed.png
doc/images/bpr_acc_col_s150_routed.png doc/images/bpr_top_s150_routed.png: doc/images/%_routed.png: build/%/final.def flow/s150/picture.tcl
	mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen LEVEL=$* BUILD_DIR=build/$* IMAGE=$@ PICTURE_DEF=final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit flow/s150/picture.tcl > build/$*/picture_routed.log 2>&1
