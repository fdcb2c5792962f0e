source [file join [file dirname [info script]] chains_trace.tcl]
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The first 50 flops of chain 5 move into chain 4 ahead of its last flop,
# which leaves chain 4 a hundred flops longer than chain 5.
set donor [case_chain $block 5]
set taker [case_chain $block 4]
set moved [lrange $donor 0 49]
set last [lindex $taker end]

set head [[[lindex $moved 0] findITerm SI] getNet]
set tail [[[lindex $moved end] findITerm QN] getNet]
case_feed [lindex $donor 50] $head
case_feed [lindex $moved 0] [[$last findITerm SI] getNet]
case_feed $last $tail

write_db $::env(CASE_OUTPUT)
