# FLOW SETTINGS
FLOW_WORK ?= build
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

# The platform's own list is replaced on the command line, because it would
# overwrite one from a design's config. DFFHQx4 has no scan twin, and flops
# stay LVT.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFLQx4_* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
FLOW_SYNTH_DONT_USE := $(FLOW_DONT_USE) SDF*

flow_dir = $(abspath $(FLOW_WORK)/$(1))
flow_results = $(call flow_dir,$(1))/results
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) FLOW_WORK_ROOT=$(abspath $(FLOW_WORK)) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(call flow_dir,$(1)) \
  RESULTS_DIR=$(call flow_dir,$(1))/results LOG_DIR=$(call flow_dir,$(1))/logs \
  REPORTS_DIR=$(call flow_dir,$(1))/reports OBJECTS_DIR=$(call flow_dir,$(1))/objects \
  DONT_USE_CELLS='$(2)'
flow_check = $(call flow_make,$(1),$(FLOW_DONT_USE)) RUN_SCRIPT=$(CURDIR)/flow/common/check_stage.tcl \
  RUN_LOG_NAME_STEM=check_$(2) CHECK_STAGE=$(2) CHECK_DATABASE=$(3) run

.PHONY: abstract-credit_bank placed-views-credit_bank early-credit_bank early-daphne_me floorplan-check floorplan-check-bad bump-sources \
  setup-classes-daphne_me

# SYNTHESIS
synth-%:
	$(call flow_make,$*,$(FLOW_SYNTH_DONT_USE)) synth
	$(call flow_check,$*,synth,1_synth.odb)
	@grep -E "Chip area|cells$$" $(call flow_dir,$*)/reports/synth_stat.txt | tail -2

# FLOORPLAN
floorplan-%: synth-%
	$(call flow_make,$*,$(FLOW_DONT_USE)) floorplan
	$(call flow_check,$*,floorplan,2_floorplan.odb)

# PLACEMENT
# Stops after global placement; the checks fail on an unconstrained endpoint,
# an unmatched constraint, an illegal macro or an unconnected supply.
place-%: floorplan-%
	$(call flow_make,$*,$(FLOW_DONT_USE)) 3_3_place_gp
	$(call flow_check,$*,place,3_3_place_gp.odb)

place_timing = $(call flow_make,$(1),$(FLOW_DONT_USE)) RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl \
  RUN_LOG_NAME_STEM=timing_3_place TIMING_DATABASE=3_place.odb run

detail-place-%: place-%
	$(call flow_make,$*,$(FLOW_DONT_USE)) place
	$(call flow_check,$*,detail_place,3_place.odb)
	$(call place_timing,$*)

# SINGLE STAGES
# One stage, its check or its timing report, without the stages before it.
# make ci orders them itself and runs each check beside the next stage.
stage-synth-%:
	$(call flow_make,$*,$(FLOW_SYNTH_DONT_USE)) synth
	@grep -E "Chip area|cells$$" $(call flow_dir,$*)/reports/synth_stat.txt | tail -2

stage-floorplan-%:
	$(call flow_make,$*,$(FLOW_DONT_USE)) floorplan

stage-place-%:
	$(call flow_make,$*,$(FLOW_DONT_USE)) 3_3_place_gp

stage-detail-place-%:
	$(call flow_make,$*,$(FLOW_DONT_USE)) place

check-synth-%:
	$(call flow_check,$*,synth,1_synth.odb)

check-floorplan-%:
	$(call flow_check,$*,floorplan,2_floorplan.odb)

check-place-%:
	$(call flow_check,$*,place,3_3_place_gp.odb)

check-detail-place-%:
	$(call flow_check,$*,detail_place,3_place.odb)

placement-timing-%:
	$(call place_timing,$*)

# The synthesized netlist, before the flow turns it into a database.
netlist-%:
	$(call flow_make,$*,$(FLOW_SYNTH_DONT_USE)) $(call flow_results,$*)/1_2_yosys.v

# CLOCK TREE, ROUTING AND FINISH
cts-%: detail-place-%
	$(call flow_make,$*,$(FLOW_DONT_USE)) cts
	$(call flow_check,$*,cts,4_cts.odb)
	$(call flow_make,$*,$(FLOW_DONT_USE)) RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl \
	  RUN_LOG_NAME_STEM=timing_4_cts TIMING_DATABASE=4_cts.odb run

# The flow places fill after routing without connecting its supplies, which
# the final report does, so the routed check reads the database before fill.
route-%: cts-%
	$(call flow_make,$*,$(FLOW_DONT_USE)) route
	$(call flow_check,$*,route,5_2_route.odb)

# ROUTE ECO
# Slew, load, setup and hold repaired on the extracted parasitics of the
# routed layout, with only new and resized cells placed again and only their
# nets routed again. The ECO writes 6_1_fill.odb where the flow copies
# 5_route.odb, and the final report and GDS are then made again from it, so
# 6_final.* of the level are the ECO's and every reader of them (views, top,
# sign-off, checks) takes them as they are named. It reads 5_route.odb and
# its own extraction of it (5_route.spef), which it never writes, and it
# fails on a router marker other than those that the flow's route left at
# the same place (eco.tcl). CLOCK_LEAF_REACH (um), when set, also puts clock
# leaf buffers standing that far outside their registers among them.
# The stamp 6_final.eco keeps a resumed make signoff from running the ECO
# again: its new 6_final.odb would rewrite the partition's views, and the
# top would start again from synthesis.
ECO_SCRIPTS := $(addprefix flow/common/,eco.tcl eco_timing.tcl eco_report.tcl clock_leaves.tcl)
eco-%:
	$(MAKE) --no-print-directory $(call flow_results,$*)/6_final.eco

$(abspath $(FLOW_WORK))/%/results/6_final.eco: $(abspath $(FLOW_WORK))/%/results/5_route.odb $(ECO_SCRIPTS)
	rm -f $@
	$(call flow_make,$*,$(FLOW_DONT_USE)) RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=eco_before ECO_TIMING_STAGE=5_route ECO_TIMING_EXTRACT=1 run
	$(call flow_make,$*,$(FLOW_DONT_USE)) RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl \
	  RUN_LOG_NAME_STEM=eco run
	$(call flow_make,$*,$(FLOW_DONT_USE)) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(call flow_check,$*,final,6_final.odb)
	$(call flow_make,$*,$(FLOW_DONT_USE)) RUN_SCRIPT=$(CURDIR)/flow/common/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=eco_after ECO_TIMING_STAGE=6_final ECO_TIMING_EXTRACT=0 \
	  ECO_TIMING_MARKERS=$(call flow_dir,$*)/reports/5_route_eco_drc.rpt run
	touch $@

# CLOCK REPORT
# The top's clock and slack on its global-route database, read alone, with
# the clock nets restored from the clock-first route.
clock-report-daphne_me:
	$(call flow_make,daphne_me,$(FLOW_DONT_USE)) RUN_SCRIPT=$(CURDIR)/flow/daphne_me/report_clock.tcl \
	  RUN_LOG_NAME_STEM=clock_grt_alone CLOCK_DATABASE=5_1_grt.odb run

# SETUP CLASSES
# The top's failing setup endpoints by class at the slow corner, on one
# database (CLASS_DATABASE, with CLASS_SPEF for a routed one).
CLASS_DATABASE ?= 5_1_grt.odb
CLASS_SPEF ?=
setup-classes-daphne_me:
	$(call flow_make,daphne_me,$(FLOW_DONT_USE)) RUN_SCRIPT=$(CURDIR)/flow/daphne_me/setup_classes.tcl \
	  RUN_LOG_NAME_STEM=classes_$(basename $(CLASS_DATABASE)) CLASS_DATABASE=$(CLASS_DATABASE) \
	  CLASS_SPEF=$(CLASS_SPEF) run

# NET NAMES
# Renames, in the routed database, the nets that share a name with an
# instance; the tree step does it for every later run.
unique-names-%:
	$(call flow_make,$*,$(FLOW_DONT_USE)) RUN_SCRIPT=$(CURDIR)/flow/common/unique_names.tcl \
	  RUN_LOG_NAME_STEM=5_route_names NAMES_DATABASE=5_route.odb run

final-%: route-%
	$(call flow_make,$*,$(FLOW_DONT_USE)) finish
	$(call flow_check,$*,final,6_final.odb)

# PARTITION VIEWS
# One session a corner, from an SDC without driving cells.
ABSTRACT_STAGE ?= 3_place
ROUTED_VIEWS_DONE := $(call flow_results,credit_bank)/views_6_final.done
view_session = $(call flow_make,credit_bank,$(FLOW_DONT_USE)) RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
  RUN_LOG_NAME_STEM=views_$(1) VIEW_CORNER=$(1) VIEW_DATABASE=$(ABSTRACT_STAGE).odb SDC_DRIVERS=0 run
abstract-credit_bank:
	rm -f $(ROUTED_VIEWS_DONE)
	for corner in slow typical fast; do \
	  $(call view_session,$$corner) || exit 1; \
	done

# The same views with the three sessions side by side, for make ci. Each
# session's output is printed whole once all have ended.
placed-views-credit_bank:
	rm -f $(ROUTED_VIEWS_DONE)
	mkdir -p $(call flow_dir,credit_bank)/logs
	status=0; sessions=; \
	for corner in slow typical fast; do \
	  $(call view_session,$$corner) > $(call flow_dir,credit_bank)/logs/views_$$corner.out 2>&1 & sessions="$$sessions $$!"; \
	done; \
	for session in $$sessions; do wait $$session || status=1; done; \
	cat $(foreach corner,slow typical fast,$(call flow_dir,credit_bank)/logs/views_$(corner).out); \
	exit $$status

# The routed partition's views, for make signoff. They are written again
# only when the routed database or the view script is newer than the views
# last written from it: rewritten views are newer than every stage of the
# top, whose flow would then start again from synthesis (a resumed make
# signoff did so at commit 273e86a).
.PHONY: routed-views-credit_bank
routed-views-credit_bank: $(ROUTED_VIEWS_DONE)

$(ROUTED_VIEWS_DONE): $(call flow_results,credit_bank)/6_final.odb flow/common/write_views.tcl
	$(MAKE) abstract-credit_bank ABSTRACT_STAGE=6_final
	touch $@

# The top reads the partition through these views, so they come first.
PARTITION_VIEWS := $(call flow_results,credit_bank)/credit_bank.lef
synth-daphne_me netlist-daphne_me: $(PARTITION_VIEWS)

$(PARTITION_VIEWS):
	$(MAKE) detail-place-credit_bank abstract-credit_bank

# LAYOUT PICTURES
# The GUI renders off screen, with no display.
picture-%:
	QT_QPA_PLATFORM=offscreen $(call flow_make,$*,$(FLOW_DONT_USE)) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture \
	  PICTURE_DATABASE=3_place.odb PICTURE_FILE=$(call flow_dir,$*)/reports/$*_placed.png run

# Small copies for the run records and the README.
PICTURE_STAGE ?= 3_place
PICTURE_NAME ?= placed
runs-picture-%:
	QT_QPA_PLATFORM=offscreen $(call flow_make,$*,$(FLOW_DONT_USE)) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/picture.tcl RUN_LOG_NAME_STEM=picture_small \
	  PICTURE_DATABASE=$(PICTURE_STAGE).odb PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  PICTURE_FILE=$(CURDIR)/runs/$(RUN)/$*_$(PICTURE_NAME).png run

# EARLY SIGN-OFF
early-credit_bank:
	signoff run signoff/credit_bank.toml --early $(FLOW_WORK)/credit_bank/results/3_3_place_gp.odb

early-daphne_me:
	signoff run signoff/daphne_me.toml --early $(FLOW_WORK)/daphne_me/results/1_2_yosys.v

# FLOORPLAN AND SCAN TARGETS
floorplan_check = FLOORPLAN_BLOCK=$(1) FLOORPLAN_DATABASE=$(FLOW_WORK)/$(1)/results/$(2) \
  FLOORPLAN_SETTINGS=$(3) openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

floorplan-check:
	$(call floorplan_check,credit_bank,3_3_place_gp.odb,flow/credit_bank/config.mk)
	if [ -f $(FLOW_WORK)/daphne_me/results/3_3_place_gp.odb ]; then \
	  $(call floorplan_check,daphne_me,3_3_place_gp.odb,flow/daphne_me/config.mk); fi

# The settings in tests/cases give the SRAMs a 1 um halo on the pin side.
floorplan-check-bad:
	$(call floorplan_check,credit_bank,3_3_place_gp.odb,tests/cases/credit_bank_wrong_halo.mk) \
	  > $(FLOW_WORK)/credit_bank/floorplan_check_bad.log 2>&1; \
	  status=$$?; cat $(FLOW_WORK)/credit_bank/floorplan_check_bad.log; \
	  [ $$status -ne 0 ] && grep -q "FLOORPLAN FAIL: .*halo" $(FLOW_WORK)/credit_bank/floorplan_check_bad.log

# BUMP MODEL
# Prints the [power] sources of the top's sign-off configuration.
bump-sources:
	@DIE_AREA="$$(sed -n 's/^export DIE_AREA = //p' flow/daphne_me/config.mk)" tclsh flow/daphne_me/bumps.tcl
