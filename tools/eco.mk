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

eco-synth: eco-src
	@$(STAGE) $(ECO_BUILD)/synth.stamp $(ECO_BUILD)/synth.log -- tools/synth.tcl $(ECO_PATCH) $(ECO_SOURCES) $(call sdc_files_of,bpr_top) -- \
	  $(SYNTH) tools/synth.tcl bpr_top $(ECO_BUILD) $(ECO_SRC)/rtl $(call sdc_of,bpr_top)
	@grep -E 'FLOW-040' $(ECO_BUILD)/synth.log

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
