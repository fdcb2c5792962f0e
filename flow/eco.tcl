source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# PORT BUFFERS
# The flow buffers every switching port, the scan ports right after the
# chains are stitched. This catches any port that a later change left
# reaching logic directly.
source [file join [file dirname [info script]] port_buffers.tcl]
set changed_nets {}
set new_buffers [buffer_ports $block BUFx2_ASAP7_75t_R eco_port_]
foreach buffer $new_buffers {
  lappend changed_nets [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
}

# CLOCK LEAF SLEW
# A few leaf clusters of the ungated taps span up to 70 um, and their far
# flops see clock slews over the 60 ps that sign-off allows at the typical
# corner. Their sinks are split into groups of at most 20 um across, each
# driven by a buffer at its centre. The slew limit is held here at the slow
# corner, where these wire-bound slews read about 10% higher.
read_spef $::env(RESULTS_DIR)/6_0_eco.spef
set_propagated_clock [all_clocks]
set slow_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW_PS)} {
    set net [get_nets -of_objects $pin]
    if {[lsearch -exact $slow_nets [get_full_name $net]] < 0} {
      lappend slow_nets [get_full_name $net]
    }
  }
}

proc sink_point {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach net_name $slow_nets {
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction==input"] {
    lappend sinks [list $pin {*}[sink_point $pin]]
  }
  set sinks [lsort -integer -index 1 $sinks]
  set groups {}
  set group {}
  foreach sink $sinks {
    set trial [concat $group [list $sink]]
    set xs [lmap item $trial {lindex $item 1}]
    set ys [lmap item $trial {lindex $item 2}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] > 0 && $span > 20 * $dbu} {
      lappend groups $group
      set group [list $sink]
    } else {
      set group $trial
    }
  }
  lappend groups $group

  set index 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    set name eco_clk_[regsub -all {\W} $net_name _]_$index
    insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -load_pins [lmap item $group {lindex $item 0}] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name $name
    set sink_pin [sta::sta_to_db_pin [lindex $group 0 0]]
    set buffer [[[$sink_pin getNet] getFirstOutput] getInst]
    $buffer setLocation [expr {$x - $x % 54}] [expr {$y - $y % 270}]
    $buffer setPlacementStatus PLACED
    lappend new_buffers $buffer
    incr index
  }
  lappend changed_nets [sta::sta_to_db_net [get_nets $net_name]]
  utl::report "ECO: clock net $net_name split into $index groups of [llength $sinks] sinks"
}

# SIGNAL SLEW
# Detailed routing can take a long net over the slew limit that the repair
# at global route met by its own parasitics. repair_design runs again here on
# the routed parasitics (the SPEF read above; the nets that this stage makes
# have no estimate, and the timer falls back to wire load models, EST-0027),
# with a margin of ECO_SLEW_MARGIN percent. Each cell that it adds or resizes
# is legalized below, and its nets are routed again. The flow's list of cells
# not to use is set first, as every repairing stage of the flow sets it:
# without it, a trial at a 40% margin on r04's database put in 37 HB1xp67
# cells, and the net of one came out at 338 ps against 320 at sign-off.
set_dont_use $::env(DONT_USE_CELLS)
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters $inst [[$inst getMaster] getName]
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
set added 0
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $masters $inst]} {
    incr added
  } elseif {[dict get $masters $inst] ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    continue
  }
  lappend new_buffers $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend changed_nets $net
    }
  }
}
set new_buffers [lsort -unique $new_buffers]
utl::report "ECO: signal slew repair added $added cells and resized $resized"

# LEGALIZE THE NEW CELLS ONLY
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_buffers $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# A site of padding on each side of a new cell keeps the pins of its
# neighbours reachable. It is set on the database objects, because a
# resized register's name holds escaped brackets, which a lookup by name
# does not find (STA-0127).
set_placement_padding -global -left 0 -right 0
foreach buffer $new_buffers {
  dpl::set_padding_inst $buffer 1 1
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTE THE CHANGED NETS
# Old wires next to a new cell can block its pins, so every signal net on a
# cell within 2 um of a new one is routed again as well.
set margin [expr {2 * $dbu}]
set boxes [lmap buffer $new_buffers {
  set box [$buffer getBBox]
  list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
       [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend changed_nets $net
      }
    }
    break
  }
}

# OLD WIRES ACROSS GCELL LINES ON PINS
# The router cuts old wires at the edges of its workers, which lie on gcell
# lines, and a cut end that lies on a pin puts that pin into the worker. When
# none of the pin's access points lie in that worker, the router stops with
# DRT-1231. The SE, SI and D pins of the scan flops carry an M2 strap on a
# routing track, and old wires often run along it across a gcell line. Such
# nets are routed again, whether or not an access point lies on both sides,
# because the access points cannot be read here.
set min_level [[[[ord::get_db] getTech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set pin_shapes [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getRoutingLevel] >= $min_level} {
            dict lappend pin_shapes [$master getName]/[$mterm getName] \
              [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
}

set grid_x [lsort -integer [[$block getGCellGrid] getGridX]]
set grid_y [lsort -integer [[$block getGCellGrid] getGridY]]
foreach net $changed_nets {
  set rerouted($net) 1
}
set path_starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                   $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set crossing_nets {}
foreach net [$block getNets] {
  if {[info exists rerouted($net)] || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }

  # own pin shapes on routing layers
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set key [$master getName]/[[$iterm getMTerm] getName]
    if {![dict exists $pin_shapes $key]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    foreach shape [dict get $pin_shapes $key] {
      lassign $shape layer x0 y0 x1 y1
      switch [$inst getOrient] {
        MX   { lassign [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] x0 y0 x1 y1 }
        MY   { lassign [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] x0 y0 x1 y1 }
        R180 { lassign [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] x0 y0 x1 y1 }
      }
      lappend pins [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] >= $min_level} {
          lappend pins [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    continue
  }

  # wire centre lines on those shapes
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set crossing 0
  set previous {}
  while {!$crossing} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in $path_starts} {
      set previous {}
      continue
    }
    if {$opcode == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint_ext] 0 1]
    } else {
      continue
    }
    if {$previous eq ""} {
      set previous $point
      continue
    }
    lassign [concat $previous $point] xa ya xb yb
    set previous $point
    set layer [[$decoder getLayer] getName]
    foreach pin $pins {
      lassign $pin pin_layer x0 y0 x1 y1
      if {$pin_layer ne $layer} {
        continue
      }
      set x0 [expr {max($x0, min($xa, $xb))}]
      set x1 [expr {min($x1, max($xa, $xb))}]
      set y0 [expr {max($y0, min($ya, $yb))}]
      set y1 [expr {min($y1, max($ya, $yb))}]
      if {$x0 > $x1 || $y0 > $y1} {
        continue
      }
      set line_x [lindex $grid_x [lsearch -bisect -integer $grid_x $x1]]
      set line_y [lindex $grid_y [lsearch -bisect -integer $grid_y $y1]]
      if {($line_x ne "" && $line_x >= $x0) || ($line_y ne "" && $line_y >= $y0)} {
        set crossing 1
        break
      }
    }
  }
  $decoder -delete
  if {$crossing} {
    lappend crossing_nets $net
  }
}
utl::report "ECO: [llength $crossing_nets] nets with old wires across a gcell line on their own pins"
lappend changed_nets {*}$crossing_nets

set changed_nets [lsort -unique $changed_nets]
utl::report "ECO: [llength $changed_nets] nets routed again"
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
