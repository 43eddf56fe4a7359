# Murphi models

MODEL_BUILD := build/models
MODEL_NAMES := amo_messages amo_pipeline
MODEL_FAULTS := amo_pipeline:WRITE_BACK_FORWARD amo_pipeline:CANCEL_YOUNGER amo_pipeline:REFUND_CREDITS amo_messages:RESERVE_ENTRIES amo_messages:REFUSE_ACTIVE_SETUP amo_messages:BIST_WAITS_FOR_IDLE
RUMUR_FLAGS := --threads 3 --deadlock-detection stuck --colour off --quiet
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-faults

$(MODEL_BUILD)/%.c: models/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run both verifiers and stop at the first error trace
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name"; \
	  if ! $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    grep -v '^$$' $(MODEL_BUILD)/$$name.log | grep -v 'Undefined$$' | tail -n 80; \
	    echo "model: $$name FAILED"; \
	    exit 1; \
	  fi; \
	  grep 'rules fired' $(MODEL_BUILD)/$$name.log | tail -n 1; \
	  echo "model: $$name passed"; \
	done

# Turn each fix off in a copy and expect a counterexample
model-faults:
	@mkdir -p $(MODEL_BUILD)
	@for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; \
	  switch=$${fault##*:}; \
	  variant=$(MODEL_BUILD)/$${name}_no_$$switch; \
	  echo "model: $$name with $$switch false"; \
	  sed "s/^  $$switch: true;/  $$switch: false;/" models/$$name.m > $$variant.m; \
	  rumur $(RUMUR_FLAGS) --output $$variant.c $$variant.m || exit 1; \
	  gcc $(MODEL_CFLAGS) -o $$variant.verifier $$variant.c -lpthread || exit 1; \
	  if $$variant.verifier > $$variant.log 2>&1; then \
	    echo "model: no counterexample without $$switch"; \
	    exit 1; \
	  fi; \
	  grep -A2 'error trace for' $$variant.log | grep -v '^$$' | tail -n 1; \
	  grep -c '^Rule' $$variant.log | sed 's/^/model: steps in trace /'; \
	done
