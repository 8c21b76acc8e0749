# Top

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = pitcairn_dcr
export DESIGN_NICKNAME = pitcairn_dcr

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))../..)
FLOW_DIR := $(PROJECT_DIR)/flow
FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan
CHANNEL_VIEWS ?= $(PROJECT_DIR)/build/dcr_channel

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SEARCH_SRAM = RM_IHPSG13_2P_256x16_c2_bm_bist

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/pitcairn_dcr_func.sdc

# The flow leaves scan_en and test_mode free, so that repair also sees the
# paths that only shift uses; sign-off holds them per mode.
export TEST_CONTROLS = free

# The partition enters as the abstract of its placed database
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SEARCH_SRAM).lef $(CHANNEL_VIEWS)/dcr_channel.lef
CHANNEL_GDS ?= $(PROJECT_DIR)/build/dcr_channel/6_final.gds
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SEARCH_SRAM).gds $(CHANNEL_GDS)
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SEARCH_SRAM)_slow_1p08V_125C.lib $(CHANNEL_VIEWS)/dcr_channel_slow.lib

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SEARCH_SRAM)_slow_1p08V_125C.lib \
                        $(CHANNEL_VIEWS)/dcr_channel_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SEARCH_SRAM)_fast_1p32V_m55C.lib \
                        $(CHANNEL_VIEWS)/dcr_channel_fast.lib
# The span SRAM's view only lets the frontend read the partition's own RTL,
# which the partition's Liberty then replaces.
export LIB_FILES = $(SLOW_LIB_FILES) $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500

# Floorplan
export DIE_AREA = 0 0 4360 2180
export CORE_AREA = 10.08 7.56 4349.76 2169.72
export MAKE_TRACKS = $(FLOW_DIR)/scripts/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOORPLAN_DIR)/blockages.tcl
export PDN_TCL = $(FLOW_DIR)/pitcairn_dcr/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
export PLACE_DENSITY = 0.55

# Every switching port gets a buffer before global placement, so that
# placement and repair see it. The front-end buffers land in the south band
# of rows under the partitions. The top's own scan chains are stitched after
# that, so the stitching script buffers their ports.
export DONT_BUFFER_PORTS = 0
export SCAN_PORT_BUFFERS = 1
export SCAN_STITCH_BY_X = 1
export SCAN_CHAINS = 16
export SCAN_CHAIN_OFFSET = 32
# Clock of each chain in port order, as the constraints time them
export SCAN_CHAIN_CLOCKS = $(foreach chain,0 1 2 3 4 5,core_clk) cfg_clk cfg_clk $(foreach channel,0 1 2 3,ch_clk$(channel) ch_clk$(channel))
export SCAN_OUT_GATE = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_post.tcl
# Each SRAM input gets a tie cell of its own (antenna, see the tie script)
export TIE_MACRO_PINS_ALONE = 1
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/resize_post.tcl
# Drivers of partition pins, at the resize step (see drivers.mk)
include $(FLOW_DIR)/pitcairn_dcr/drivers.mk
export PARTITION_INPUT_DRIVER PARTITION_INPUT_WEAKER
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/supply_connect.tcl
# Sign-off extracts with 12% more capacitance at the slow corner and 12%
# less at the fast one, and a hold margin of 0.05 ns left a scan input
# 0.051 ns short there (top-r1).
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1
# Capacitance is repaired to 0.195 pF, under the library's 0.3 pF, to leave
# room for sign-off's 12% more at the slow corner and for the router's
# detours on the long nets from the register file to the partitions, which
# reached 0.37 pF at sign-off in top-r2. The wire estimate that this repair
# reads is corrected for Metal5 in the global route hook.
export CAP_MARGIN = 35
export SLEW_MARGIN = 20
export TNS_END_PERCENT = 100

# Clock tree
#
# CTS_ARGS replaces the flow's own tree settings, so clusters of 8 and the
# buffer distance are repeated here. The root and trunk repeaters are
# sg13g2_buf_16, 800 um apart on the double-width Metal4 and Metal5 trunk
# rule, which is assigned after the tree is built. The spacing is derived in
# the plan's clock section: at 100 um the core_clk trunk had 17 buffers in
# series and 2.94 ns of insertion (top-r1).
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 800
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size 8 -distance_between_buffers 800 \
  -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -apply_ndr none
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/clock_wires.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/top_clock.tcl
# Slew at each synchronizer's first stage, at the flow's estimate
export SYNC_SLEW = 0.25
export CHANNEL_VIEWS
export CLOCK_ROUTING_LAYERS = Metal4-Metal5

# Routing and finish
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/top_global_route.tcl
# Decap cells next to some cells break the kit's M1.b, so fill is plain.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
