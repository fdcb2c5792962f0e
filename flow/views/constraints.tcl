source [file join [file dirname [info script]] load.tcl]
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

set draft $::env(VIEW_OUTPUT).draft
write_sdc -no_timestamp $draft

# write_sdc gives times and loads in the libraries' units without naming
# them, so the units are stated after current_design for a reader at the top.
set input [open $draft]
set output [open $::env(VIEW_OUTPUT) w]
while {[gets $input line] >= 0} {
    puts $output $line
    if {[regexp {^current_design\s} $line]} {
        puts $output "set_units -time ps -capacitance fF"
    }
}
close $input
close $output
file delete $draft
