export PLATFORM = asap7
export DESIGN_NAME = bipred
export DESIGN_NICKNAME = bipred

# sources, with the lane as a black box behind its views
export RTL_DIR ?= $(PROJECT)/rtl
export VERILOG_FILES = $(RTL_DIR)/bipred_pkg.sv $(filter-out %/bipred_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = bipred_lane
export BIPRED_FUNC_SDC = $(PROJECT)/constraints/bipred_func.sdc
export SDC_FILE = $(PROJECT)/flow/top/flow.sdc
export BIPRED_SDC = $(SDC_FILE)

# the lane's abstract and timing views, written from its routed database, and the window macro that the lane's RTL names
export ADDITIONAL_LEFS = $(LANE_VIEWS)/bipred_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/bipred_lane_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# the lanes' layout, from the lane's own run, merged into the top's GDS
export ADDITIONAL_GDS = $(LANE_GDS)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# corners for placement and repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/bipred_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/bipred_lane_fast.lib
# the typical corner for the unit's views
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(LANE_VIEWS)/bipred_lane_typical.lib

# floorplan, lanes, pins and supply grid from flow/floorplan.py
include $(FLOORPLAN_DIR)/outline.mk
export FOOTPRINT_TCL = $(FLOORPLAN_DIR)/footprint.tcl
export PDN_TCL = $(FLOORPLAN_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# scan
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/common/scan_swap.tcl
export SCAN_STITCH_TCL ?= $(PROJECT)/flow/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(SCAN_STITCH_TCL)
export SCAN_CHAINS = 0:clk 1:clk 2:clk 3:clk 4:clk 5:clk 6:clk 7:ring_clk
# the top's own flops end each chain, after the lanes and ahead of the gate at port scan_out[k]
export SCAN_HEAD_INST = u_lane7

# placement, ending in the gate on constraints, macros and supplies
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/common/gate.tcl

# slew repaired with 20% margin, as at the lane: routed without it (top-route-4), four pins came out over the 0.32 ns
# limit at SS, up to 0.344 ns
export SLEW_MARGIN = 20

# routing up to M7, with M8 and M9 for supply only, and clock wires on M5 to M7
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7
# the south pins' nets on wide wires across the centre channel
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/top/south_pins.tcl

# clock tree and repair against the propagated clock
export PROJECT_FLOW = $(PROJECT)/flow
export PRE_CTS_TCL = $(PROJECT)/flow/top/pre_cts.tcl
# south inputs whose nearest load lies over 20 um from the centre channel's mouth get a buffer there at the start of the
# tree stage (flow/top/south_buffers.tcl). On top-route-8's tree stage, global route's estimate of the slew at SS at
# each south input's first cell fell from 444-555 ps (scan_in) and 297-357 ps (ring_in) to 270 ps at most, against
# the limit of 320; rst_n, whose loads lie near the mouth, rose from 171 to 278 ps on another route, and clk and
# ring_clk, which the tree takes, stay at 282 ps.
export SOUTH_BUFFER_DISTANCE = 20
export SOUTH_BUFFER_CELL = BUFx4_ASAP7_75t_L
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The tree builder clustered the lanes' clock pins up to 437 um apart by default, which left 494 ps of slew at a lane pin.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -macro_clustering_size 4 \
	-macro_clustering_max_diameter 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/common/post_cts.tcl
# the burst port's clock gate moved later in the built tree, and a clock buffer beside each lane clock pin, ahead of
# the repair
export POST_TREE_EDIT_TCL = $(PROJECT)/flow/top/port_gate.tcl $(PROJECT)/flow/top/lane_clock.tcl
export HOLD_SLACK_MARGIN = 10
# a clock buffer beside each register clock pin over 60 ps of slew at SS after the tree (flow/common/post_cts.tcl),
# with no long-wire repair: the tree builder left u_bcast.bus_addr[0] on a leaf 112 um away from its other sinks, and
# top sign-off run 7 read 78.8 ps at TT there against the limit of 60 (top-route-7's tree stage: 100.7 ps at SS on
# estimated wires, the only pin over 60)
export CLOCK_SINK_SLEW = 60
# The repair may add buffers up to 30% of the instance count, against the default of 20%: with the lanes' views taking
# the clock transition at their pins, the tree stage of the top stopped with RSZ-0060 after 4,890 hold buffers, with
# 16.5 ps still to repair at the burst port's registers.
export REPAIR_MAX_BUFFER_PERCENT = 30

# final report with resistance on the supply layers M8 and M9
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/common/set_rc.tcl

# ECO on the routed top (make top-eco, part of make top-final), ahead of the Vt swaps: a clock buffer beside each
# register clock pin over CLOCK_ECO_SLEW at SS on the routed wires (flow/top/clock_pin_eco.tcl), then setup and hold
# repair, and every net routed again on its guide. The limit at SS stands below sign-off's 60 ps at TT: on
# top-route-14, 121.8 ps at SS read 115.0 ps at TT.
export ECO_EDIT_TCL = $(PROJECT)/flow/top/clock_pin_eco.tcl
export CLOCK_ECO_SLEW = 55
# Routing the 803 touched nets alone stopped in the router's third pass with DRT-1231 (a pin without access point)
# at g_collect[7].u_collect.g_tag[1].value[5]/SE, a register that the ECO had not touched (top-route-16), as on the
# lane.
export ECO_ROUTE_ALL = 1
export ECO_OUTPUT = 5_4_eco.odb
export VT_ECO_INPUT = 5_4_eco.odb

# Vt swaps on the routed top (make top-vt-eco): the drivers of pins over 315 ps of slew at SS one flavour faster,
# against sign-off's limit of 0.32 ns
export VT_ECO_MAX_SLEW = 315
# Paths under 6 ps of slack are worked on: after swaps to +1.97 ps of hold at FF, sign-off's extraction read -1.5 ps
# at out_ready to u_out_port.out_valid (top sign-off run 6).
export VT_ECO_TARGET = 6
# a hold miss with no data cell left to slow takes the capturing register's clock buffer one flavour faster
export VT_ECO_HOLD_CLOCK = 1
