set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc trunk_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Centre of the middle 80% of a set of points, so that a few stray sinks do
# not pull a tap away from its region.
proc trunk_centre {points} {
  set count [llength $points]
  set low  [expr {int(0.1 * $count)}]
  set high [expr {max($low, int(0.9 * $count) - 1)}]
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  return [list [expr {([lindex $xs $low] + [lindex $xs $high]) / 2}] \
               [expr {([lindex $ys $low] + [lindex $ys $high]) / 2}]]
}

proc trunk_buffer {name master_name net_in x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set net_out [odb::dbNet_create $block ${name}_out]
  $net_out setSigType CLOCK
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  set row_height 270
  set site_width 54
  $inst setLocation [expr {$x - $x % $site_width}] [expr {$y - $y % $row_height}]
  $inst setPlacementStatus PLACED
  return $net_out
}

# REGIONAL GATES AND SINKS
set root_net [[$block findBTerm clk_ic] getNet]
set gates [dict create]
set ungated {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    regexp {u_icg_(\w+)} [$inst getName] -> region
    dict set gates $region $inst
  } else {
    lappend ungated $iterm
  }
}
if {[lsort [dict keys $gates]] ne {bank0 bank1 bank2 bank3 north}} {
  utl::error FLW 920 "Expected the regional gates bank0 to bank3 and north, found [dict keys $gates]."
}

# The SRAM clock pins leave their bank's net until its tree is built, so
# that the tree builder does not give them a macro tree of their own.
set ::sram_clock_pins {}
set sinks [dict create]
dict for {region gate} $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set points {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend ::sram_clock_pins [list $region [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
      continue
    }
    lappend points [trunk_point $inst]
  }
  dict set sinks $region $points
}

# The ungated sinks spread over the whole north band, so they are split at
# their median x between a west and an east tap.
set ungated [lsort -integer -command {apply {{a b} {
  expr {[lindex [trunk_point [$a getInst]] 0] - [lindex [trunk_point [$b getInst]] 0]}
}}} $ungated]
set half [expr {[llength $ungated] / 2}]
set ungated_sides [dict create west [lrange $ungated 0 [expr {$half - 1}]] east [lrange $ungated $half end]]
dict for {side iterms} $ungated_sides {
  dict set sinks ungated_$side [lmap iterm $iterms {trunk_point [$iterm getInst]}]
}

# GATE PLACEMENT
# Each gate stands at the centre of the flops that it clocks.
dict for {region gate} $gates {
  lassign [trunk_centre [dict get $sinks $region]] x y
  $gate setLocation [expr {$x - $x % 54}] [expr {$y - $y % 270}]
  $gate setPlacementStatus PLACED
  utl::report [format "Clock trunk: gate %s at %.1f %.1f um" [$gate getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# TRUNK
# The root buffer sits below the pin. One branch buffer drives the gates of
# the two west banks, one those of the two east banks, and one the north
# gate and the two tap buffers of the ungated branch.
set pin_box [[$block findBTerm clk_ic] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
set root_y [expr {[$core yMax] - 3 * 270}]
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set tap_cell   $::env(CLOCK_TAP_CELL)

set trunk_root [trunk_buffer clk_trunk_root $trunk_cell $root_net $pin_x $root_y]
foreach iterm $ungated {
  $iterm disconnect
}
foreach gate [dict values $gates] {
  [$gate findITerm CLK] disconnect
}

set branch_regions {west {bank0 bank1} east {bank2 bank3} centre {north ungated_west ungated_east}}
foreach side {west east} {
  dict set tap_points ungated_$side [trunk_centre [dict get $sinks ungated_$side]]
}
dict for {region gate} $gates {
  dict set tap_points $region [trunk_point $gate]
}

set ::clock_tap_nets {}
dict for {branch regions} $branch_regions {
  lassign [dict get $tap_points [lindex $regions 0]] x0 y0
  lassign [dict get $tap_points [lindex $regions 1]] x1 y1
  if {$branch eq "centre"} {
    set branch_x $pin_x
  } else {
    set branch_x [expr {($x0 + $x1) / 2}]
  }
  set branch_y [expr {($root_y + max($y0, $y1)) / 2}]
  set branch_net [trunk_buffer clk_trunk_$branch $trunk_cell $trunk_root $branch_x $branch_y]

  foreach region $regions {
    if {[regexp {^ungated_(\w+)$} $region -> side]} {
      lassign [dict get $tap_points $region] x y
      set tap_net [trunk_buffer clk_tap_$region $tap_cell $branch_net $x $y]
      foreach iterm [dict get $ungated_sides $side] {
        $iterm connect $tap_net
      }
      lappend ::clock_tap_nets [$tap_net getName]
    } else {
      set gate [dict get $gates $region]
      [$gate findITerm CLK] connect $branch_net
      lappend ::clock_tap_nets [[[$gate findITerm GCLK] getNet] getName]
    }
  }
}
utl::report "Clock trunk: [llength $ungated] sinks on the ungated tap, [llength $::sram_clock_pins] SRAM clock pins held back"

# GATE ARRIVALS
# Early gates get a buffer ahead of their clock pin until the five pins
# arrive within the balance step of the latest one. The step is kept wide,
# because the north region's larger tree takes up part of it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set balance_step $::env(CLOCK_GATE_BALANCE_PS)
for {set round 0} {$round < 6} {incr round} {
  set arrivals [dict create]
  dict for {region gate} $gates {
    dict set arrivals $region [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
  }
  if {$round == 0} {
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  }
  set padded 0
  dict for {region arrival} $arrivals {
    if {$latest - $arrival > $balance_step} {
      set gate [dict get $gates $region]
      lassign [trunk_point $gate] x y
      insert_buffer -buffer_cell $tap_cell -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 0.27}]] \
        -buffer_name clk_pad_${region}_$round -net_name clk_pad_${region}_$round
      incr padded
    }
  }
  estimate_parasitics -placement
  utl::report "Clock trunk: round $round, gate arrivals [dict map {region arrival} $arrivals {format %.1f $arrival}]"
  if {$padded == 0} {
    break
  }
}
unset_propagated_clock [all_clocks]

# TREES BELOW THE TAPS
set ::env(CTS_ARGS) [list -clk_nets [concat $::clock_tap_nets hclk clk_aon] \
  -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF)]
utl::report "Clock trunk: trees on [concat $::clock_tap_nets hclk clk_aon]"
