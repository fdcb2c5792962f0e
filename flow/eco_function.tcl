source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc

set block [ord::get_db_block]

# FILLERS
# Fillers give way to the placer and are placed again after routing. Their
# names and places are kept to tell which of them the change displaced.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# The global router follows every change from here on.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# DATABASE NAMES
# Register names keep the synthesized names, with brackets escaped as the
# netlist reader stores them. Macros count as registers, since their
# outputs end cones too.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc base_name {name} {
  return [lindex [split [string map {\\ ""} $name] $] 0]
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
    dict set registers [base_name [$inst getName]] $inst
  }
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "ECO: no master $name"
  }
  return $found
}

# EDITS
# The edits come from flow/eco_change.py. Every net whose pins change is
# kept, to be routed again, and every net left by a removed pin is swept.
set added_cells {}
set removed_cells {}
set changed_nets {}
set sweep_nets {}
set new_flops {}
set eco_nets [dict create]

proc note_net {net} {
  if {$net ne "NULL"} {
    lappend ::changed_nets $net
  }
}

proc disconnect {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    note_net $net
    lappend ::sweep_nets $net
    $iterm disconnect
  }
}

proc connect {iterm net} {
  disconnect $iterm
  $iterm connect $net
  note_net $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block eco_[regsub -all {\W} [$inst getName] _]_$pin]
    $iterm connect $net
  }
  return $net
}

# A register's clock pin keeps its net, or for a new register joins the leaf
# net of the removed register, so that new flops see the removed one's clock.
set removed_clock "NULL"

proc eco_remove_register {base} {
  set inst [dict get $::registers $base]
  if {$::removed_clock eq "NULL"} {
    set ::removed_clock [[$inst findITerm CLK] getNet]
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      disconnect $iterm
    }
  }
  lappend ::removed_cells [$inst getName]
  dict unset ::registers $base
  odb::dbInst_destroy $inst
}

# New flops are scan flops, stitched into their chain below.
proc eco_add_register {base name synthesized} {
  if {![string match DFFHQNx1_* $synthesized]} {
    error "ECO: new register $name is a $synthesized, which has no scan flop here"
  }
  set inst [odb::dbInst_create $::block [master $::env(ECO_SCAN_FLOP)] [db_name $name]]
  dict set ::registers $base $inst
  lappend ::added_cells $inst
  lappend ::new_flops $inst
}

proc eco_add_cell {name cell} {
  set inst [odb::dbInst_create $::block [master $cell] eco_[string trimleft $name _]]
  dict set ::cells $name $inst
  lappend ::added_cells $inst
}

proc eco_drive {name pin net_name} {
  set net [odb::dbNet_create $::block eco_net_[regsub -all {\W} [string trimleft $net_name _] _]]
  dict set ::eco_nets $net_name $net
  [[dict get $::cells $name] findITerm $pin] connect $net
  note_net $net
}

# A port leaf is taken from the output of the port's input buffer.
proc port_net {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  error "ECO: port $port has no input buffer"
}

proc leaf_net {kind args} {
  switch $kind {
    port     { return [port_net [lindex $args 0]] }
    register { return [output_net [dict get $::registers [lindex $args 0]] [lindex $args 1]] }
    net      { return [dict get $::eco_nets [lindex $args 0]] }
  }
}

proc eco_connect {target name pin kind args} {
  if {$target eq "cell"} {
    set inst [dict get $::cells $name]
  } else {
    set inst [dict get $::registers $name]
    if {$pin eq "CLK"} {
      if {[lsearch -exact $::new_flops $inst] >= 0} {
        connect [$inst findITerm CLK] $::removed_clock
      }
      return
    }
  }
  connect [$inst findITerm $pin] [leaf_net $kind {*}$args]
}

set cells [dict create]
source $::env(ECO_EDITS)
utl::report "ECO: [llength $removed_cells] registers removed, [llength $added_cells] cells added"

# DEAD LOGIC
# Cells left driving nothing are removed, back through their fan-in. Ports,
# registers and clock nets are never swept.
while {[llength $sweep_nets] > 0} {
  set net [lindex $sweep_nets 0]
  set sweep_nets [lrange $sweep_nets 1 end]
  if {[catch {$net getName}] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach inst $drivers {
    if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} {
            set used 1
          }
        }
        if {[llength [[$iterm getNet] getBTerms]] > 0} {
          set used 1
        }
      }
    }
    if {$used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        disconnect $iterm
      }
    }
    lappend removed_cells [$inst getName]
    odb::dbInst_destroy $inst
  }
}
foreach net [lsort -unique $changed_nets] {
  if {![catch {$net getName}] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set changed_nets [lmap net [lsort -unique $changed_nets] {expr {[catch {$net getName}] ? [continue] : $net}}]
utl::report "ECO: [llength $removed_cells] cells removed in all"

# FIRST PLACES
# Each new cell starts at the mean place of the placed cells it connects to,
# over signal nets only. Rounds repeat until cells deep in the change have
# placed neighbours, and a third round more lets cells pull on each other.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed {}
set extra_rounds 2
for {set round 0} {$round < 20 && $extra_rounds > 0} {incr round} {
  if {[llength $placed] == [llength $added_cells]} {
    incr extra_rounds -1
  }
  foreach inst $added_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || $net eq $removed_clock} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && ([lsearch -exact $added_cells $other_inst] < 0 || [lsearch -exact $placed $other_inst] >= 0)} {
          lassign [centre $other_inst] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setPlacementStatus PLACED
    if {[lsearch -exact $placed $inst] < 0} {
      lappend placed $inst
    }
  }
}
foreach inst $added_cells {
  if {[lsearch -exact $placed $inst] < 0} {
    error "ECO: [$inst getName] connects to nothing placed"
  }
}

# SCAN CHAIN
# The new flops go into the chain of the flops around them, ahead of the
# chain flop on the same clock net nearest to their centre, in order of x,
# and take that flop's scan enable. The first flop of a chain is passed
# over, since its scan input comes from the port through hold buffers.
proc chain_head {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

if {[llength $new_flops] > 0} {
  set xs [lmap inst $new_flops {lindex [centre $inst] 0}]
  set ys [lmap inst $new_flops {lindex [centre $inst] 1}]
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} {
      continue
    }
    if {[[$inst findITerm CLK] getNet] ne $removed_clock || [chain_head $inst]} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no scan flop on the clock net [$removed_clock getName]"
  }

  set successor [$best findITerm SI]
  set link_net [$successor getNet]
  set scan_enable [[$best findITerm SE] getNet]
  set chain [lsort -command {apply {{a b} {
    expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
  }}} $new_flops]
  set previous_net $link_net
  foreach inst $chain {
    connect [$inst findITerm SI] $previous_net
    connect [$inst findITerm SE] $scan_enable
    set previous_net [output_net $inst QN]
  }
  connect $successor $previous_net
  utl::report "ECO: [llength $chain] flops stitched ahead of [$best getName]"
}

write_db $::env(RESULTS_DIR)/6_0_eco_edited.odb

# HOLD
# New paths are timed with the patched constraints and placement
# parasitics. An endpoint of the change with hold slack under the margin at
# the fast corner gets a buffer on its pin, so buffers go on changed nets
# only.
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set margin $::env(ECO_HOLD_MARGIN_PS)
set endpoints {}
foreach inst $added_cells {
  if {[lsearch -exact $new_flops $inst] >= 0} {
    lappend endpoints [$inst findITerm D] [$inst findITerm SI]
  }
}
foreach base [dict keys $registers] {
  set inst [dict get $registers $base]
  set d [$inst findITerm D]
  if {$d ne "NULL" && [$d getNet] ne "NULL" && [lsearch -exact $changed_nets [$d getNet]] >= 0 && [lsearch -exact $new_flops $inst] < 0} {
    lappend endpoints $d
  }
}
if {[llength $new_flops] > 0} {
  lappend endpoints [$best findITerm SI]
}
# Endpoints go in order of name, so that buffers are named alike in every run.
set hold_buffers 0
foreach iterm [lsort -unique -command {apply {{a b} {
  string compare [[$a getInst] getName]/[[$a getMTerm] getName] [[$b getInst] getName]/[[$b getMTerm] getName]
}}} $endpoints] {
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  for {set round 0} {$round < 4} {incr round} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "ECO: the timer has no pin $pin_name"
    }
    set slack [get_property $pin slack_min]
    if {$slack >= $margin} {
      break
    }
    set name eco_hold_$hold_buffers
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [list $pin] -buffer_name $name -net_name ${name}_net
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    lappend added_cells $buffer
    foreach buffer_iterm [$buffer getITerms] {
      note_net [$buffer_iterm getNet]
    }
    lassign [centre [$iterm getInst]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    incr hold_buffers
    utl::report "ECO: hold buffer $name before $pin_name, slack was [format %.1f $slack] ps"
  }
}
utl::report "ECO: $hold_buffers hold buffers"

# LEGALIZE THE NEW CELLS ONLY
source [file join [file dirname [info script]] eco_common.tcl]
legalize_new_cells $block $added_cells

# NETS ROUTED AGAIN
# The changed nets, and every net whose old wire crosses a new cell, since
# such a wire can cover its pins.
set boxes [lmap inst $added_cells {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
# A wire leaves the box of its pins by a detour of a few um at most.
set detour [expr {10 * [$block getDbUnitsPerMicron]}]
set blocking {}
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND} || [lsearch -exact $changed_nets $net] >= 0} {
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
utl::report "ECO: [llength $changed_nets] changed nets, [llength $blocking] nets with wires across new cells"

# These lie all over the block, not only around the change: a trial that
# kept only those within 20 um of a new cell stopped at DRT-1231 on a scan
# enable pin in bank 2.
set crossing_nets [nets_crossing_gcell_lines $block [concat $changed_nets $blocking]]
utl::report "ECO: [llength $crossing_nets] nets with old wires across a gcell line on their own pins"

set rerouted [lsort -unique [concat $changed_nets $blocking $crossing_nets]]
utl::report "ECO: [llength $rerouted] nets routed again"
route_again $rerouted
write_db $::env(RESULTS_DIR)/6_0_eco_routed.odb

filler_placement $::env(FILL_CELLS)

# The filler names follow their row and site, so an untouched gap is filled
# as before. A start filler that is gone, or back with another master or
# place, counts as removed.
set removed_fillers {}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name || [$inst getLocation] ne [list $x $y]} {
    lappend removed_fillers $name
  }
}
utl::report "ECO: [llength $fillers] fillers in the start database, [llength $removed_fillers] of them not in place again"

# RECORD
set out [open $::env(REPORTS_DIR)/6_0_eco_change.txt w]
puts $out "cells_added [llength $added_cells]"
puts $out "cells_removed [llength $removed_cells]"
puts $out "fillers_removed [llength $removed_fillers]"
puts $out "hold_buffers $hold_buffers"
puts $out "nets_changed [llength $changed_nets]"
puts $out "nets_blocking [llength $blocking]"
puts $out "nets_crossing [llength $crossing_nets]"
puts $out "nets_routed_again [llength $rerouted]"
foreach name [lsort [concat $removed_cells $removed_fillers]] {
  puts $out "removed {$name}"
}
foreach inst $added_cells {
  puts $out "added {[$inst getName]} [[$inst getMaster] getName]"
}
close $out

global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
