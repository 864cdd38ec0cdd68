export PLATFORM = asap7
export DESIGN_NAME = bipred_lane
export DESIGN_NICKNAME = bipred_lane

# sources
export RTL_DIR ?= $(PROJECT)/rtl
export VERILOG_FILES = $(RTL_DIR)/bipred_pkg.sv $(filter-out %/bipred_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export BIPRED_FUNC_SDC = $(PROJECT)/constraints/bipred_lane_func.sdc
export SDC_FILE = $(PROJECT)/flow/lane/flow.sdc
export BIPRED_SDC = $(SDC_FILE)

# window macro from the run-time kit
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# corners for placement and repair
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan, pins, M6 bands and supply grid from flow/floorplan.py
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

# placement, ending in the gate on constraints, macros and supplies
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/common/gate.tcl

# slew repaired with 20% margin at placement and global routing: the first routed lane's scan-in wires came out
# up to 18% over the limit that the repair had met on estimated parasitics
export SLEW_MARGIN = 20

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# clock tree and repair against the propagated clock
export PROJECT_FLOW = $(PROJECT)/flow
export PRE_CTS_TCL = $(PROJECT)/flow/common/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Clusters of at most 8 sinks within 30 um: with clusters sized by the buffer's load limit alone, two gated leaf nets
# spread over the lane and reached 81 ps of clock slew at TT in the first routed lane; at 10 sinks within 40 um the
# placement estimate still read 57.6 ps against the limit of 60.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -sink_clustering_size 8 \
	-sink_clustering_max_diameter 30
export SKIP_CTS_REPAIR_TIMING = 1
# after the tree, clock wires over 40 um are buffered and each register clock pin over 60 ps of slew at SS gets a clock
# buffer beside it (flow/common/post_cts.tcl)
export CLOCK_SINK_WIRE = 40
export CLOCK_SINK_SLEW = 60
# each leaf driver of the tree sized to its load: the smallest of these that keeps every clock pin it drives within
# CLOCK_LEAF_SLEW (ps) at SS on estimated wires (flow/common/post_cts.tcl). With BUFx12 at every leaf, the tree took
# 505 um2, 2.28% of the lane's core, and the routed lane's cells, taps and macros filled 52.6% against the target of 52%
# (lane-route-8); sized, lane-trial-3 filled 51.7% at global route, with its worst clock slew at TT 39.9 ps on global
# route's parasitics (lane-route-8: 41.7 ps there, 35.3 ps at lane sign-off run 12).
export CLOCK_LEAF_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
export CLOCK_LEAF_SLEW = 45
export POST_CTS_TCL = $(PROJECT)/flow/common/post_cts.tcl
# hold repaired to 15 ps: at 10 ps, lane sign-off run 4 still found -1.6 ps into the window data pins
export HOLD_SLACK_MARGIN = 15
# setup repaired to 10 ps, since many paths of lane-route-5 ended within 15 ps of the clock and flat timing reads a
# lane's paths a few picoseconds worse than its own run
export SETUP_SLACK_MARGIN = 10

# ECO on the routed lane (make lane-eco, not in the default chain): every net routed again on its guide, since
# routing the touched nets alone stopped with DRT-1231 at a cell that the ECO had not touched
export ECO_ROUTE_ALL = 1

# Vt swaps on the routed lane (make lane-vt-eco, part of make lane-final): a port register's clock buffer, or one up
# to three levels above it, is swapped where the register lies more than 44 ps from the mean latency of all the core
# clock's registers at SS, read as sign-off reads it, against sign-off's 50 ps. On the router's output of lane-route-7
# this reading gave a mean of 368.9 ps (sign-off: 369.0 ps) and u_control.port_word[34] 60.3 ps early; eight swaps
# left 42.4 ps, with the mean at 369.2 ps and setup and hold unchanged.
export VT_ECO_PORT_SKEW = 44
# hold read at both corners, since sign-off judges both: on release 1.2's router output this stage read a scan path
# between two gated branches 0.57 ps short of hold at the slow corner and none at the fast (sign-off, which extracts
# each corner apart, read +20.2 ps at SS after the one swap that followed, lane sign-off run 13)
export VT_ECO_HOLD_CORNERS = slow fast
