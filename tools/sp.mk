# release 1.4: release 1.3's top with spare cell clusters (bpr_top_sp), and the trial layout that chose the spare
# flops' clock scheme; included by the project's Makefile after tools/lp.mk
#
# A spare level is release 1.3's top to its placed database, the clusters added by flow/sp/spares.tcl, then release
# 1.3's clock tree, route and repair stages, run unchanged on the level's own build folder. Its logic is release 1.3's:
# synth.v is release 1.3's, copied byte for byte.

SP_TOP := bpr_top_sp
SP_TRIAL := bpr_top_sp_trial
SP_SPARES := flow/sp/spares.tcl
# The cluster plan (the specification's spare cell page). The trial takes 150 um tiles. The base's budget of 0.35
# points of the core holds 33 clusters of 304.8 um2, and 175 um tiles whose cells cover 30% of them number about 30.
SP_TRIAL_TILE_UM := 150
SP_TILE_UM := 175
SP_FILL := 0.30
sp_env = LEVEL=$(LP_TOP) BUILD_DIR=build/$(1) NETLIST=build/$(1)/synth.v SDC_FILE=$(call lp_sdc,$(LP_TOP)) THREADS=$(LP_THREADS)
# release 1.3's files that the spare level keeps: its netlist, outline figures, scan chain map and register list
SP_KEPT := synth.v outline.txt scan_chains.txt registers.tsv

# build folder, plan, tile edge, fill
define sp_stages
.PHONY: spares-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1)
spares-$(1): place-$(LP_TOP)
	@$$(STAGE) build/$(1)/spares.stamp build/$(1)/spares.log -- $$(LP_SETTINGS) $$(SP_SPARES) build/$(LP_TOP)/place.stamp -- \
	  sh -c 'mkdir -p build/$(1) && for file in $$(SP_KEPT); do cp build/$(LP_TOP)/$$$$file build/$(1)/; done && \
	    env $$(call sp_env,$(1)) SPARE_START=build/$(LP_TOP)/place_dp.odb SPARE_PLAN=$(2) SPARE_TILE_UM=$(3) SPARE_FILL=$(4) \
	      $$(LAYOUT) $$(SP_SPARES)'
	@grep -E '^spares:' build/$(1)/spares.log

cts-$(1): spares-$(1) views-$(LP_COLUMN)
	@$$(STAGE) build/$(1)/cts.stamp build/$(1)/cts.log -- $$(LP_SETTINGS) $$(TIMED_STAGE) flow/lp/cts.tcl flow/lp/clock_adjust.tcl flow/fanout_trees.tcl \
	  flow/port_buffers.tcl flow/test_clock_branch.tcl build/$(1)/spares.stamp $$(call lp_sdc_files,$(LP_TOP)) $$(call lp_views_of,$(LP_TOP)) -- \
	  env $$(call sp_env,$(1)) CORNERS="$$(TIMED_CORNERS)" $$(LAYOUT) flow/lp/cts.tcl
	@cat build/$(1)/timing_cts.rpt

route-$(1): cts-$(1)
	@$$(STAGE) build/$(1)/route.stamp build/$(1)/route.log -- $$(LP_SETTINGS) $$(TIMED_STAGE) flow/lp/route.tcl flow/s150/column_antennas.tcl \
	  build/$(1)/cts.stamp $$(call lp_sdc_files,$(LP_TOP)) $$(call lp_views_of,$(LP_TOP)) -- \
	  env $$(call sp_env,$(1)) CORNERS="$$(TIMED_CORNERS)" $$(LAYOUT) flow/lp/route.tcl
	@grep -E '^route:' build/$(1)/route.log
	@cat build/$(1)/timing_route.rpt

eco-$(1): route-$(1)
	@$$(STAGE) build/$(1)/eco.stamp build/$(1)/eco.log -- $$(LP_SETTINGS) $$(TIMED_STAGE) flow/lp/eco.tcl \
	  build/$(1)/route.stamp $$(call lp_sdc_files,$(LP_TOP)) $$(call lp_views_of,$(LP_TOP)) -- \
	  env $$(call sp_env,$(1)) CORNERS="$$(TIMED_CORNERS)" $$(LAYOUT) flow/lp/eco.tcl
	@grep -E '^eco:' build/$(1)/eco.log
	@cat build/$(1)/timing_eco.rpt

final-$(1): eco-$(1) final-$(LP_COLUMN)
	@$$(STAGE) build/$(1)/gds.stamp build/$(1)/gds.log -- flow/gds.py build/$(1)/final.def $$(call lp_gds_lefs,$(LP_TOP)) $$(call lp_gds_cells,$(LP_TOP)) -- \
	  $$(KLAYOUT) -zz -r flow/gds.py -rd def_file=build/$(1)/final.def -rd out_file=build/$(1)/final.gds -rd top_cell=bpr_top \
	  -rd map_file=$$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$$(call lp_gds_lefs,$(LP_TOP))" -rd gds_files="$$(call lp_gds_cells,$(LP_TOP))"
	@grep -E '^gds:' build/$(1)/gds.log
endef
$(eval $(call sp_stages,$(SP_TRIAL),trial,$(SP_TRIAL_TILE_UM),0))
$(eval $(call sp_stages,$(SP_TOP),base,$(SP_TILE_UM),$(SP_FILL)))

# Release 1.4.1: the change made on the base's routed database in metal and via layers only. The plan takes base nets
# that carry a needed function and the nearest spares (scripts/meco_delta.py); the netlist stage moves pins only
# (flow/sp/meco.tcl); eqcheck proves that netlist equal to the patched RTL's synthesis before any route; the held route
# routes the nets on changed pins with every other net held as fixed metal (flow/sp/meco_route.tcl), and the splice
# and the held check of release 1.1's ECO (scripts/def_splice.py) keep every other wire as the base has it.
MECO_BUILD := build/bpr_top_sp_meco
MECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
meco_delta = python3 scripts/meco_delta.py --netlist build/$(SP_TOP)/final.v --def build/$(SP_TOP)/final.def \
  --liberty $(MECO_LIBERTY) --chains build/$(SP_TOP)/scan_chains.txt
meco_env = LEVEL=$(LP_TOP) BUILD_DIR=$(MECO_BUILD) NETLIST=$(MECO_BUILD)/eco.v SDC_FILE=$(call lp_sdc,$(LP_TOP)) THREADS=$(LP_THREADS)

.PHONY: meco-plan meco-netlist meco-equivalence meco-equivalence-bad meco-route meco-final
meco-plan: final-$(SP_TOP)
	@$(STAGE) $(MECO_BUILD)/plan.stamp $(MECO_BUILD)/plan.log -- scripts/meco_delta.py scripts/netlist_logic.py \
	  build/$(SP_TOP)/gds.stamp build/$(SP_TOP)/final.v build/$(SP_TOP)/final.def -- \
	  sh -c 'mkdir -p $(MECO_BUILD) && $(meco_delta) --plan $(MECO_BUILD)/plan.txt --report $(MECO_BUILD)/delta.txt \
	    --chains-out $(MECO_BUILD)/scan_chains.txt'
	@cat $(MECO_BUILD)/delta.txt

meco-netlist: meco-plan
	@$(STAGE) $(MECO_BUILD)/netlist.stamp $(MECO_BUILD)/netlist.log -- $(LP_SETTINGS) flow/sp/meco.tcl $(MECO_BUILD)/plan.stamp \
	  build/$(SP_TOP)/final.odb -- \
	  env $(meco_env) BASE_DB=build/$(SP_TOP)/final.odb PLAN=$(MECO_BUILD)/plan.txt OUT_DIR=$(MECO_BUILD) \
	    $(LAYOUT) flow/sp/meco.tcl
	@grep -E '^meco:' $(MECO_BUILD)/netlist.log

# before any route (meco-route waits for it): the ECO'd netlist against the patched RTL's synthesis; a plan with the set gate's B1 on the wrong
# reused net must fail
meco_equivalence = EQCHECK="$(EQCHECK)" EQCHECK_THREADS=$(MECO_THREADS) tools/eqcheck_meco.sh $(1) $(MECO_SYNTH)/synth.v \
  $(MECO_SRC) $(MECO_SYNTH)/hints $(2)
meco-equivalence: meco-netlist meco-synth
	$(call meco_equivalence,$(MECO_BUILD)/eco.v,build/meco_eco_eq/good) > build/meco_eco_eq_good.log 2>&1 || \
	  { tail -5 build/meco_eco_eq_good.log; exit 1; }
	grep Verdict build/meco_eco_eq_good.log

MECO_BAD := build/meco_eco_eq/miswired
meco-equivalence-bad: meco-plan meco-synth
	mkdir -p $(MECO_BAD)
	$(meco_delta) --miswire --plan $(MECO_BAD)/plan.txt --report $(MECO_BAD)/delta.txt --chains-out $(MECO_BAD)/scan_chains.txt \
	  > /dev/null
	env $(meco_env) OUT_DIR=$(MECO_BAD) BASE_DB=build/$(SP_TOP)/final.odb PLAN=$(MECO_BAD)/plan.txt \
	  $(LAYOUT) flow/sp/meco.tcl > $(MECO_BAD)/netlist.log 2>&1 || { tail -5 $(MECO_BAD)/netlist.log; exit 1; }
	@if $(call meco_equivalence,$(MECO_BAD)/eco.v,build/meco_eco_eq/bad) > build/meco_eco_eq_bad.log 2>&1; then \
	  echo "meco-equivalence-bad: the miswired gate passed"; exit 1; \
	fi
	@grep 'Verdict: NOT-EQUIVALENT (exit 1)' build/meco_eco_eq_bad.log
	@echo "meco-equivalence-bad: failed as expected"

meco-route: meco-netlist meco-equivalence
	@$(STAGE) $(MECO_BUILD)/route.stamp $(MECO_BUILD)/route.log -- $(LP_SETTINGS) flow/sp/meco_route.tcl flow/sp/meco_read.tcl \
	  scripts/def_splice.py $(MECO_BUILD)/netlist.stamp -- \
	  sh -c 'env $(meco_env) ROUTE_DEF=$(MECO_BUILD)/eco_placed.def ROUTE_NETS=$(MECO_BUILD)/eco_nets.txt \
	      ROUTED_DEF=$(MECO_BUILD)/eco_scratch.def ROUTE_DRC=$(MECO_BUILD)/eco_scratch_drc.rpt \
	      $(LAYOUT) flow/sp/meco_route.tcl > $(MECO_BUILD)/eco_scratch.log 2>&1 || { tail -20 $(MECO_BUILD)/eco_scratch.log; exit 1; }; \
	    grep "^meco route:" $(MECO_BUILD)/eco_scratch.log && \
	    python3 scripts/def_splice.py splice --base $(MECO_BUILD)/eco_placed.def --routed $(MECO_BUILD)/eco_scratch.def \
	      --nets $(MECO_BUILD)/eco_nets.txt --out $(MECO_BUILD)/eco_spliced.def && \
	    env $(meco_env) SPLICED_DEF=$(MECO_BUILD)/eco_spliced.def OUT_BASE=$(MECO_BUILD)/eco_routed \
	      $(LAYOUT) flow/sp/meco_read.tcl > $(MECO_BUILD)/eco_read.log 2>&1 && \
	    python3 scripts/def_splice.py held --release build/$(SP_TOP)/final.def --layout $(MECO_BUILD)/eco_routed.def \
	      --nets $(MECO_BUILD)/eco_nets.txt --report $(MECO_BUILD)/eco_held.rpt'
	@cat $(MECO_BUILD)/route.log

meco-final: meco-route
	@$(STAGE) $(MECO_BUILD)/final.stamp $(MECO_BUILD)/final.log -- $(LP_SETTINGS) $(TIMED_STAGE) flow/sp/meco_final.tcl \
	  $(MECO_BUILD)/route.stamp $(call lp_sdc_files,$(LP_TOP)) $(call lp_views_of,$(LP_TOP)) -- \
	  sh -c 'env $(meco_env) ECO_DIR=$(MECO_BUILD) CORNERS="$(TIMED_CORNERS)" $(LAYOUT) flow/sp/meco_final.tcl && \
	    python3 scripts/def_splice.py held --release build/$(SP_TOP)/final.def --layout $(MECO_BUILD)/final.def \
	      --nets $(MECO_BUILD)/eco_nets.txt --report $(MECO_BUILD)/final_held.rpt && \
	    grep -q "^antenna_violations 0$$" $(MECO_BUILD)/final_counts.txt && grep -q "^drc_violations 0$$" $(MECO_BUILD)/final_counts.txt && \
	    grep -q "^wiring_faults 0$$" $(MECO_BUILD)/final_counts.txt'
	@grep -E '^meco final:' $(MECO_BUILD)/final.log
	@cat $(MECO_BUILD)/timing_final.rpt
	@$(STAGE) $(MECO_BUILD)/gds.stamp $(MECO_BUILD)/gds.log -- flow/gds.py $(MECO_BUILD)/final.def $(call lp_gds_lefs,$(LP_TOP)) $(call lp_gds_cells,$(LP_TOP)) -- \
	  $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(MECO_BUILD)/final.def -rd out_file=$(MECO_BUILD)/final.gds -rd top_cell=bpr_top \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(call lp_gds_lefs,$(LP_TOP))" -rd gds_files="$(call lp_gds_cells,$(LP_TOP))"
	@grep -E '^gds:' $(MECO_BUILD)/gds.log

# the routed pictures of both releases: the base with its spare clusters marked, the change with its routed nets too
.PHONY: sp-pictures
sp-pictures: doc/images/$(SP_TOP)_routed.png doc/images/bpr_top_sp_meco_routed.png
doc/images/$(SP_TOP)_routed.png: build/$(SP_TOP)/final.gds build/$(SP_TOP)/final.def scripts/spare_picture.py
	mkdir -p doc/images
	$(PYTHON_EXE) scripts/spare_picture.py --gds build/$(SP_TOP)/final.gds --def build/$(SP_TOP)/final.def --top bpr_top --out $@
doc/images/bpr_top_sp_meco_routed.png: $(MECO_BUILD)/final.gds $(MECO_BUILD)/final.def $(MECO_BUILD)/eco_nets.txt scripts/spare_picture.py
	mkdir -p doc/images
	$(PYTHON_EXE) scripts/spare_picture.py --gds $(MECO_BUILD)/final.gds --def $(MECO_BUILD)/final.def --top bpr_top \
	  --nets $(MECO_BUILD)/eco_nets.txt --out $@

# the spare maps of both releases, generated from their routed DEF for the integration notes
.PHONY: sp-maps
sp-maps: doc/integration/spare_map_1_4.rst doc/integration/spare_map_1_4_1.rst
doc/integration/spare_map_1_4.rst: build/$(SP_TOP)/final.def scripts/spare_map.py
	python3 scripts/spare_map.py --def build/$(SP_TOP)/final.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --title "Spare map of release 1.4" --rst $@ --tsv build/$(SP_TOP)/spare_map.tsv
doc/integration/spare_map_1_4_1.rst: $(MECO_BUILD)/final.def scripts/spare_map.py
	python3 scripts/spare_map.py --def $(MECO_BUILD)/final.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --title "Spare map after release 1.4.1" --rst $@ --tsv $(MECO_BUILD)/spare_map.tsv
