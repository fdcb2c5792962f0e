#!/bin/sh
# openroad takes no script arguments, so the shell passes them in OWN_ARGS. \
exec env OWN_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

set limit_percent 35.0
set arguments [split [string trim $::env(OWN_ARGS)] "\n"]
if {[llength $arguments] != 1} {
  puts "usage: scripts/vt_mix.tcl DATABASE.odb|NETLIST.v"
  puts "RESULT vt_mix FAIL no input"
  exit 2
}
set design_file [lindex $arguments 0]
if {![file readable $design_file]} {
  puts "RESULT vt_mix FAIL cannot read $design_file"
  exit 2
}

# LOAD
# A netlist is linked against the kit's LEF alone. Its top is the last module
# in the file, as in the flow's netlists.
set platform $::env(FLOW_HOME)/platforms/asap7
if {[string match *.odb $design_file]} {
  read_db $design_file
} else {
  suppress_message ORD 2011
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $platform/lef/fakeram*.lef] {
    read_lef $lef
  }
  read_verilog $design_file
  set modules [regexp -all -inline -line {^\s*module\s+(\w+)} [read [open $design_file]]]
  link_design [lindex $modules end]
}
set block [ord::get_db_block]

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
