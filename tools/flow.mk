# synthesis, floorplan and placement of every level; included by the project's Makefile

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export PLATFORM_DIR
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export THREADS = 4

SYNTH = gatesyn
LAYOUT = laypnr -exit
EQCHECK = eqcheck
STAGE = tools/run_stage.sh
RTL_FILES = $(sort $(wildcard rtl/*.sv))
COLUMN_RTL = rtl/bpr_pkg.sv rtl/bpr_acc_col.sv rtl/bpr_sram_256x64.sv
SETTINGS = flow/settings.tcl

# the flow times the functional mode; func.sdc sources the other files of its folder, so all count as inputs
sdc_of = constraints/$(1)/func.sdc
sdc_files_of = $(sort $(sdc_of) $(wildcard constraints/$(1)/*.sdc))

rtl_of = $(if $(filter bpr_acc_col,$(1)),$(COLUMN_RTL),$(RTL_FILES))

layout_env = LEVEL=$(1) BUILD_DIR=build/$(1) NETLIST=build/$(1)/synth.v SDC_FILE=$(call sdc_of,$(1))

# stages of one level
define level_stages
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1)
synth-$(1):
	@$$(STAGE) build/$(1)/synth.stamp build/$(1)/synth.log -- tools/synth.tcl $$(call rtl_of,$(1)) $$(call sdc_files_of,$(1)) -- \
	  $$(SYNTH) tools/synth.tcl $(1) build/$(1) rtl $$(call sdc_of,$(1))
	@grep -E 'FLOW-040' build/$(1)/synth.log

floorplan-$(1): synth-$(1) $(if $(filter bpr_top,$(1)),abstract-bpr_acc_col)
	@$$(STAGE) build/$(1)/floorplan.stamp build/$(1)/floorplan.log -- $$(SETTINGS) flow/floorplan.tcl flow/floorplan_$(1).tcl \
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
endef
$(foreach level,bpr_acc_col bpr_top,$(eval $(call level_stages,$(level))))

# cell count by unit, with the hierarchy kept for counting only
.PHONY: count-bpr_top
count-bpr_top:
	@$(STAGE) build/bpr_top/count.stamp build/bpr_top/count.log -- tools/synth.tcl $(RTL_FILES) $(call sdc_files_of,bpr_top) -- \
	  $(SYNTH) tools/synth.tcl bpr_top build/bpr_top/count rtl $(call sdc_of,bpr_top) count

# the column's views, one corner a session
.PHONY: abstract-bpr_acc_col
abstract-bpr_acc_col: place-bpr_acc_col
	@$(STAGE) build/bpr_acc_col/abstract.stamp build/bpr_acc_col/abstract.log -- $(SETTINGS) flow/abstract.tcl \
	  build/bpr_acc_col/place_dp.odb $(call sdc_files_of,bpr_acc_col) -- \
	  sh -c 'for corner in slow typ fast; do env $(call layout_env,bpr_acc_col) CORNER=$$corner $(LAYOUT) flow/abstract.tcl || exit 1; done'

# equivalence of the placed, scan-stitched netlist with the RTL, scan_en held at 0
.PHONY: eqcheck-bpr_top eqcheck-bpr_acc_col
eqcheck-bpr_top: place-bpr_top
	EQCHECK="$(EQCHECK)" tools/eqcheck.sh bpr_top
eqcheck-bpr_acc_col: place-bpr_acc_col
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
	env QT_QPA_PLATFORM=offscreen LEVEL=$* BUILD_DIR=build/$* IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) openroad -exit flow/picture.tcl > build/$*/picture.log 2>&1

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
