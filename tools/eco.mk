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
