# CLOCK TREE
# flow/cts.tcl is sourced before and after the tree is built.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc

# TIMING REPAIR
# Hold is over-fixed by 15 ps because later stages and flat sign-off read
# hold a few ps worse than the tree stage does.
export HOLD_SLACK_MARGIN  = 15
export SETUP_SLACK_MARGIN = 0

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
