export PLATFORM = asap7
export DESIGN_NAME = bipred_lane
export DESIGN_NICKNAME = bipred_lane

# sources
export RTL_DIR ?= $(PROJECT)/rtl
export VERILOG_FILES = $(RTL_DIR)/bipred_pkg.sv $(filter-out %/bipred_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT)/constraints/bipred_lane_func.sdc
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
export SCAN_STITCH_TCL ?=
export POST_GLOBAL_PLACE_TCL = $(SCAN_STITCH_TCL)

# placement, ending in the gate on constraints, macros and supplies
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/common/gate.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# clock tree and repair against the propagated clock
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
