# Murphi models of the page protocol and the completion pipeline

MODEL_NAMES := page_protocol lookup_pipeline
MODEL_DIR := build/model
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

.PRECIOUS: $(MODEL_DIR)/%.c

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The models run one after the other, so a parallel make stays within MODEL_THREADS.
# A run cut off at the time limit fails like a run that reports an error.
.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_DIR)/%.verifier)
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  echo "model $$name: checking, limit $(MODEL_TIME_LIMIT) s"; \
	  timeout $(MODEL_TIME_LIMIT) ./$(MODEL_DIR)/$$name.verifier > $$log 2>&1; \
	  status=$$?; \
	  grep -E "states, .* rules fired" $$log; \
	  if [ $$status -eq 124 ]; then echo "model $$name: FAIL, over $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "model $$name: FAIL (exit $$status), see $$log"; exit 1; \
	  fi; \
	  echo "model $$name: pass"; \
	done
