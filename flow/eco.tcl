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
source [file join [file dirname [info script]] eco_common.tcl]
legalize_new_cells $block $new_buffers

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
set crossing_nets [nets_crossing_gcell_lines $block $changed_nets]
utl::report "ECO: [llength $crossing_nets] nets with old wires across a gcell line on their own pins"
lappend changed_nets {*}$crossing_nets

set changed_nets [lsort -unique $changed_nets]
utl::report "ECO: [llength $changed_nets] nets routed again"
route_again $changed_nets

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
