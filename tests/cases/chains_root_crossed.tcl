source [file join [file dirname [info script]] chains_trace.tcl]
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# A flop from the middle of north chain 4 trades places with one from the
# middle of ungated chain 7, so both chains hold flops of two roots.
set north [case_chain $block 4]
set ungated [case_chain $block 7]
set first [expr {[llength $north] / 2}]
set second [expr {[llength $ungated] / 2}]
case_swap [lindex $north $first] [lindex $north $first+1] [lindex $ungated $second] [lindex $ungated $second+1]

write_db $::env(CASE_OUTPUT)
