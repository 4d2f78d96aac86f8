# MUTANT PROOFS

PROOFS_DIR = build/proofs

.PHONY: mutant-proofs

# Outside CI. Each proof has ten minutes, two run at a time, and an undecided proof fails the target.
# The derivative's proofs read its patched copy at depth 4 (make depth4-mutant-proofs).
PROOFS_ARGS = $(if $(SOURCE_ROOT),--rtl $(SOURCE_ROOT)/rtl --depth $(CANDIDATE_DEPTH))

mutant-proofs:
	$(PYTHON_EXE) tests/formal/mutant_proofs.py --out $(PROOFS_DIR) --jobs 2 $(PROOFS_ARGS)
