source [file join [file dirname [info script]] eco_common.tcl]

# CORNERS
# The flow itself knows only slow and fast. The stage times SS, TT and FF
# with the Liberty lists of the views and sign-off, from the platform file
# that the views' recipe writes.
source $::env(ECO_PLATFORM)
source $platform_script
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach library $liberty_files($corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(RESULTS_DIR)/6_0_eco.odb

# Hold is judged with the flow's constraints, which leave scan_en free, so
# that one session times the functional and the shift paths. The shift
# mode's file holds every ICG's SE at 1, OpenSTA then passes no clock edge
# through the gates, and on the 1.0 database only 872 of 9,418 SI pins were
# timed for hold.
read_sdc $::env(RESULTS_DIR)/6_0_eco.sdc
source $rc_script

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
set new_cells [buffer_ports $block BUFx2_ASAP7_75t_R eco_port_]
foreach buffer $new_cells {
  lappend changed_nets [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
}

# PARASITICS PER CORNER
set_propagated_clock [all_clocks]
read_corner_parasitics $corners $::env(RESULTS_DIR)/6_0_eco.spef
set hold_before [worst_hold $corners]
utl::report "ECO: worst hold at the start, [format_hold $hold_before] ps"

# CLOCK LEAF SLEW
# A few leaf clusters of the ungated taps span up to 70 um, and their far
# flops see clock slews over the 60 ps that sign-off allows at the typical
# corner. Their sinks are split into groups of at most 20 um across, each
# driven by a buffer at its centre. The slew limit is held here at the slow
# corner, where these wire-bound slews read about 10% higher.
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
    lappend new_cells $buffer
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
  lappend new_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend changed_nets $net
    }
  }
}
utl::report "ECO: signal slew repair added $added cells and resized $resized"

# HOLD ROUNDS
# Each round buffers the hold endpoints under the margin, routes the changed
# nets again, extracts and times again, until no endpoint misses at any
# corner. Misses left after the last round fail the stage.
set margin $::env(ECO_HOLD_MARGIN_PS)
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
set stop_before_route [expr {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE) eq "1"}]
set hold_cell $::env(ECO_HOLD_BUFFER)
foreach pattern $::env(DONT_USE_CELLS) {
  if {[string match $pattern $hold_cell]} {
    error "ECO: hold cell $hold_cell is on the flow's dont-use list ($pattern)"
  }
}
if {$rounds < 1} {
  error "ECO: ECO_ROUNDS is $rounds, at least one round is needed"
}
define_process_corner -ext_model_index 0 X
set report [open $::env(REPORTS_DIR)/6_0_eco_rounds.txt w]

for {set round 1} {$round <= $rounds} {incr round} {
  if {$round > 1} {
    global_route -start_incremental
    set new_cells {}
    set changed_nets {}
  }
  puts $report "round $round hold_before [format_hold $hold_before]"

  # endpoints under the margin
  set endpoints [dict create]
  foreach corner $corners {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $margin -group_path_count 100000] {
      dict set endpoints [get_full_name [$path_end pin]] [$path_end pin]
    }
  }

  # HOLD BUFFERS
  # Endpoints are taken in order of name and their buffers numbered in that
  # order, so that runs repeat. A buffer that takes the endpoint's setup
  # slack at SS below 0 is removed again, and the endpoint is left as it is.
  set buffers 0
  set fixed 0
  set left {}
  foreach name [lsort [dict keys $endpoints]] {
    set pin [dict get $endpoints $name]
    set load_pin $pin
    # An output port keeps its own buffer beside its pin, so the hold buffer
    # goes ahead of that buffer.
    if {[$pin is_top_level_port]} {
      set driver [[[$block findBTerm $name] getNet] getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend left $name
        utl::report "ECO: hold endpoint $name is a port without a buffer of its own, and gets no buffer"
        continue
      }
      set load_pin [sta::find_pin [[$driver getInst] getName]/A]
    }
    set iterm [sta::sta_to_db_pin $load_pin]
    set location [[$iterm getInst] getLocation]
    set start [pin_slack $pin min]
    set added 0
    while {$added < 4} {
      if {[pin_slack $pin min] >= $margin} {
        break
      }
      set driver_net [get_nets -of_objects $load_pin]
      set buffer_name eco_hold_${round}_$buffers
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $hold_cell -load_pins [list $load_pin] \
                                         -buffer_name $buffer_name -net_name ${buffer_name}_net]]
      $buffer rename $buffer_name
      [$iterm getNet] rename ${buffer_name}_net
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      set setup [pin_slack $pin max SS]
      if {$setup ne "" && $setup < 0} {
        set buffer_net [get_nets -of_objects $load_pin]
        disconnect_pin $buffer_net $load_pin
        delete_instance [get_cells $buffer_name]
        delete_net $buffer_net
        connect_pin $driver_net $load_pin
        utl::report "ECO: a hold buffer on $name would leave [format %.1f $setup] ps of setup at SS, it is taken out"
        break
      }
      lappend new_cells $buffer
      lappend changed_nets [sta::sta_to_db_net $driver_net] [$iterm getNet]
      incr added
      incr buffers
    }
    set hold [pin_slack $pin min]
    utl::report "ECO: hold endpoint $name, [format %.1f $start] to [format %.1f $hold] ps with $added buffers"
    if {$hold >= $margin} {
      incr fixed
    } else {
      lappend left $name
    }
  }
  utl::report "ECO: round $round, [dict size $endpoints] endpoints under $margin ps, $fixed fixed with $buffers buffers, [llength $left] left"
  puts $report "round $round endpoints_under_margin [dict size $endpoints]"
  puts $report "round $round endpoints_fixed $fixed"
  puts $report "round $round endpoints_left [llength $left]"
  puts $report "round $round buffers_added $buffers"
  puts $report "round $round cells_added_or_resized [llength [lsort -unique $new_cells]]"

  # A round without a new cell has nothing to route, and its misses stay.
  if {[llength $new_cells] == 0} {
    set hold_before [worst_hold $corners]
    puts $report "round $round hold_after [format_hold $hold_before]"
    utl::report "ECO: round $round changed nothing, worst hold [format_hold $hold_before] ps"
    if {[hold_misses $hold_before]} {
      close $report
      exit 1
    }
    break
  }

  # LEGALIZE THE NEW CELLS ONLY
  set new_cells [lsort -unique $new_cells]
  legalize_new_cells $block $new_cells

  # NETS ROUTED AGAIN
  # The changed nets, the nets whose old wires cross a new or moved cell, and
  # those whose old wires cross a gcell line on their own pins. These last lie
  # all over the block, not only around the change.
  set changed_nets [lsort -unique $changed_nets]
  set blocking_nets [nets_across_cells $block $new_cells $changed_nets]
  set crossing_nets [nets_crossing_gcell_lines $block [concat $changed_nets $blocking_nets]]
  set rerouted [concat $changed_nets $blocking_nets $crossing_nets]
  utl::report "ECO: [llength $changed_nets] changed nets, [llength $blocking_nets] with wires across new cells,\
    [llength $crossing_nets] with wires across a gcell line on their own pins, [llength $rerouted] routed again"
  puts $report "round $round nets_changed [llength $changed_nets]"
  puts $report "round $round nets_across_new_cells [llength $blocking_nets]"
  puts $report "round $round nets_across_gcell_lines [llength $crossing_nets]"
  puts $report "round $round nets_routed_again [llength $rerouted]"

  # The trial stops here with the timing of the edited database, whose new
  # nets have no parasitics yet.
  if {$stop_before_route} {
    set hold_estimate [worst_hold $corners]
    puts $report "round $round hold_after_unrouted [format_hold $hold_estimate]"
    close $report
    utl::report "ECO: stopped before the route, worst hold unrouted [format_hold $hold_estimate] ps"
    exit [hold_misses $hold_estimate]
  }

  route_again $rerouted

  # PARASITICS AGAIN
  set spef $::env(RESULTS_DIR)/6_0_eco_round$round.spef
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $spef
  read_corner_parasitics $corners $spef
  set hold_before [worst_hold $corners]
  puts $report "round $round hold_after [format_hold $hold_before]"
  flush $report
  utl::report "ECO: round $round, worst hold after the route [format_hold $hold_before] ps"
  if {![hold_misses $hold_before]} {
    break
  }
  if {$round == $rounds} {
    close $report
    utl::report "ECO: hold misses are left after $rounds rounds"
    exit 1
  }
}
close $report

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
