# Model checks of the queue manager (rumur)

BUILD   ?= ../build/model
THREADS ?= 4
RUMUR   := rumur --threads $(THREADS) --deadlock-detection off --pack-state off
CC_OPTS := -std=c11 -O2 -mcx16

# The pipeline model is explored to a depth in cycles from the end of the init walk: without error
# injection, and with one injected error and its scrub or stop.
PIPELINE_BOUND        := 90
PIPELINE_ERRORS_BOUND := 55

CHECKS := queue_messages queue_pipeline queue_pipeline_errors

.PHONY: model hazards clean
.SECONDARY:

model: $(CHECKS:%=$(BUILD)/%.log)

$(BUILD)/queue_messages.c: queue_messages.m | $(BUILD)
	$(RUMUR) --output $@ $<

$(BUILD)/queue_pipeline.c: queue_pipeline.m | $(BUILD)
	sed 's/^\( *ERRORS\): 1;/\1: 0;/' $< > $(BUILD)/queue_pipeline.m
	$(RUMUR) --bound $(PIPELINE_BOUND) --output $@ $(BUILD)/queue_pipeline.m

$(BUILD)/queue_pipeline_errors.c: queue_pipeline.m | $(BUILD)
	$(RUMUR) --bound $(PIPELINE_ERRORS_BOUND) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CC_OPTS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%
	timeout 300 $< > $@ 2>&1 || { tail -40 $@; exit 1; }
	@grep -E "No error found|states, " $@

# Each safeguard switched off in turn must give a counterexample. A pipeline rule is tried without
# errors first and then with them.
hazards: | $(BUILD)
	@status=0; \
	for model in messages pipeline; do \
	  for hazard in $$(sed -n 's/^ *SAFE_\([A-Z_]*\): 1;.*/\1/p' queue_$$model.m); do \
	    found=""; \
	    for errors in 0 1; do \
	      [ -n "$$found" ] && continue; \
	      [ $$model = messages ] && [ $$errors = 0 ] && continue; \
	      bound=""; \
	      [ $$model = pipeline ] && bound="--bound $(PIPELINE_BOUND)"; \
	      [ $$model = pipeline ] && [ $$errors = 1 ] && bound="--bound $(PIPELINE_ERRORS_BOUND)"; \
	      variant=$(BUILD)/queue_$$model-$$hazard-$$errors; \
	      sed -e "s/^\( *SAFE_$$hazard\): 1;/\1: 0;/" -e "s/^\( *ERRORS\): 1;/\1: $$errors;/" queue_$$model.m > $$variant.m; \
	      $(RUMUR) --quiet $$bound --output $$variant.c $$variant.m && $(CC) $(CC_OPTS) -o $$variant $$variant.c -lpthread; \
	      timeout 300 $$variant > $$variant.log 2>&1 || \
	        found=$$(grep -m1 -E 'Assertion failed|invariant .* failed|violated|undefined value' $$variant.log | sed 's/^[[:space:]]*//'); \
	    done; \
	    if [ -n "$$found" ]; then echo "$$model $$hazard: $$found"; else echo "$$model $$hazard: no counterexample"; status=1; fi; \
	  done; \
	done; \
	exit $$status

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
