# Release 1.4.1's proofs of its top's surviving mutants: mutant 11 of its draw (bit 4 of the LMS unit's moved taps
# stuck at 0 at the comparison with TAP_MAX) and mutant 12 (mom_sums without reset), each with a bad twin that must
# fail. Included by the project's Makefile.

.PHONY: meco-survivor-proofs
meco-survivor-proofs: meco-src
	python3 tests/proofs/survivors.py build/proofs_meco --meco
