# Murphi models

MODEL_DIR ?= model
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

# Each run leaves out one rule and must fail with the message given.
MESSAGES_DEADLOCK := off
MESSAGES_FAILS := \
  1:response_older_than_a_post \
  2:response_older_than_a_post \
  3:response_older_than_a_post \
  4:response_older_than_a_post \
  5:response_older_than_a_post \
  6:response_older_than_a_post \
  7:response_older_than_a_post

PIPELINE_DEADLOCK := stuttering
PIPELINE_FAILS := \
  1:lookup_missed_with_the_miss_table_full \
  2:response_older_than_a_post \
  3:response_with_another_line \
  4:response_from_an_empty_way \
  5:response_older_than_a_post \
  6:response_older_than_a_post \
  7:deadlock

.PHONY: model
model:
	@command -v rumur > /dev/null || { echo "model: rumur not found, run apt-get install rumur"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@for model in messages pipeline; do \
	  case $$model in \
	    messages) deadlock=$(MESSAGES_DEADLOCK); fails="$(MESSAGES_FAILS)";; \
	    pipeline) deadlock=$(PIPELINE_DEADLOCK); fails="$(PIPELINE_FAILS)";; \
	  esac; \
	  for item in 0:none $$fails; do \
	    rule=$${item%%:*}; \
	    expected=$$(echo $${item#*:} | tr _ ' '); \
	    name=$${model}_omit$$rule; \
	    sed "s/^  OMIT : 0;/  OMIT : $$rule;/" $(MODEL_DIR)/$$model.m > $(MODEL_BUILD)/$$name.m; \
	    rumur --quiet --deadlock-detection $$deadlock --pack-state off --threads $(MODEL_THREADS) \
	      --output $(MODEL_BUILD)/$$name.c $(MODEL_BUILD)/$$name.m || exit 1; \
	    cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	    start=$$(date +%s); \
	    timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	    status=$$?; \
	    seconds=$$(( $$(date +%s) - start )); \
	    states=$$(grep -o '[0-9]* states' $(MODEL_BUILD)/$$name.log | tail -1); \
	    if [ $$status -eq 124 ]; then \
	      echo "model: $$name ran past $(MODEL_SECONDS) s"; exit 1; \
	    elif [ $$rule -eq 0 ]; then \
	      if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	        echo "model: $$model FAILED with every rule kept, see $(MODEL_BUILD)/$$name.log"; exit 1; \
	      fi; \
	      echo "model: $$model passes, $$states in $$seconds s"; \
	    else \
	      if [ $$status -eq 0 ] || ! grep -A2 'error trace for' $(MODEL_BUILD)/$$name.log | grep -q "$$expected"; then \
	        echo "model: $$model without rule $$rule did not fail with '$$expected'"; exit 1; \
	      fi; \
	      echo "model: $$model without rule $$rule fails as expected ($$expected), $$states in $$seconds s"; \
	    fi; \
	  done; \
	done
	@echo "model: 2 passed, 0 failed"
