set block [ord::get_db_block]

# Follow a clock net back through buffers to the clock gate or port that
# drives it.
proc scan_clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc scan_pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_chain_length {flops start end} {
  lassign $start x0 y0
  set length 0
  foreach flop $flops {
    lassign $flop - x y
    incr length [expr {abs($x - $x0) + abs($y - $y0)}]
    set x0 $x
    set y0 $y
  }
  lassign $end x y
  return [expr {$length + abs($x - $x0) + abs($y - $y0)}]
}

# Serpentine over horizontal bands. An even band count starts and ends the
# chain on the west side, where the scan pins are. The band farthest from
# the pins comes first, so that the long wire between the pins and the
# region is the scan input and not a functional output. Even band counts up to twice
# the square root of the flop count are tried, and the shortest is kept.
proc scan_serpentine {flops start end} {
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set y_low [lindex $ys 0]
  set height [expr {[lindex $ys end] - $y_low + 1}]
  set from_top [expr {[lindex $start 1] < $y_low + $height / 2}]
  set max_bands [expr {max(2, 2 * int(sqrt([llength $flops])))}]

  set best_order {}
  set best_length -1
  for {set bands 2} {$bands <= $max_bands} {incr bands 2} {
    set rows [lrepeat $bands {}]
    foreach flop $flops {
      set band [expr {($bands * ([lindex $flop 2] - $y_low)) / $height}]
      if {$from_top} {
        set band [expr {$bands - 1 - $band}]
      }
      lset rows $band end+1 $flop
    }
    set order {}
    set direction -increasing
    foreach row $rows {
      lappend order {*}[lsort -integer -index 1 $direction $row]
      set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
    }
    set length [scan_chain_length $order $start $end]
    if {$best_length < 0 || $length < $best_length} {
      set best_order $order
      set best_length $length
    }
  }
  return $best_order
}

# CLOCK CLASSES
# Every chain stays under one clock gate or one ungated root, so none needs
# a lockup latch.
set chains_of_root [dict create \
  u_icg_bank0.u_icg {0} \
  u_icg_bank1.u_icg {1} \
  u_icg_bank2.u_icg {2} \
  u_icg_bank3.u_icg {3} \
  u_icg_north.u_icg {4 5 6} \
  clk_ic            {7} \
  hclk              {8} \
  clk_aon           {9}]

set root_of_net [dict create]
set members [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 920 "Scan flop [$inst getName] has no clock."
  }
  set net_name [$clock_net getName]
  if {![dict exists $root_of_net $net_name]} {
    dict set root_of_net $net_name [scan_clock_root $clock_net]
  }
  set root [dict get $root_of_net $net_name]
  if {![dict exists $chains_of_root $root]} {
    utl::error FLW 921 "Scan flop [$inst getName] is clocked from '$root', which has no scan chain."
  }
  set box [$inst getBBox]
  dict lappend members $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHAIN MEMBERS
# A root with several chains is split by x into equal counts, west first.
set chain_flops [dict create]
dict for {root chains} $chains_of_root {
  if {![dict exists $members $root]} {
    utl::error FLW 922 "No scan flop is clocked from $root."
  }
  set flops [lsort -integer -index 1 [dict get $members $root]]
  set count [llength $flops]
  set parts [llength $chains]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {($part * $count) / $parts}]
    set last [expr {(($part + 1) * $count) / $parts - 1}]
    dict set chain_flops [lindex $chains $part] [lrange $flops $first $last]
  }
}

# ORDER AND STITCH
# A chain must not end on a synchronizer's first stage or another flop that
# captures an asynchronous crossing, because scan_out would carry its
# unsettled value to a port and the crossings check rejects that. Nor may it
# end on a flop that already drives a port. The nearest earlier flop that
# may end the chain is moved to the end instead.
set crossing_patterns {*meta_q* u_status.inj_mask* u_status.log_* u_status.snap_data* u_regs.hrdata*}

set summary {}
for {set chain 0} {$chain < 10} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    utl::error FLW 923 "Port scan_in\[$chain\] or scan_out\[$chain\] is missing."
  }
  set start [scan_pin_center $input]
  set end [scan_pin_center $output]
  set order [scan_serpentine [dict get $chain_flops $chain] $start $end]

  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index 0]
    set name [$inst getName]
    set qn_net [[$inst findITerm QN] getNet]
    set crossing 0
    foreach pattern $crossing_patterns {
      if {[string match $pattern $name]} {
        set crossing 1
      }
    }
    if {!$crossing && ($qn_net eq "NULL" || [llength [$qn_net getBTerms]] == 0)} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 924 "Scan chain $chain has no flop that may end it."
  }
  if {$index != $last} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }

  set previous [$input getNet]
  set position 0
  foreach flop $order {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set flop_output [$inst findITerm QN]
    set previous [$flop_output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_link$position"]
      $flop_output connect $previous
    }
    incr position
  }

  # The port moves onto the last flop's output, and its tie cell goes.
  set tie_net [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tie_net ne "NULL"} {
    set tie_pins [$tie_net getITerms]
    if {[llength $tie_pins] == 1} {
      set tie_cell [[lindex $tie_pins 0] getInst]
      if {[string match TIELO* [[$tie_cell getMaster] getName]]} {
        odb::dbInst_destroy $tie_cell
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }

  set length [expr {[scan_chain_length $order $start $end] / double([$block getDbUnitsPerMicron])}]
  lappend summary [format "Scan chain %d: %4d flops, %7.1f um, first %s, last %s" $chain [llength $order] $length \
    [[lindex $order 0 0] getName] [[lindex $order end 0] getName]]
}

# PORT BUFFERS
# The flow buffered the ports before the chains existed, so the scan ports
# get theirs here.
source [file join [file dirname [info script]] port_buffers.tcl]
lappend summary "Scan ports: [llength [buffer_ports $block BUFx2_ASAP7_75t_R port_buffer_]] buffers added"

# SUMMARY
foreach line $summary {
  utl::report $line
}
