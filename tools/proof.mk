# Mutant proofs

PROOF_OUT ?= $(SIM_OUT)/mutant-proofs
PROOF_SECONDS ?= 120
PROOF_JOBS ?= 3

.PHONY: mutant-proofs mutant-proofs-selftest

# Prove each listed survivor equal to the design at its unit's ports
mutant-proofs:
	python3 tests/mutants/prove.py --out $(PROOF_OUT) --seconds $(PROOF_SECONDS) --jobs $(PROOF_JOBS)

# Show that each proof fails on a fault that a port does show
mutant-proofs-selftest:
	python3 tests/mutants/prove.py --selftest --out $(PROOF_OUT) --seconds $(PROOF_SECONDS) --jobs $(PROOF_JOBS)
