read_db $::env(IMAGE_DB)
set block [ord::get_db_block]

# Wires would hide the cells, so only cell outlines and the highlights show.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# ADDED CELLS
# The stage's record lists every added cell. They are highlighted, and the
# picture spans them with a margin.
set margin [expr {$::env(IMAGE_MARGIN_UM) * [$block getDbUnitsPerMicron]}]
set boxes {}
set record [open $::env(IMAGE_CHANGE)]
while {[gets $record line] >= 0} {
  if {[lindex $line 0] ne "added"} {
    continue
  }
  set inst [$block findInst [lindex $line 1]]
  if {$inst eq "NULL"} {
    error "no instance [lindex $line 1]"
  }
  gui::highlight_inst [$inst getName] 0
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $record
if {[llength $boxes] == 0} {
  error "no added cell in $::env(IMAGE_CHANGE)"
}

set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]
set die [$block getDieArea]
set area [lmap value [list [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
                          [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]] {
  ord::dbu_to_microns $value
}]
save_image -area $area -width 1400 $::env(IMAGE_FILE)
exit
