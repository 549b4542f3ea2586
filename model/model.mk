# Ordering models and reference model

MODEL_BUILD := build/model
MODEL_RUMUR_FLAGS := --threads 2 --pack-state off --deadlock-detection off
MODEL_NAMES := mcs_command mcs_pipeline

.PHONY: model model-test

# Check both Murphi models, each within five minutes
model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name"; \
	  timeout 300 $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -A2 "error trace for\|violated:" $(MODEL_BUILD)/$$name.log | grep -v "^\s*$$"; \
	  grep "states, " $(MODEL_BUILD)/$$name.log; \
	  if [ $$status -ne 0 ]; then \
	    echo "model: $$name FAILED (exit $$status), see $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	  echo "model: $$name passed"; \
	done

$(MODEL_BUILD)/mcs_command.c: model/mcs_command.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(MODEL_RUMUR_FLAGS) $< --output $@

$(MODEL_BUILD)/mcs_pipeline.c: model/mcs_pipeline.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(MODEL_RUMUR_FLAGS) $< --output $@

$(MODEL_BUILD)/mcs_command: $(MODEL_BUILD)/mcs_command.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(MODEL_BUILD)/mcs_pipeline: $(MODEL_BUILD)/mcs_pipeline.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# Run the reference model's tests
model-test:
	python3 -m unittest discover -s tests/model -v
