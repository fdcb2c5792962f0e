FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# DESIGN
export DESIGN_NAME     = merano_snp
export DESIGN_NICKNAME = merano_snp
export PLATFORM        = asap7

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))

export SDC_FILE = $(FLOW_DIR)/flow.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# LIBRARIES AND CORNERS
# The first Vt named maps the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# CLOCK PERIOD
# The project's make passes clk_ic's functional period in ps; the constraints
# and synthesis read it, and there is no default.
ifeq ($(strip $(CLK_IC_PERIOD_PS)),)
  $(error CLK_IC_PERIOD_PS is not set: run the flow through the project's make)
endif
export CLK_IC_PERIOD_PS

# SYNTHESIS
export CORNER                 = WC
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = $(CLK_IC_PERIOD_PS)
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =

# FLOORPLAN
# The outline was fixed at RTL freeze, from the netlist of that commit at 52%
# starting utilization and a 2:1 core with the long side north, so that later
# netlist changes leave it where it is. The core margin is 8 rows and 45 M4
# tracks, so the south core edge, where the macros sit, is on both grids.
export DIE_AREA  = 0 0 276.983 140.652
export CORE_AREA = 2.160 2.160 274.806 138.240
export PIN_ORDER_FILE    = $(FLOW_DIR)/pin_order.cfg
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl

export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL           = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

include $(FLOW_DIR)/route.mk
