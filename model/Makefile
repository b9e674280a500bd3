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

# Each safeguard switched off in turn must give a counterexample.
hazards: | $(BUILD)
	@status=0; \
	for model in messages pipeline; do \
	  bound=""; [ $$model = pipeline ] && bound="--bound $(PIPELINE_ERRORS_BOUND)"; \
	  for hazard in $$(sed -n 's/^ *SAFE_\([A-Z_]*\): 1;.*/\1/p' queue_$$model.m); do \
	    variant=$(BUILD)/queue_$$model-$$hazard; \
	    sed "s/^\( *SAFE_$$hazard\): 1;/\1: 0;/" queue_$$model.m > $$variant.m; \
	    $(RUMUR) --quiet $$bound --output $$variant.c $$variant.m && $(CC) $(CC_OPTS) -o $$variant $$variant.c -lpthread; \
	    if timeout 300 $$variant > $$variant.log 2>&1; then \
	      echo "$$model $$hazard: no counterexample"; status=1; \
	    else \
	      echo "$$model $$hazard: $$(grep -m1 -E 'Assertion failed|invariant .* failed|violated|undefined value' $$variant.log | sed 's/^[[:space:]]*//')"; \
	    fi; \
	  done; \
	done; \
	exit $$status

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
