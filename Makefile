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
	  "early daphne_me" "$(MAKE) early-daphne_me" \
	  "four-state reset" "$(MAKE) x-after-reset" \
	  "four-state reset on a bad input" "$(MAKE) x-after-reset-bad" \
	  "credit_bank scan shift" "$(MAKE) scan-shift-credit_bank CHECKS_PARTITION_DATABASE=$(PLACED_PARTITION)" \
	  "scan shift on a bad input" "$(MAKE) scan-shift-bad CHECKS_PARTITION_DATABASE=$(PLACED_PARTITION)" \
	  "IR sum on a bad input" "$(MAKE) ir-sum-bad"

# The partition as CI places it, with its scan chains stitched.
PLACED_PARTITION := build/credit_bank/results/3_3_place_gp.odb

# FUNCTION
function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/$*.function

model-test:
	python3 -m pytest -q tests/test_model.py

include flow/flow.mk
include formal/model.mk
include scripts/sim_checks.mk
include scripts/physical_checks.mk
