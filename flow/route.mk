# CLOCK TREE
# flow/cts.tcl is sourced before and after the tree is built.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE           = $(FLOW_DIR)/flow.sdc

# The trunk runs from the pin to the five regional gates and the ungated
# tap. Gates arrive within the gate step of each other, and regions are
# padded below their gate until their flops arrive within the region step.
# Clock buffers are SLVT and leaf clusters large, because LVT buffers and
# the default clusters put the mean flop arrival at 320 ps against a 350 ps
# limit on the latest one.
export CLOCK_TRUNK_CELL         = BUFx12f_ASAP7_75t_SL
export CLOCK_TAP_CELL           = BUFx4f_ASAP7_75t_SL
export CLOCK_GATE_BALANCE_PS    = 15
export CLOCK_REGION_BALANCE_PS  = 10
export CLOCK_SRAM_LEAD_PS       = 20
export CTS_BUF_LIST             = BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_ROOT_BUF             = BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE         = 30
export CTS_CLUSTER_DIAMETER     = 70

# TIMING REPAIR
# Hold is over-fixed by 15 ps because later stages and flat sign-off read
# hold a few ps worse than the tree stage does.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
