#!/bin/sh
# openroad takes no script arguments, so the shell passes them in OWN_ARGS. \
exec env OWN_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

set insertion_limit 350.0
set skew_limit 80.0
set gate_limit 30.0
set region_limit 10.0

set usage "usage: scripts/clock_report.tcl \[--corner SS|TT|FF\] \[--table FILE\] DATABASE.odb|NETLIST.v \[PARASITICS.spef\]\n       scripts/clock_report.tcl --self-test"
set corner SS
set table_file ""
set self_test 0
set arguments {}
set words [split [string trim $::env(OWN_ARGS)] "\n"]
for {set index 0} {$index < [llength $words]} {incr index} {
  set word [lindex $words $index]
  switch -- $word {
    --corner    { set corner [lindex $words [incr index]] }
    --table     { set table_file [lindex $words [incr index]] }
    --self-test { set self_test 1 }
    default     { lappend arguments $word }
  }
}

# SELF-TEST
# Every case is a broken input, run in a session of its own, and must fail
# for the reason given by its pattern.
if {$self_test} {
  set script [file normalize [info script]]
  cd [file dirname [file dirname $script]]
  set cases_dir tests/cases/own
  set work build/own/clock_self_test
  file mkdir $work
  file delete $work/missing.spef
  exec sed -f $cases_dir/clock_no_gate.sed $cases_dir/clock_late_sink.v > $work/clock_no_gate.v

  set cases {}
  foreach corner_name {SS TT FF} {
    lappend cases [list late_sink_$corner_name \
      [list --corner $corner_name $cases_dir/clock_late_sink.v $cases_dir/clock_late_sink.spef] \
      "^RESULT clock_skew/$corner_name FAIL \[0-9.\]+ ps over flops and SRAM pins, held \\(flops only \[0-9.\]+ ps, limit [format %.0f $skew_limit]\\)$"]
  }
  lappend cases [list region_means_SS \
    [list --corner SS $cases_dir/clock_late_sink.v $cases_dir/clock_late_sink.spef] \
    "^RESULT region_means/SS FAIL \[0-9.\]+ ps across the mean flop arrivals of 2 regions, early_gate earliest and late_gate latest \\(limit [format %.0f $region_limit]\\)$"]
  lappend cases [list missing_spef \
    [list --corner SS $cases_dir/clock_late_sink.v $work/missing.spef] \
    "^RESULT clock_report/SS FAIL cannot read $work/missing.spef$"]
  lappend cases [list no_gate \
    [list --corner SS $work/clock_no_gate.v] \
    "^RESULT gate_arrival/SS FAIL no regional gate on clk_ic$"]

  set wrong {}
  foreach item $cases {
    lassign $item name case_arguments pattern
    catch {exec $script {*}$case_arguments > $work/$name.log 2>@1}
    set log [read [set channel [open $work/$name.log]]]
    close $channel
    set results [regexp -all -inline -line {^RESULT .*$} $log]
    set matched [regexp -line $pattern $log]
    puts "self-test $name: [expr {$matched ? {failed as expected} : {wrong verdict}}]"
    foreach line $results {
      puts "  $line"
    }
    if {!$matched || [llength $results] == 0} {
      lappend wrong $name
    }
  }
  if {[llength $wrong] > 0} {
    puts "RESULT clock_self_test FAIL wrong verdict on [join $wrong {, }]"
    exit 1
  }
  puts "RESULT clock_self_test PASS [llength $cases] broken inputs failed as expected"
  exit 0
}

if {[llength $arguments] < 1 || [llength $arguments] > 2} {
  puts $usage
  puts "RESULT clock_report FAIL no input"
  exit 2
}
set corners {
  SS {SS 0.63 V 100 C}
  TT {TT 0.70 V 25 C}
  FF {FF 0.77 V 0 C}
}
if {![dict exists $corners $corner]} {
  puts $usage
  puts "RESULT clock_report FAIL unknown corner $corner"
  exit 2
}
set tag /$corner
if {$table_file ne ""} {
  file delete $table_file
}
lassign $arguments design_file spef_file
foreach file [concat $design_file $spef_file] {
  if {![file readable $file]} {
    puts "RESULT clock_report$tag FAIL cannot read $file"
    exit 2
  }
}

# LIBRARIES AND DESIGN
source [file join [file dirname [file normalize [info script]]] own_load.tcl]
set platform $own_platform
own_read_libraries $corner clock_report$tag
set block [own_read_design $design_file]
set root_port [$block findBTerm clk_ic]
if {$root_port eq "NULL"} {
  puts "RESULT clock_report$tag FAIL no clk_ic port"
  exit 1
}

# CLOCK
# The pin is driven by the cell that the locked limits give every port, and
# that driver's delay into the root net stays in every arrival.
create_clock -name clk_ic -period 1176 [get_ports clk_ic]
set_propagated_clock [get_clocks clk_ic]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk_ic]
if {[$block findBTerm scan_en] ne "NULL"} {
  set_case_analysis 0 [get_ports scan_en]
}

# PARASITICS
set placed 0
foreach instance [$block getInsts] {
  if {[$instance isPlaced]} {
    set placed 1
    break
  }
}
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "read from $spef_file"
} elseif {$placed} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement with the platform's set_wire_rc (no SPEF given)"
} else {
  set parasitics "none, the netlist has no placement (cell delays only)"
}

# TRACE THE TREE FROM THE PIN
# Regional gates are those with no gate above them. Anything on the tree other
# than buffers, inverters, gates and sinks stops the check, because its sinks
# could not be told apart from data.
set flop_pins {}
set sram_pins {}
set gate_pins {}
set leaf_gate_pins {}
set problems {}
set visited [dict create]
set region_of [dict create]
set queue [list [list [$root_port getNet] 0 ungated]]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net depth region
  if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set instance [$iterm getInst]
    set master [[$instance getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set pin_name "[$instance getName]/$pin"
    if {[[$instance getMaster] isBlock]} {
      if {$pin eq "clk"} {
        lappend sram_pins $pin_name
        dict set region_of $pin_name $region
      } else {
        lappend problems "clock on macro pin $pin_name"
      }
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach output [$instance getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [list [$output getNet] $depth $region]
        }
      }
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      if {$depth == 0} {
        lappend gate_pins $pin_name
        set region [$instance getName]
      } else {
        lappend leaf_gate_pins $pin_name
      }
      lappend queue [list [[$instance findITerm GCLK] getNet] [expr {$depth + 1}] $region]
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master] && $pin eq "CLK"} {
      lappend flop_pins $pin_name
      dict set region_of $pin_name $region
    } else {
      lappend problems "clock reaches $pin_name ($master)"
    }
  }
}

# ARRIVALS
# Skew and gate spread set the latest late arrival against the earliest early
# one, as report_clock_latency does. The two differ by the pin capacitance
# ranges in the kit's Liberty even without derates. Flops that capture on the
# falling edge are read at their falling arrival.
sta::find_timing
set unknown_arrival {}
proc arrival {pin_name bound} {
  set pin [get_pins $pin_name]
  set edge rise
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(DFFL|SDFL)} $master]} {
    set edge fall
  }
  return [get_property $pin arrival_${bound}_${edge}]
}

set root_loads {}
foreach iterm [[$root_port getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads [arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" max]
  }
}

set arrivals [dict create]
foreach {group pins} [list flops $flop_pins sram $sram_pins gates $gate_pins leaf_gates $leaf_gate_pins] {
  set late {}
  set early {}
  foreach pin_name $pins {
    set max [arrival $pin_name max]
    set min [arrival $pin_name min]
    if {![string is double -strict $max] || ![string is double -strict $min] || abs($max) > 1e6} {
      lappend unknown_arrival $pin_name
      continue
    }
    lappend late [list $pin_name $max]
    lappend early [list $pin_name $min]
  }
  dict set arrivals $group late [lsort -real -index 1 $late]
  dict set arrivals $group early [lsort -real -index 1 $early]
}

# REPORT
puts "design:      $design_file"
puts "corner:      [dict get $corners $corner] (fakeram_256x128 from its typical-only view)"
puts "parasitics:  $parasitics"
if {[llength $root_loads] > 0} {
  puts [format "clock pin:   clk_ic driven by BUFx2_ASAP7_75t_R, root net loads from %.1f ps" [tcl::mathfunc::min {*}$root_loads]]
}
puts ""
puts [format "%-22s %6s %10s %10s" sinks count "min (ps)" "max (ps)"]
foreach {group label} {flops "flop CLK pins" sram "SRAM clk pins" gates "regional gate CLK" leaf_gates "leaf gate CLK"} {
  set late [dict get $arrivals $group late]
  set early [dict get $arrivals $group early]
  if {[llength $late] == 0} {
    puts [format "%-22s %6d %10s %10s" $label 0 - -]
    continue
  }
  puts [format "%-22s %6d %10.1f %10.1f" $label [llength $late] [lindex $early 0 1] [lindex $late end 1]]
}
foreach pin_name [dict get $arrivals gates late] {
  puts [format "  gate %-40s %8.1f ps" {*}$pin_name]
}

# REGIONS
# A region is everything below one regional gate, or the ungated branch.
set region_arrivals [dict create]
foreach group {flops sram} {
  foreach item [dict get $arrivals $group late] {
    lassign $item pin_name arrival
    dict lappend region_arrivals [list [dict get $region_of $pin_name] $group] $arrival
  }
}
puts ""
puts [format "%-30s %6s %10s %10s %10s" "region" count "min (ps)" "mean (ps)" "max (ps)"]
set region_rows {}
foreach key [lsort [dict keys $region_arrivals]] {
  set values [dict get $region_arrivals $key]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set region_row [list {*}$key [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  lappend region_rows $region_row
  puts [format "%-30s %6d %10.1f %10.1f %10.1f" [join $key " "] {*}[lrange $region_row 2 end]]
}
foreach item [lrange $problems 0 9] {
  puts "not a clock sink: $item"
}
foreach pin_name [lrange $unknown_arrival 0 9] {
  puts "no arrival: $pin_name"
}
puts ""

# MISSING SECTIONS
if {[llength $problems] > 0 || [llength $unknown_arrival] > 0} {
  puts "RESULT clock_report$tag FAIL [llength $problems] unknown cells on the clk_ic tree, [llength $unknown_arrival] sinks without an arrival"
  exit 1
}
if {[llength $flop_pins] == 0} {
  puts "RESULT clock_report$tag FAIL no flop on clk_ic"
  exit 1
}
if {[llength $sram_pins] == 0} {
  puts "RESULT clock_report$tag FAIL no SRAM clock pin on clk_ic"
  exit 1
}

set late_all [lsort -real -index 1 [concat [dict get $arrivals flops late] [dict get $arrivals sram late]]]
set early_all [lsort -real -index 1 [concat [dict get $arrivals flops early] [dict get $arrivals sram early]]]
set insertion [lindex $late_all end 1]
set skew_all [expr {$insertion - [lindex $early_all 0 1]}]
set skew_flops [expr {[lindex [dict get $arrivals flops late] end 1] - [lindex [dict get $arrivals flops early] 0 1]}]
puts [format "latest sink:   %s %.1f ps" {*}[lindex $late_all end]]
puts [format "earliest sink: %s %.1f ps" {*}[lindex $early_all 0]]

# Without wires a figure within its limit proves nothing, while a miss stands.
set verdicts {}
set failed 0
set judged [expr {$spef_file ne "" || $placed}]
proc verdict {name value limit text} {
  upvar judged judged failed failed tag tag
  if {$value > $limit} {
    set result FAIL
    set failed 1
  } elseif {!$judged} {
    set result FAIL
    set failed 1
    append text ", not judged without wires"
  } else {
    set result PASS
  }
  return "RESULT $name$tag $result $text"
}

lappend verdicts [verdict clock_insertion $insertion $insertion_limit \
  [format "%.1f ps over flops and SRAM pins (limit %.0f)" $insertion $insertion_limit]]
lappend verdicts [verdict clock_skew $skew_all $skew_limit \
  [format "%.1f ps over flops and SRAM pins, held (flops only %.1f ps, limit %.0f)" $skew_all $skew_flops $skew_limit]]

set gate_late [dict get $arrivals gates late]
set gate_early [dict get $arrivals gates early]
set gate_spread ""
if {[llength $gate_late] == 0} {
  lappend verdicts "RESULT gate_arrival$tag FAIL no regional gate on clk_ic"
  set failed 1
} else {
  set gate_spread [expr {[lindex $gate_late end 1] - [lindex $gate_early 0 1]}]
  lappend verdicts [verdict gate_arrival $gate_spread $gate_limit \
    [format "%.1f ps across %d regional gate clock pins (limit %.0f)" $gate_spread [llength $gate_late] $gate_limit]]
}

# REGIONAL MEANS
# The flops below each regional gate, and the ungated flops, form a region.
set region_means {}
foreach region_row $region_rows {
  lassign $region_row region group count minimum mean maximum
  if {$group eq "flops"} {
    lappend region_means [list $region $mean]
  }
}
set region_means [lsort -real -index 1 $region_means]
if {[llength $region_means] < 2} {
  lappend verdicts "RESULT region_means$tag FAIL fewer than two clock regions"
  set failed 1
} else {
  set region_spread [expr {[lindex $region_means end 1] - [lindex $region_means 0 1]}]
  set region_text [format "%.1f ps across the mean flop arrivals of %d regions, %s earliest and %s latest" \
    $region_spread [llength $region_means] [lindex $region_means 0 0] [lindex $region_means end 0]]

  # The regions are balanced for the slow corner, where the limit applies.
  if {$corner eq "SS"} {
    lappend verdicts [verdict region_means $region_spread $region_limit \
      "$region_text (limit [format %.0f $region_limit])"]
  } else {
    puts "region means: $region_text (the limit applies at SS)"
  }
}

# TABLE
# The trunk report is written from this file, one corner per file.
proc row {channel args} {
  puts $channel [string map {\\ {}} [join $args \t]]
}

if {$table_file ne ""} {
  set table [open $table_file w]
  row $table corner $corner [dict get $corners $corner]
  row $table design [file normalize $design_file]
  row $table parasitics $parasitics
  foreach item $gate_late {
    lassign $item pin_name late
    set early [lindex [lsearch -inline -index 0 -exact $gate_early $pin_name] 1]
    row $table gate $pin_name [format %.1f $late] [format %.1f $early]
  }
  foreach region_row $region_rows {
    lassign $region_row region group count minimum mean maximum
    row $table region $region $group $count [format %.1f $minimum] [format %.1f $mean] [format %.1f $maximum]
  }
  foreach item [dict get $arrivals sram late] {
    lassign $item pin_name late
    row $table sram $pin_name [dict get $region_of $pin_name] [format %.1f $late]
  }
  row $table sink latest [lindex $late_all end 0] [format %.1f [lindex $late_all end 1]]
  row $table sink earliest [lindex $early_all 0 0] [format %.1f [lindex $early_all 0 1]]
  row $table figure insertion [format %.1f $insertion] $insertion_limit
  row $table figure skew [format %.1f $skew_all] $skew_limit
  row $table figure skew_flops [format %.1f $skew_flops] $skew_limit
  if {$gate_spread ne ""} {
    row $table figure gate_spread [format %.1f $gate_spread] $gate_limit
  }
  if {[info exists region_spread]} {
    row $table figure region_means [format %.1f $region_spread] $region_limit
  }
  close $table
}

puts [join $verdicts "\n"]
exit $failed
