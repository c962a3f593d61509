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
