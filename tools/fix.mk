# release 1.5: release 1.4.1's source with the record tag rings and the bank reset (fix/record_tags_and_bank_reset.patch);
# release 1.5.1: release 1.5's source with tag rings as deep as their delays and the banks' clock gate enabled from the
# bank reset's flops (fix/tag_ring_depth_and_gate_enable.patch). Release 1.5.1 is laid out anew as release 1.4's spare
# base is: release 1.3's stages to the placed database, release 1.4's spare clusters, then release 1.3's clock tree,
# route and repair stages; included by the project's Makefile after tools/sp.mk
#
# The column is release 1.3's bpr_acc_col_lp, unchanged: the top drives its reset from the bank reset.

FIX15_PATCH := fix/record_tags_and_bank_reset.patch
FIX15_SRC := build/fix/src15
FIX_PATCH := fix/tag_ring_depth_and_gate_enable.patch
FIX_SRC := build/fix/src
FIX_PLACE := bpr_top_fix_place
FIX_TOP := bpr_top_fix
FIX_SIGNOFF := build/signoff/bpr_top_sp-fix
FIX_THREADS := 8
# Release 1.4's tile rule, at a fill of 0.32 in place of 0.30: with the 4 and 8 tag entries the placed top has 34 tiles
# at 30% fill or more, whose 510 spares take 10,364 um2, over the budget of 0.35 points of the core (10,069 um2); at
# 32% it has 30, five of them within 150 um of the register port (at least 4 needed).
FIX_SPARE_FILL := 0.32
fix_env = LEVEL=$(LP_TOP) BUILD_DIR=build/$(1) NETLIST=build/$(1)/synth.v SDC_FILE=$(call lp_sdc,$(LP_TOP)) THREADS=$(FIX_THREADS)

# The frozen start of the top's pin compatibility: release 1.1's routed DEF (make eco-final, which is outside this
# release's build) cut to its outline, rows and pins, committed; this target writes it again from such a build.
.PHONY: fix-frozen-start
fix-frozen-start: eco-final
	python3 scripts/frozen_start.py --def $(ECO_BUILD)/final.def --out flow/fix/release_1_1_pins.def --drop-master bpr_acc_col \
	  --pins-only --source "release 1.1's routed DEF (make eco-final)"

# The committed start against the committed pin table that the floorplan places the pins by, both release 1.1's; a copy
# of the start with one pin moved by 0.48 um must differ.
.PHONY: fix-frozen-start-check fix-frozen-start-check-bad
fix-frozen-start-check:
	@mkdir -p build/fix_frozen
	python3 scripts/pin_table.py --def flow/fix/release_1_1_pins.def --out build/fix_frozen/pins_table.tcl \
	  --source "release 1.1's routed layout (make eco-final)"
	diff flow/s150/release_1_1_pins.tcl build/fix_frozen/pins_table.tcl
fix-frozen-start-check-bad:
	@mkdir -p build/fix_frozen
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  text, count = re.subn(r'(- adc_data\[0\] .*?PLACED \( )(\d+)', lambda m: m.group(1) + str(int(m.group(2)) + 480), text, count=1, flags=re.S); \
	  sys.exit('no adc_data[0] pin to move') if count != 1 else open(sys.argv[2], 'w').write(text)" \
	  flow/fix/release_1_1_pins.def build/fix_frozen/moved_pin.def
	python3 scripts/pin_table.py --def build/fix_frozen/moved_pin.def --out build/fix_frozen/moved_pin_table.tcl \
	  --source "release 1.1's routed layout (make eco-final)"
	@if diff flow/s150/release_1_1_pins.tcl build/fix_frozen/moved_pin_table.tcl > build/fix_frozen/moved_pin.diff; then \
	  echo "fix-frozen-start-check-bad: a moved pin passed"; exit 1; \
	fi
	@grep -c adc_data build/fix_frozen/moved_pin.diff
	@echo "fix-frozen-start-check-bad: failed as expected"

# release 1.5's source: release 1.4.1's source copy (meco-src) with release 1.5's patch
.PHONY: fix-src15 fix-src
fix-src15: meco-src
	@$(STAGE) build/fix/src15.stamp build/fix/src15.log -- $(FIX15_PATCH) build/meco/src.stamp -- \
	  sh -c 'rm -rf $(FIX15_SRC) && mkdir -p build/fix && cp -r $(MECO_SRC) $(FIX15_SRC) && \
	    patch -d $(FIX15_SRC) -p1 --no-backup-if-mismatch < $(FIX15_PATCH)'

# release 1.5.1's source, the hand-off's: release 1.5's with release 1.5.1's patch
fix-src: fix-src15
	@$(STAGE) build/fix/src.stamp build/fix/src.log -- $(FIX_PATCH) build/fix/src15.stamp -- \
	  sh -c 'rm -rf $(FIX_SRC) && cp -r $(FIX15_SRC) $(FIX_SRC) && \
	    patch -d $(FIX_SRC) -p1 --no-backup-if-mismatch < $(FIX_PATCH)'

# each patch from an edited copy of the sources before it: release 1.5's from FIX15_WORK against release 1.4.1's,
# release 1.5.1's from FIX_WORK against release 1.5's
FIX15_WORK ?= build/fix_work
FIX_WORK ?= build/fix151_work
FIX_PATCH_DIR := build/fix_patch
# before, after, patch, title, target, name of the source before
fix_patch_write = rm -rf $(FIX_PATCH_DIR) && mkdir -p $(FIX_PATCH_DIR)/a/tests $(FIX_PATCH_DIR)/b/tests && \
  cp -r $(1)/rtl $(1)/tb $(FIX_PATCH_DIR)/a/ && cp -r $(1)/tests/unit $(FIX_PATCH_DIR)/a/tests/ && \
  cp -r $(2)/rtl $(2)/tb $(FIX_PATCH_DIR)/b/ && cp -r $(2)/tests/unit $(FIX_PATCH_DIR)/b/tests/ && \
  { echo '$(4); written by make $(5) from $(2) against $(6)'; echo; \
    (cd $(FIX_PATCH_DIR) && { diff -ruN a b || test $$? -eq 1; }) | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/'; } > $(3).new && \
  mv $(3).new $(3)
.PHONY: fix15-patch fix-patch
fix15-patch: meco-src
	$(call fix_patch_write,$(MECO_SRC),$(FIX15_WORK),$(FIX15_PATCH),release 1.5: record tag rings and the bank reset,fix15-patch,release 1.4.1)
fix-patch: fix-src15
	$(call fix_patch_write,$(FIX15_SRC),$(FIX_WORK),$(FIX_PATCH),release 1.5.1: tag rings as deep as their delays and the banks' clock gate enabled from the bank reset's flops,fix-patch,release 1.5)

# the unit benches on the release's source copy; FIX_UNIT_BENCHES picks some by name
FIX_UNIT_BENCHES ?= $(notdir $(basename $(UNIT_BENCHES)))
.PHONY: fix-unit
fix-unit: fix-src
	$(MAKE) unit RTL_SOURCE=$(FIX_SRC)/rtl UNIT_BENCHES='$(addprefix $(FIX_SRC)/tests/unit/,$(addsuffix .sv,$(FIX_UNIT_BENCHES)))' \
	  UNIT_OUT=build/fix_unit

# The top to its placed database, by release 1.3's scripts and settings (LEVEL names release 1.3's top), with the
# column's views of release 1.3's build.
.PHONY: synth-$(FIX_PLACE) floorplan-$(FIX_PLACE) pdn-$(FIX_PLACE) place-$(FIX_PLACE)
synth-$(FIX_PLACE): fix-src
	@$(STAGE) build/$(FIX_PLACE)/synth.stamp build/$(FIX_PLACE)/synth.log -- $(LP_SYNTH) build/fix/src.stamp $(call lp_sdc_files,$(LP_TOP)) -- \
	  env THREADS=$(FIX_THREADS) $(SYNTH) $(LP_SYNTH) bpr_top build/$(FIX_PLACE) $(FIX_SRC)/rtl $(call lp_sdc,$(LP_TOP))
	@grep -E 'FLOW-040|SEQ-011' build/$(FIX_PLACE)/synth.log

floorplan-$(FIX_PLACE): synth-$(FIX_PLACE) views-$(LP_COLUMN)
	@$(STAGE) build/$(FIX_PLACE)/floorplan.stamp build/$(FIX_PLACE)/floorplan.log -- $(LP_SETTINGS) flow/lp/floorplan.tcl \
	  flow/lp/floorplan_$(LP_TOP).tcl flow/tracks.tcl flow/lp/scan_replace.tcl flow/lp/gate_scan_enable.tcl \
	  build/$(FIX_PLACE)/synth.v $(call lp_sdc_files,$(LP_TOP)) flow/s150/release_1_1_pins.tcl $(LP_COLUMN_LEF) \
	  $(LP_COLUMN_LIBERTY) build/$(LP_COLUMN)/cell_area.txt -- \
	  env $(call fix_env,$(FIX_PLACE)) $(LAYOUT) flow/lp/floorplan.tcl
	@grep -E '^(floorplan|scan):' build/$(FIX_PLACE)/floorplan.log

pdn-$(FIX_PLACE): floorplan-$(FIX_PLACE)
	@$(STAGE) build/$(FIX_PLACE)/pdn.stamp build/$(FIX_PLACE)/pdn.log -- $(LP_SETTINGS) flow/lp/pdn.tcl build/$(FIX_PLACE)/floorplan.odb -- \
	  env $(call fix_env,$(FIX_PLACE)) $(LAYOUT) flow/lp/pdn.tcl

place-$(FIX_PLACE): pdn-$(FIX_PLACE)
	@$(STAGE) build/$(FIX_PLACE)/place.stamp build/$(FIX_PLACE)/place.log -- $(LP_SETTINGS) flow/lp/place.tcl flow/lp/column_regions.tcl \
	  flow/lp/scan_stitch.tcl flow/lp/gate_groups.tcl flow/report_timing.tcl build/$(FIX_PLACE)/pdn.odb $(call lp_sdc_files,$(LP_TOP)) \
	  build/$(LP_COLUMN)/scan_chains.txt -- \
	  env $(call fix_env,$(FIX_PLACE)) $(LAYOUT) flow/lp/place.tcl
	@cat build/$(FIX_PLACE)/timing_placed.rpt

# release 1.4's spare clusters on the placed database, then release 1.3's clock tree, route and repair stages
.PHONY: spares-$(FIX_TOP) cts-$(FIX_TOP) route-$(FIX_TOP) eco-$(FIX_TOP) final-$(FIX_TOP)
spares-$(FIX_TOP): place-$(FIX_PLACE)
	@$(STAGE) build/$(FIX_TOP)/spares.stamp build/$(FIX_TOP)/spares.log -- $(LP_SETTINGS) $(SP_SPARES) build/$(FIX_PLACE)/place.stamp -- \
	  sh -c 'mkdir -p build/$(FIX_TOP) && for file in $(SP_KEPT); do cp build/$(FIX_PLACE)/$$file build/$(FIX_TOP)/; done && \
	    env $(call fix_env,$(FIX_TOP)) SPARE_START=build/$(FIX_PLACE)/place_dp.odb SPARE_PLAN=base SPARE_TILE_UM=$(SP_TILE_UM) \
	      SPARE_FILL=$(FIX_SPARE_FILL) $(LAYOUT) $(SP_SPARES)'
	@grep -E '^spares:' build/$(FIX_TOP)/spares.log

cts-$(FIX_TOP): spares-$(FIX_TOP) views-$(LP_COLUMN)
	@$(STAGE) build/$(FIX_TOP)/cts.stamp build/$(FIX_TOP)/cts.log -- $(LP_SETTINGS) $(TIMED_STAGE) flow/lp/cts.tcl flow/lp/clock_adjust.tcl \
	  flow/fanout_trees.tcl flow/port_buffers.tcl flow/test_clock_branch.tcl build/$(FIX_TOP)/spares.stamp $(call lp_sdc_files,$(LP_TOP)) \
	  $(call lp_views_of,$(LP_TOP)) -- \
	  env $(call fix_env,$(FIX_TOP)) CORNERS="$(TIMED_CORNERS)" $(LAYOUT) flow/lp/cts.tcl
	@cat build/$(FIX_TOP)/timing_cts.rpt

route-$(FIX_TOP): cts-$(FIX_TOP)
	@$(STAGE) build/$(FIX_TOP)/route.stamp build/$(FIX_TOP)/route.log -- $(LP_SETTINGS) $(TIMED_STAGE) flow/lp/route.tcl \
	  flow/s150/column_antennas.tcl build/$(FIX_TOP)/cts.stamp $(call lp_sdc_files,$(LP_TOP)) $(call lp_views_of,$(LP_TOP)) -- \
	  env $(call fix_env,$(FIX_TOP)) CORNERS="$(TIMED_CORNERS)" $(LAYOUT) flow/lp/route.tcl
	@grep -E '^route:' build/$(FIX_TOP)/route.log
	@cat build/$(FIX_TOP)/timing_route.rpt

eco-$(FIX_TOP): route-$(FIX_TOP)
	@$(STAGE) build/$(FIX_TOP)/eco.stamp build/$(FIX_TOP)/eco.log -- $(LP_SETTINGS) $(TIMED_STAGE) flow/lp/eco.tcl \
	  build/$(FIX_TOP)/route.stamp $(call lp_sdc_files,$(LP_TOP)) $(call lp_views_of,$(LP_TOP)) -- \
	  env $(call fix_env,$(FIX_TOP)) CORNERS="$(TIMED_CORNERS)" $(LAYOUT) flow/lp/eco.tcl
	@grep -E '^eco:' build/$(FIX_TOP)/eco.log
	@cat build/$(FIX_TOP)/timing_eco.rpt

final-$(FIX_TOP): eco-$(FIX_TOP) final-$(LP_COLUMN)
	@$(STAGE) build/$(FIX_TOP)/gds.stamp build/$(FIX_TOP)/gds.log -- flow/gds.py build/$(FIX_TOP)/final.def $(call lp_gds_lefs,$(LP_TOP)) \
	  $(call lp_gds_cells,$(LP_TOP)) -- \
	  $(KLAYOUT) -zz -r flow/gds.py -rd def_file=build/$(FIX_TOP)/final.def -rd out_file=build/$(FIX_TOP)/final.gds -rd top_cell=bpr_top \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(call lp_gds_lefs,$(LP_TOP))" -rd gds_files="$(call lp_gds_cells,$(LP_TOP))"
	@grep -E '^gds:' build/$(FIX_TOP)/gds.log

# constraints and taps of each placed level, as CI runs them on the levels of the hand-off
.PHONY: fix-early
fix-early: place-$(LP_COLUMN) place-$(FIX_PLACE)
	signoff run signoff/$(LP_COLUMN).toml --early build/$(LP_COLUMN)/place_gp.def --out $(CI_OUT)/$(LP_COLUMN).early
	signoff run signoff/bpr_top_sp_fix.toml --early build/$(FIX_PLACE)/place_gp.def --out $(CI_OUT)/bpr_top_sp-fix.early

# the placed levels held to the floorplan and scan targets by release 1.3's floorplan check, before the spares
.PHONY: fix-check-floorplan
fix-check-floorplan: place-$(LP_COLUMN) place-$(FIX_PLACE)
	$(MAKE) check-floorplan-lp LP_TOP_BUILD=build/$(FIX_PLACE) LP_TOP_FLOORPLAN_PENDING='--pending signoff/pending --key fix-check-floorplan'

# The pending rule of the floorplan check, on bad inputs: the top's miss with no row, a row with another figure, and a
# row under the column's check, which has no miss; each must fail.
FIX_PENDING_BAD := build/fix_pending_bad
fix_top_floorplan = python3 scripts/check_floorplan.py --level bpr_top --def build/$(FIX_PLACE)/place_dp.def \
  --start-def build/$(FIX_PLACE)/floorplan.def --column-start-def $(LP_COLUMN_BUILD)/floorplan.def $(CELL_LEFS) \
  --lef $(LP_COLUMN_BUILD)/$(LP_COLUMN_CELL).lef --column-cell $(LP_COLUMN_CELL) --chains build/$(FIX_PLACE)/scan_chains.txt \
  --column-chains $(LP_COLUMN_BUILD)/scan_chains.txt --settings $(LP_SETTINGS)
.PHONY: fix-check-floorplan-pending-bad
fix-check-floorplan-pending-bad: place-$(LP_COLUMN) place-$(FIX_PLACE)
	rm -rf $(FIX_PENDING_BAD) && mkdir -p $(FIX_PENDING_BAD)
	grep -v '^fix-check-floorplan ' signoff/pending > $(FIX_PENDING_BAD)/no_row || true
	sed -E '/^fix-check-floorplan /s/[0-9]+\.[0-9]+%/99.99%/g' signoff/pending > $(FIX_PENDING_BAD)/other_figure
	grep -q '^fix-check-floorplan .*99\.99%' $(FIX_PENDING_BAD)/other_figure
	{ cat signoff/pending; echo 'column-floorplan a miss that the column does not have, 53.00%'; } > $(FIX_PENDING_BAD)/column_row
	@if $(fix_top_floorplan) --pending $(FIX_PENDING_BAD)/no_row --key fix-check-floorplan > $(FIX_PENDING_BAD)/no_row.log; then \
	  echo "fix-check-floorplan-pending-bad: the miss passed without its row"; exit 1; fi
	grep '^FAIL utilization: ' $(FIX_PENDING_BAD)/no_row.log
	@if $(fix_top_floorplan) --pending $(FIX_PENDING_BAD)/other_figure --key fix-check-floorplan > $(FIX_PENDING_BAD)/other_figure.log; then \
	  echo "fix-check-floorplan-pending-bad: a row with another figure passed"; exit 1; fi
	grep "^FAIL pending: the row under fix-check-floorplan does not give this run's figure" $(FIX_PENDING_BAD)/other_figure.log
	@if python3 scripts/check_floorplan.py --level bpr_acc_col --def $(LP_COLUMN_BUILD)/place_dp.def \
	  --start-def $(LP_COLUMN_BUILD)/floorplan.def $(CELL_LEFS) --chains $(LP_COLUMN_BUILD)/scan_chains.txt \
	  --settings $(LP_SETTINGS) --pending $(FIX_PENDING_BAD)/column_row --key column-floorplan > $(FIX_PENDING_BAD)/column_row.log; then \
	  echo "fix-check-floorplan-pending-bad: a row without a miss passed"; exit 1; fi
	grep '^FAIL pending: the row under column-floorplan lists a utilization miss that this run does not have' $(FIX_PENDING_BAD)/column_row.log
	@echo "fix-check-floorplan-pending-bad: failed as expected on all three"

# the project's own checks on the release's top: release 1.4's spare checks, on this layout, its sign-off's parasitics,
# the release's RTL and its own placed database before the spares
.PHONY: fix-checks
fix-checks:
	$(MAKE) sp-checks SP_TOP_BUILD=build/$(FIX_TOP) SP_TOP_SIGNOFF=$(FIX_SIGNOFF) SP_CHECKS_OUT=build/fix_checks \
	  SP_RTL_SOURCE=$(FIX_SRC)/rtl SP_SOURCE_STAGE=fix-src SP_BASE_FLOORPLAN=build/$(FIX_PLACE)/floorplan.def \
	  SP_FLOORPLAN_PENDING='--pending signoff/pending --key check-floorplan-sp'

# the routed picture, from the DEF that sign-off reads
.PHONY: fix-picture
fix-picture: doc/images/bpr_top_sp_fix_routed.png
doc/images/bpr_top_sp_fix_routed.png: build/$(FIX_TOP)/final.gds build/$(FIX_TOP)/final.def scripts/spare_picture.py
	mkdir -p doc/images
	$(PYTHON_EXE) scripts/spare_picture.py --gds build/$(FIX_TOP)/final.gds --def build/$(FIX_TOP)/final.def --top bpr_top --out $@

# the spare map of the integration notes, from the routed DEF
.PHONY: fix-map
fix-map: doc/integration/spare_map_1_5_1.rst
doc/integration/spare_map_1_5_1.rst: build/$(FIX_TOP)/final.def scripts/spare_map.py
	python3 scripts/spare_map.py --def build/$(FIX_TOP)/final.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --title "Spare map of release 1.5.1" --rst $@ --tsv build/$(FIX_TOP)/spare_map.tsv
