#!/bin/sh
# openroad takes no script arguments, so the shell passes them in OWN_ARGS. \
exec env OWN_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

set usage "usage: scripts/worst_paths.tcl --corner SS|TT|FF --mode func|shift \[--setup\] \[--constraints DIR\] \[--table FILE\]\
 (DATABASE.odb PARASITICS.spef | --estimate placement|global_route \[--ideal\] DATABASE.odb)"
set corner ""
set mode ""
set setup 0
set table_file ""
set estimate ""
set ideal 0
set class_minimums {}
set constraints [file join [file dirname [file dirname [file normalize [info script]]]] constraints]
set arguments {}
set words [split [string trim $::env(OWN_ARGS)] "\n"]
for {set index 0} {$index < [llength $words]} {incr index} {
  set word [lindex $words $index]
  switch -- $word {
    --corner { set corner [lindex $words [incr index]] }
    --mode   { set mode [lindex $words [incr index]] }
    --setup  { set setup 1 }
    --table  { set table_file [lindex $words [incr index]] }
    --constraints { set constraints [lindex $words [incr index]] }
    --estimate { set estimate [lindex $words [incr index]] }
    --ideal    { set ideal 1 }
    --class-min { lappend class_minimums {*}[split [lindex $words [incr index]] =] }
    default  { lappend arguments $word }
  }
}
if {$corner ni {SS TT FF} || $mode ni {func shift} || $estimate ni {"" placement global_route}
    || [llength $arguments] != ($estimate eq "" ? 2 : 1) || ($ideal && $estimate eq "")} {
  puts $usage
  puts "RESULT worst_paths FAIL bad arguments"
  exit 2
}
set tag /$mode/$corner
if {$table_file ne ""} {
  file delete $table_file
}
lassign $arguments database spef_file
set sdc_file [file join $constraints $mode.sdc]
foreach file [list $database {*}[expr {$estimate eq "" ? [list $spef_file] : {}}] $sdc_file] {
  if {![file readable $file]} {
    puts "RESULT worst_paths$tag FAIL cannot read $file"
    exit 2
  }
}

# LIBRARIES
source [file join [file dirname [file normalize [info script]]] own_load.tcl]
own_read_libraries $corner worst_paths$tag

# DESIGN AND CONSTRAINTS
# The mode's own constraints, with propagated clocks and their derates,
# under OCV with recovery, removal and clock gate checks on.
read_db $database

# PARASITICS
# Before detailed routing the flow's own estimates stand in, with the clock
# wire model of the tree stage. The global-route estimate reads the guides
# that the stage saved in its database.
switch -- $estimate {
  "" {
    read_spef $spef_file
  }
  placement {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set spef_file "estimate, placement"
  }
  global_route {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    if {[catch {estimate_parasitics -global_routing} message]} {
      puts "RESULT worst_paths$tag FAIL no global-route estimate: $message"
      exit 2
    }
    set spef_file "estimate, global route"
  }
}

# The port budgets follow the clock arrivals, so the constraints are read
# after the parasitics.
set ::clock_tree_built [expr {!$ideal}]
source $sdc_file

set_operating_conditions -analysis_type on_chip_variation
suppress_message STA 1010
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PATH SUMMARY
# A path is cut into its launch (clock arrival plus clock to output, or the
# input arrival), its cells and its wires, and the capture clock and check.
# Clock arrivals are read at the register clock pins, early for the capture
# of a setup path and late for hold. Reading a pin arrival can free the path
# ends of the last search, so everything is taken from the path end first.
proc pin_name {pin} {
  string map {\\ {}} [get_full_name $pin]
}

proc short {master} {
  regsub {_ASAP7_75t_\w+$} $master {}
}

proc clock_arrival {pin bound} {
  set instance [$pin instance]
  set clock_pin [$instance find_pin CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$instance find_pin clk]
  }
  if {$clock_pin eq "NULL"} {
    return ""
  }
  return [get_property $clock_pin arrival_${bound}_rise]
}

proc describe {name end side} {
  set slack [get_property $end slack]
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set check [format "%s %.0f" [$end check_role] [expr {[$end margin] * 1e12}]]
  set steps {}
  foreach point [get_property $end points] {
    lappend steps [list [get_property $point pin] [get_property $point arrival]]
  }

  set first [lindex $steps 0 1]
  if {[$start is_top_level_port]} {
    set launch [format "%.0f (input)" $first]
  } else {
    set clock [clock_arrival $start $side]
    set launch [format "%.0f + %.0f (%s)" $clock [expr {$first - $clock}] [short [get_property [$start instance] ref_name]]]
  }

  set cells {}
  set cell_total 0.0
  set wire 0.0
  foreach step [lrange $steps 1 end] previous [lrange $steps 0 end-1] {
    lassign $step pin arrival
    lassign $previous previous_pin previous_arrival
    set delay [expr {$arrival - $previous_arrival}]
    if {![$pin is_top_level_port] && ![$previous_pin is_top_level_port] &&
        [$pin instance] eq [$previous_pin instance]} {
      lappend cells [list [short [get_property [$pin instance] ref_name]] $delay]
      set cell_total [expr {$cell_total + $delay}]
    } else {
      set wire [expr {$wire + $delay}]
    }
  }
  set largest [lmap item [lrange [lsort -real -decreasing -index 1 $cells] 0 2] {format {%s %.0f} {*}$item}]

  set capture none
  if {![$finish is_top_level_port]} {
    set arrival [clock_arrival $finish [expr {$side eq "max" ? "min" : "max"}]]
    if {$arrival ne ""} {
      set capture [format %.0f $arrival]
    }
  }

  return [list $name [format %.1f $slack] [pin_name $start] [pin_name $finish] $launch \
    [format "%d %s, %.0f" [llength $cells] [expr {[llength $cells] == 1 ? "cell" : "cells"}] $cell_total] [format %.0f $wire] [join $largest ", "] $capture $check]
}

set rows {}
proc record {kind row} {
  upvar rows rows
  lappend rows [list $kind {*}$row]
  lassign $row name slack start finish launch logic wire largest capture check
  puts [format "%-28s %8.1f ps  %s -> %s" $name $slack $start $finish]
  puts "    launch $launch, logic $logic, wires $wire, largest $largest"
  puts "    capture clock $capture, $check"
}

# Worst path of a class, as a described row, from several selections, each
# a list of options for find_timing_paths. A search frees the path ends of
# the last one, so each is described before the next search. A selection
# whose objects match nothing makes the class missing, since an empty -from
# or -to would select every path.
proc worst {name side selections {keep {}}} {
  set best ""
  foreach selection $selections {
    foreach {option objects} $selection {
      if {[llength $objects] == 0} {
        return ""
      }
    }
    set found ""
    foreach end [sta::find_timing_paths -path_delay $side {*}$selection \
                   -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
      if {$keep ne "" && ![{*}$keep $end]} {
        continue
      }
      if {$found eq "" || [get_property $end slack] < [get_property $found slack]} {
        set found $end
      }
    }
    if {$found ne ""} {
      set row [describe $name $found $side]
      if {$best eq "" || [lindex $row 1] < [lindex $best 1]} {
        set best $row
      }
    }
  }
  return $best
}

# Failing setup endpoints of a class and their total negative slack, each
# endpoint counted once over the class's selections.
proc failing {side selections {keep {}}} {
  array set seen {}
  foreach selection $selections {
    foreach {option objects} $selection {
      if {[llength $objects] == 0} {
        return [list 0 0.0]
      }
    }
    foreach end [sta::find_timing_paths -path_delay $side {*}$selection \
                   -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
      if {$keep ne "" && ![{*}$keep $end]} {
        continue
      }
      set pin [pin_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![info exists seen($pin)] || $slack < $seen($pin)} {
        set seen($pin) $slack
      }
    }
  }
  set total 0.0
  foreach pin [array names seen] {
    set total [expr {$total + $seen($pin)}]
  }
  return [list [array size seen] $total]
}

proc is_path_delay {end} {
  $end is_path_delay
}

proc find_ports {direction patterns} {
  get_ports -quiet -filter "direction == $direction" $patterns
}

proc find_cells {patterns} {
  get_cells -quiet $patterns
}

set missing {}
set failing_rows {}

# SETUP BY CLASS
if {$setup} {
  set classes [list \
    "SRAM read into C1" [list [list -from [find_cells u_bank*.u_sram*.u_macro] -to [find_cells u_bank*.c1_data_q*]]] \
    "C2 compare" [list [list -to [find_cells u_bank*.result_*]]] \
    "C2 ECC and merge" [list [list -to [find_cells {u_bank*.write_data_q* u_bank*.write_valid_q* u_bank*.ecc_* u_bank*.scrub_drop*}]]] \
    "replay CAM and allocation" [list \
      [list -to [find_cells u_replay.match_q*]] \
      [list -from [find_cells {u_replay.match_q* u_replay.written_q* u_replay.same_line_q* u_replay.r_clean_q* u_replay.r_cluster_q*}]]] \
    "regional gate enables" [list [list -to [get_pins -quiet u_icg_*.u_icg/ENA]]] \
    "bank feedback to S1" [list [list -from [find_cells u_bank*.*] \
      -to [find_cells {u_sched.* u_upd_ingress.* u_snp_ingress.* u_replay.*}]]] \
  ]

  set port_groups {
    "SNP in"  {snp_in_*}
    "RSP out" {rsp_out_*}
    "update"  {upd_*}
    "SNP out" {snp_out_*}
    "RSP in"  {rsp_in_*}
    "AHB"     {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp}
  }
  dict for {group patterns} $port_groups {
    lappend classes "ports, $group" [list [list -from [find_ports input $patterns]] [list -to [find_ports output $patterns]]]
  }

  puts "\nWORST SETUP PATH BY CLASS ($corner, $mode)"
  foreach {name selections} $classes {
    set row [worst $name max $selections]
    if {$row eq ""} {
      lappend missing $name
      puts [format "%-28s no path" $name]
      continue
    }
    record setup $row
    lappend failing_rows [list $name {*}[failing max $selections]]
  }

  # Bounded crossings are the set_max_delay paths from one clock to another.
  set crossings {}
  foreach from_clock [all_clocks] {
    foreach to_clock [all_clocks] {
      if {$from_clock ne $to_clock} {
        lappend crossings [list -from $from_clock -to $to_clock]
      }
    }
  }
  set row [worst "bounded crossings" max $crossings is_path_delay]
  if {$row eq ""} {
    lappend missing "bounded crossings"
    puts [format "%-28s no path" "bounded crossings"]
  } else {
    record setup $row
    lappend failing_rows [list "bounded crossings" {*}[failing max $crossings is_path_delay]]
  }

  # Failing endpoints and total negative slack, by class and for the whole
  # design. The classes may share endpoints and need not cover them all.
  lappend failing_rows [list "all endpoints" [sta::endpoint_violation_count max] \
    [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  puts "\nFAILING SETUP ENDPOINTS ($corner, $mode)"
  foreach item $failing_rows {
    lassign $item name count total
    puts [format "%-28s %6d endpoints, total %10.1f ps" $name $count $total]
  }
}

# WORST HOLD PATH
puts "\nWORST HOLD PATH ($corner, $mode)"
set row [worst "hold, $mode, $corner" min {{}}]
if {$row eq ""} {
  lappend missing "hold"
  puts "hold, $mode, $corner: no path"
} else {
  record hold $row
}

# TABLE
if {$table_file ne ""} {
  set table [open $table_file w]
  puts $table [join [list session $corner $mode [file normalize $database] [expr {$estimate eq "" ? [file normalize $spef_file] : $spef_file}] [file normalize $sdc_file]] \t]
  foreach row $rows {
    puts $table [join $row \t]
  }
  foreach item $failing_rows {
    lassign $item name count total
    puts $table [join [list failing $name $count [format %.1f $total]] \t]
  }
  foreach name $missing {
    puts $table [join [list missing $name] \t]
  }
  close $table
}

if {[llength $missing] > 0} {
  puts "RESULT worst_paths$tag FAIL no path for [join $missing {, }]"
  exit 1
}

# CLASS MARGINS
# A class named with --class-min must keep at least that setup slack.
set short_classes 0
foreach {name minimum} $class_minimums {
  set found [lsearch -inline -exact -index 1 $rows $name]
  if {$found eq ""} {
    puts "RESULT class_margin$tag FAIL no setup path for $name"
    incr short_classes
    continue
  }
  set slack [lindex $found 2]
  set verdict [expr {$slack >= $minimum ? "PASS" : "FAIL"}]
  puts [format "RESULT class_margin$tag %s %s %+.1f ps (at least %+.1f)" $verdict $name $slack $minimum]
  if {$verdict eq "FAIL"} {
    incr short_classes
  }
}
if {$short_classes > 0} {
  exit 1
}
puts "RESULT worst_paths$tag PASS [llength $rows] [expr {[llength $rows] == 1 ? "path" : "paths"}] reported"
exit 0
