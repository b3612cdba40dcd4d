export PLATFORM = asap7
export DESIGN_NAME = sculptor
export DESIGN_NICKNAME = sculptor

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(TOP_RTL))
export SDC_FILE = $(PROJECT_DIR)/constraints/sculptor.func.sdc
export SCULPTOR_SDC = $(SDC_FILE)

# The lane enters as its placed abstract. Its Liberty view makes synthesis keep it as a black box.
export LANE_VIEWS ?= $(PROJECT_DIR)/build/lane/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(LANE_VIEWS)/sculptor_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(LANE_VIEWS)/sculptor_lane_SS.lib
# The lanes' layout comes from the lane's own GDS. The bank SRAMs have no layout in the kit.
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/lane/results/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 909
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# corners for repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PROJECT_DIR)/build/kit/fakeregfile_128x64_fast.lib $(LANE_VIEWS)/sculptor_lane_FF.lib

# floorplan
# The outline follows the lane abstract's real size, so it is computed when make reads this file.
export NORTH_STRIP = 60
export SOUTH_STRIP = 64
export END_BAND = 9
export CHANNEL = 11.88
export DIE_MARGIN = 1.08
OUTLINE := $(shell tclsh $(PROJECT_DIR)/flow/top/outline.tcl $(LANE_VIEWS)/sculptor_lane.lef \
  $(NORTH_STRIP) $(SOUTH_STRIP) $(CHANNEL) $(END_BAND) $(DIE_MARGIN))
export DIE_AREA = 0 0 $(word 1,$(OUTLINE)) $(word 2,$(OUTLINE))
export CORE_AREA = $(DIE_MARGIN) $(DIE_MARGIN) $(word 3,$(OUTLINE)) $(word 4,$(OUTLINE))
export LANE_CHANNEL = $(word 5,$(OUTLINE))

export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/top/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export SCAN_EXCLUDE = *_sync.stage* *_reset.stage*
# scan_in and scan_out bits 0 to 23 belong to the lanes
export SCAN_DOMAINS = clk pclk
export SCAN_PORTS_clk = 24 25 26 27 28 29 30
export SCAN_PORTS_pclk = 31
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/top/macros.tcl
# The merge's box in the north strip (flow/top/post_global_place.tcl). At 120 um, run 22 moved 9,797 cells
# into it (run 18: 8,815), and its detailed route stalled at 708 violations, all in two spots of the box's
# lowest 10 um where cells covered 83% and 86% of the area.
export MERGE_REGION_WIDTH = 160
export LANE_PIN_BAND = 8
export MERGE_REGION_CELLS = u_scale_merge.*
# The row-scale capture takes the lanes' south-edge pins and feeds the scale queue in the south strip, so
# it stays where the placer puts it. In the box it read -207 ps after repair at global route (run 13).
export MERGE_REGION_EXCLUDE = u_scale_merge.g_capture*.rs_* u_scale_merge.g_capture*.u_rs_gate* u_scale_merge.rs_*
export MERGE_CONE_SOURCES = u_scale_merge.g_capture*pmax_lane_q*
# No cell stands in the top CHANNEL_MOUTH um of a channel between lanes (flow/top/channel_rows.tcl).
export POST_TAPCELL_TCL = $(PROJECT_DIR)/flow/top/channel_rows.tcl
export CHANNEL_MOUTH = 40
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT_DIR)/flow/top/pdn.tcl

# routing
# The top's own global route step (flow/top/global_route.tcl) repairs design and timing on its parasitics.
export GLOBAL_ROUTE_TNS_END_PERCENT = 20
export HOLD_CELL_PASSES = 2
export SCAN_HOLD_CELL = HB4xp67_ASAP7_75t_R
export DATA_HOLD_CELL = HB1xp67_ASAP7_75t_R
export DATA_HOLD_SETUP_FLOOR = 60
export SKIP_REPORT_METRICS = 1
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/top/pre_global_route.tcl
# After the tree the overflow fell from 2,176 to 1,745 between rounds 5 and 10 of the flow's global route,
# too slowly to clear in 30 rounds. The router stops after 10 and leaves the last spots, one track over in
# each of about 1,100 gcells, to the detailed router.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/top/post_global_place.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/top/fanout_trees.tcl
export FANOUT_TREE_MIN = 200
export FANOUT_TREE_CLUSTER = 24
export FANOUT_TREE_SPAN = 40
export FANOUT_TREE_BUFFER = BUFx6f_ASAP7_75t_R
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/common/place_repair.tcl
# Port buffers and port registers are moved beside their pins after global placement
# (flow/top/port_registers.tcl). Clock, reset and scan control ports have trees of their own.
export PORT_REGISTER_INSET = 2
export PORT_REGISTER_MAX_LOADS = 4
export PORT_REGISTER_EXCLUDE = clk pclk rst_n presetn test_mode scan_en scan_in* scan_out*
export LOAD_REGISTER_CELLS = u_core_control.cfg_enable* u_core_control.cfg_wanted*
export LOAD_REGISTER_SKIP = *_sync.stage1_q*
export LOAD_REGISTER_FAR = 50
# Routed wire runs longer than every estimate before it: in run 15, 229 pins exceeded the 320 ps slew
# limit after routing although design repair at global route had cleared them all. Design repair at
# every stage works to these margins, in percent.
export SLEW_MARGIN = 25
export CAP_MARGIN = 10
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/top/post_detail_place.tcl
export PLACE_REPAIR_ROUNDS = 2
export PLACE_DENSITY = 0.60
# The placer's timing-driven rounds size and buffer the design and, by default, keep those changes. On
# the final lane views the second round kept 6,412 new buffers at 19% overflow, and the half-perimeter
# wire length then grew from 0.95 to 2.64 mm in 63 iterations with no divergence caught: the
# distributor's registers for lane 0 ended spread over the west end and the south strip. With the
# changes discarded the placement converged at 0.86 mm, the distributor beside the lanes' north pins
# (runs/2026-12-24-top-clock-slvt.rst). Repair after placement buffers the design in any case.
export GPL_KEEP_OVERFLOW = 0
# Repair puts repeaters on the straight line between lane pins, some over a lane, 25 um or more from
# the nearest free site (DPL-0036 on a BUFx16f over lane 3 with the stock 27 um search).
export DETAIL_PLACEMENT_ARGS = -max_displacement 60
export TNS_END_PERCENT = 100
export HOLD_SLACK_MARGIN = 15

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/top/post_cts.tcl
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/top/pre_cts.tcl
export SRAM_MASTERS = fakeregfile_128x64
export SRAM_CLOCK_PINS = wclk rclk
# The clock's buffers and gates are SLVT. With RVT the gated registers of the south strip came 641 ps
# after clk (run 15 at the tree stage), over the flat insertion budget of 595 ps (plan, Clock
# distribution).
export CTS_BUF_LIST = BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
# Leaves of 30 sinks within 30 um drove up to 85 fF, and the registers of one unit came up to 190 ps apart
# at SS (the scale merge's gated registers, run 17 at the tree stage, platform wire estimates). Leaves of
# 16 within 20 um narrowed every unit's spread, the merge's to 117 ps.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 20
# A 60 um cluster left a register 61 um from its leaf with 250 ps of clock slew at TT. The tree builder's
# delay buffers ahead of the register tree overshot the clock-gated branches by 100 ps at SS in the routed
# lane, so only half are asked for. The lane's root still got seven of them, as before.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -buf_list {$(CTS_BUF_LIST)} -delay_buffer_derate 0.5
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_SL
# The lanes hang on a trunk of equal branches (flow/top/clock_trunk.tcl), and the top's registers are
# balanced to the lanes' registers by delay buffers on the earlier branch (flow/top/post_cts.tcl).
export BLOCK_MASTERS = sculptor_lane
export BLOCK_CLOCK_PIN = clk
export BLOCK_VIEW = $(LANE_VIEWS)/sculptor_lane_SS.lib
export CLOCK_TRUNK_NET = clk
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_SL
export CLOCK_LEAF_BUFFER = BUFx12_ASAP7_75t_SL
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_R
export CLOCK_TRUNK_HEIGHT = 30
export CLOCK_LEAF_HEIGHT = 9
export CLOCK_SOUTH_DEPTH = 9
export CLOCK_BALANCE_ROUNDS = 24
# the delay of one BUFx4 in front of a trunk buffer at SS (33 to 34 ps at the tree stage of run 13)
export CLOCK_DELAY_STEP = 34
export CLOCK_BALANCE_TOLERANCE = 5
export CLOCK_LEAF_PERCENTILE = 90
# sparse sinks split behind leaf buffers (flow/top/clock_split.tcl): slew limit in ps at SS on placement
# estimates, cluster diameter in um, pins a cluster, rounds
export CLOCK_SPLIT_SLEW = 60
export CLOCK_SPLIT_DIAMETER = 20
export CLOCK_SPLIT_SIZE = 16
export CLOCK_SPLIT_ROUNDS = 3
# On routed run 21 the leaf delays that this balance chose on placement estimates widened three of the
# five branches (north gated 138.3 ps against 93.0 ps without them, south-east gated 103.7 against 64.0,
# south-west gated 51.0 against 44.5), and one of them, 154 ps once routed, set the worst setup path
# (runs/2026-12-25-top-run21.rst). The leaf balance is off until it can read routed estimates.
export CLOCK_LEAF_MAX_STEPS = 0
# A gate drives its cluster without a buffer. Synthesis maps every gate to ICGx1, whose 12 registers
# came 80 to 150 ps after the free ones of their region (run 15 at the tree stage). ICGx4 has the same
# clock and enable pin loads as ICGx1 (2.06 and 0.40 fF at SS, RVT) and drives 16 registers within the
# slew limit.
export CLOCK_GATE_MASTER = ICGx4_ASAP7_75t_SL
export CLOCK_GATE_CLUSTER_SIZE = 16
export CLOCK_GATE_CLUSTER_SPAN = 30
