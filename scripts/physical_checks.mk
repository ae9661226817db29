SHELL := /bin/bash

# INPUTS
FLOW_WORK ?= build
CHECKS_WORK ?= $(FLOW_WORK)/checks
CHECKS_PARTITION_DATABASE ?= $(FLOW_WORK)/credit_bank/results/6_final.odb
CHECKS_TOP_DATABASE ?= $(FLOW_WORK)/daphne_me/results/6_final.odb
# For SPEF written per corner, {corner} in a path stands for slow or fast and
# {CORNER} for SS or FF.
FLAT_TOP_SPEF ?= $(FLOW_WORK)/daphne_me/results/6_final.spef
FLAT_PARTITION_SPEF ?= $(FLOW_WORK)/credit_bank/results/6_final.spef
# With 1, a missing SPEF leaves its nets without parasitics instead of stopping
# the run, and the run then fails for that reason.
FLAT_WITHOUT_PARASITICS ?= 0
IR_TOP_REPORT ?= build/signoff/daphne_me/report.json
IR_PARTITION_REPORT ?= build/signoff/credit_bank/report.json
IR_TOP_POWER ?= build/signoff/daphne_me/power/instances.tsv
TOP_DIE_AREA := $(shell sed -n 's/^export DIE_AREA = //p' flow/daphne_me/config.mk)

checks_openroad = openroad -threads 1 -exit -no_splash -no_init
flat_timing = python3 scripts/flat_timing.py --jobs 2 --top-spef '$(FLAT_TOP_SPEF)' --partition-spef '$(FLAT_PARTITION_SPEF)'

# Runs a check that must fail, and passes only when its log holds the reason.
expect_failure = $(1) > $(2) 2>&1; status=$$?; cat $(2); \
  [ $$status -ne 0 ] && grep -Eq '$(3)' $(2)

.PHONY: slvt-share slvt-share-bad hold-buffer-area hold-buffer-area-bad \
  flat-timing flat-timing-bad ir-sum ir-sum-bad ir-top-spread ir-top-spread-bad

$(CHECKS_WORK)/bad:
	mkdir -p $@

# SLVT SHARE
slvt-share: | $(CHECKS_WORK)/bad
	set -o pipefail; PARTITION_DATABASE=$(CHECKS_PARTITION_DATABASE) TOP_DATABASE=$(CHECKS_TOP_DATABASE) \
	  $(checks_openroad) scripts/slvt_share.tcl | tee $(CHECKS_WORK)/slvt_share.log

# Every logic cell of the partition moved to its SLVT twin.
slvt-share-bad: | $(CHECKS_WORK)/bad
	SOURCE_DATABASE=$(CHECKS_PARTITION_DATABASE) BAD_DATABASE=$(CHECKS_WORK)/bad/credit_bank_all_slvt.odb \
	  $(checks_openroad) tests/cases/credit_bank_all_slvt.tcl
	$(call expect_failure,PARTITION_DATABASE=$(CHECKS_WORK)/bad/credit_bank_all_slvt.odb \
	  TOP_DATABASE=$(CHECKS_TOP_DATABASE) $(checks_openroad) scripts/slvt_share.tcl, \
	  $(CHECKS_WORK)/slvt_share_bad.log,SLVT SHARE FAIL: credit_bank has [0-9.]+% SLVT cells)

# HOLD BUFFER AREA
hold-buffer-area: | $(CHECKS_WORK)/bad
	set -o pipefail; PARTITION_DATABASE=$(CHECKS_PARTITION_DATABASE) TOP_DATABASE=$(CHECKS_TOP_DATABASE) \
	  $(checks_openroad) scripts/hold_buffer_area.tcl | tee $(CHECKS_WORK)/hold_buffer_area.log

# The partition's hold buffers swapped to BUFx24, and three more added for each
# (tests/cases/credit_bank_large_hold_buffers.tcl).
hold-buffer-area-bad: | $(CHECKS_WORK)/bad
	SOURCE_DATABASE=$(CHECKS_PARTITION_DATABASE) BAD_DATABASE=$(CHECKS_WORK)/bad/credit_bank_large_hold_buffers.odb \
	  $(checks_openroad) tests/cases/credit_bank_large_hold_buffers.tcl
	$(call expect_failure,PARTITION_DATABASE=$(CHECKS_WORK)/bad/credit_bank_large_hold_buffers.odb \
	  TOP_DATABASE=$(CHECKS_TOP_DATABASE) $(checks_openroad) scripts/hold_buffer_area.tcl, \
	  $(CHECKS_WORK)/hold_buffer_area_bad.log,HOLD BUFFER AREA FAIL: credit_bank hold cells take)

# FLAT TIMING
flat-timing: | $(CHECKS_WORK)/bad
	set -o pipefail; $(flat_timing) --top-database $(CHECKS_TOP_DATABASE) \
	  --partition-database $(CHECKS_PARTITION_DATABASE) --out $(CHECKS_WORK)/flat \
	  $(if $(filter 1,$(FLAT_WITHOUT_PARASITICS)),--without-parasitics) | tee $(CHECKS_WORK)/flat_timing.log

# The partition's SRAM clock pins left off the tree, as they are between the
# partition's PRE_CTS_TCL and POST_CTS_TCL.
flat-timing-bad: | $(CHECKS_WORK)/bad
	SOURCE_DATABASE=$(CHECKS_PARTITION_DATABASE) BAD_DATABASE=$(CHECKS_WORK)/bad/credit_bank_sram_clock_off_tree.odb \
	  $(checks_openroad) tests/cases/credit_bank_sram_clock_off_tree.tcl
	$(call expect_failure,$(flat_timing) --top-database $(CHECKS_TOP_DATABASE) \
	  --partition-database $(CHECKS_WORK)/bad/credit_bank_sram_clock_off_tree.odb \
	  --out $(CHECKS_WORK)/flat_bad --without-parasitics, \
	  $(CHECKS_WORK)/flat_timing_bad.log,FLAT TIMING FAIL: func slow: [0-9]+ SRAM clock pins have no rising clk arrival)

# IR DROP OVER BOTH LEVELS
ir-sum: | $(CHECKS_WORK)/bad
	set -o pipefail; python3 scripts/ir_sum.py $(IR_TOP_REPORT) $(IR_PARTITION_REPORT) | tee $(CHECKS_WORK)/ir_sum.log

# Hand-made reports: the top over its share on VDD, the partition within its own.
ir-sum-bad: | $(CHECKS_WORK)/bad
	$(call expect_failure,python3 scripts/ir_sum.py tests/cases/daphne_me_ir_over_share.json \
	  tests/cases/credit_bank_ir_within_share.json, \
	  $(CHECKS_WORK)/ir_sum_bad.log,IR SUM FAIL: VDD drops [0-9.]+% over both levels)

# TOP IR DROP WITH EACH PARTITION'S CURRENT ALONG ITS SUPPLY STRAPS
# The sign-off command feeds a partition's current into the centre of each of
# its supply straps; this solves the top's grid again with the straps cut into
# 5.4 um pieces, the bump pads as sources (scripts/ir_top_spread.py).
ir_top_spread = python3 scripts/ir_top_spread.py --database $(CHECKS_TOP_DATABASE) \
  --top-power $(IR_TOP_POWER) --die-area "$(TOP_DIE_AREA)"

ir-top-spread: | $(CHECKS_WORK)/bad
	set -o pipefail; $(ir_top_spread) --partition-report $(IR_PARTITION_REPORT) \
	  --out $(CHECKS_WORK)/ir_top_spread | tee $(CHECKS_WORK)/ir_top_spread.log

# A hand-made partition report with ten times the partition's power.
ir-top-spread-bad: | $(CHECKS_WORK)/bad
	$(call expect_failure,$(ir_top_spread) --partition-report tests/cases/credit_bank_power_tenfold.json \
	  --out $(CHECKS_WORK)/ir_top_spread_bad, \
	  $(CHECKS_WORK)/ir_top_spread_bad.log,IR SPREAD FAIL: V[DS][DS] drops [0-9.]+% against 2.5%)

# GAPS AT SHORT EDGES
# M1 to M3 spacing by the lengths of the two facing edges (ASAP7 design rule
# manual, M1-M3 design rules, S.1 to S.5), on both levels' GDS. The flow's
# KLayout deck, which the sign-off command runs, drops these markers where
# they touch an edge of the other length class (scripts/short_edge_gaps.py).
CHECKS_PARTITION_GDS ?= $(FLOW_WORK)/credit_bank/results/6_final.gds
CHECKS_TOP_GDS ?= $(FLOW_WORK)/daphne_me/results/6_final.gds
.PHONY: short-edge-gaps short-edge-gaps-bad
short-edge-gaps: | $(CHECKS_WORK)/bad
	set -o pipefail; python3 scripts/short_edge_gaps.py --markers $(CHECKS_WORK)/short_edge_gaps.txt \
	  credit_bank=$(CHECKS_PARTITION_GDS) daphne_me=$(CHECKS_TOP_GDS) | tee $(CHECKS_WORK)/short_edge_gaps.log

# The partition's GDS with one M2 pair for each of S.1 to S.5 below the die
# (tests/cases/short_edge_gaps_bad.py): the check must fail, and list each
# added pair among its markers.
short-edge-gaps-bad: | $(CHECKS_WORK)/bad
	python3 tests/cases/short_edge_gaps_bad.py $(CHECKS_PARTITION_GDS) $(CHECKS_WORK)/bad/credit_bank_short_edge_gaps.gds
	$(call expect_failure,python3 scripts/short_edge_gaps.py --markers $(CHECKS_WORK)/short_edge_gaps_bad.txt \
	  credit_bank=$(CHECKS_WORK)/bad/credit_bank_short_edge_gaps.gds, \
	  $(CHECKS_WORK)/short_edge_gaps_bad.log,SHORT EDGE GAPS FAIL)
	for rule in S.1 S.2 S.3 S.4 S.5; do \
	  awk -v rule=M2.$$rule '$$2 == rule && $$7 < -1 { found = 1 } END { exit !found }' \
	    $(CHECKS_WORK)/short_edge_gaps_bad.txt || { echo "short edge gaps: the added M2.$$rule pair was not found"; exit 1; }; \
	done
