export DESIGN_NAME = tpf
export DESIGN_NICKNAME = tpf
export PLATFORM = asap7

export PROJECT_DIR
BLOCK_DIR = $(PROJECT_DIR)/flow/tpf

# The bank's views come from its own placed run. Until that run has written
# them, a provisional abstract with the bank's port list and planned outline
# stands in.
TPF_BANK_VIEWS ?= $(PROJECT_DIR)/build/tpf_bank/views
export TPF_BANK_LEF = $(TPF_BANK_VIEWS)/tpf_bank.lef
export TPF_BANK_SLOW_LIB = $(TPF_BANK_VIEWS)/tpf_bank_slow.lib
export TPF_BANK_FAST_LIB = $(TPF_BANK_VIEWS)/tpf_bank_fast.lib

# SYNTHESIS
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/tpf_pkg.sv $(filter-out %/tpf_pkg.sv %/tpf_bank.sv %/tpf_bank_queue.sv %/tpf_bank_sram.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SDC_FILE = $(PROJECT_DIR)/sdc/tpf.sdc
export TPF_SDC = $(PROJECT_DIR)/sdc/tpf.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(TPF_BANK_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(TPF_BANK_SLOW_LIB)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(TPF_BANK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(TPF_BANK_FAST_LIB)
# The typical corner serves only the hand-off's timing view.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(TPF_BANK_VIEWS)/tpf_bank_typical.lib
export LAYER_PARASITICS_FILE = $(BLOCK_DIR)/setup.tcl

# FLOORPLAN
# The die is drawn around the banks in floorplan.tcl. These areas only seed the
# first initialisation.
export DIE_AREA = 0 0 312.012 315.9
export CORE_AREA = 0 0 312.012 315.9
# Placement moves the east banks 16 nm east to put their pins on the M3
# tracks, so the channel is drawn one M3 pitch under the plan's 12 um (it
# measured 12.004 um at 11.988 in run 015).
export TPF_CHANNEL = 11.952
export TPF_STRIP = 16.2
# The band takes all the height that the outline goal leaves, in steps of
# 2.16 um that keep rows and M4 tracks in place (run 029).
export TPF_BAND ?= 149.04

# Timing is repaired at placement, where wires are known.
export REMOVE_ABC_BUFFERS = 1
export SKIP_REPORT_METRICS = 1
export FOOTPRINT_TCL = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/swap.tcl
# The channels between the banks are plain, as the plan draws them, and the
# band keeps its cells back from the south channel's mouth (channels.tcl).
export PRE_TAPCELL_TCL = $(BLOCK_DIR)/channels_cut.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(BLOCK_DIR)/pdn.tcl
export POST_PDN_TCL = $(BLOCK_DIR)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The top's standard cells fill about 7,700 um2 of some 44,800 um2 of band,
# strip and channels (17%). At a target of 0.6 global placement packed them
# into the band's west half and centre and left its east half nearly empty;
# the crossbar's gates stood at 95 to 99% in the mouth of the south channel,
# where the global route overflowed (run 012). At 0.3 they spread over about
# 60% of the space.
export PLACE_DENSITY = 0.30
export POST_GLOBAL_PLACE_TCL = $(BLOCK_DIR)/scan.tcl
export PRE_DETAIL_PLACE_TCL = $(BLOCK_DIR)/channels_evict.tcl
export POST_DETAIL_PLACE_TCL = $(BLOCK_DIR)/place.tcl
export TPF_SCAN_CHAINS = clk:16,17,18,19,20,21,22,23,24,25 reg_clk:26
export TPF_SYNC_FIRST = */meta*
export HOLD_SLACK_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# CLOCK TREE
# The stock buffer choice gave 540 ps of mean insertion and 102 ps of skew at
# SS on the trial tree of run 007. One strong buffer with the M5 wire model
# gives shorter, more even stages.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(BLOCK_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(BLOCK_DIR)/clock.tcl

# ROUTING
# FastRoute counts the layer above a block's highest obstruction as blocked,
# so it would route nothing over the banks on M7, where the traversal ports'
# wires must climb. CUGR routes over them, and the stock incremental repair,
# which only FastRoute supports, is left out. Hold is repaired on the global
# route by post_grt.tcl, setup after the tree.
export MIN_CLK_ROUTING_LAYER = M4
# The global route's overflow is allowed, so that every later problem is
# known. Run 012's detailed route stalled at about 95,000 violations on a
# global route that overflowed 24,649; with the cells spread (run 013) the
# router gets 20 passes, each reported in the log, with the violations
# written to a report every fifth pass. Run 013's count fell by only 7 to 12%
# a pass after its fourth (9 to 12 minutes each), so the router stops after
# 12 passes, which leaves a database, however dirty, within about three
# hours; what is left is listed and goes to the ECO stage. The router's own
# antenna repair reruns it up to five times, so it is left out: the global
# route's diodes stay, and the antenna check of sign-off shows the rest.
export GLOBAL_ROUTE_ARGS = -use_cugr -verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/grt_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/post_grt.tcl
# The ECO stage repairs by itself, so after its global route it takes only
# the strip nets' guides.
export ECO_POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/strip_guides.tcl
# With TPF_LONG_ALONE_UM set, the band's detoured nets over that span take
# the guides of a global route of their own (strip_guides.tcl). At 80 um the
# nets detoured went from 727 to 240 (run 025), but the detailed router then
# left 47,179, 23,764 and 22,777 violations after its first three passes
# against run 021's 30,415, 7,237 and 5,557 (run 026), too slow to finish in
# its 12 passes. It stays unset until the short nets are routed round them.
export TPF_LONG_ALONE_UM =
export DETAILED_ROUTE_END_ITERATION = 12
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export SKIP_INCREMENTAL_REPAIR = 1

# FINISH
# The kit's SRAMs are abstracts with no layout. The bank's layout comes from
# its own routed run. M8 and M9 have no resistance in the platform, which
# stops the drop analysis of the final report.
export GDS_ALLOW_EMPTY = fakeram.*
export ADDITIONAL_GDS = $(TPF_BANK_VIEWS)/../final.gds
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final_report.tcl
