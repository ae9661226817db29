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
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1176

# FLOORPLAN
# 135 um by 125 um puts standard cells, taps and the four SRAMs at 52% of the
# core once the scan netlist is placed.
export DIE_AREA = 0 0 135.108 125.28
export CORE_AREA = 1.08 1.08 134.028 124.2
export SRAM_HALO_PIN_SIDE = 1.0
export SRAM_HALO_OTHER = 1.0
export MACRO_ROWS_HALO_X = $(SRAM_HALO_PIN_SIDE)
export MACRO_ROWS_HALO_Y = $(SRAM_HALO_OTHER)
export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(BLOCK_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_swap.tcl
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(BLOCK_DIR)/setup.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export SCAN_CHAINS = clk:0:4
export SCAN_EDGE = north
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_DIR)/connect_supplies.tcl
export POST_RESIZE_TCL = $(COMMON_DIR)/connect_supplies.tcl
export PLACE_DENSITY = 0.60

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL = $(COMMON_DIR)/repair_after_tree.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

