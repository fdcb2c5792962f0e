#!/bin/sh
# openroad takes no script arguments, so the shell passes them in OWN_ARGS. \
exec env OWN_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

set limit_percent 35.0
source [file join [file dirname [file normalize [info script]]] own_load.tcl]
set design_file [own_design_argument vt_mix]

# LOAD
set block [own_read_design $design_file]

# COUNT BY FLAVOR
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set excluded [dict create fill 0 decap 0 tap 0 macro 0]
set unknown {}
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr excluded macro
  } elseif {[string match FILLER* $name]} {
    dict incr excluded fill
  } elseif {[string match DECAP* $name]} {
    dict incr excluded decap
  } elseif {[string match TAPCELL* $name]} {
    dict incr excluded tap
  } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavor]} {
    dict incr counts $flavor
  } else {
    lappend unknown "[$instance getName] ($name)"
  }
}

# REPORT
set cells 0
dict for {flavor count} $counts {
  incr cells $count
}
puts "design: $design_file"
dict for {flavor count} $counts {
  puts [format "%-5s %7d" $flavor $count]
}
puts "excluded: [dict get $excluded fill] fill, [dict get $excluded decap] decap,\
  [dict get $excluded tap] tap and [dict get $excluded macro] macro instances"
foreach item [lrange $unknown 0 9] {
  puts "no flavor: $item"
}
if {[llength $unknown] > 0} {
  puts "RESULT vt_mix FAIL [llength $unknown] cells of no known flavor"
  exit 1
}
if {$cells == 0} {
  puts "RESULT vt_mix FAIL no standard cell"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set figure [format "SLVT %.1f%% (%d of %d cells, limit %.0f%%)" $share [dict get $counts SL] $cells $limit_percent]
if {$share > $limit_percent} {
  puts "RESULT vt_mix FAIL $figure"
  exit 1
}
puts "RESULT vt_mix PASS $figure"
exit 0
