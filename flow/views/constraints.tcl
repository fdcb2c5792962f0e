source [file join [file dirname [info script]] load.tcl]
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_sdc -no_timestamp $::env(VIEW_OUTPUT)
