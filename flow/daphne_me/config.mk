# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = daphne_me
PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
FLOW_WORK_ROOT ?= $(PROJECT_ROOT)/build
BLOCK_DIR = $(PROJECT_ROOT)/flow/daphne_me
COMMON_DIR = $(PROJECT_ROOT)/flow/common
PARTITION = $(FLOW_WORK_ROOT)/credit_bank/results

# The partition is read as its abstract and timing views only.
PARTITION_RTL = credit_bank.sv bank_% secded_% sram_256x128.sv daphne_pkg.sv
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/daphne_pkg.sv \
  $(filter-out $(addprefix $(PROJECT_ROOT)/rtl/,$(PARTITION_RTL)),$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/daphne_me.sdc
export BLOCK_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PARTITION)/credit_bank.lef
export ADDITIONAL_LIBS = $(PARTITION)/credit_bank_slow.lib
export SYNTH_BLACKBOXES = credit_bank

# LIBRARIES
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION)/credit_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION)/credit_bank_fast.lib
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# State machines are recoded, except the bus state of cfg_ahb, which keeps
# the RTL's encoding by its fsm_encoding attribute: recoded one-hot it held
# an all-zero code through reset, and the gate-level bench read 0 from every
# register (run r12). With recoding off everywhere (-nofsm, run r15) the rtl
# check of sign-off left 2,167 register next states unproved.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176

# FLOORPLAN
# The die derived at RTL freeze (the plan, section Outline at freeze): four
# partitions of 135.108 um across with channels of 11.772 um, the widest
# within 12 um that keeps the partitions' left edges on the 0.432 um grid,
# and margins of 5.184 um; at 2:1 two rows of 125.28 um leave a 32.498 um
# spine.
export DIE_AREA = 0 0 586.116 293.058
export CORE_AREA = 1.08 1.08 585.036 291.978
export PARTITION_MARGIN = 5.0
export PARTITION_CHANNEL = 11.772
export PARTITION_HALO = 1.0
export MACRO_ROWS_HALO_X = $(PARTITION_HALO)
# Rows end 1.3 um below and above the partitions. With 1.0 um the spine's top
# rail lay 0.048 um under the end of the M5 straps, which stop at the
# partitions' halo, and took 8 via stacks where the rails below take 109: its
# cells read a 4.24% drop (run r16).
export MACRO_ROWS_HALO_Y = 1.3
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(BLOCK_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# ROUTING LAYERS
# M6 and M7 alone pass over the partitions; M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(BLOCK_DIR)/setup.tcl
export IO_PLACER_H = M6
export IO_PLACER_V = M7

# GLOBAL ROUTE
# Overflow left after the congestion rounds is reported and judged here; the
# step does not stop on it. Setup and hold are repaired after the tree, and
# the incremental reroutes that repair here needs stop on accepted overflow
# (setup.tcl skips them).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 1
# Antenna repair reroutes too, and with overflow accepted it left no routes
# for the parasitic estimate (EST-0005). The platform has no diode cell.
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/report_clock.tcl
# The clock nets are routed alone first, and the signals around them
# (clock_first.tcl). The clock report of this step then reads the clock
# without parasitics, since its nets are special wires there.
# global_route.tcl keeps a larger reserve on M2 and M3 for the step, then
# sources clock_first.tcl.
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(COMMON_DIR)/clock_first.tcl
# The trunk nets stay special through the detailed route (clock_first.tcl).
export POST_DETAIL_ROUTE_TCL = $(COMMON_DIR)/clock_first.tcl
export CLOCK_ROUTE_END_ITERATION = 20

# DETAILED ROUTE AND FINISH
# Detailed routing stops after iteration 20 (12 up to run r48). With the
# clock routed first,
# iteration 3 left 4,201 markers (run r12 without it: 11,341) and iteration
# 12 left 171, in 2 hours 22 minutes at 12 threads (run r15).
# Run r48 ended its 12th iteration with 3 markers (13, 13, 5, 3, 3 from the
# 8th), away from the trunk.
export DETAILED_ROUTE_END_ITERATION ?= 20
export ECO_ROUTE_END_ITERATION ?= 20
export ECO_ROUTE_ATTEMPTS ?= 3
export ADDITIONAL_GDS = $(PARTITION)/6_final.gds

# PLACEMENT
export SCAN_CHAINS = clk:32:7 hclk:39:1
export SCAN_EDGE = south
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/connect_supplies.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/connect_supplies.tcl
export PLACE_DENSITY = 0.60
# Slew and load are repaired with 20% to spare. Repaired to the limit on
# placement estimates, 3 pins were over the 320 ps slew limit after detailed
# placement and hundreds after global routing, the worst at 777 ps on
# place13473/A, which sign-off then read at 814 ps (run r15).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE
# CTS_ARGS repeats the stock buffer settings as flags, and clock.tcl adds the
# nets that the tree builder may build and splits its nets that break the
# clock slew limit. The fast buffer variants make the top register trees
# quicker at the slow corner.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL = $(COMMON_DIR)/repair_after_tree.tcl
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# A sink cluster of 12 flops (0.48 fF each) within 30 um has about 6 fF of
# pins and 60 um of M4 or M5 wire (11 fF, 1.2 kohm): a BUFx12f drives it in
# about 20 ps at the typical corner and the wire adds about 15 ps at the far
# pin, within the 60 ps clock slew limit with room for detours. The stock
# 20 flops within 50 um come to about 45 ps before detours.
# The tree's own nets are left without the double-spacing rule: global
# routing dropped it on 91 clock nets and restarted its congestion rounds
# each time (the trunk has its own rule, clock.tcl).
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -apply_ndr none -buf_list {$(CTS_BUF_LIST)}
# The H-tree from the root to the partition pins is routed first, alone, on
# these layers (clock_first.tcl).
export CLOCK_TRUNK_LAYERS = M6-M7
# Partition pin to register latency in ps at the slow corner, for a partition
# view written before its clock tree.
export PARTITION_CLOCK_LATENCY = 300
# Hold is repaired to 10 ps on estimates. The routed top then missed hold
# by up to 63.7 ps at the fast corner (run r15), but 10 ps already took
# 7,897 hold buffers for 3,381 endpoints, and in the partition a 25 ps margin
# raised the endpoints to repair from 137 to 2,352 and filled its densest
# patch (run r16a); the routed misses are left to the route ECO.
export HOLD_SLACK_MARGIN = 10
