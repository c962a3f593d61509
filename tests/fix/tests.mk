# Release 1.5's and 1.5.1's tests on the top's RTL. Release 1.5: record flags after a window whose first turn a
# resynchronization cuts to 1 to 3 cycles (short_first_turn_tb), and the bank pins when rst_n falls at each phase
# around a bank write (bank_reset_tb), each of which fails on release 1.4.1's source with the defect's own message;
# and the bank reset and the banks' clock edge by edge (bank_clock_tb), which answers a surviving mutant of the bank
# reset. Release 1.5.1: the records of a window closed by resynchronizations that come close together
# (resync_records_tb), and the banks' clock gate's enable when rst_n falls at each phase of the cycle (bank_gate_tb),
# each of which fails on release 1.5's source by the defect, and the tag rings' reads for any pattern of slot starts
# (tag_ring_tb), which answers a surviving mutant of the moment unit's ring. All pass on release 1.5.1's source.
# Included by the project's Makefile.

FIX_TESTS := short_first_turn_tb bank_reset_tb bank_clock_tb resync_records_tb bank_gate_tb tag_ring_tb
FIX_TEST_OUT := build/fix_tests

# bench, RTL folder, output folder: build and run one bench; its log is OUT/run.log
fix_test_run = rm -rf $(3) && mkdir -p $(3) && \
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir $(3) --top-module $(1) \
    $(2)/bpr_pkg.sv $$(ls $(2)/*.sv | grep -v '/bpr_pkg.sv$$') $(addprefix -v ,$(CELL_MODELS)) tests/fix/$(1).sv \
    > $(3)/build.log 2>&1 || { tail -20 $(3)/build.log; exit 1; }; \
  $(3)/V$(1) > $(3)/run.log 2>&1

.PHONY: fix-tests fix-tests-before fix-tests-before-1-5
fix-tests: fix-src
	$(foreach bench,$(FIX_TESTS),out=$(FIX_TEST_OUT)/fix/$(bench); \
	  $(call fix_test_run,$(bench),$(FIX_SRC)/rtl,$$out) || { tail -20 $$out/run.log; exit 1; }; \
	  grep -q '^UNIT PASS' $$out/run.log || { tail -20 $$out/run.log; echo "$(bench): no UNIT PASS"; exit 1; }; \
	  echo "$(bench): UNIT PASS on release 1.5.1's source";$(newline))

# On release 1.4.1's source each bench must fail, and by the defect: flag 3 or 2 in window N+1's records for each
# first turn of 1 to 3 cycles and neither control case, and bank pin changes inside the macro's window.
fix-tests-before: meco-src
	out=$(FIX_TEST_OUT)/meco/short_first_turn_tb; \
	if $(call fix_test_run,short_first_turn_tb,$(MECO_SRC)/rtl,$$out); then \
	  echo "fix-tests-before: short_first_turn_tb passed on release 1.4.1"; exit 1; \
	fi; \
	for kind in tap_write clip; do \
	  for p in 1 2 3; do \
	    grep -E "^UNIT FAIL: case $$kind p=$$p: .* flag [23] in [0-9]+ of [0-9]+ records, want none" $$out/run.log || \
	      { tail -20 $$out/run.log; echo "fix-tests-before: no flag failure for $$kind p=$$p"; exit 1; }; \
	  done; \
	done; \
	if grep -E '^UNIT FAIL: case [a-z_]+ p=8' $$out/run.log; then echo "fix-tests-before: a control case failed"; exit 1; fi
	out=$(FIX_TEST_OUT)/meco/bank_reset_tb; \
	if $(call fix_test_run,bank_reset_tb,$(MECO_SRC)/rtl,$$out); then \
	  echo "fix-tests-before: bank_reset_tb passed on release 1.4.1"; exit 1; \
	fi; \
	grep -E '^UNIT FAIL: u_tap_(even|odd) .* inside the (setup|hold) window' $$out/run.log | head -1 | grep . && \
	grep -E '^UNIT FAIL: u_acc_col[0-3]\.u_acc_(even|odd) .* inside the (setup|hold) window' $$out/run.log | head -1 | grep . || \
	  { tail -20 $$out/run.log; echo "fix-tests-before: no bank pin failure on both bank kinds"; exit 1; }
	@echo "fix-tests-before: both benches fail on release 1.4.1's source, by the defects"

# On release 1.5's source the two release 1.5.1 benches must fail, and by the defects: a whole slot's record of the
# closing window replaced by a later window's slot 0 in the cases where the moment unit's three entries overflow, and
# the gate's enable moving off a clock edge at every reset.
fix-tests-before-1-5: fix-src15
	out=$(FIX_TEST_OUT)/fix15/resync_records_tb; \
	if $(call fix_test_run,resync_records_tb,$(FIX15_SRC)/rtl,$$out); then \
	  echo "fix-tests-before-1-5: resync_records_tb passed on release 1.5"; exit 1; \
	fi; \
	for c in 'held=2 early=2 win_len=1' 'held=2 early=3 win_len=1' 'held=3 early=0 win_len=1' 'held=3 early=2 win_len=1' \
	         'held=3 early=3 win_len=1' 'held=2 early=2 win_len=3'; do \
	  grep -E "^UNIT FAIL: case $$c; record 51[01] is slot 0 win_seq [0-9]+ turn [0-9]+ flags 0010, want slot 51[01] " $$out/run.log || \
	    { tail -20 $$out/run.log; echo "fix-tests-before-1-5: no lost record for case $$c"; exit 1; }; \
	done
	out=$(FIX_TEST_OUT)/fix15/bank_gate_tb; \
	if $(call fix_test_run,bank_gate_tb,$(FIX15_SRC)/rtl,$$out); then \
	  echo "fix-tests-before-1-5: bank_gate_tb passed on release 1.5"; exit 1; \
	fi; \
	grep -E "^UNIT FAIL: the gate's enable moved 76 times off a rising edge of its clock over 76 resets" $$out/run.log || \
	  { tail -20 $$out/run.log; echo "fix-tests-before-1-5: no move of the gate's enable off a clock edge"; exit 1; }
	@echo "fix-tests-before-1-5: both benches fail on release 1.5's source, by the defects"
