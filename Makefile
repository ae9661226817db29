SHELL := /bin/bash
.DELETE_ON_ERROR:

LEVELS := credit_bank daphne_me
SIGNOFF_JOBS ?= 8
export NUM_CORES ?= 4

.PHONY: ci signoff model-test

# CI
# A step starts once the steps whose results it reads have passed, so the
# function runs go beside the flow, and each stage check beside the next
# stage. The flow keeps NUM_CORES (4) and the two function runs take 8 and 3
# sign-off jobs, which fits 15 cores.
CI_TOP_JOBS ?= 8
CI_PARTITION_JOBS ?= 3

ci:
	@scripts/run_graph.py --logs build/ci \
	  "function credit_bank" "" "$(MAKE) function-credit_bank SIGNOFF_JOBS=$(CI_PARTITION_JOBS)" \
	  "function daphne_me" "" "$(MAKE) function-daphne_me SIGNOFF_JOBS=$(CI_TOP_JOBS)" \
	  "reference model" "" "$(MAKE) model-test" \
	  "credit_bank synthesis" "" "$(MAKE) stage-synth-credit_bank" \
	  "credit_bank synthesis stage check" "credit_bank synthesis" "$(MAKE) check-synth-credit_bank" \
	  "credit_bank floorplan" "credit_bank synthesis" "$(MAKE) stage-floorplan-credit_bank" \
	  "credit_bank floorplan stage check" "credit_bank floorplan" "$(MAKE) check-floorplan-credit_bank" \
	  "credit_bank placement" "credit_bank floorplan" "$(MAKE) stage-place-credit_bank" \
	  "credit_bank placement stage check" "credit_bank placement" "$(MAKE) check-place-credit_bank" \
	  "early credit_bank" "credit_bank placement" "$(MAKE) early-credit_bank" \
	  "floorplan check" "credit_bank placement" "$(MAKE) floorplan-check" \
	  "floorplan check on a bad input" "credit_bank placement" "$(MAKE) floorplan-check-bad" \
	  "credit_bank scan shift" "credit_bank placement" \
	    "$(MAKE) scan-shift-credit_bank CHECKS_PARTITION_DATABASE=$(PLACED_PARTITION)" \
	  "scan shift on a bad input" "credit_bank placement" \
	    "$(MAKE) scan-shift-bad CHECKS_PARTITION_DATABASE=$(PLACED_PARTITION)" \
	  "credit_bank detailed placement" "credit_bank placement" "$(MAKE) stage-detail-place-credit_bank" \
	  "credit_bank detailed placement stage check" "credit_bank detailed placement" "$(MAKE) check-detail-place-credit_bank" \
	  "credit_bank placement timing" "credit_bank detailed placement" "$(MAKE) placement-timing-credit_bank" \
	  "credit_bank views" "credit_bank detailed placement" "$(MAKE) placed-views-credit_bank" \
	  "daphne_me synthesis" "credit_bank views" "$(MAKE) netlist-daphne_me" \
	  "daphne_me synthesis stage check" "daphne_me synthesis" "$(MAKE) synth-daphne_me" \
	  "early daphne_me" "daphne_me synthesis" "$(MAKE) early-daphne_me" \
	  "four-state reset" "" "$(MAKE) x-after-reset" \
	  "four-state reset on a bad input" "" "$(MAKE) x-after-reset-bad" \
	  "IR sum on a bad input" "" "$(MAKE) ir-sum-bad"

# The partition as CI places it, with its scan chains stitched.
PLACED_PARTITION := build/credit_bank/results/3_3_place_gp.odb

# SIGN-OFF
# Every level from the RTL to GDS, the partition first because the top reads
# its views of the routed layout, then the sign-off command and our own checks.
# The top's step names the routed stage too, so that it fails when the
# partition's step has failed, instead of writing views from placement.
signoff:
	@scripts/run_steps.sh \
	  "credit_bank to GDS" "$(MAKE) final-credit_bank" \
	  "credit_bank views" "$(MAKE) routed-views-credit_bank" \
	  "daphne_me to GDS" "$(MAKE) final-daphne_me ABSTRACT_STAGE=6_final" \
	  "hand-off views" "$(MAKE) views" \
	  "hand-off views check" "$(MAKE) views-check" \
	  "hand-off views check on a bad input" "$(MAKE) views-check-bad" \
	  "sign-off credit_bank" "signoff run signoff/credit_bank.toml -j $(SIGNOFF_JOBS)" \
	  "sign-off daphne_me" "signoff run signoff/daphne_me.toml -j $(SIGNOFF_JOBS)" \
	  "gaps at short edges" "$(MAKE) short-edge-gaps" \
	  "gaps at short edges on a bad input" "$(MAKE) short-edge-gaps-bad" \
	  "credit_bank scan shift" "$(MAKE) scan-shift-credit_bank" \
	  "daphne_me scan shift" "$(MAKE) scan-shift-daphne_me" \
	  "scan shift on a bad input" "$(MAKE) scan-shift-bad" \
	  "four-state reset" "$(MAKE) x-after-reset" \
	  "four-state reset on a bad input" "$(MAKE) x-after-reset-bad" \
	  "SLVT share" "$(MAKE) slvt-share" \
	  "SLVT share on a bad input" "$(MAKE) slvt-share-bad" \
	  "hold buffer area" "$(MAKE) hold-buffer-area" \
	  "hold buffer area on a bad input" "$(MAKE) hold-buffer-area-bad" \
	  "flat timing" "$(MAKE) flat-timing" \
	  "flat timing on a bad input" "$(MAKE) flat-timing-bad" \
	  "IR sum" "$(MAKE) ir-sum" \
	  "IR sum on a bad input" "$(MAKE) ir-sum-bad" \
	  "top IR with spread partition current" "$(MAKE) ir-top-spread" \
	  "top IR with spread partition current on a bad input" "$(MAKE) ir-top-spread-bad" \
	  "floorplan check" "$(MAKE) floorplan-check" \
	  "same-pair stream with seven writes waiting" "$(MAKE) same-pair-seven" \
	  "throughput at 16 contexts" "$(MAKE) throughput-sixteen"

# HAND-OFF VIEWS
# GDS, abstract LEF, Liberty, netlist, SPEF and the SDC of both modes of each
# level, in build/views/LEVEL (flow/views.mk). They are written from the
# database that VIEWS_DATABASE_LEVEL names, the flow's 6_final.odb unless a
# later one is given, for example one that a route ECO wrote.
VIEWS_DATABASE_credit_bank ?= build/credit_bank/results/6_final.odb
VIEWS_DATABASE_daphne_me ?= build/daphne_me/results/6_final.odb

# FUNCTION
function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/$*.function

model-test:
	python3 -m pytest -q tests/test_model.py

include flow/flow.mk
include flow/views.mk
include formal/model.mk
include scripts/sim_checks.mk
include scripts/physical_checks.mk
