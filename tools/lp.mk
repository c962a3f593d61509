# release 1.3, clock gating of the 133 MHz grade: release 1.1's sources under the column name bpr_acc_col_lp with the
# release's load enable patch, synthesized with clock gates and laid out at 7.5 ns by the scripts in flow/lp; included
# by the project's Makefile

LP_PATCH := lp/load_enables.patch
LP_BASE := build/lp/base
LP_SRC := build/lp/src
LP_COLUMN := bpr_acc_col_lp
LP_TOP := bpr_top_lp
LP_LEVELS := $(LP_COLUMN) $(LP_TOP)

# release 1.1's patched copy (eco-src) with the column module and its instances renamed, then the load enable patch
.PHONY: lp-base lp-src
lp-base: eco-src
	@$(STAGE) build/lp/base.stamp build/lp/base.log -- scripts/grade_source.py build/eco/src.stamp -- \
	  python3 scripts/grade_source.py --source $(ECO_SRC) --out $(LP_BASE) --column bpr_acc_col --grade-column $(LP_COLUMN) --instances 4
	@tail -1 build/lp/base.log

lp-src: lp-base
	@$(STAGE) build/lp/src.stamp build/lp/src.log -- $(LP_PATCH) build/lp/base.stamp -- \
	  sh -c 'rm -rf $(LP_SRC) && mkdir -p build/lp && cp -r $(LP_BASE) $(LP_SRC) && \
	    if test -s $(LP_PATCH); then patch -d $(LP_SRC) -p1 --no-backup-if-mismatch < $(LP_PATCH); fi'

# the patch from an edited copy of the renamed base in LP_WORK
LP_WORK ?= build/lp_work
LP_PATCH_DIR := build/lp_patch
.PHONY: lp-patch
lp-patch: lp-base
	rm -rf $(LP_PATCH_DIR) && mkdir -p $(LP_PATCH_DIR)/a/tests $(LP_PATCH_DIR)/b/tests
	cp -r $(LP_BASE)/rtl $(LP_BASE)/tb $(LP_PATCH_DIR)/a/ && cp -r $(LP_BASE)/tests/unit $(LP_PATCH_DIR)/a/tests/
	cp -r $(LP_WORK)/rtl $(LP_WORK)/tb $(LP_PATCH_DIR)/b/ && cp -r $(LP_WORK)/tests/unit $(LP_PATCH_DIR)/b/tests/
	{ echo 'release 1.3: load enables and clock gates; written by make lp-patch from $(LP_WORK) against release 1.1 with the column renamed'; echo; \
	  cd $(LP_PATCH_DIR) && { diff -ruN a b || test $$? -eq 1; } | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/'; } > $(LP_PATCH).new
	mv $(LP_PATCH).new $(LP_PATCH)

# the unit benches on the release's source copy; LP_UNIT_BENCHES picks some by name
LP_UNIT_BENCHES ?= $(notdir $(basename $(UNIT_BENCHES)))
.PHONY: lp-unit
lp-unit: lp-src
	$(MAKE) unit RTL_SOURCE=$(LP_SRC)/rtl UNIT_BENCHES='$(addprefix $(LP_SRC)/tests/unit/,$(addsuffix .sv,$(LP_UNIT_BENCHES)))' \
	  UNIT_OUT=build/lp_unit
