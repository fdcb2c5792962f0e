# The same file serves as PRE_CTS_TCL and POST_CTS_TCL. On the first pass
# ::clock_tree_built does not exist yet.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0

  # CLOCK WIRE MODEL
  # The platform estimates clock wires at 51 ohm/um. The tree is routed on
  # M4 and above, so it is estimated on M5 (19 ohm/um) instead.
  set_wire_rc -clock -layer M5

  # TRUNK
  source [file join [file dirname [info script]] clock_trunk.tcl]
  return
}

# REGION BALANCE AND SRAM CLOCK PINS
source [file join [file dirname [info script]] clock_balance.tcl]

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed. They are
# stitched again leaf by leaf ahead of hold repair, so that most scan hops
# stay on one leaf net.
source [file join [file dirname [info script]] scan_reorder.tcl]

# CONSTRAINTS WITH THE TREE
# Port budgets count from the mean clock arrival, so the constraints are read
# again once the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(CTS_SDC_FILE)
estimate_parasitics -placement

# TIMING REPAIR
source [file join [file dirname [info script]] hold_margins.tcl]
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# SUMMARY
foreach corner {slow fast} {
  utl::report [format "After repair (%s): setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner]]
}
report_clock_skew -setup
report_clock_skew -hold
