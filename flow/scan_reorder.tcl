set block [ord::get_db_block]

proc reorder_center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc reorder_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# Flop records are {instance x y leaf}.
proc reorder_length {start end flops} {
  set point $start
  set length 0
  foreach flop $flops {
    set next [lrange $flop 1 2]
    incr length [reorder_distance $point $next]
    set point $next
  }
  expr {$length + [reorder_distance $point $end]}
}

proc reorder_pass_through {inst} {
  regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

# Nets behind a net through buffers and inverters, the net included.
proc reorder_fanout_nets {net} {
  set reached {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[lsearch -exact $reached $net] >= 0} {
      continue
    }
    lappend reached $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [reorder_pass_through $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $reached
}

# Scan flops whose SI sits behind a net, and scan outputs on it.
proc reorder_scan_loads {net} {
  set loads {}
  foreach reached [reorder_fanout_nets $net] {
    foreach bterm [$reached getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend loads [$bterm getName]
      }
    }
    foreach iterm [$reached getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend loads [$iterm getInst]
      }
    }
  }
  return $loads
}

# CLOCK LEAVES
# Each root's scan flops are found by walking its tree down through the
# buffers, and grouped by the net on their clock pins.
set root_chains {
  u_icg_bank0.u_icg {0} u_icg_bank1.u_icg {1} u_icg_bank2.u_icg {2} u_icg_bank3.u_icg {3}
  u_icg_north.u_icg {4 5 6} clk_ic {7} hclk {8} clk_aon {9}
}

set leaf_of [dict create]
set root_leaves [dict create]
dict for {root chains} $root_chains {
  set gate [$block findInst $root]
  if {$gate ne "NULL"} {
    set root_net [[$gate findITerm GCLK] getNet]
  } else {
    set root_net [[$block findBTerm $root] getNet]
  }
  set leaves [dict create]
  foreach net [reorder_fanout_nets $root_net] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[$inst getMaster] getName]]} {
        dict set leaf_of $inst [$net getName]
        dict lappend leaves [$net getName] [list $inst {*}[reorder_center $inst] [$net getName]]
      }
    }
  }
  dict set root_leaves $root $leaves
}

# CURRENT CHAINS
set crossing_patterns {*meta_q* u_status.inj_mask* u_status.log_* u_status.snap_data* u_regs.hrdata*}

set pins [dict create]
set before [dict create]
set chained 0
for {set chain 0} {$chain < 10} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    utl::error FLW 930 "Port scan_in\[$chain\] or scan_out\[$chain\] is missing."
  }
  dict set pins $chain [list [reorder_center $input] [reorder_center $output]]
  set flops {}
  set net [$input getNet]
  while 1 {
    set loads [reorder_scan_loads $net]
    if {[llength $loads] != 1} {
      utl::error FLW 931 "Scan chain $chain: [llength $loads] scan loads after [llength $flops] flops."
    }
    set load [lindex $loads 0]
    if {[string match scan_out* $load]} {
      break
    }
    if {![dict exists $leaf_of $load]} {
      utl::error FLW 932 "Scan chain $chain: [$load getName] is under none of the chain roots."
    }
    lappend flops [list $load {*}[reorder_center $load] [dict get $leaf_of $load]]
    set net [[$load findITerm QN] getNet]
    if {$net eq "NULL" || [llength $flops] > [dict size $leaf_of]} {
      utl::error FLW 937 "Scan chain $chain is open or closes on itself after [$load getName]."
    }
  }
  if {$load ne "scan_out\[$chain\]"} {
    utl::error FLW 933 "Scan chain $chain ends on $load."
  }
  dict set before $chain $flops
  incr chained [llength $flops]
}
if {$chained != [dict size $leaf_of]} {
  utl::error FLW 934 "$chained flops on the chains, [dict size $leaf_of] scan flops under the chain roots."
}

# TOUR
# Leaves are visited as a serpentine over horizontal bands of their
# centroids, either over the whole region or in one strip of equal flop
# count per chain, west first. Even band counts start and end each strip on
# the west side, where the scan pins are. The band farthest from the pins
# comes first, so that the long wire is the scan input and not a functional
# output. Every band count up to twice the root of the leaf count is tried,
# with a nearest leaf tour beside them, and the shortest total wire is kept.
proc reorder_serpentine {leaves bands pin_y} {
  set ys [lmap leaf $leaves {lindex $leaf 2}]
  set low [tcl::mathfunc::min {*}$ys]
  set span [expr {[tcl::mathfunc::max {*}$ys] - $low + 1}]
  set rows [lrepeat $bands {}]
  foreach leaf $leaves {
    set band [expr {($bands * ([lindex $leaf 2] - $low)) / $span}]
    if {$pin_y < $low + $span / 2} {
      set band [expr {$bands - 1 - $band}]
    }
    lset rows $band end+1 $leaf
  }
  set tour {}
  set index 0
  foreach row $rows {
    set row [lsort -integer -index 1 $row]
    if {$index % 2} {
      set row [lreverse $row]
    }
    lappend tour {*}[lmap leaf $row {lindex $leaf 0}]
    incr index
  }
  return $tour
}

# Items carry x and y as their second and third fields.
proc reorder_path {items point} {
  set path {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [reorder_distance $point [lrange $item 1 2]]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set point [lrange [lindex $items $best] 1 2]
    lappend path [lindex $items $best]
    set items [lreplace $items $best $best]
  }
  return $path
}

# Within a leaf the flops follow a nearest neighbour path from the point
# where the chain enters it. With targets, one point per leaf towards which
# the path should leave it, the path is then shortened by reversing pieces
# of it while that gains wire.
proc reorder_expand {tour leaves start {targets {}}} {
  set point $start
  set flops {}
  foreach leaf $tour target $targets {
    set path [reorder_path [dict get $leaves $leaf] $point]
    if {$target ne ""} {
      set path [reorder_untangle $point $path $target]
    }
    lappend flops {*}$path
    set point [lrange [lindex $path end] 1 2]
  }
  return $flops
}

proc reorder_untangle {start path end} {
  set points [list $start {*}[lmap item $path {lrange $item 1 2}] $end]
  set last [llength $path]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set before [lindex $points $i-1]
        set after [lindex $points $j+1]
        set gain [expr {[reorder_distance $before [lindex $points $i]] + [reorder_distance [lindex $points $j] $after] \
          - [reorder_distance $before [lindex $points $j]] - [reorder_distance [lindex $points $i] $after]}]
        if {$gain > 0} {
          set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
          set path [lreplace $path $i-1 $j-1 {*}[lreverse [lrange $path $i-1 $j-1]]]
          set improved 1
        }
      }
    }
  }
  return $path
}

# A root with several chains splits its sequence into equal counts.
proc reorder_split {flops count} {
  set total [llength $flops]
  set parts {}
  for {set part 0} {$part < $count} {incr part} {
    lappend parts [lrange $flops [expr {($part * $total) / $count}] [expr {(($part + 1) * $total) / $count - 1}]]
  }
  return $parts
}

# Expands a leaf tour into the root's chains and returns their total wire
# and the chains. With centroids, each leaf is left towards the next one.
proc reorder_chains {tour leaves chains pins {centroids {}}} {
  set targets {}
  if {[dict size $centroids] > 0} {
    set targets [lmap leaf [lrange $tour 1 end] {dict get $centroids $leaf}]
    lappend targets [lindex [dict get $pins [lindex $chains end]] 1]
  }
  set start [lindex [dict get $pins [lindex $chains 0]] 0]
  set parts [reorder_split [reorder_expand $tour $leaves $start $targets] [llength $chains]]
  set length 0
  foreach flops $parts chain $chains {
    incr length [reorder_length {*}[dict get $pins $chain] $flops]
  }
  list $length $parts
}

# A chain must not end on a flop that captures an asynchronous crossing,
# because scan_out would carry its unsettled value to a port, nor on a flop
# whose QN already drives a port.
proc reorder_end_flops {flops patterns} {
  set allowed {}
  foreach flop $flops {
    set inst [lindex $flop 0]
    set net [[$inst findITerm QN] getNet]
    set reached [expr {$net eq "NULL" ? {} : [reorder_fanout_nets $net]}]
    set barred 0
    foreach pattern $patterns {
      set barred [expr {$barred || [string match $pattern [$inst getName]]}]
    }
    foreach bterm [concat {*}[lmap net $reached {$net getBTerms}]] {
      set barred [expr {$barred || ([$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]])}]
    }
    if {!$barred} {
      lappend allowed $flop
    }
  }
  return $allowed
}

set after [dict create]
dict for {root chains} $root_chains {
  set leaves [dict get $root_leaves $root]
  set start [lindex [dict get $pins [lindex $chains 0]] 0]
  set points {}
  dict for {leaf flops} $leaves {
    set x [expr {round([tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / double([llength $flops]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 2}]] / double([llength $flops]))}]
    lappend points [list $leaf $x $y [llength $flops]]
  }

  set strips {}
  if {[llength $chains] > 1} {
    set total [tcl::mathop::+ {*}[lmap point $points {lindex $point 3}]]
    set strips [lrepeat [llength $chains] {}]
    set count 0
    foreach point [lsort -integer -index 1 $points] {
      lset strips [expr {min([llength $chains] - 1, ($count * [llength $chains]) / $total)}] end+1 $point
      incr count [lindex $point 3]
    }
  }

  set tours [list [lmap point [reorder_path $points $start] {lindex $point 0}]]
  set max_bands [expr {max(2, 2 * int(sqrt([llength $points])))}]
  for {set bands 2} {$bands <= $max_bands} {incr bands 2} {
    lappend tours [reorder_serpentine $points $bands [lindex $start 1]]
    if {[llength $strips] > 0} {
      set tour {}
      foreach strip $strips {
        if {[llength $strip] > 0} {
          lappend tour {*}[reorder_serpentine $strip $bands [lindex $start 1]]
        }
      }
      lappend tours $tour
    }
  }

  set best [lindex [lsort -integer -index 0 [lmap tour $tours {list {*}[reorder_chains $tour $leaves $chains $pins] $tour}]] 0]
  set best_tour [lindex $best 2]

  # The shortest tour is untangled over the leaf centroids, and each leaf is
  # then left towards the next one, whichever of the two tours comes shorter.
  set centroids [dict create]
  foreach point $points {
    dict set centroids [lindex $point 0] [lrange $point 1 2]
  }
  set finish [lindex [dict get $pins [lindex $chains end]] 1]
  set untangled [reorder_untangle $start [lmap leaf $best_tour {list $leaf {*}[dict get $centroids $leaf]}] $finish]
  set results {}
  foreach tour [list $best_tour [lmap point $untangled {lindex $point 0}]] {
    lappend results [reorder_chains $tour $leaves $chains $pins $centroids]
  }
  set best_parts [lindex [lsort -integer -index 0 $results] 0 1]

  # CHAIN ENDS
  # The allowed flop of the chain's last leaf nearest to scan_out moves to
  # the end, so the leaf is still left once. Where the last leaf has no
  # allowed flop, the whole leaf that holds the allowed flop nearest to
  # scan_out moves to the end of the chain, which keeps every leaf in one
  # run.
  foreach flops $best_parts chain $chains {
    set end [lindex [dict get $pins $chain] 1]
    set last_leaf [lindex $flops end 3]
    set allowed [reorder_end_flops [lsearch -all -inline -exact -index 3 $flops $last_leaf] $crossing_patterns]
    if {[llength $allowed] == 0} {
      set candidates [reorder_end_flops $flops $crossing_patterns]
      if {[llength $candidates] == 0} {
        utl::error FLW 936 "Scan chain $chain has no flop that may end it."
      }
      set moved_leaf [lindex [reorder_path $candidates $end] 0 3]
      utl::warn FLW 935 "Scan chain $chain: no flop of its last leaf $last_leaf may end it, so leaf $moved_leaf moves to the end."
      set flops [concat [lsearch -all -inline -not -exact -index 3 $flops $moved_leaf] \
        [lsearch -all -inline -exact -index 3 $flops $moved_leaf]]
      set allowed [reorder_end_flops [lsearch -all -inline -exact -index 3 $flops $moved_leaf] $crossing_patterns]
    }
    set last [lindex [reorder_path $allowed $end] 0]
    set index [lsearch -exact $flops $last]
    dict set after $chain [concat [lreplace $flops $index $index] [list $last]]
  }
}

# STITCH
# Each SI moves to its predecessor's QN net. The port legs keep their
# buffers and repeaters, because the chain still starts and ends in the
# same region: the first flop takes the net that fed the old first SI, and
# the leg to scan_out moves onto the last flop's QN. The names of the nets
# that fed the old SI pins are kept for clean-up.
proc reorder_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc reorder_input_leg {bterm} {
  set net [$bterm getNet]
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![reorder_pass_through [lindex $loads 0]]} {
      return $net
    }
    set net [[[lindex $loads 0] findITerm Y] getNet]
  }
}

proc reorder_output_leg {bterm} {
  set pin $bterm
  set net [$bterm getNet]
  while 1 {
    set driver [reorder_driver $net]
    if {$driver eq "" || ![reorder_pass_through [$driver getInst]]} {
      return $pin
    }
    set pin [[$driver getInst] findITerm A]
    set net [$pin getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
      return $pin
    }
  }
}

set released {}
set links_created 0
dict for {chain flops} $after {
  set previous [reorder_input_leg [$block findBTerm "scan_in\[$chain\]"]]

  set position 0
  foreach flop $flops {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      lappend released [[$scan_input getNet] getName]
    }
    $scan_input disconnect
    $scan_input connect $previous
    set flop_output [$inst findITerm QN]
    set previous [$flop_output getNet]
    if {$previous eq "NULL"} {
      set name scan_chain${chain}_leaf_link$position
      while {[$block findNet $name] ne "NULL"} {
        append name _
      }
      set previous [odb::dbNet_create $block $name]
      $flop_output connect $previous
      incr links_created
    }
    incr position
  }

  set leg [reorder_output_leg [$block findBTerm "scan_out\[$chain\]"]]
  lappend released [[$leg getNet] getName]
  $leg disconnect
  $leg connect $previous
}

# CLEAN-UP
# A net left without loads goes. Its driver goes with it when it is a
# buffer or inverter that only served the old hop, and the walk goes on to
# that cell's input. A flop's QN net is only detached. Functional nets keep
# their loads, so they never qualify.
set removed_hold 0
set removed_other 0
set links_removed 0
foreach name [lsort -unique $released] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      }
    }
    if {$loaded} {
      break
    }
    set driver [reorder_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      $driver disconnect
      odb::dbNet_destroy $net
      incr links_removed
      break
    }
    if {![reorder_pass_through $inst] || [string match port_buffer_* [$inst getName]]} {
      break
    }
    set next [[$inst findITerm A] getNet]
    if {[string match hold* [$inst getName]]} {
      incr removed_hold
    } else {
      incr removed_other
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# SUMMARY
proc reorder_hops {flops} {
  set cross 0
  set leaves [list [lindex $flops 0 3]]
  foreach from [lrange $flops 0 end-1] to [lrange $flops 1 end] {
    if {[lindex $from 3] ne [lindex $to 3]} {
      incr cross
    }
    lappend leaves [lindex $to 3]
  }
  list [llength [lsort -unique $leaves]] $cross [expr {[llength $flops] - 1 - $cross}]
}

set dbu [$block getDbUnitsPerMicron]
set totals [dict create hops_before 0 hops_after 0 wire_before 0.0 wire_after 0.0]
for {set chain 0} {$chain < 10} {incr chain} {
  set figures {}
  foreach order [list [dict get $before $chain] [dict get $after $chain]] {
    set length [expr {[reorder_length {*}[dict get $pins $chain] $order] / double($dbu)}]
    lappend figures [list [llength $order] {*}[reorder_hops $order] $length]
  }
  lassign $figures old new
  utl::report [format "Scan reorder chain %d: %4d flops, leaves %3d -> %3d, cross-leaf hops %4d -> %3d, same-leaf hops %4d -> %4d, wire %7.1f -> %7.1f um" \
    $chain [lindex $new 0] [lindex $old 1] [lindex $new 1] [lindex $old 2] [lindex $new 2] [lindex $old 3] [lindex $new 3] [lindex $old 4] [lindex $new 4]]
  dict incr totals hops_before [lindex $old 2]
  dict incr totals hops_after [lindex $new 2]
  dict set totals wire_before [expr {[dict get $totals wire_before] + [lindex $old 4]}]
  dict set totals wire_after [expr {[dict get $totals wire_after] + [lindex $new 4]}]
}
utl::report [format "Scan reorder: cross-leaf hops %d -> %d, wire %.1f -> %.1f um" {*}[dict values $totals]]
utl::report "Scan reorder: [expr {$removed_hold + $removed_other}] buffers removed from old hops ($removed_hold hold, $removed_other other), $links_removed link nets removed, $links_created created"
