# release 1.4.1, STATUS.addr_error and ID revision 0x03: release 1.3's source copy with the change's patch, the
# synthesis of the patched RTL that the metal-only change is proved equal to, its proof and the unit benches;
# included by the project's Makefile

MECO_PATCH := meco/addr_error.patch
MECO_SRC := build/meco/src
MECO_SYNTH := build/bpr_top_sp_meco_synth
MECO_THREADS := 4

# release 1.3's source copy (lp-src) with the change's patch
.PHONY: meco-src
meco-src: lp-src
	@$(STAGE) build/meco/src.stamp build/meco/src.log -- $(MECO_PATCH) build/lp/src.stamp -- \
	  sh -c 'rm -rf $(MECO_SRC) && mkdir -p build/meco && cp -r $(LP_SRC) $(MECO_SRC) && \
	    patch -d $(MECO_SRC) -p1 --no-backup-if-mismatch < $(MECO_PATCH)'

# the patch from an edited copy of release 1.3's sources in MECO_WORK
MECO_WORK ?= build/meco_work
MECO_PATCH_DIR := build/meco_patch
.PHONY: meco-patch
meco-patch: lp-src
	rm -rf $(MECO_PATCH_DIR) && mkdir -p $(MECO_PATCH_DIR)/a/tests $(MECO_PATCH_DIR)/b/tests
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(MECO_PATCH_DIR)/a/ && cp -r $(LP_SRC)/tests/unit $(MECO_PATCH_DIR)/a/tests/
	cp -r $(MECO_WORK)/rtl $(MECO_WORK)/tb $(MECO_PATCH_DIR)/b/ && cp -r $(MECO_WORK)/tests/unit $(MECO_PATCH_DIR)/b/tests/
	{ echo 'release 1.4.1: STATUS.addr_error and ID revision 0x03; written by make meco-patch from $(MECO_WORK) against release 1.3'; echo; \
	  cd $(MECO_PATCH_DIR) && { diff -ruN a b || test $$? -eq 1; } | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/'; } > $(MECO_PATCH).new
	mv $(MECO_PATCH).new $(MECO_PATCH)

# the unit benches on the patched copy; MECO_UNIT_BENCHES picks some by name
MECO_UNIT_BENCHES ?= $(notdir $(basename $(UNIT_BENCHES)))
.PHONY: meco-unit
meco-unit: meco-src
	$(MAKE) unit RTL_SOURCE=$(MECO_SRC)/rtl UNIT_BENCHES='$(addprefix $(MECO_SRC)/tests/unit/,$(addsuffix .sv,$(MECO_UNIT_BENCHES)))' \
	  UNIT_OUT=build/meco_unit

# The patched RTL synthesized by synth-bpr_top_lp's script, module and constraints, on 4 threads since other runs
# share the machine. The metal-only change is proved equal to this netlist.
.PHONY: meco-synth
meco-synth: meco-src
	@$(STAGE) $(MECO_SYNTH)/synth.stamp $(MECO_SYNTH)/synth.log -- $(LP_SYNTH) build/meco/src.stamp $(call lp_sdc_files,$(LP_TOP)) -- \
	  env THREADS=$(MECO_THREADS) $(SYNTH) $(LP_SYNTH) bpr_top $(MECO_SYNTH) $(MECO_SRC)/rtl $(call lp_sdc,$(LP_TOP))
	@grep -E 'FLOW-040|SEQ-011' $(MECO_SYNTH)/synth.log

# that netlist against the patched RTL, with the hints of its own synthesis
meco_eqcheck = EQCHECK="$(EQCHECK)" EQCHECK_SOURCE=$(MECO_SRC) EQCHECK_BUILD=$(MECO_SYNTH) EQCHECK_THREADS=$(MECO_THREADS) \
  tools/eqcheck_lp.sh $(LP_TOP) $(1) $(2)
.PHONY: meco-eqcheck meco-eqcheck-bad
meco-eqcheck: meco-synth
	$(call meco_eqcheck,$(MECO_SYNTH)/synth.v,build/meco_eq/good) > build/meco_eq_good.log 2>&1 || \
	  { tail -5 build/meco_eq_good.log; exit 1; }
	grep Verdict build/meco_eq_good.log

# a copy of the netlist whose addr_error flop takes 0 at its D pin, a flop that never sets, must fail the proof
meco-eqcheck-bad: meco-synth
	@mkdir -p build/meco_eq
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
	  text, count = re.subn(r'(\bsg13g2_dfrbp\w* \S*addr_error\S*\s+\([^;]*?\.D\()[^)]*\)', r\"\g<1>1'b0)\", text); \
	  sys.exit('no addr_error flop to hold') if count != 1 else open(sys.argv[2], 'w').write(text)" \
	  $(MECO_SYNTH)/synth.v build/meco_eq/addr_error_held.v
	@if $(call meco_eqcheck,build/meco_eq/addr_error_held.v,build/meco_eq/bad) > build/meco_eq_bad.log 2>&1; then \
	  echo "meco-eqcheck-bad: the held addr_error flop passed"; exit 1; \
	fi
	@grep 'Verdict: NOT-EQUIVALENT (exit 1)' build/meco_eq_bad.log
	@echo "meco-eqcheck-bad: failed as expected"
