source [file join [file dirname [info script]] chains_trace.tcl]
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The first synchronizer stage of chain 9 leaves its place and ends the
# chain, ahead of the scan_out buffer.
set flops [case_chain $block 9]
set index [lsearch -glob [lmap flop [lrange $flops 0 end-1] {$flop getName}] *meta_q*]
if {$index < 0} {
  error "chain 9 holds no synchronizer first stage before its end"
}
set moved [lindex $flops $index]
set last [lindex $flops end]
case_feed [lindex $flops $index+1] [[$moved findITerm SI] getNet]
case_feed $moved [[$last findITerm QN] getNet]

set port_net [[$block findBTerm "scan_out\[9\]"] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer_input [[$iterm getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect [[$moved findITerm QN] getNet]
  }
}

write_db $::env(CASE_OUTPUT)
