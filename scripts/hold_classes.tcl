#!/bin/sh
# openroad takes no script arguments, so the shell passes them in OWN_ARGS. \
exec env OWN_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

set usage "usage: scripts/hold_classes.tcl --corner SS|TT|FF --platform PLATFORM.tcl --label LABEL\
 (--spef FILE | --estimate) --sdc FILE \[--sdc FILE ...\] \[--table FILE\] DATABASE.odb"
set corner ""
set platform ""
set label ""
set spef_file ""
set estimate 0
set sdc_files {}
set table_file ""
set arguments {}
set words [split [string trim $::env(OWN_ARGS)] "\n"]
for {set index 0} {$index < [llength $words]} {incr index} {
  set word [lindex $words $index]
  switch -- $word {
    --corner   { set corner [lindex $words [incr index]] }
    --platform { set platform [lindex $words [incr index]] }
    --label    { set label [lindex $words [incr index]] }
    --spef     { set spef_file [lindex $words [incr index]] }
    --estimate { set estimate 1 }
    --sdc      { lappend sdc_files [lindex $words [incr index]] }
    --table    { set table_file [lindex $words [incr index]] }
    default    { lappend arguments $word }
  }
}
set tag hold_classes/$label/$corner
if {$corner ni {SS TT FF} || $label eq "" || [llength $arguments] != 1 || [llength $sdc_files] == 0
    || ($spef_file eq "") == !$estimate} {
  puts $usage
  puts "RESULT $tag FAIL bad arguments"
  exit 2
}
set database [lindex $arguments 0]
if {$table_file ne ""} {
  file delete $table_file
}
foreach file [list $platform $database {*}$sdc_files {*}[expr {$estimate ? {} : [list $spef_file]}]] {
  if {![file readable $file]} {
    puts "RESULT $tag FAIL cannot read $file"
    exit 2
  }
}

proc fail {message} {
  puts "RESULT $::tag FAIL $message"
  exit 1
}

# A constraint that matches nothing, or parasitics that name another design,
# would change the classes without a sign, so any warning while reading
# them fails the run.
proc read_strictly {command} {
  close [file tempfile log hold_classes.log]
  if {[catch {tee -file $log $command} message]} {
    file delete $log
    fail "[lrange $command 0 1]: $message"
  }
  set channel [open $log]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) \w+-\d+\].*$} [read $channel]]
  close $channel
  file delete $log
  if {[llength $warnings]} {
    foreach warning [lrange $warnings 0 9] {
      puts "reading: $warning"
    }
    fail "[llength $warnings] warnings from [lrange $command 0 1], first: [lindex $warnings 0]"
  }
}

# LOAD
# The views' loader reads the platform's Liberty list for the corner, as the
# Makefile wrote it from the flow's configuration, and then the database.
set ::env(VIEW_PLATFORM) [file normalize $platform]
set ::env(VIEW_CORNER) $corner
set ::env(VIEW_DB) [file normalize $database]
suppress_message STA 1212
source [file join [file dirname [file dirname [file normalize [info script]]]] flow views load.tcl]
set block [ord::get_db_block]

# PARASITICS
# Placement estimates take the clock wire model of the tree stage.
if {$estimate} {
  source $rc_script
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics estimate
} else {
  read_strictly [list read_spef $spef_file]
  set parasitics [file tail $spef_file]
}

# SCAN FLOPS AND LEAVES
set leaf [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    set clock_iterm [$inst findITerm CLK]
    dict set leaf [$inst getId] [expr {$clock_iterm eq "NULL" ? "NULL" : [$clock_iterm getNet]}]
  }
}
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops] == 0} {
  fail "no scan flop in $database"
}
set shift_pins [lmap flop $scan_flops {$flop find_pin SE}]

# CONSTRAINTS
# An ICG whose SE is held at 1 passes no rising edge in OpenSTA, so in shift
# every flop behind a regional gate would go untimed. A case of 1 on scan_en
# is therefore set on the scan flops' SE pins instead, and the gates' SE
# arcs are disabled. The gates are open while shifting, so their clocks pass
# as they do in silicon.
set scan_enable [get_ports -quiet scan_en]
set shift_case 0
rename set_case_analysis sdc_set_case_analysis
proc set_case_analysis {value objects} {
  if {$value eq "1" && [llength $objects] == 1 && $objects eq $::scan_enable} {
    set ::shift_case 1
    sdc_set_case_analysis 1 $::shift_pins
    foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
      set_disable_timing -from SE $gate
    }
    return
  }
  sdc_set_case_analysis $value $objects
}

set ::clock_tree_built 1
foreach sdc_file $sdc_files {
  read_strictly [list read_sdc $sdc_file]
}
rename set_case_analysis {}
rename sdc_set_case_analysis set_case_analysis

if {[llength [all_clocks]] == 0} {
  fail "no clock defined by [join $sdc_files {, }]"
}
suppress_message STA 1010

# ENDPOINTS BY CLASS
# Every search keeps the worst hold path to each endpoint among the paths
# that it selects. An endpoint counts once in each class that reaches it.
set classes {si_same_leaf si_cross_leaf ports functional}
foreach class $classes {
  set slacks($class) [dict create]
}

proc hold_ends {args} {
  sta::find_timing_paths -path_delay min {*}$args -group_path_count 10000000 -endpoint_path_count 1
}

proc keep {class end_pin slack} {
  upvar #0 slacks($class) table
  set key [get_full_name $end_pin]
  if {![dict exists $table $key] || $slack < [dict get $table $key]} {
    dict set table $key $slack
  }
}

# Scan inputs launched by a flop: a hop on one leaf net or across leaves
set scan_inputs {}
foreach flop $scan_flops {
  set si [$flop find_pin SI]
  if {[$si net] ne "NULL"} {
    lappend scan_inputs $si
  }
}
if {[llength $scan_inputs] == 0} {
  fail "no scan flop has its SI connected"
}
set timed_inputs 0
foreach end [hold_ends -to $scan_inputs] {
  incr timed_inputs
  set start [get_property $end startpoint]
  if {[$start is_top_level_port]} {
    continue
  }
  set end_pin [get_property $end endpoint]
  set launch [sta::sta_to_db_inst [$start instance]]
  set capture [sta::sta_to_db_inst [$end_pin instance]]
  if {![dict exists $leaf [$launch getId]]} {
    fail "scan input [get_full_name $end_pin] is launched by [$launch getName], which is no flop"
  }
  set same [expr {[dict get $leaf [$launch getId]] eq [dict get $leaf [$capture getId]]}]
  keep [expr {$same ? "si_same_leaf" : "si_cross_leaf"}] $end_pin [get_property $end slack]
}

# Ports: from every input and to every output
foreach end [hold_ends -from [all_inputs -no_clocks]] {
  keep ports [get_property $end endpoint] [get_property $end slack]
}
foreach end [hold_ends -to [all_outputs]] {
  keep ports [get_property $end endpoint] [get_property $end slack]
}

# Functional: flops and macros into anything but a scan input or a port
foreach end [hold_ends -from [all_registers]] {
  set end_pin [get_property $end endpoint]
  if {[$end_pin is_top_level_port]} {
    continue
  }
  if {[get_property $end_pin lib_pin_name] eq "SI" && [string match SDFH* [get_property [$end_pin instance] ref_name]]} {
    continue
  }
  keep functional $end_pin [get_property $end slack]
}

# CHECKS
# In shift every connected scan input must be timed, and every class must
# have endpoints in both modes.
if {$shift_case && $timed_inputs < [llength $scan_inputs]} {
  fail "[expr {[llength $scan_inputs] - $timed_inputs}] of [llength $scan_inputs] connected scan inputs are not timed in shift"
}
set empty {}
foreach class $classes {
  if {[dict size $slacks($class)] == 0} {
    lappend empty $class
  }
}

# TABLE
set limits {0 5 10 15 20 25}
set rows [list [list class corner label parasitics worst_ps endpoints {*}[lmap limit $limits {format below_%d $limit}] worst_endpoint]]
set worst_overall ""
foreach class $classes {
  set values [dict values $slacks($class)]
  if {[llength $values] == 0} {
    lappend rows [list $class $corner $label $parasitics none 0 {*}[lrepeat [llength $limits] 0] none]
    continue
  }
  set worst [tcl::mathfunc::min {*}$values]
  set worst_endpoint [lindex [lsort -real -stride 2 -index 1 $slacks($class)] 0]
  set counts [lrepeat [llength $limits] 0]
  foreach value $values {
    for {set index 0} {$index < [llength $limits]} {incr index} {
      if {$value < [lindex $limits $index]} {
        lset counts $index [expr {[lindex $counts $index] + 1}]
      }
    }
  }
  lappend rows [list $class $corner $label $parasitics [format %.1f $worst] [llength $values] {*}$counts $worst_endpoint]
  if {$worst_overall eq "" || $worst < [lindex $worst_overall 0]} {
    set worst_overall [list $worst $class]
  }
}

puts "\nHOLD BY CLASS ($corner, $label, $parasitics)"
foreach row $rows {
  puts [format "%-14s %-3s %-6s %-18s %9s %9s %7s %7s %7s %7s %7s %7s  %s" {*}$row]
}
if {$table_file ne ""} {
  set table [open $table_file w]
  foreach row $rows {
    puts $table [join $row \t]
  }
  close $table
}

if {[llength $empty]} {
  fail "no endpoint in class [join $empty {, }]"
}
puts [format "RESULT %s PASS worst %.1f ps (%s)" $tag {*}$worst_overall]
exit 0
