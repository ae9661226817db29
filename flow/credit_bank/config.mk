# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = credit_bank
PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))../..)
BLOCK_DIR = $(PROJECT_ROOT)/flow/credit_bank
COMMON_DIR = $(PROJECT_ROOT)/flow/common
SRAM_VIEWS = $(FLOW_HOME)/platforms/asap7

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/daphne_pkg.sv \
                       $(PROJECT_ROOT)/rtl/credit_bank.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/bank_*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/secded_*.sv)) \
                       $(PROJECT_ROOT)/rtl/sram_256x128.sv \
                       $(PROJECT_ROOT)/rtl/clock_gate.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/credit_bank.sdc
export BLOCK_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/lib/NLDM/fakeram_256x128.lib

# LIBRARIES
# Flops and clock buffers come from the first Vt.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
# No state machine here is recoded (Yosys finds none in the partition's RTL).
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176

# FLOORPLAN
# 135 um by 125 um puts standard cells, taps and the four SRAMs at 51.8% of
# the core once the scan netlist is placed (run r11). The outline of 52.0%,
# 8 sites narrower, placed so that global routing did not clear in 40
# rounds (runs r16a and r16b; the plan, section Outline at freeze).
export DIE_AREA = 0 0 135.108 125.28
export CORE_AREA = 1.08 1.08 134.028 124.2
export SRAM_HALO_PIN_SIDE = 2.0
export SRAM_HALO_OTHER = 1.0
export MACRO_ROWS_HALO_X = $(SRAM_HALO_PIN_SIDE)
export MACRO_ROWS_HALO_Y = $(SRAM_HALO_OTHER)
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
# The columns get a soft blockage up to 40 um below the band. With the whole
# column blocked, the band held 96% of the logic, and every net of its middle
# crossed between the halves.
export COLUMN_DENSITY = soft
export COLUMN_OPEN_HEIGHT = 40
export IO_CONSTRAINTS = $(BLOCK_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(BLOCK_DIR)/setup.tcl
# The band above the SRAMs is the only way between the logic columns. After
# 15 rounds one read-mux net still ran over S1 and S2, and it took 17 to
# clear; overflow that remains is left to detailed routing.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 40 -congestion_report_iter_step 5 -verbose -allow_congestion
# Setup and hold are repaired again on global-route parasitics, which see the
# nets that detour through the band (-967 ps before that repair, run r6).
# With no overflow left, each incremental reroute takes about 15 s.
export SKIP_INCREMENTAL_REPAIR = 0
# Buffer removal took out the band's split buffers on the SRAM inputs
# (band_cells.tcl), and dont_touch on them stopped repair with RSZ-3006.
export SKIP_BUFFER_REMOVAL = 1
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl
# The step's repair adds buffers without joining them to the supplies, and
# the routed check then failed on 1,964 supply pins (make signoff from a
# clean clone at 67fec3e); the final report connected them only later.
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/connect_supplies.tcl
# global_route.tcl routes the clock nets alone first (clock_first.tcl), and
# this hook makes them ordinary nets again with their own wires.
export PRE_DETAIL_ROUTE_TCL = $(COMMON_DIR)/clock_first.tcl
export CLOCK_ROUTE_END_ITERATION = 20
# Antenna repair after global routing reroutes too, which leaves no routes
# when overflow remains. The platform has no diode cell, and the check found
# no violation there.
export SKIP_ANTENNA_REPAIR = 1
# Detailed routing stops after 40 iterations. With the SRAM input registers
# the markers in the band above column 0 fell from 738 after iteration 5 to
# 364 after iteration 11, about 100 an iteration at the end (run r35), so 15
# iterations would leave hundreds; the router stops earlier once none is left.
export DETAILED_ROUTE_END_ITERATION = 40
# The route ECO (eco-credit_bank) starts from the flow's wires and routes on
# until no marker is left or this many iterations have run.
export ECO_ROUTE_END_ITERATION = 30
export ECO_ROUTE_ATTEMPTS = 3
export ECO_SETUP_SEQUENCE = vt_swap
# The top of column 2 at S2's pin edge, where the router's markers lie
# (runs r19, r21, r33).
export ECO_FROZEN_AREA = 80 80 100 100
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export SCAN_CHAINS = clk:0:4
export SCAN_EDGE = north
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/band_cells.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/connect_supplies.tcl
export PLACE_DENSITY = 0.65

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL = $(COMMON_DIR)/repair_after_tree.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The tool reports -balance_levels as obsolete (CTS-0132); the tree builder
# balances latency itself (CTS-0033, 11 delay buffers in run r11), and the
# registers came within 37 ps of each other on estimates after the tree.
# The root nets are left without the double-spacing rule: with it, every
# round of the global router's congestion repair dropped the rule again and
# restarted, which took over 40 minutes.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
  -apply_ndr none -buf_list {$(CTS_BUF_LIST)}
# Hold is repaired to 10 ps on estimates. Routing then left -20.6 ps at the
# fast corner on write-buffer entries (run r11), but a 25 ps margin put 579
# hold buffers into the same top of column 2 after the tree (2,352 endpoints
# under 25 ps), and global routing ended with 1,612 congested gcells there,
# against 386 on the placement alone (run r16a).
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

