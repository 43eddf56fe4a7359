# Murphi models

MODEL_BUILD := build/models
MODEL_NAMES := amo_messages amo_pipeline amo_pipeline_all amo_pipeline_credit
MODEL_FAULTS := amo_pipeline:WRITE_BACK_FORWARD amo_pipeline:CANCEL_YOUNGER amo_pipeline:REFUND_CREDITS amo_pipeline_all:WRITE_BACK_FORWARD amo_messages:RESERVE_ENTRIES amo_messages:REFUSE_ACTIVE_SETUP amo_messages:BIST_WAITS_FOR_IDLE
PIPELINE_ALL_SIZES := ALL_OPERATIONS=true WORD_ROWS=1 MAX_TARGET=2 WAITERS=1 RESERVE_LIMIT=1
PIPELINE_CREDIT_SIZES := $(PIPELINE_ALL_SIZES) HOLD_CREDITS=true RSP_BUFFER_DEPTH=4
RUMUR_FLAGS := --threads 3 --deadlock-detection stuck --colour off --quiet
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-faults

$(MODEL_BUILD)/%.c: models/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	rumur $(RUMUR_FLAGS) --output $@ $<

# Every operation on one word and a smaller barrier, which fits in five minutes
$(MODEL_BUILD)/amo_pipeline_all.m: PIPELINE_SIZES := $(PIPELINE_ALL_SIZES)

# The same with held credits, which fits only with a shallower response buffer
$(MODEL_BUILD)/amo_pipeline_credit.m: PIPELINE_SIZES := $(PIPELINE_CREDIT_SIZES)

$(MODEL_BUILD)/amo_pipeline_all.m $(MODEL_BUILD)/amo_pipeline_credit.m: models/amo_pipeline.m models/model.mk
	@mkdir -p $(MODEL_BUILD)
	@cp $< $@.tmp
	@for setting in $(PIPELINE_SIZES); do \
	  constant=$${setting%%=*}; \
	  value=$${setting##*=}; \
	  sed -i "s/^  $$constant: [a-z0-9]*;/  $$constant: $$value;/" $@.tmp; \
	  if ! grep -q "^  $$constant: $$value;" $@.tmp; then \
	    echo "model: no constant $$constant in $<"; \
	    rm -f $@.tmp; \
	    exit 1; \
	  fi; \
	done
	@mv $@.tmp $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run every verifier and stop at the first error trace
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
model-faults: $(MODEL_BUILD)/amo_pipeline_all.m $(MODEL_BUILD)/amo_pipeline_credit.m
	@for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; \
	  switch=$${fault##*:}; \
	  source=models/$$name.m; \
	  if [ ! -f $$source ]; then source=$(MODEL_BUILD)/$$name.m; fi; \
	  variant=$(MODEL_BUILD)/$${name}_no_$$switch; \
	  echo "model: $$name with $$switch false"; \
	  sed "s/^  $$switch: true;/  $$switch: false;/" $$source > $$variant.m; \
	  rumur $(RUMUR_FLAGS) --output $$variant.c $$variant.m || exit 1; \
	  gcc $(MODEL_CFLAGS) -o $$variant.verifier $$variant.c -lpthread || exit 1; \
	  if $$variant.verifier > $$variant.log 2>&1; then \
	    echo "model: no counterexample without $$switch"; \
	    exit 1; \
	  fi; \
	  grep -A2 'error trace for' $$variant.log | grep -v '^$$' | tail -n 1; \
	  grep -c '^Rule' $$variant.log | sed 's/^/model: steps in trace /'; \
	done
