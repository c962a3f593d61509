# release 1.1: the DROPS clear as a patch on a copy of the frozen sources, and its synthesis with the release's settings;
# included by the project's Makefile

ECO_PATCH := eco/drops_clear.patch
ECO_SRC := build/eco/src
ECO_BUILD := build/bpr_top_eco
ECO_SOURCES := $(RTL_FILES) $(sort $(wildcard tb/*.sv)) $(UNIT_BENCHES)

# the patched copy holds rtl/, tb/ and tests/unit/ as the repository has them, with the patch applied
.PHONY: eco-src eco-synth
eco-src:
	@$(STAGE) build/eco/src.stamp build/eco/src.log -- $(ECO_PATCH) $(ECO_SOURCES) -- \
	  sh -c 'rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests && cp -r rtl tb $(ECO_SRC)/ && cp -r tests/unit $(ECO_SRC)/tests/ && \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)'

# the patch adds no file, so the patched RTL is the frozen file list under the copy; a bench change alone keeps the stage
eco-synth: eco-src
	@$(STAGE) $(ECO_BUILD)/synth.stamp $(ECO_BUILD)/synth.log -- tools/synth.tcl $(addprefix $(ECO_SRC)/,$(RTL_FILES)) $(call sdc_files_of,bpr_top) -- \
	  $(SYNTH) tools/synth.tcl bpr_top $(ECO_BUILD) $(ECO_SRC)/rtl $(call sdc_of,bpr_top)
	@grep -E 'FLOW-040' $(ECO_BUILD)/synth.log

# The route half: the nets on changed cells are routed with every other net held (route), the ECO'd layout is
# repaired locally and the repair's nets routed held again (repair), then antennas, fill, DRC, the final files, the
# GDS and the summary (final). Its input is the netlist stage's placed layout; ECO_INPUT_STAGE=eco-test-input
# ECO_IN=build/eco_test routes a stand-in made from the release by scripts/eco_test_input.tcl instead.
ECO_RELEASE := build/bpr_top
ECO_TEST := build/eco_test
ECO_INPUT_STAGE ?= eco-netlist
ECO_IN ?= $(ECO_BUILD)
ECO_ROUTE_SCRIPTS := $(SETTINGS) flow/eco_route.tcl flow/eco_read.tcl scripts/def_splice.py scripts/eco_held_route.sh
eco_env = $(call layout_env,bpr_top) BUILD_DIR=$(ECO_BUILD) CORNERS="$(TIMED_CORNERS)"

.PHONY: eco-test-input eco-route eco-repair eco-final eco-held-check-bad
eco-test-input: final-bpr_top
	@$(STAGE) $(ECO_TEST)/input.stamp $(ECO_TEST)/input.log -- scripts/eco_test_input.tcl $(ECO_RELEASE)/final.odb -- \
	  env RELEASE_DIR=$(ECO_RELEASE) OUT_DIR=$(ECO_TEST) FLOPS=10 BUFFERS=80 INVERTER_PAIRS=20 $(LAYOUT) scripts/eco_test_input.tcl
	@grep -E '^test input:' $(ECO_TEST)/input.log

eco-route: $(ECO_INPUT_STAGE)
	@$(STAGE) $(ECO_BUILD)/route.stamp $(ECO_BUILD)/route.log -- $(ECO_ROUTE_SCRIPTS) $(call views_of,bpr_top) \
	  $(ECO_RELEASE)/final.def $(ECO_IN)/eco_placed.def $(ECO_IN)/eco_nets.txt -- \
	  env $(eco_env) scripts/eco_held_route.sh $(ECO_RELEASE)/final.def $(ECO_IN)/eco_placed.def $(ECO_BUILD)/eco_routed \
	  $(ECO_IN)/eco_nets.txt
	@cat $(ECO_BUILD)/route.log

eco-repair: eco-route
	@$(STAGE) $(ECO_BUILD)/repair.stamp $(ECO_BUILD)/repair.log -- $(ECO_ROUTE_SCRIPTS) $(TIMED_STAGE) flow/eco_repair.tcl \
	  $(ECO_BUILD)/route.stamp $(call sdc_files_of,bpr_top) $(call views_of,bpr_top) -- \
	  sh -c 'env $(eco_env) ECO_DIR=$(ECO_BUILD) ROUTED_NETS=$(ECO_BUILD)/eco_routed_nets.txt $(LAYOUT) flow/eco_repair.tcl && \
	    env $(eco_env) scripts/eco_held_route.sh $(ECO_RELEASE)/final.def $(ECO_BUILD)/repair_placed.def \
	      $(ECO_BUILD)/repair_routed $(ECO_BUILD)/repair_nets.txt $(ECO_BUILD)/eco_routed_nets.txt'
	@grep -E '^(eco repair|eco route|nets |held )' $(ECO_BUILD)/repair.log

ECO_REPORT_INPUTS = --held $(ECO_BUILD)/final_held.rpt --route-log $(ECO_BUILD)/eco_routed_scratch.log \
  --route-log $(ECO_BUILD)/repair_routed_scratch.log --repair-log $(ECO_BUILD)/repair.log --counts $(ECO_BUILD)/final_counts.txt \
  --timing "release 1.0" $(ECO_RELEASE)/timing_eco.rpt --timing "ECO routed" $(ECO_BUILD)/timing_eco_routed.rpt \
  --timing "ECO final" $(ECO_BUILD)/timing_final.rpt --clocks "release 1.0" $(ECO_RELEASE)/clocks_eco.rpt \
  --clocks "ECO routed" $(ECO_BUILD)/clocks_eco_routed.rpt --clocks "ECO final" $(ECO_BUILD)/clocks_final.rpt

# the final layout must hold every net off the two route lists as the release has it, and be free of antenna, DRC
# and wiring faults
eco-final: eco-repair
	@$(STAGE) $(ECO_BUILD)/final.stamp $(ECO_BUILD)/final.log -- $(SETTINGS) $(TIMED_STAGE) flow/eco_final.tcl \
	  scripts/def_splice.py scripts/eco_route_report.py $(ECO_BUILD)/repair.stamp $(call sdc_files_of,bpr_top) $(call views_of,bpr_top) -- \
	  sh -c 'env $(eco_env) ECO_DIR=$(ECO_BUILD) $(LAYOUT) flow/eco_final.tcl && \
	    python3 scripts/def_splice.py held --release $(ECO_RELEASE)/final.def --layout $(ECO_BUILD)/final.def \
	      --nets $(ECO_BUILD)/eco_routed_nets.txt --nets $(ECO_BUILD)/repair_nets.txt --report $(ECO_BUILD)/final_held.rpt && \
	    python3 scripts/eco_route_report.py $(ECO_REPORT_INPUTS) --out $(ECO_BUILD)/eco_route.rpt && \
	    grep -q "^antenna_violations 0$$" $(ECO_BUILD)/final_counts.txt && grep -q "^drc_violations 0$$" $(ECO_BUILD)/final_counts.txt && \
	    grep -q "^wiring_faults 0$$" $(ECO_BUILD)/final_counts.txt'
	@cat $(ECO_BUILD)/eco_route.rpt
	@$(STAGE) $(ECO_BUILD)/gds.stamp $(ECO_BUILD)/gds.log -- flow/gds.py $(ECO_BUILD)/final.def $(call gds_lefs_of,bpr_top) $(call gds_cells_of,bpr_top) -- \
	  $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_BUILD)/final.def -rd out_file=$(ECO_BUILD)/final.gds -rd top_cell=bpr_top \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(call gds_lefs_of,bpr_top)" -rd gds_files="$(call gds_cells_of,bpr_top)"
	@grep -E '^gds:' $(ECO_BUILD)/gds.log

# a held net whose Metal3 moved one track must fail the held check, and a missing layout must fail it too
ECO_HELD_BAD := tests/cases/eco_held_moved
eco-held-check-bad:
	@mkdir -p build/eco_held_bad
	python3 scripts/def_splice.py held --release $(ECO_HELD_BAD)/release.def --layout $(ECO_HELD_BAD)/layout_good.def \
	  --nets $(ECO_HELD_BAD)/nets.txt --report build/eco_held_bad/good.rpt
	@if python3 scripts/def_splice.py held --release $(ECO_HELD_BAD)/release.def --layout $(ECO_HELD_BAD)/layout_moved.def \
	    --nets $(ECO_HELD_BAD)/nets.txt --report build/eco_held_bad/moved.rpt 2> build/eco_held_bad/moved.err; then \
	  echo "eco-held-check-bad: the moved held net passed"; exit 1; \
	fi
	grep '^changed nets held_net$$' build/eco_held_bad/moved.rpt
	@if python3 scripts/def_splice.py held --release $(ECO_HELD_BAD)/release.def --layout $(ECO_HELD_BAD)/absent.def \
	    --nets $(ECO_HELD_BAD)/nets.txt --report build/eco_held_bad/missing.rpt 2> build/eco_held_bad/missing.err; then \
	  echo "eco-held-check-bad: a missing layout passed"; exit 1; \
	fi
	grep "can't read $(ECO_HELD_BAD)/absent.def" build/eco_held_bad/missing.err
	@echo "eco-held-check-bad: both bad inputs failed as expected"

# The project's clock report on the ECO'd layout and, by the same method, on the release: laypnr's extraction of
# each routed database with the flow's rules (one RC model for both corners), not sign-off's parasitics.
ECO_CLOCK := $(ECO_BUILD)/clock
ECO_CLOCK_LAYOUTS := release eco
eco_clock_netlist = $(if $(filter release,$(1)),$(ECO_RELEASE)/final.v,$(ECO_BUILD)/final.v) build/bpr_acc_col/final.v
eco_clock_parasitics = - $(ECO_CLOCK)/$(1).spef $(foreach column,$(COLUMNS),$(column) $(ECO_CLOCK)/column.spef)
eco_clock_settings = $(call measure_settings,$(2),$(3),bpr_top,$(call eco_clock_netlist,$(1)),$(call eco_clock_parasitics,$(1)),\
  constraints/bpr_top/$(2).sdc,$(ECO_CLOCK)/$(1)_$(2)_$(3).rpt) MEASURE_DOMAINS="$(CLOCK_DOMAINS)" $(CLOCK_LIMITS)
.PHONY: eco-clock-report
eco-clock-report: eco-final
	@$(STAGE) $(ECO_CLOCK)/spef.stamp $(ECO_CLOCK)/spef.log -- $(SETTINGS) flow/eco_spef.tcl $(ECO_RELEASE)/final.odb \
	  $(ECO_BUILD)/final.odb build/bpr_acc_col/final.odb $(call views_of,bpr_top) -- \
	  sh -c 'env $(call layout_env,bpr_acc_col) SPEF_DB=build/bpr_acc_col/final.odb SPEF_FILE=$(ECO_CLOCK)/column.spef $(LAYOUT) flow/eco_spef.tcl && \
	    env $(call layout_env,bpr_top) SPEF_DB=$(ECO_RELEASE)/final.odb SPEF_FILE=$(ECO_CLOCK)/release.spef $(LAYOUT) flow/eco_spef.tcl && \
	    env $(call layout_env,bpr_top) SPEF_DB=$(ECO_BUILD)/final.odb SPEF_FILE=$(ECO_CLOCK)/eco.spef $(LAYOUT) flow/eco_spef.tcl'
	rm -f $(ECO_CLOCK)/failed
	@$(foreach layout,$(ECO_CLOCK_LAYOUTS),$(foreach mode,$(MEASURE_MODES),$(foreach corner,$(MEASURE_CORNERS),\
	  $(call timer_run,$(call eco_clock_settings,$(layout),$(mode),$(corner)),scripts/clock_report.tcl,\
	  $(ECO_CLOCK)/$(layout)_$(mode)_$(corner).rpt,$(ECO_CLOCK)/$(layout)_$(mode)_$(corner).log) > /dev/null || touch $(ECO_CLOCK)/failed$(newline))))
	@echo "eco-clock-report: one line a domain, mode and corner, release then ECO"
	@for layout in $(ECO_CLOCK_LAYOUTS); do grep -H -E '^(PASS|FAIL)' $(ECO_CLOCK)/$${layout}_*.rpt; done
	test ! -e $(ECO_CLOCK)/failed

# the patch, written from the working copy (rtl/, tb/ and tests/unit/ under ECO_WORK) against the frozen sources
ECO_WORK := build/eco_work
ECO_PATCH_DIR := build/eco_patch
.PHONY: eco-patch eco-unit
eco-patch:
	rm -rf $(ECO_PATCH_DIR) && mkdir -p $(ECO_PATCH_DIR)/a/tests $(ECO_PATCH_DIR)/b/tests
	cp -r rtl tb $(ECO_PATCH_DIR)/a/ && cp -r tests/unit $(ECO_PATCH_DIR)/a/tests/
	cp -r $(ECO_WORK)/rtl $(ECO_WORK)/tb $(ECO_PATCH_DIR)/b/ && cp -r $(ECO_WORK)/tests/unit $(ECO_PATCH_DIR)/b/tests/
	{ echo 'release 1.1: DROPS_CLR, the drop count clear; written by make eco-patch from $(ECO_WORK) against the frozen sources'; echo; \
	  cd $(ECO_PATCH_DIR) && { diff -ruN a b || test $$? -eq 1; } | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/'; } > $(ECO_PATCH).new
	mv $(ECO_PATCH).new $(ECO_PATCH)

# unit benches of the patched copy, each of which ends on UNIT PASS, as make unit runs the frozen ones
# the patch adds no file, so the copy's files are the frozen ones under ECO_SRC
eco-unit: eco-src
	$(MAKE) unit RTL='$(addprefix $(ECO_SRC)/,$(RTL))' UNIT_BENCHES='$(addprefix $(ECO_SRC)/,$(UNIT_BENCHES))' UNIT_OUT=build/eco_unit

# The netlist half: the changed registers' fan-in cones of the patched synthesis replace the release's in its routed
# database, dead cells are swept, the new flops join clock leaves and chains of their own domain, and the new cells
# are placed legally with every other cell locked. Its outputs are the route half's inputs (ECO_IN=$(ECO_BUILD)).
ECO_KIT_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
ECO_CONE_INPUTS := $(ECO_RELEASE)/final.v $(ECO_RELEASE)/final.def $(ECO_RELEASE)/scan_chains.txt $(ECO_BUILD)/synth.v \
  build/bpr_acc_col/bpr_acc_col_slow.lib build/bpr_acc_col/bpr_acc_col.lef
ECO_CONES = python3 scripts/eco_cones.py --release $(ECO_RELEASE)/final.v --release-def $(ECO_RELEASE)/final.def \
  --release-chains $(ECO_RELEASE)/scan_chains.txt --new $(ECO_BUILD)/synth.v \
  $(addprefix --lib ,$(ECO_KIT_LIBS) build/bpr_acc_col/bpr_acc_col_slow.lib) \
  $(addprefix --lef ,$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef build/bpr_acc_col/bpr_acc_col.lef) \
  --plan $(ECO_BUILD)/eco_plan.txt --chains $(ECO_BUILD)/scan_chains.txt --report $(ECO_BUILD)/eco_cones.txt

.PHONY: eco-netlist
eco-netlist: eco-synth final-bpr_top
	@$(STAGE) $(ECO_BUILD)/netlist.stamp $(ECO_BUILD)/netlist.log -- scripts/eco_cones.py flow/eco_netlist.tcl $(SETTINGS) \
	  $(ECO_CONE_INPUTS) $(ECO_RELEASE)/final.odb -- \
	  sh -c '$(ECO_CONES) && env $(call layout_env,bpr_top) ECO_DIR=$(ECO_BUILD) ECO_PLAN=$(ECO_BUILD)/eco_plan.txt \
	    RELEASE_ODB=$(ECO_RELEASE)/final.odb $(LAYOUT) flow/eco_netlist.tcl'
	@grep -E '^(eco:|cone:|endpoints:|exception:)' $(ECO_BUILD)/netlist.log

# the ECO'd netlist proven equal to the patched RTL and to the patched synthesis; only a proof passes
.PHONY: eco-equivalence
eco-equivalence: eco-netlist
	EQCHECK="$(EQCHECK)" tools/eco_eqcheck.sh rtl $(ECO_BUILD)/eco_placed.v $(ECO_SRC)/rtl $(ECO_BUILD) $(ECO_BUILD)/eq_rtl
	EQCHECK="$(EQCHECK)" tools/eco_eqcheck.sh synth $(ECO_BUILD)/eco_placed.v $(ECO_SRC)/rtl $(ECO_BUILD) $(ECO_BUILD)/eq_synth

# the cone check on a small case: r2's changed cone and the new r4 must be found, and r1 (De Morgan), r3 (a buffer
# taken out, the scan mux gone) and r5 (an XOR built of three gates, which only the proof settles) must pass as equal
ECO_CONES_CASE := tests/cases/eco_cones
.PHONY: eco-cones-bad
eco-cones-bad:
	@mkdir -p build/eco_cones_bad
	python3 scripts/eco_cones.py --changes-only --release $(ECO_CONES_CASE)/release.v --new $(ECO_CONES_CASE)/new.v \
	  --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --report build/eco_cones_bad/report.txt > /dev/null
	grep -q '^endpoints: 14 equal by structure, 1 proven equal by SAT, 1 differ$$' build/eco_cones_bad/report.txt
	sed -n '/^changed:/,$$p' build/eco_cones_bad/report.txt | diff $(ECO_CONES_CASE)/changed.txt -
	@echo "eco-cones-bad: the changed cone and the new register were found, the equal cones passed"

# a copy of the ECO'd netlist with one new cone gate turned from NAND to NOR must fail the proof against the synthesis
.PHONY: eco-equivalence-bad
eco-equivalence-bad: eco-netlist
	@mkdir -p build/eco_equivalence_bad
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  text, count = re.subn(r'\bsg13g2_nand2_1( eco_\S+ \()', r'sg13g2_nor2_1\1', text, count=1); \
	  sys.exit('no eco_ NAND to turn') if count != 1 else open(sys.argv[2], 'w').write(text)" \
	  $(ECO_BUILD)/eco_placed.v build/eco_equivalence_bad/eco_placed_nor.v
	@if EQCHECK="$(EQCHECK)" tools/eco_eqcheck.sh synth build/eco_equivalence_bad/eco_placed_nor.v $(ECO_SRC)/rtl $(ECO_BUILD) \
	    build/eco_equivalence_bad/eq > build/eco_equivalence_bad/eq.log 2>&1; then \
	  echo "eco-equivalence-bad: the turned gate passed"; exit 1; \
	fi
	grep 'Verdict: NOT-EQUIVALENT (exit 1)' build/eco_equivalence_bad/eq.log
	@echo "eco-equivalence-bad: failed as expected"
