# formal proofs of the mutant check's survivors, and the unit test that catches one of them
.PHONY: mutant-proofs
mutant-proofs:
	python3 scripts/mutant_proofs.py
