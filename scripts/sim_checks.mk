SHELL := /bin/bash

# INPUTS
FLOW_WORK ?= build
CHECKS_WORK ?= $(FLOW_WORK)/checks
CHECKS_PARTITION_DATABASE ?= $(FLOW_WORK)/credit_bank/results/6_final.odb
CHECKS_TOP_DATABASE ?= $(FLOW_WORK)/daphne_me/results/6_final.odb

scan_shift = python3 scripts/scan_shift.py
x_after_reset = python3 scripts/x_after_reset.py

# Runs a check that must fail, and passes only when its log holds the reason.
sim_expect_failure = mkdir -p $(dir $(2)); $(1) > $(2) 2>&1; status=$$?; cat $(2); \
  [ $$status -ne 0 ] && grep -Eq '$(3)' $(2)

.PHONY: scan-shift-credit_bank scan-shift-daphne_me scan-shift-bad x-after-reset x-after-reset-bad same-pair-seven \
  throughput-sixteen

# SCAN SHIFT
scan-shift-credit_bank:
	$(scan_shift) --level credit_bank --database $(CHECKS_PARTITION_DATABASE) \
	  --work $(CHECKS_WORK)/scan_shift_credit_bank

scan-shift-daphne_me:
	$(scan_shift) --level daphne_me --database $(CHECKS_TOP_DATABASE) \
	  --partition-database $(CHECKS_PARTITION_DATABASE) --work $(CHECKS_WORK)/scan_shift_daphne_me

# The tenth flop of partition chain 2 cut out of the chain.
scan-shift-bad:
	$(call sim_expect_failure,$(scan_shift) --level credit_bank --database $(CHECKS_PARTITION_DATABASE) \
	  --edit tests/cases/credit_bank_scan_flop_cut.tcl --work $(CHECKS_WORK)/bad/scan_shift, \
	  $(CHECKS_WORK)/bad/scan_shift.log,SCAN SHIFT FAIL: credit_bank: chain 2: [0-9]+ flops)

# FOUR-STATE RESET
x-after-reset:
	$(x_after_reset) --work $(CHECKS_WORK)/x_after_reset

# The partition's count of owed credits without its reset.
x-after-reset-bad:
	$(call sim_expect_failure,$(x_after_reset) --patch tests/cases/credit_bank_owed_credits_without_reset.patch \
	  --work $(CHECKS_WORK)/bad/x_after_reset, \
	  $(CHECKS_WORK)/bad/x_after_reset.log,X AFTER RESET FAIL: daphne_me: .*unknown values.*u_bank_0\.rsp_credit)

# SAME-PAIR STREAM WITH SEVEN WRITES WAITING
# The case of the specification that the sign-off run of test=same_pair leaves out, since a
# failing run stops coverage and mutants (design review, finding 30).
same-pair-seven:
	python3 scripts/bench_run.py --design designs/daphne_me.json --plusargs "+test=same_pair +stream_writes=7" \
	  --jobs $(NUM_CORES) --work $(CHECKS_WORK)/same_pair_seven

# THROUGHPUT AT 16 CONTEXTS
# Both workload parts with the core built at the planned 16 contexts, where the walks ended by END
# must reach 1700 screens per 1000 cycles. The quote link's END beats hold it below that.
throughput-sixteen:
	python3 scripts/bench_run.py --design designs/daphne_me.json --plusargs "+test=workload" --walk-contexts 16 \
	  --jobs $(NUM_CORES) --work $(CHECKS_WORK)/throughput_sixteen; status=$$?; \
	  grep -h "^FIGURE .*screens_per_kcycle\|^FIGURE walk_contexts" $(CHECKS_WORK)/throughput_sixteen/run.log; exit $$status
