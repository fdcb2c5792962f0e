source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

# The flow's constraints leave scan_en free for hold repair. The checks
# judge the functional mode, as sign-off does.
set_case_analysis 0 [get_ports scan_en]

set block [ord::get_db_block]
set ::report [open [file join $::env(REPORTS_DIR) ci_checks.rpt] w]
set ::failures 0

proc verdict {passed name detail} {
  set word [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr ::failures
  }
  puts $::report "$word $name: $detail"
  puts "$word $name: $detail"
}

# UNCONSTRAINED ENDPOINTS
# check_setup also lists endpoints whose only bound is a set_max_delay from
# an unclocked input, such as the first stage of a synchronizer on wake_ack.
# Those count as constrained when a bounded path reaches them.
set setup_report [file join $::env(REPORTS_DIR) ci_check_setup.rpt]
check_setup -verbose -unconstrained_endpoints > $setup_report
set listed {}
set setup_file [open $setup_report]
foreach line [split [read $setup_file] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
    lappend listed $endpoint
  }
}
close $setup_file

set unconstrained {}
foreach endpoint $listed {
  if {[string first / $endpoint] >= 0} {
    set object [get_pins -quiet $endpoint]
  } else {
    set object [get_ports -quiet $endpoint]
  }
  if {$object eq "" || [llength [find_timing_paths -to $object -path_delay max]] == 0} {
    lappend unconstrained $endpoint
  }
}
verdict [expr {[llength $unconstrained] == 0}] unconstrained_endpoints \
  "[llength $unconstrained] ([llength $listed] without a clock check, the rest bounded by set_max_delay) [lrange $unconstrained 0 9]"

# CONSTRAINTS THAT MATCH NOTHING
# write_sdc drops what matched nothing, so only the logs of the stages that
# read the original file show it.
set unmatched {}
foreach log [lsort [glob -nocomplain $::env(LOG_DIR)/1_*.log $::env(LOG_DIR)/2_*.log $::env(LOG_DIR)/3_*.log]] {
  set log_file [open $log]
  foreach line [split [read $log_file] "\n"] {
    if {[regexp {^\[WARNING STA-[0-9]+\] ((port|pin|instance|net|clock|cell|lib cell|library) '.*' not found|no valid objects)} $line]} {
      lappend unmatched "[file tail $log]: $line"
    }
  }
  close $log_file
}
verdict [expr {[llength $unmatched] == 0}] unmatched_constraints "[llength $unmatched] warnings"
foreach line [lrange $unmatched 0 19] {
  puts $::report "  $line"
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
set index 0
foreach inst $macros {
  incr index
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach other [lrange $macros $index end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
verdict [expr {[llength $macros] > 0 && [llength $problems] == 0}] macros \
  "[llength $macros] macros, [llength $problems] problems [join $problems {, }]"

# SUPPLIES
# Every supply pin must be on a net of its own kind. The grid itself is
# checked with the fixed instances alone, since cells are not yet on rows.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
    }
  }
}
verdict [expr {$unconnected == 0}] supply_pins "$unconnected supply pins off their net"

source [file join [file dirname [info script]] final_report.tcl]
foreach net_name {VDD VSS} {
  set passed [expr {![catch {check_power_grid -net $net_name -floorplanning} result] && $result == 1}]
  verdict $passed supply_grid_$net_name "check_power_grid -floorplanning: $result"
}

puts $::report "ci checks: $::failures failed"
close $::report
