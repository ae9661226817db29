# HAND-OFF VIEWS
# Every view is written from VIEWS_DATABASE_LEVEL into build/views/LEVEL
# (see the Makefile). The top's views read the partition's: its Liberty and
# LEF, and its GDS, which the top's GDS merges.
VIEWS_WORK ?= $(FLOW_WORK)/views
views_dir = $(abspath $(VIEWS_WORK)/$(1))
views_corners_credit_bank := slow typical fast
views_corners_daphne_me := slow fast
views_script_credit_bank := $(CURDIR)/flow/common/write_views.tcl
views_script_daphne_me := $(CURDIR)/flow/daphne_me/write_views.tcl
views_settings_daphne_me := PARTITION=$(call views_dir,credit_bank) \
  ADDITIONAL_GDS=$(call views_dir,credit_bank)/credit_bank.gds
views_make = $(call flow_make,$(1),$(FLOW_DONT_USE)) $(views_settings_$(1)) \
  VIEWS_DATABASE=$(abspath $(VIEWS_DATABASE_$(1))) VIEWS_DIR=$(call views_dir,$(1)) \
  LOG_DIR=$(call views_dir,$(1))/logs

.PHONY: views views-credit_bank views-daphne_me views-check views-check-bad

views:
	$(MAKE) views-credit_bank
	$(MAKE) views-daphne_me

$(addprefix views-,$(LEVELS)): views-%:
	test -s $(VIEWS_DATABASE_$*)
	rm -rf $(call views_dir,$*)
	mkdir -p $(call views_dir,$*)/logs

# NETLIST, PARASITICS AND GDS
	$(call views_make,$*) RUN_SCRIPT=$(CURDIR)/flow/common/export_views.tcl RUN_LOG_NAME_STEM=export run
	$(call views_make,$*) RESULTS_DIR=$(call views_dir,$*)/stream \
	  OBJECTS_DIR=$(call views_dir,$*)/stream/objects do-gds
	mv $(call views_dir,$*)/stream/6_final.gds $(call views_dir,$*)/$*.gds
	rm $(call views_dir,$*)/stream/6_1_merged.gds

# LIBERTY AND ABSTRACT
# The view script reads the database and its SPEF under a stage's name from
# RESULTS_DIR, where it also writes the views, so both are linked there for
# the session.
	for corner in $(views_corners_$*); do \
	  ln -sf $(abspath $(VIEWS_DATABASE_$*)) $(call views_dir,$*)/6_final_$$corner.odb && \
	  ln -sf $*_$$corner.spef $(call views_dir,$*)/6_final_$$corner.spef && \
	  $(call views_make,$*) RESULTS_DIR=$(call views_dir,$*) RUN_SCRIPT=$(views_script_$*) \
	    RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner VIEW_DATABASE=6_final_$$corner.odb \
	    SDC_DRIVERS=0 run || exit 1; \
	  rm $(call views_dir,$*)/6_final_$$corner.odb $(call views_dir,$*)/6_final_$$corner.spef; \
	done

# CONSTRAINTS OF BOTH MODES
	for mode in func shift; do \
	  $(call views_make,$*) RUN_SCRIPT=$(CURDIR)/flow/common/views_sdc.tcl \
	    RUN_LOG_NAME_STEM=sdc_$$mode SIGNOFF_MODE=$$mode run || exit 1; \
	done
	ls -l $(call views_dir,$*)

# VIEWS CHECK
VIEWS_CHECK_WORK ?= $(FLOW_WORK)/checks/views
views_check = $${PYTHON_EXE:-python3} scripts/views_check.py --views $(VIEWS_WORK)

views-check:
	mkdir -p $(VIEWS_CHECK_WORK)
	set -o pipefail; $(views_check) --out $(VIEWS_CHECK_WORK) | tee $(VIEWS_CHECK_WORK)/views_check.log

# The partition's LEF with one port renamed (tests/cases), which must fail the
# comparison of the LEF's ports with the RTL's.
VIEWS_BAD_LEF := $(VIEWS_CHECK_WORK)/bad/credit_bank.lef
views-check-bad:
	mkdir -p $(VIEWS_CHECK_WORK)/bad
	sed -f tests/cases/credit_bank_lef_port_renamed.sed $(VIEWS_WORK)/credit_bank/credit_bank.lef > $(VIEWS_BAD_LEF)
	! cmp -s $(VIEWS_WORK)/credit_bank/credit_bank.lef $(VIEWS_BAD_LEF)
	$(views_check) --level credit_bank --substitute credit_bank.lef=$(VIEWS_BAD_LEF) --out $(VIEWS_CHECK_WORK)/bad \
	  > $(VIEWS_CHECK_WORK)/views_check_bad.log 2>&1; status=$$?; cat $(VIEWS_CHECK_WORK)/views_check_bad.log; \
	  [ $$status -ne 0 ] && grep -Eq "VIEWS FAIL: credit_bank lef ports: .*extra req_start .*missing req_valid" $(VIEWS_CHECK_WORK)/views_check_bad.log
