# synthesis, floorplan, placement, clock tree, routing and views of every level; included by the project's Makefile

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export PLATFORM_DIR
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export THREADS = 4

SYNTH = gatesyn
LAYOUT = laypnr -exit
EQCHECK = eqcheck
EQUIVALENCE = $(EQCHECK)
STAGE = tools/run_stage.sh
RTL_FILES = $(sort $(wildcard rtl/*.sv))
COLUMN_RTL = rtl/bpr_pkg.sv rtl/bpr_acc_col.sv rtl/bpr_sram_256x64.sv
SETTINGS = flow/settings.tcl

# the flow times the functional mode; func.sdc sources the other files of its folder, so all count as inputs
sdc_of = constraints/$(1)/func.sdc
sdc_files_of = $(sort $(sdc_of) $(wildcard constraints/$(1)/*.sdc))

rtl_of = $(if $(filter bpr_acc_col,$(1)),$(COLUMN_RTL),$(RTL_FILES))

# from the clock tree on, every stage times and repairs the slow and fast corners together
TIMED_CORNERS = slow fast
TIMED_STAGE = flow/stage_modes.tcl flow/report_clocks.tcl flow/report_stage.tcl
COLUMN_VIEWS = build/bpr_acc_col/bpr_acc_col.lef $(foreach corner,slow typ fast,build/bpr_acc_col/bpr_acc_col_$(corner).lib)
views_of = $(if $(filter bpr_top,$(1)),$(COLUMN_VIEWS))

# levels whose routed run leaves misses that the ECO round mends (run r13_signoff)
ECO_LEVELS = bpr_top

# the GDS takes the kit's cell and SRAM layouts, and at the top the column's own GDS
KLAYOUT = klayout
KIT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
KIT_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
gds_lefs_of = $(KIT_LEFS) $(if $(filter bpr_top,$(1)),build/bpr_acc_col/bpr_acc_col.lef)
gds_cells_of = $(KIT_GDS) $(if $(filter bpr_top,$(1)),build/bpr_acc_col/final.gds)

layout_env = LEVEL=$(1) BUILD_DIR=build/$(1) NETLIST=build/$(1)/synth.v SDC_FILE=$(call sdc_of,$(1))

# stages of one level
define level_stages
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1)
synth-$(1):
	@$$(STAGE) build/$(1)/synth.stamp build/$(1)/synth.log -- tools/synth.tcl $$(call rtl_of,$(1)) $$(call sdc_files_of,$(1)) -- \
	  $$(SYNTH) tools/synth.tcl $(1) build/$(1) rtl $$(call sdc_of,$(1))
	@grep -E 'FLOW-040' build/$(1)/synth.log

floorplan-$(1): synth-$(1) $(if $(filter bpr_top,$(1)),abstract-bpr_acc_col)
	@$$(STAGE) build/$(1)/floorplan.stamp build/$(1)/floorplan.log -- $$(SETTINGS) flow/floorplan.tcl flow/floorplan_$(1).tcl flow/tracks.tcl \
	  flow/scan_replace.tcl build/$(1)/synth.v $$(call sdc_files_of,$(1)) $(if $(filter bpr_top,$(1)),build/bpr_acc_col/bpr_acc_col.lef build/bpr_acc_col/cell_area.txt) -- \
	  env $$(call layout_env,$(1)) $$(LAYOUT) flow/floorplan.tcl

pdn-$(1): floorplan-$(1)
	@$$(STAGE) build/$(1)/pdn.stamp build/$(1)/pdn.log -- $$(SETTINGS) flow/pdn.tcl build/$(1)/floorplan.odb -- \
	  env $$(call layout_env,$(1)) $$(LAYOUT) flow/pdn.tcl

place-$(1): pdn-$(1)
	@$$(STAGE) build/$(1)/place.stamp build/$(1)/place.log -- $$(SETTINGS) flow/place.tcl flow/scan_stitch.tcl flow/report_timing.tcl \
	  build/$(1)/pdn.odb $$(call sdc_files_of,$(1)) $(if $(filter bpr_top,$(1)),build/bpr_acc_col/scan_chains.txt) -- \
	  env $$(call layout_env,$(1)) $$(LAYOUT) flow/place.tcl
	@cat build/$(1)/timing_placed.rpt

cts-$(1): place-$(1)
	@$$(STAGE) build/$(1)/cts.stamp build/$(1)/cts.log -- $$(SETTINGS) $$(TIMED_STAGE) flow/cts.tcl flow/fanout_trees.tcl flow/port_buffers.tcl flow/test_clock_branch.tcl \
	  build/$(1)/place_dp.odb $$(call sdc_files_of,$(1)) $$(call views_of,$(1)) -- \
	  env $$(call layout_env,$(1)) CORNERS="$$(TIMED_CORNERS)" $$(LAYOUT) flow/cts.tcl
	@cat build/$(1)/timing_cts.rpt

route-$(1): cts-$(1)
	@$$(STAGE) build/$(1)/route.stamp build/$(1)/route.log -- $$(SETTINGS) $$(TIMED_STAGE) flow/route.tcl flow/column_antennas.tcl \
	  build/$(1)/cts.odb $$(call sdc_files_of,$(1)) $$(call views_of,$(1)) -- \
	  env $$(call layout_env,$(1)) CORNERS="$$(TIMED_CORNERS)" $$(LAYOUT) flow/route.tcl
	@grep -E '^route:' build/$(1)/route.log
	@cat build/$(1)/timing_route.rpt

# a scripted repair round on the routed database; it rewrites the final files
eco-$(1): route-$(1)
	@$$(STAGE) build/$(1)/eco.stamp build/$(1)/eco.log -- $$(SETTINGS) $$(TIMED_STAGE) flow/eco.tcl \
	  build/$(1)/route.stamp $$(call sdc_files_of,$(1)) $$(call views_of,$(1)) -- \
	  env $$(call layout_env,$(1)) CORNERS="$$(TIMED_CORNERS)" $$(LAYOUT) flow/eco.tcl
	@grep -E '^eco:' build/$(1)/eco.log
	@cat build/$(1)/timing_eco.rpt

# the files that sign-off reads: the routed DEF, its GDS and the synthesized netlist, after the ECO round where the
# routed run leaves misses
final-$(1): $(if $(filter $(1),$(ECO_LEVELS)),eco-$(1),route-$(1)) $(if $(filter bpr_top,$(1)),final-bpr_acc_col)
	@$$(STAGE) build/$(1)/gds.stamp build/$(1)/gds.log -- flow/gds.py build/$(1)/final.def $$(call gds_lefs_of,$(1)) $$(call gds_cells_of,$(1)) -- \
	  $$(KLAYOUT) -zz -r flow/gds.py -rd def_file=build/$(1)/final.def -rd out_file=build/$(1)/final.gds -rd top_cell=$(1) \
	  -rd map_file=$$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$$(call gds_lefs_of,$(1))" -rd gds_files="$$(call gds_cells_of,$(1))"
	@grep -E '^gds:' build/$(1)/gds.log
endef
$(foreach level,bpr_acc_col bpr_top,$(eval $(call level_stages,$(level))))

# cell count by unit, with the hierarchy kept for counting only
.PHONY: count-bpr_top
count-bpr_top:
	@$(STAGE) build/bpr_top/count.stamp build/bpr_top/count.log -- tools/synth.tcl $(RTL_FILES) $(call sdc_files_of,bpr_top) -- \
	  $(SYNTH) tools/synth.tcl bpr_top build/bpr_top/count rtl $(call sdc_of,bpr_top) count

# the column's views from its routed database, one corner a session
.PHONY: views-bpr_acc_col abstract-bpr_acc_col
views-bpr_acc_col: route-bpr_acc_col
	@$(STAGE) build/bpr_acc_col/abstract.stamp build/bpr_acc_col/abstract.log -- $(SETTINGS) flow/abstract.tcl flow/views.tcl flow/stage_modes.tcl \
	  build/bpr_acc_col/route.stamp $(call sdc_files_of,bpr_acc_col) -- \
	  sh -c 'for corner in slow typ fast; do env $(call layout_env,bpr_acc_col) CORNER=$$corner $(LAYOUT) flow/abstract.tcl || exit 1; done'
abstract-bpr_acc_col: views-bpr_acc_col

# equivalence of the placed, scan-stitched netlist with the RTL, scan_en held at 0
.PHONY: equivalence-bpr_top equivalence-bpr_acc_col
equivalence-bpr_top: place-bpr_top
	EQCHECK="$(EQCHECK)" tools/eqcheck.sh bpr_top
equivalence-bpr_acc_col: place-bpr_acc_col
	EQCHECK="$(EQCHECK)" tools/eqcheck.sh bpr_acc_col

# floorplan and scan targets on the placed levels
CELL_LEFS = --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
.PHONY: check-floorplan-bpr_acc_col check-floorplan-bpr_top check-floorplan-bad
check-floorplan-bpr_acc_col: place-bpr_acc_col
	python3 scripts/check_floorplan.py --level bpr_acc_col --def build/bpr_acc_col/place_dp.def \
	  --start-def build/bpr_acc_col/floorplan.def $(CELL_LEFS) --chains build/bpr_acc_col/scan_chains.txt

check-floorplan-bpr_top: place-bpr_top
	python3 scripts/check_floorplan.py --level bpr_top --def build/bpr_top/place_dp.def \
	  --start-def build/bpr_top/floorplan.def --column-start-def build/bpr_acc_col/floorplan.def \
	  $(CELL_LEFS) --lef build/bpr_acc_col/bpr_acc_col.lef \
	  --chains build/bpr_top/scan_chains.txt --column-chains build/bpr_acc_col/scan_chains.txt

# a tap bank turned R0 must fail the check, and for that reason
BAD_CASE = tests/cases/floorplan_turned_macro
check-floorplan-bad:
	@if python3 scripts/check_floorplan.py --level bpr_top --def $(BAD_CASE)/placed.def $(CELL_LEFS) \
	    --lef $(BAD_CASE)/bpr_acc_col.lef --chains $(BAD_CASE)/scan_chains.txt --column-chains $(BAD_CASE)/column_chains.txt \
	    > build/check_floorplan_bad.log; then \
	  cat build/check_floorplan_bad.log; echo "check-floorplan-bad: the turned macro passed"; exit 1; \
	fi
	@grep 'FAIL macro u_tap_even.u_macro: orientation R0, expected MX' build/check_floorplan_bad.log
	@echo "check-floorplan-bad: failed as expected"

# layout pictures from the legal placement
.PHONY: pictures
pictures: place-bpr_acc_col place-bpr_top doc/images/bpr_acc_col_placed.png doc/images/bpr_top_placed.png
doc/images/%_placed.png: build/%/place_dp.def flow/picture.tcl
	mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen LEVEL=$* BUILD_DIR=build/$* IMAGE=$@ PICTURE_DEF=place_dp.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit flow/picture.tcl > build/$*/picture.log 2>&1

# routed pictures, from the DEF that sign-off reads
.PHONY: pictures-routed
pictures-routed: final-bpr_acc_col final-bpr_top eco-final doc/images/bpr_acc_col_routed.png doc/images/bpr_top_routed.png \
  doc/images/bpr_top_eco_routed.png
doc/images/%_routed.png: build/%/final.def flow/picture.tcl
	mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen LEVEL=$* BUILD_DIR=build/$* IMAGE=$@ PICTURE_DEF=final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit flow/picture.tcl > build/$*/picture_routed.log 2>&1

# release 1.1: the ECO'd top, drawn as level bpr_top from its own build
doc/images/bpr_top_eco_routed.png: build/bpr_top_eco/final.def flow/picture.tcl
	mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen LEVEL=bpr_top BUILD_DIR=build/bpr_top_eco IMAGE=$@ PICTURE_DEF=final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  openroad -exit flow/picture.tcl > build/bpr_top_eco/picture_routed.log 2>&1

# cell totals over all levels (top and four columns) for each taps-per-slot value
NTAPS_VALUES = 3 4 5
.PHONY: sizing
sizing:
	@for ntaps in $(NTAPS_VALUES); do \
	  dir=build/sizing/ntaps$$ntaps; rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/*.sv $$dir/rtl/; \
	  sed -i "s/localparam int NTAPS = [0-9]*;/localparam int NTAPS = $$ntaps;/" $$dir/rtl/bpr_pkg.sv; \
	  grep -q "NTAPS = $$ntaps;" $$dir/rtl/bpr_pkg.sv || exit 1; \
	  $(SYNTH) tools/synth.tcl bpr_top $$dir/bpr_top $$dir/rtl $(call sdc_of,bpr_top) > $$dir/bpr_top.log 2>&1 || exit 1; \
	  $(SYNTH) tools/synth.tcl bpr_acc_col $$dir/bpr_acc_col $$dir/rtl $(call sdc_of,bpr_acc_col) > $$dir/bpr_acc_col.log 2>&1 || exit 1; \
	  top=$$(awk '$$3 == "cells" && $$1 ~ /^[0-9]+$$/ {n = $$1} $$3 ~ /^(RM_IHPSG13|bpr_acc_col)/ {m += $$1} END {print n - m}' $$dir/bpr_top.log); \
	  column=$$(awk '$$3 == "cells" && $$1 ~ /^[0-9]+$$/ {n = $$1} $$3 ~ /^RM_IHPSG13/ {m += $$1} END {print n - m}' $$dir/bpr_acc_col.log); \
	  echo "NTAPS $$ntaps: standard cells bpr_top $$top + 4 x bpr_acc_col $$column = $$((top + 4 * column))"; \
	done

# hand-off views for chip integration: the GDS of each level (the top's with the columns inside), abstracts, timing
# models per corner, netlists, sign-off's SPEF at slow (max RC) and fast (min RC) and the constraints of each mode;
# each corner and each mode in a session of its own. HANDOFF_TOP_BUILD names the top's routed folder, which is built
# first only where it is the flow's own. The models and constraints are timed on the parasitics of the level's
# sign-off (HANDOFF_SIGNOFF_TOP, HANDOFF_SIGNOFF_COLUMN: a whole run or one with --only slack), whose layout must be
# the folder's own.
HANDOFF = build/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift capture
HANDOFF_TOP_BUILD ?= build/bpr_top
HANDOFF_SIGNOFF_TOP ?= build/signoff/bpr_top
HANDOFF_SIGNOFF_COLUMN ?= build/signoff/bpr_acc_col
handoff_build = $(if $(filter bpr_top,$(1)),$(HANDOFF_TOP_BUILD),build/$(1))
handoff_signoff = $(if $(filter bpr_top,$(1)),$(HANDOFF_SIGNOFF_TOP),$(HANDOFF_SIGNOFF_COLUMN))
handoff_env = LEVEL=$(1) BUILD_DIR=$(call handoff_build,$(1)) NETLIST=$(call handoff_build,$(1))/synth.v SDC_FILE=$(call sdc_of,$(1)) \
  SIGNOFF_PARASITICS=$(call handoff_signoff,$(1))/parasitics
.PHONY: handoff
handoff: final-bpr_acc_col $(if $(filter build/bpr_top,$(HANDOFF_TOP_BUILD)),final-bpr_top)
	$(foreach level,bpr_acc_col bpr_top,cmp -s $(call handoff_signoff,$(level))/layout/final.def $(call handoff_build,$(level))/final.def || \
	  { echo "handoff: $(call handoff_signoff,$(level)) signed off another layout than $(call handoff_build,$(level))/final.def"; exit 1; }$(newline))
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(foreach level,bpr_acc_col bpr_top,\
	  for corner in $(HANDOFF_CORNERS); do \
	    env $(call handoff_env,$(level)) CORNER=$$corner HANDOFF_DIR=$(HANDOFF) $(LAYOUT) flow/handoff.tcl \
	      > $(call handoff_build,$(level))/handoff_$$corner.log 2>&1 || { tail -20 $(call handoff_build,$(level))/handoff_$$corner.log; exit 1; }; \
	    grep '^handoff:' $(call handoff_build,$(level))/handoff_$$corner.log; \
	  done; \
	  for mode in $(HANDOFF_MODES); do \
	    env $(call handoff_env,$(level)) CORNERS="$(TIMED_CORNERS)" MODE=$$mode HANDOFF_DIR=$(HANDOFF) $(LAYOUT) flow/handoff_sdc.tcl \
	      > $(call handoff_build,$(level))/handoff_$$mode.log 2>&1 || { tail -20 $(call handoff_build,$(level))/handoff_$$mode.log; exit 1; }; \
	  done; \
	  cp $(call handoff_build,$(level))/final.v $(HANDOFF)/$(level).v; \
	  cp $(call handoff_build,$(level))/final.gds $(HANDOFF)/$(level).gds;$(newline))
	python3 scripts/handoff_manifest.py write $(HANDOFF)
	ls -l $(HANDOFF)
