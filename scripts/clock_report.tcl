#!/bin/sh
# openroad takes no script arguments, so the shell passes them in OWN_ARGS. \
exec env OWN_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

set insertion_limit 350.0
set skew_limit 80.0
set gate_limit 30.0

set arguments [split [string trim $::env(OWN_ARGS)] "\n"]
if {[llength $arguments] < 1 || [llength $arguments] > 2} {
  puts "usage: scripts/clock_report.tcl DATABASE.odb|NETLIST.v \[PARASITICS.spef\]"
  puts "RESULT clock_report FAIL no input"
  exit 2
}
lassign $arguments design_file spef_file
foreach file [concat $design_file $spef_file] {
  if {![file readable $file]} {
    puts "RESULT clock_report FAIL cannot read $file"
    exit 2
  }
}

# SLOW CORNER LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavor {R L SL} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}VT_SS_*] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# DESIGN
# A netlist is linked against the kit's LEF. Its top is the last module in the
# file, as in the flow's netlists.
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
set root_port [$block findBTerm clk_ic]
if {$root_port eq "NULL"} {
  puts "RESULT clock_report FAIL no clk_ic port"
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
puts "corner:      SS 0.63 V 100 C (fakeram_256x128 from its typical-only view)"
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
    dict lappend region_arrivals "[dict get $region_of $pin_name] $group" $arrival
  }
}
puts ""
puts [format "%-30s %6s %10s %10s %10s" "region" count "min (ps)" "mean (ps)" "max (ps)"]
foreach key [lsort [dict keys $region_arrivals]] {
  set values [dict get $region_arrivals $key]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-30s %6d %10.1f %10.1f %10.1f" $key [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
foreach item [lrange $problems 0 9] {
  puts "not a clock sink: $item"
}
foreach pin_name [lrange $unknown_arrival 0 9] {
  puts "no arrival: $pin_name"
}
puts ""

if {[llength $problems] > 0 || [llength $unknown_arrival] > 0} {
  puts "RESULT clock_report FAIL [llength $problems] unknown cells on the clk_ic tree, [llength $unknown_arrival] sinks without an arrival"
  exit 1
}
if {[llength $flop_pins] == 0} {
  puts "RESULT clock_report FAIL no flop on clk_ic"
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
  upvar judged judged failed failed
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
  return "RESULT $name $result $text"
}

lappend verdicts [verdict clock_insertion $insertion $insertion_limit \
  [format "%.1f ps over flops and SRAM pins (limit %.0f)" $insertion $insertion_limit]]
lappend verdicts [verdict clock_skew $skew_all $skew_limit \
  [format "%.1f ps over flops and SRAM pins, held (flops only %.1f ps, limit %.0f)" $skew_all $skew_flops $skew_limit]]

set gate_late [dict get $arrivals gates late]
set gate_early [dict get $arrivals gates early]
if {[llength $gate_late] == 0} {
  lappend verdicts "RESULT gate_arrival FAIL no regional gate on clk_ic"
  set failed 1
} else {
  set gate_spread [expr {[lindex $gate_late end 1] - [lindex $gate_early 0 1]}]
  lappend verdicts [verdict gate_arrival $gate_spread $gate_limit \
    [format "%.1f ps across %d regional gate clock pins (limit %.0f)" $gate_spread [llength $gate_late] $gate_limit]]
}
puts [join $verdicts "\n"]
exit $failed
