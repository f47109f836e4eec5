export DESIGN_NAME = tpf_bank
export DESIGN_NICKNAME = tpf_bank
export PLATFORM = asap7

export PROJECT_DIR
BLOCK_DIR = $(PROJECT_DIR)/flow/tpf_bank

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SDC_FILE = $(PROJECT_DIR)/sdc/tpf_bank.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl

# FLOORPLAN
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.68
export CORE_MARGIN = 1.08
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/scripts/scan_swap.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export TPF_SCAN_CHAINS = clk:0,1,2,3
export TPF_SYNC_FIRST = */meta*

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
export PRE_CTS_TCL = $(BLOCK_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl
export TPF_SDC = $(PROJECT_DIR)/sdc/tpf_bank.sdc

# ROUTING
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/route.tcl

# FINISH
# The kit's SRAMs are abstracts with no layout of their own.
export GDS_ALLOW_EMPTY = fakeram.*
