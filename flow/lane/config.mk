export PLATFORM = asap7
export DESIGN_NAME = sculptor_lane
export DESIGN_NICKNAME = sculptor_lane

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(LANE_RTL))
export SDC_FILE = $(PROJECT_DIR)/constraints/sculptor_lane.func.sdc
export SCULPTOR_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export GDS_ALLOW_EMPTY = fakeram.*

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 909
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# corners for repair
# OpenSTA reads a Liberty file once per session, so the fast corner gets a renamed run-time copy of the SRAM view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PROJECT_DIR)/build/kit/fakeram7_128x64_fast.lib

# floorplan
# 78 x 172 um on the site and row grid: 1,444 sites by 637 rows
export DIE_AREA = 0 0 77.976 171.99
export CORE_AREA = 1.08 1.08 76.896 170.91
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/lane/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export SCAN_DOMAINS = clk
export SCAN_PORTS_clk = 0 1 2 3 4 5
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/lane/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT_DIR)/flow/lane/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# placement
# Buffers that placement and repair insert are connected to the supplies at once.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/common/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/common/connect_supplies.tcl
export PLACE_DENSITY = 0.64
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# clock tree
# Every register is clocked from a leaf beside it (flow/lane/clock_leaves.tcl): a clone of its clock gate
# for each cluster of 14 registers within 30 um, or a leaf buffer on the free clock, so the tree builder
# balances only leaves. Its clusters of 12 leaves within 20 um keep the clock pin slew under 50 ps at TT.
# Its leaf buffers are then resized toward the later registers (flow/lane/tree_balance.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/post_cts.tcl
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/pre_cts.tcl
export SRAM_MASTERS = fakeram7_128x64
export SRAM_CLOCK_PINS = clk
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_R
export CLOCK_PORT = clk
export CLOCK_LEAF_SIZE = 14
export CLOCK_LEAF_SPAN = 30
export CLOCK_GATE_MASTER = ICGx4_ASAP7_75t_R
export CLOCK_LEAF_BUFFER = BUFx4f_ASAP7_75t_R
export CTS_BUF_LIST = BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 20
export CLOCK_BALANCE_SIZES = BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R \
  BUFx16f_ASAP7_75t_R
export CLOCK_BALANCE_PERCENTILE = 75
export CLOCK_BALANCE_TOLERANCE = 4
export CLOCK_BALANCE_MAX_SLEW = 60
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -buf_list {$(CTS_BUF_LIST)}

# global route
# Repair at global route works to margins (flow/lane/pre_global_route.tcl), in percent and ps.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/lane/pre_global_route.tcl
export ROUTE_SLEW_MARGIN = 20
export ROUTE_CAP_MARGIN = 10
export ROUTE_SETUP_MARGIN = 10

# scan enable
# The scan enable is rebuilt ahead of the tree (flow/lane/scan_enable.tcl) in leaves of 24 SE pins.
export SCAN_ENABLE_PORT = scan_en
export SCAN_ENABLE_LEAF_SIZE = 24
export SCAN_ENABLE_LEAF_SPAN = 30
export SCAN_ENABLE_LEAF_BUFFER = BUFx6f_ASAP7_75t_R
export SCAN_ENABLE_FANOUT = 12
export SCAN_ENABLE_BUFFER = BUFx12f_ASAP7_75t_R

# views
# slew in ps at which the views' setup arcs are written, and the max_transition of every data input
export VIEW_INPUT_SLEW = 100
