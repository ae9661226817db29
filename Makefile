SHELL := /bin/bash
.DELETE_ON_ERROR:

LEVELS := credit_bank daphne_me
SIGNOFF_JOBS ?= 8
export NUM_CORES ?= 4

.PHONY: ci model-test

# CI
ci:
	@scripts/run_steps.sh \
	  "function credit_bank" "$(MAKE) function-credit_bank" \
	  "function daphne_me" "$(MAKE) function-daphne_me" \
	  "reference model" "$(MAKE) model-test" \
	  "credit_bank placement" "$(MAKE) place-credit_bank" \
	  "early credit_bank" "$(MAKE) early-credit_bank" \
	  "floorplan check" "$(MAKE) floorplan-check" \
	  "floorplan check on a bad input" "$(MAKE) floorplan-check-bad" \
	  "daphne_me synthesis" "$(MAKE) synth-daphne_me" \
	  "early daphne_me" "$(MAKE) early-daphne_me"

# FUNCTION
function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/$*.function

model-test:
	python3 -m pytest -q tests/test_model.py

-include flow/flow.mk
-include formal/model.mk
