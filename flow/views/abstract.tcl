read_db $::env(VIEW_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set draft $::env(VIEW_OUTPUT).draft
write_abstract_lef -bloat_occupied_layers $draft

# SUPPLY LAYERS
# The tool covers every layer that holds a shape, M8 and M9 included, which
# would bury the M9 supply pins and close both layers to the top. M8 carries
# only the mesh, so its straps become the obstructions there, and M9 keeps
# its pins alone.
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
                continue
            }
            lappend straps [format "     RECT  %.3f %.3f %.3f %.3f ;" \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
    }
}
if {![llength $straps]} {
    error "views: no M8 supply straps in $::env(VIEW_DB)"
}

set input [open $draft]
set output [open $::env(VIEW_OUTPUT) w]
set in_obstructions 0
set layer ""
while {[gets $input line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
        set in_obstructions 0
        set layer ""
    } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        if {$layer eq "M9"} {
            continue
        }
        if {$layer eq "M8"} {
            puts $output $line
            puts $output [join $straps \n]
            continue
        }
    } elseif {$in_obstructions && $layer in {M8 M9}} {
        continue
    }
    puts $output $line
}
close $input
close $output
file delete $draft
puts "views: [llength $straps] M8 straps as obstructions, none on M9"
