# MURPHI MODELS
MODEL_NAMES   := l0p_exchange beat_accept
MODEL_DIR     := build/model
MODEL_THREADS ?= 4

MODEL_SOURCES  := $(addprefix $(MODEL_DIR)/,$(addsuffix .c,$(MODEL_NAMES)))
MODEL_VERIFIERS := $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
MODEL_RUNS     := $(addprefix model-,$(MODEL_NAMES))

.PHONY: model $(MODEL_RUNS)

model: $(MODEL_RUNS)

$(MODEL_SOURCES): $(MODEL_DIR)/%.c: model/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_VERIFIERS): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on a failed property. The grep also fails a run
# that stopped early without its closing report.
$(MODEL_RUNS): model-%: $(MODEL_DIR)/%
	$< > $(MODEL_DIR)/$*.log 2>&1 || { grep -v Undefined $(MODEL_DIR)/$*.log | tail -n 80; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep -A2 'State Space Explored' $(MODEL_DIR)/$*.log | tail -n 1
