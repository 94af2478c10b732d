# proofs that surviving mutants of the search unit and the mesh store change no output, and the bad inputs that the
# proofs must refuse
MUTANT_PROOF_DIR = $(BUILD)/mutant_proofs
MUTANT_PROOF_SECONDS ?= 3600
prove_mutant = python3 scripts/prove_mutant.py $(1) --work $(MUTANT_PROOF_DIR)/$(basename $(notdir $(1))) \
	--seconds $(MUTANT_PROOF_SECONDS)

.PHONY: mutant-proofs mutant-proofs-selftest

# mutants 97 and 100 of the draw with seed 2, 5 to 12 minutes and a few seconds on one core
mutant-proofs:
	$(call prove_mutant,tests/cases/mutant_97.json)
	$(call prove_mutant,tests/cases/mutant_100.json)

# mutant 110 of the same draw changes the best-candidate record on m_stat, the inverted node column changes the
# node words read for a block, and busy stuck low closes the mesh gate on a pending read, so every proof must fail
mutant-proofs-selftest:
	$(call expect_miss,mutant-proofs-110,$(call prove_mutant,tests/cases/mutant_110_changes_output.json),^FAIL mutant 110)
	$(call expect_miss,mutant-proofs-column,$(call prove_mutant,tests/cases/mutant_97_column_inverted.json),^FAIL mutant 97 with)
	$(call expect_miss,mutant-proofs-busy-low,$(call prove_mutant,tests/cases/mutant_100_stuck_low.json),^FAIL mutant 100 with)
