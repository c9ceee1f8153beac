# MURPHI MODELS

MODEL_DIR     := $(BUILD)/model
MODELS        := mre_messages mre_bank_pipeline
MODEL_THREADS := 4
MODEL_LIMIT   := 300

.PHONY: model $(MODELS:%=model-%)
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.verifier

model: $(MODELS:%=model-%)

$(MODEL_DIR)/%.c: model/%.m
	@command -v rumur > /dev/null || { echo "model: rumur is not installed (apt package rumur)"; exit 1; }
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# A verifier that finds an error exits non-zero, and one cut off by the limit exits with 124, so
# both fail here. The summary line is checked as well, because an empty log must never pass.
$(MODELS:%=model-%): model-%: $(MODEL_DIR)/%.verifier
	@rc=0; timeout $(MODEL_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1 || rc=$$?; \
	if [ $$rc -eq 124 ]; then echo "model $*: cut off after $(MODEL_LIMIT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  grep -v "thread .* states explored\|liveness constraints proved" $(MODEL_DIR)/$*.log | tail -n 60; \
	  echo "model $*: FAIL (exit $$rc), log in $(MODEL_DIR)/$*.log"; exit 1; \
	fi; \
	echo "model $*: $$(grep 'states,' $(MODEL_DIR)/$*.log | sed 's/^[[:space:]]*//')"
