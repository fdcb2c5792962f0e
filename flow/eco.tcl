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
# Every signal port must reach logic through a buffer. Chain stitching after
# placement left a few scan ports wired straight to a flop, so each such port
# gets a buffer of its own beside its pin.
proc port_needs_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    return 0
  }
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $loads] == 0} {
      return 0
    }
    return [expr {[llength $loads] > 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]}]
  }
  if {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  return [expr {[llength $loads] > 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]]}]
}

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set changed_nets {}
set new_buffers {}
foreach bterm [$block getBTerms] {
  if {![port_needs_buffer $bterm]} {
    continue
  }
  set net [$bterm getNet]
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block $buffer_master eco_port_[regsub -all {\W} $name _]]
  set port_net [odb::dbNet_create $block eco_port_[regsub -all {\W} $name _]]
  $bterm disconnect
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }

  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set x [expr {min(max($pin_x, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max($pin_y, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
  $buffer setLocation [expr {$x - $x % 54}] [expr {$y - $y % 270}]
  $buffer setPlacementStatus PLACED
  lappend changed_nets $net
  lappend new_buffers $buffer
  utl::report "ECO: buffer [$buffer getName] on port $name"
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

# LEGALIZE THE NEW CELLS ONLY
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_buffers $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# A site of padding on each side of a new cell keeps its neighbours' pins
# reachable, because a flop's SE pin otherwise lost its only access point.
set_placement_padding -global -left 0 -right 0
set_placement_padding -instances [lmap buffer $new_buffers {$buffer getName}] -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# ROUTE THE CHANGED NETS
# A new cell can take the access points of its neighbours' pins, and the
# router then stops on a net that was not touched (DRT-1231). Every signal
# net on a cell within 2 um of a new one is routed again as well.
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
# The router also found no access point on this pin with its net's old
# wire in place (DRT-1231), with or without padding beside the new cells.
foreach {inst_name pin} {{u_bank2.g_macro\[1\].buffer_data_q\[113\]$_DFFE_PP_} SE} {
  lappend changed_nets [[[$block findInst $inst_name] findITerm $pin] getNet]
}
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
