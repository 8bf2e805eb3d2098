# PROTOCOL AND PIPELINE MODELS
MODEL_DIR := build/model
MODEL_NAMES := riu_protocol riu_bank_pipe
MODEL_RUMUR := rumur --threads 2 --deadlock-detection stuck
MODEL_CC := cc -std=c11 -O2 -mcx16
MODEL_LIMIT := 300

.PHONY: model model-faults

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.c: model/%.m | $(MODEL_DIR)
	$(MODEL_RUMUR) --output $@ $<

$(addprefix $(MODEL_DIR)/,$(MODEL_NAMES)): %: %.c
	$(MODEL_CC) -o $@ $< -lpthread

# The verifier exits non-zero on an error, a deadlock or a cover point that
# was never reached, and the timeout stops a run that is too long.
model: $(addprefix $(MODEL_DIR)/,$(MODEL_NAMES))
	for name in $(MODEL_NAMES); do \
	  echo "model $$name"; \
	  if ! timeout $(MODEL_LIMIT) /usr/bin/time -f "$$name %e s" $(MODEL_DIR)/$$name > $(MODEL_DIR)/$$name.log; then \
	    tail -40 $(MODEL_DIR)/$$name.log; exit 1; \
	  fi; \
	  grep -q "No error found" $(MODEL_DIR)/$$name.log || exit 1; \
	  grep "states," $(MODEL_DIR)/$$name.log; \
	done

# Each fault switch, turned on in a copy, must make its model fail.
MODEL_FAULTS := riu_protocol:FAULT_EARLY_FREE riu_bank_pipe:FAULT_UNMASKED_ARRIVAL riu_bank_pipe:FAULT_COUNTER_FORWARD \
  riu_bank_pipe:FAULT_TAG_NOT_FORWARDED

model-faults: | $(MODEL_DIR)
	for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; switch=$${fault#*:}; \
	  sed "s/$$switch : false;/$$switch : true;/" model/$$name.m > $(MODEL_DIR)/$$switch.m; \
	  grep -q "$$switch : true;" $(MODEL_DIR)/$$switch.m || exit 1; \
	  $(MODEL_RUMUR) --output $(MODEL_DIR)/$$switch.c $(MODEL_DIR)/$$switch.m || exit 1; \
	  $(MODEL_CC) -o $(MODEL_DIR)/$$switch $(MODEL_DIR)/$$switch.c -lpthread || exit 1; \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/$$switch > $(MODEL_DIR)/$$switch.log; \
	  grep -A2 "error trace" $(MODEL_DIR)/$$switch.log || { echo "$$switch was not caught"; exit 1; }; \
	done
