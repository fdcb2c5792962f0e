source [file join [file dirname [info script]] chains_trace.tcl]
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Two flops of chain 0, each inside a run of its own leaf, trade places, so
# the chain leaves each of those leaves and comes back to it.
set flops [case_chain $block 0]
set inner {}
for {set index 1} {$index < [llength $flops] - 1} {incr index} {
  set leaf [case_leaf [lindex $flops $index]]
  if {[case_leaf [lindex $flops $index-1]] eq $leaf && [case_leaf [lindex $flops $index+1]] eq $leaf} {
    lappend inner $index
  }
}
set first [lindex $inner 0]
set second [lindex $inner end]
if {$first eq "" || [case_leaf [lindex $flops $first]] eq [case_leaf [lindex $flops $second]]} {
  error "chain 0 has no two leaf runs of three flops"
}
case_swap [lindex $flops $first] [lindex $flops $first+1] [lindex $flops $second] [lindex $flops $second+1]

write_db $::env(CASE_OUTPUT)
