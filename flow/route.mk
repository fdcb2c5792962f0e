# CLOCK TREE
# flow/cts.tcl is sourced before and after the tree is built.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SDC_FILE           = $(FLOW_DIR)/flow.sdc

# The trunk runs from the pin to the five regional gates and the ungated
# tap. Gates arrive within the gate step of each other, and regions are
# padded below their gate until their flops arrive within the region step.
# Clock buffers are SLVT, because LVT buffers put the mean flop arrival at
# 320 ps against a 350 ps limit on the latest one. Leaf clusters are bounded
# to 20 sinks and 30 um, because 70 um clusters gave 126 ps of clock pin slew
# at sign-off at TT in run r02 (limit 60). The tree builder still leaves a
# few leaves of the ungated taps over 80 um long, on flops spread along the
# north edge, so leaf drivers are then sized, and a leaf still over the
# target at the largest size is split. The target is read from placement
# parasitics at the slow corner. In r02 no pin under 35 ps by that estimate
# came out above 36 ps at the slow corner after routing.
export CLOCK_TRUNK_CELL         = BUFx12f_ASAP7_75t_SL
export CLOCK_TAP_CELL           = BUFx4f_ASAP7_75t_SL
export CLOCK_GATE_BALANCE_PS    = 15
export CLOCK_REGION_BALANCE_PS  = 5

# Offsets added to each region's estimated mean flop arrival before the
# regions are balanced. Each is the region's routed mean at SS (own clock
# report on the final database with its SPEF) less the balance step's last
# estimate, less the mean of those gaps over the regions. Measured on run
# r11, the first routed database at 1.000 ns, whose regions were balanced
# within 6.2 ps on offsets from r08 and came out 12.5 ps apart, bank 1
# earliest and bank 3 latest. The regions within 10 ps of the latest were
# left unpadded there, so the step is 5 ps, and the last pad's size sets
# the finer step.
export CLOCK_REGION_OFFSETS_PS  = bank0 1.7 bank1 3.4 bank2 1.2 bank3 -6.1 north -1.8 ungated_west 1.6 ungated_east 1.6
export CLOCK_SRAM_LEAD_PS       = 20
export CTS_BUF_LIST             = BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_ROOT_BUF             = BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE         = 20
export CTS_CLUSTER_DIAMETER     = 30
export CLOCK_LEAF_SLEW_PS       = 35

# HOLD MARGINS
# Hold is repaired at the tree stage and again at global route, against
# placement and then global-route parasitics, which read above sign-off by a
# gap that depends on the path class. Each class gets the margin that its
# measured gap needs (plan, section Release 1.2), and flow/hold_margins.tcl
# gives the classes above HOLD_SLACK_MARGIN their extra margin on the
# capturing clock pin.
export HOLD_SLACK_MARGIN      = 10
export HOLD_MARGIN_CROSS_LEAF = 14
export HOLD_MARGIN_PORT       = 25

# SETUP MARGIN
# Nothing repairs setup after global route. Timed one corner at a time with
# sign-off's constraints, r08's global-route estimate read above its
# sign-off by at most 5.5 ps in any class at 1.000 ns (C2 ECC and merge;
# the port classes read below it), so the repair keeps 10 ps in hand.
export SETUP_SLACK_MARGIN     = 10

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
