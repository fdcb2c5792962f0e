# WIRE SEGMENTS
# Each straight piece of a net's routing, as its layer and the two end
# points of its centre line.
proc wire_segments {net} {
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set path_starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                     $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
  set previous {}
  while {1} {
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
    if {$previous ne ""} {
      lappend segments [list [[$decoder getLayer] getName] {*}$previous {*}$point]
    }
    set previous $point
  }
  $decoder -delete
  return $segments
}

# LEGALIZE NEW CELLS ONLY
# Every other placed cell is held. A site of padding on each side of a new
# cell keeps the pins of its neighbours reachable. It is set on the database
# objects, because a resized register's name holds escaped brackets, which a
# lookup by name does not find (STA-0127).
proc legalize_new_cells {block new_cells} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -global -left 0 -right 0
  foreach inst $new_cells {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# ROUTE AGAIN
# The nets lose their old wires, and the global and detailed routers, whose
# incremental run began before the edits, route them again.
proc route_again {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
}

# OLD WIRES ACROSS GCELL LINES ON PINS
# The router cuts old wires at the edges of its workers, which lie on gcell
# lines, and a cut end that lies on a pin puts that pin into the worker. When
# none of the pin's access points lie in that worker, the router stops with
# DRT-1231. The SE, SI and D pins of the scan flops carry an M2 strap on a
# routing track, and old wires often run along it across a gcell line. Such
# nets are routed again, whether or not an access point lies on both sides,
# because the access points cannot be read here.
proc nets_crossing_gcell_lines {block skip} {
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
  foreach net $skip {
    set rerouted($net) 1
  }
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
    set crossing 0
    foreach segment [wire_segments $net] {
      lassign $segment layer xa ya xb yb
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
      if {$crossing} {
        break
      }
    }
    if {$crossing} {
      lappend crossing_nets $net
    }
  }
  return $crossing_nets
}

# CORNER TIMING
# The platform has one extraction model, so one SPEF serves every corner.
proc read_corner_parasitics {corners spef} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc worst_hold {corners} {
  set worst [dict create]
  foreach corner $corners {
    dict set worst $corner [sta::worst_slack -min -scene $corner]
  }
  return $worst
}

proc hold_misses {worst} {
  foreach {corner slack} $worst {
    if {$slack < 0} {
      return 1
    }
  }
  return 0
}

proc format_hold {worst} {
  set fields {}
  foreach {corner slack} $worst {
    lappend fields $corner [format %+.1f $slack]
  }
  return [join $fields " "]
}

# Worst slack in ps of the paths to one pin, over the given corners or all
# of them. An unconstrained pin gives an empty string.
proc pin_slack {pin min_max {corners {}}} {
  set options [list -to $pin -path_delay $min_max -group_path_count 1]
  if {[llength $corners] > 0} {
    lappend options -scenes $corners
  }
  set worst ""
  foreach path_end [find_timing_paths {*}$options] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# OLD WIRES ACROSS NEW CELLS
# Signal nets whose old wire segments cross the box of a new or moved cell,
# since such a wire can cover its pins. Only nets whose pins lie within
# 10 um of the box are decoded.
proc nets_across_cells {block cells skip} {
  set boxes [lmap inst $cells {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set detour [expr {10 * [$block getDbUnitsPerMicron]}]
  foreach net $skip {
    set skipped($net) 1
  }
  set blocking {}
  foreach net [$block getNets] {
    if {[info exists skipped($net)] || [$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set term_box [$net getTermBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$term_box xMax] + $detour < $x0 || [$term_box xMin] - $detour > $x1 ||
          [$term_box yMax] + $detour < $y0 || [$term_box yMin] - $detour > $y1} {
        continue
      }
      set hit 0
      foreach segment [wire_segments $net] {
        lassign $segment layer xa ya xb yb
        if {max($xa, $xb) >= $x0 && min($xa, $xb) <= $x1 && max($ya, $yb) >= $y0 && min($ya, $yb) <= $y1} {
          set hit 1
          break
        }
      }
      if {$hit} {
        lappend blocking $net
        break
      }
    }
  }
  return $blocking
}
