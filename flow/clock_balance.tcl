set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Walks a tree from its root net through buffers and inverters, and returns
# the nets passed and the flop clock pins reached.
proc tree_walk {root_net} {
  set nets {}
  set pins {}
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $nets $pins]
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

proc region_roots {} {
  set block [ord::get_db_block]
  set roots [dict create]
  foreach region {bank0 bank1 bank2 bank3 north} {
    set gate [$block findInst u_icg_$region.u_icg]
    dict set roots $region [[$gate findITerm GCLK] getNet]
  }
  foreach side {west east} {
    dict set roots ungated_$side [$block findNet clk_tap_ungated_${side}_out]
  }
  return $roots
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE BUFFERS
# The tree builder can leave a buffer far from both its driver and its
# loads: in one run the first buffer below the bank 0 gate stood 44 um east
# of the gate, in bank 1, and its loads 20 to 45 um back west, which made
# bank 0's flops 60 ps later than the other banks. Each tree buffer more than
# 10 um from the middle of its loads moves there, and detailed placement
# legalizes it afterwards.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output_net [[$inst findITerm Y] getNet]
  if {$output_net eq "NULL"} {
    continue
  }
  set points {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [lrange [$iterm getAvgXY] 1 2]
    }
  }
  if {[llength $points] == 0} {
    continue
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) > 10 * $dbu} {
    $inst setLocation [expr {$x - $x % 54}] [expr {$y - $y % 270}]
    incr moved
  }
}
estimate_parasitics -placement
utl::report "Clock balance: $moved tree buffers moved to the middle of their loads"

# LEAF DRIVERS
# A leaf buffer whose flop clock pins see more than the leaf slew target is
# swapped for the next larger SLVT buffer. The target sits below the 60 ps
# limit at the typical corner, because it is read at the slow corner from
# placement parasitics, which routed wires exceed.
set leaf_sizes {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set leaf_target $::env(CLOCK_LEAF_SLEW_PS)

proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

foreach round {0 1 2} {
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set index [lsearch -exact $leaf_sizes [[$inst getMaster] getName]]
    if {$index < 0 || $index == [llength $leaf_sizes] - 1 || [leaf_slew $net] <= $leaf_target} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $leaf_sizes [expr {$index + 1}]]]
    incr resized
  }
  estimate_parasitics -placement
  utl::report "Clock balance: leaf round $round, $resized drivers resized"
  if {$resized == 0} {
    break
  }
}

# A leaf that stays over the target at the largest size is split in two
# along the longer side of its sinks' box. The new half gets a driver of the
# same size beside the first, on the same input net, so that both halves
# keep the depth of the tree, and each driver moves to the middle of its
# sinks. Detailed placement legalizes them afterwards.
proc leaf_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  return $sinks
}

proc leaf_centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  set count [llength $sinks]
  return [list [expr {$x / $count - ($x / $count) % 54}] [expr {$y / $count - ($y / $count) % 270}]]
}

set split_count 0
foreach round {0 1 2} {
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [leaf_slew $net] <= $leaf_target} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $leaf_sizes [[[$driver getInst] getMaster] getName]] < 0} {
      continue
    }
    set sinks [leaf_sinks $net]
    if {[llength $sinks] < 2} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set first [lrange $sinks 0 [expr {$half - 1}]]
    set second [lrange $sinks $half end]

    set inst [$driver getInst]
    set name [$inst getName]_split$round
    set buffer [odb::dbInst_create $block [$inst getMaster] $name]
    set buffer_net [odb::dbNet_create $block ${name}_out]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $buffer_net
    foreach sink $second {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $buffer_net
    }
    lassign [leaf_centre $first] x y
    $inst setLocation $x $y
    lassign [leaf_centre $second] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr split
  }
  estimate_parasitics -placement
  incr split_count $split
  utl::report "Clock balance: split round $round, $split leaves split"
  if {$split == 0} {
    break
  }
}

set leaf_worst 0.0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set slew [leaf_slew $net]
  set leaf_worst [expr {max($leaf_worst, $slew)}]
  if {$slew > $leaf_target} {
    set driver [$net getFirstOutput]
    utl::report [format "Clock balance: %s at %.1f ps, driven by %s" [$net getName] $slew \
      [expr {$driver eq "NULL" ? "a port" : [[[$driver getInst] getMaster] getName]}]]
  }
}
utl::report [format "Clock balance: worst flop clock slew %.1f ps (target %s ps)" $leaf_worst $leaf_target]

# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of its own beside it, so that the pin's
# load stays off the bank's tree. The buffer hangs on the tree net whose
# arrival comes closest to the set lead ahead of the bank's flops, less the
# delay from that net to the pin. That delay is first guessed, then measured
# and the choice made again.
proc sram_source {nets target delay} {
  set best ""
  set best_cost 1e9
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set cost [expr {abs([get_property [get_pins $driver_pin] arrival_max_rise] + $delay - $target)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  return [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
}

set sram_lead $::env(CLOCK_SRAM_LEAD_PS)
set sram_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {[$clock_pin getNet] ne "NULL"} {
    continue
  }
  regexp {u_(bank[0-3])} [$inst getName] -> region
  lassign [tree_walk [dict get [region_roots] $region]] nets pins
  set target [expr {[mean_arrival $pins] - $sram_lead}]
  set source [sram_source $nets $target 40.0]

  # The buffer stands 2 um into the channel from the pin.
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  set buffer_name clk_sram_[string map {. _} [$inst getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)] $buffer_name]
  set buffer_net [odb::dbNet_create $block ${buffer_name}_out]
  $buffer_net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $buffer_net
  $clock_pin connect $buffer_net
  set x [expr {$pin_x + $side * 2 * $dbu}]
  $buffer setLocation [expr {$x - $x % 54}] [expr {$pin_y - $pin_y % 270}]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers [list $inst $buffer $nets $target]
}
estimate_parasitics -placement

foreach round {0 1} {
  foreach item $sram_buffers {
    lassign $item inst buffer nets target
    set input [$buffer findITerm A]
    set source [$input getNet]
    set delay [expr {[get_property [get_pins [$inst getName]/clk] arrival_max_rise] - [net_arrival $source]}]
    set better [sram_source $nets $target $delay]
    if {$better ne $source} {
      $input disconnect
      $input connect $better
    }
    utl::report [format "Clock balance: %s clk behind %s on %s (target %.1f ps, %.1f ps from net to pin)" \
      [$inst getName] [$buffer getName] [$better getName] $target $delay]
  }
  estimate_parasitics -placement
}

# REGION BALANCE
# A region whose flops arrive early gets a buffer below its gate or tap,
# which leaves the gate clock pins where the trunk put them.
# The target is the latest region before any padding, so that a region that
# overshoots does not raise the others. Placement estimates miss the routed
# arrivals by an amount that differs by region, so each region's estimate
# takes the offset measured between this step and the routed database of an
# earlier run before it is compared.
set balance_step $::env(CLOCK_REGION_BALANCE_PS)
set offsets [dict create]
foreach {region offset} $::env(CLOCK_REGION_OFFSETS_PS) {
  dict set offsets $region $offset
}
dict for {region root} [region_roots] {
  if {![dict exists $offsets $region]} {
    utl::error FLW 950 "CLOCK_REGION_OFFSETS_PS has no offset for region $region."
  }
}

proc region_means {offsets} {
  set means [dict create]
  dict for {region root} [region_roots] {
    lassign [tree_walk $root] nets pins
    dict set means $region [expr {[mean_arrival $pins] + [dict get $offsets $region]}]
  }
  return $means
}

set pads [dict create]
for {set round 0} {$round < 8} {incr round} {
  set means [region_means $offsets]
  if {$round == 0} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
  }
  utl::report "Clock balance: round $round, corrected mean flop arrivals [dict map {region mean} $means {format %.1f $mean}]"
  set padded 0
  dict for {region root} [region_roots] {
    if {$latest - [dict get $means $region] > $balance_step} {
      set driver [$root getFirstOutput]
      lassign [$driver getAvgXY] found x y
      insert_buffer -buffer_cell $::env(CLOCK_TAP_CELL) -net [$root getName] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clk_delay_${region}_$round
      incr padded

      # The tool appends a number to the name that it is given.
      set found [get_cells -quiet clk_delay_${region}_${round}*]
      if {[llength $found] != 1} {
        utl::error FLW 951 "The pad buffer of round $round below region $region was not found."
      }
      dict set pads $region [sta::sta_to_db_inst $found]
    }
  }
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
}

# The last pad of each region is sized to bring the region's mean closest to
# the target, since one pad step is larger than the balance step.
set pad_sizes {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
dict for {region pad} $pads {
  set best_size ""
  set best_error 1e9
  foreach size $pad_sizes {
    $pad swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -placement
    set error [expr {abs([dict get [region_means $offsets] $region] - $latest)}]
    if {$error < $best_error} {
      set best_size $size
      set best_error $error
    }
  }
  $pad swapMaster [[ord::get_db] findMaster $best_size]
  estimate_parasitics -placement
  utl::report [format "Clock balance: %s last pad %s, %.1f ps from the target" $region $best_size $best_error]
}
set raw_means [region_means [dict map {region offset} $offsets {expr 0.0}]]
utl::report "Clock balance: final estimated mean flop arrivals [dict map {region mean} $raw_means {format %.1f $mean}]"
set means [region_means $offsets]
utl::report "Clock balance: final corrected mean flop arrivals [dict map {region mean} $means {format %.1f $mean}],\
 spread [format %.1f [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]] ps"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    utl::report [format "Clock balance: %s clk at %.1f ps" [$inst getName] \
      [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
  }
}
