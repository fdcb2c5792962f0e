source [file join [file dirname [info script]] load.tcl]

# ROUTED NETS
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed
    }
}

# EXTRACTION
if {$routed > 0} {
    puts "views: extracting $routed routed nets with $extraction_rules"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $::env(VIEW_OUTPUT)
} elseif {$::env(VIEW_PARASITICS) eq "estimate"} {
    puts "views: no routed nets, writing the placement estimate"
    source $rc_script
    estimate_parasitics -placement -spef_file $::env(VIEW_OUTPUT)
} else {
    error "views: $::env(VIEW_DB) has no routed nets, so there is nothing to extract. Give VIEW_PARASITICS=estimate to try the views on a database before routing."
}
