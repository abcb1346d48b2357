# murphi models, checked with rumur

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := $(abspath $(MODEL_DIR)/../..)/build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16 -pthread
MODEL_RUMUR := rumur --deadlock-detection stuck --colour off

.PHONY: model model-slots model-gather model-counterexamples

model: model-slots model-gather

# generated verifiers
.SECONDARY: $(MODEL_BUILD)/slots.c $(MODEL_BUILD)/gather.c

$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(@D)
	$(MODEL_RUMUR) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $<

# a run passes only on exit 0 with rumur's own verdict, within the time limit
define model_run
	@echo "model $(1): running, log in $(MODEL_BUILD)/$(1).log"
	@cd $(MODEL_BUILD) && start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) ./$(1).verifier > $(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "model $(1): FAILED, no verdict within $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q "No error found" $(1).log; then \
	  grep -A 3 "error trace for" $(1).log | head -4; \
	  echo "model $(1): FAILED after $$seconds s, exit $$status"; exit 1; \
	fi; \
	echo "model $(1): passed in $$seconds s, $$(grep -o '[0-9]* states, [0-9]* rules fired' $(1).log | tail -1)"
endef

model-slots: $(MODEL_BUILD)/slots.verifier
	$(call model_run,slots)

model-gather: $(MODEL_BUILD)/gather.verifier
	$(call model_run,gather)

# each rejected reading, switched on alone, must fail with its own message
MODEL_COUNTEREXAMPLES := \
	slots:start_rule_uses_input_entry:deadlock \
	slots:tuser_ignores_full_queue:configuration_queue_full_at_tuser \
	slots:stripe_ignores_two_records:third_stripe_in_the_cache \
	gather:padding_in_one_cycle:write_buffer_full,_word_lost

model-counterexamples:
	@mkdir -p $(MODEL_BUILD)
	@cd $(MODEL_BUILD) && failed=0; \
	for case in $(MODEL_COUNTEREXAMPLES); do \
	  model=$${case%%:*}; rest=$${case#*:}; switch=$${rest%%:*}; \
	  message=$$(echo "$${rest#*:}" | tr _ ' '); name=$$model-$$switch; \
	  sed "s/^\(  $$switch :\) false;/\1 true;/" $(abspath $(MODEL_DIR))/$$model.m > $$name.m; \
	  if ! grep -q "^  $$switch : true;" $$name.m; then \
	    echo "counterexample $$name: FAILED, switch not found"; failed=1; continue; \
	  fi; \
	  $(MODEL_RUMUR) --threads 1 --output $$name.c $$name.m && \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$name.verifier $$name.c || { failed=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) ./$$name.verifier > $$name.log 2>&1; \
	  if grep -A 2 "error trace for" $$name.log | grep -q "$$message"; then \
	    echo "counterexample $$name: found ($$message)"; \
	  else \
	    echo "counterexample $$name: FAILED, expected \"$$message\""; failed=1; \
	  fi; \
	done; \
	exit $$failed
