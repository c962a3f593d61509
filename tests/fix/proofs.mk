# Release 1.5's proofs of its top's surviving mutants: survivor 12 of its draw (bit 4 of the LMS unit's moved taps
# stuck at 0 at the comparison with TAP_MAX) and survivor 13 (mom_sums without reset), each with a bad twin that must
# fail. The feed and moment unit hold their slot tags in tag rings (bpr_tag_ring), whose entries and pointers the
# proofs' probes name. Included by the project's Makefile.

.PHONY: fix-survivor-proofs
fix-survivor-proofs: fix-src
	python3 tests/proofs/survivors.py build/proofs_fix --fix
