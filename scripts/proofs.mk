# MUTANTS PROVED UNREACHABLE
# Each case of tests/proofs/cases.txt is the mutated RTL against the RTL as it
# stands. Only a proof passes.
PROOF_DIR   ?= build/proofs
PROOF_CASES ?= tests/proofs/cases.txt

.PHONY: mutant-proofs
mutant-proofs:
	@mkdir -p $(PROOF_DIR)
	@status=0; \
	while IFS=$$'\t' read -r name top file text replacement held removed; do \
		case "$$name" in ''|'#'*) continue;; esac; \
		FLOW_THREADS=$(FLOW_THREADS) tools/prove_mutant.sh "$$name" "$$top" "$$file" "$$text" "$$replacement" \
			"$$held" "$$removed" $(PROOF_DIR)/$$name $(SLOW_LIBS) $(MACRO_LIBS) || status=1; \
	done < $(PROOF_CASES); \
	exit $$status
