#!/bin/sh
# openroad takes no script arguments, so the shell passes them in OWN_ARGS. \
exec env OWN_ARGS="$(printf '%s\n' "$@")" openroad -exit -no_init -no_splash -threads 2 "$0"

set limit_percent 92.0
source [file join [file dirname [file normalize [info script]]] own_load.tcl]
set design_file [own_design_argument gating_share]

# LOAD
set block [own_read_design $design_file]

# TRACE EACH FLOP CLOCK TO ITS ROOT
# A clock gate whose enable is tied high or undriven gates nothing, so it does
# not count.
proc enable_is_live {instance} {
  set enable_net [[$instance findITerm ENA] getNet]
  if {$enable_net eq "NULL"} {
    return 0
  }
  foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {![string match TIEHI* [[[$iterm getInst] getMaster] getName]]}]
    }
  }
  return [expr {[llength [$enable_net getBTerms]] > 0}]
}

proc trace_clock {net} {
  set gated 0
  set hops 0
  while {$net ne "NULL" && $hops < 200} {
    incr hops
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "undriven net [$net getName]" $gated]
    }
    set instance [$driver getInst]
    set master [[$instance getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input_pin A
    } elseif {[string match ICG* $master]} {
      set input_pin CLK
      if {[enable_is_live $instance]} {
        set gated 1
      }
    } else {
      return [list "logic [$instance getName] ($master)" $gated]
    }
    set net [[$instance findITerm $input_pin] getNet]
  }
  return [list "no root for [$net getName]" $gated]
}

set flops 0
set gated_flops 0
set domains [dict create]
set unresolved {}
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
    continue
  }
  set clock_pin [$instance findITerm CLK]
  if {$clock_pin eq "NULL"} {
    lappend unresolved "[$instance getName] ($master has no CLK pin)"
    continue
  }
  lassign [trace_clock [$clock_pin getNet]] root gated
  if {![regexp {^\w+$} $root]} {
    lappend unresolved "[$instance getName]: $root"
    continue
  }
  dict incr domains $root
  if {$root eq "clk_ic"} {
    incr flops
    incr gated_flops $gated
  }
}

# REPORT
puts "design: $design_file"
dict for {root count} $domains {
  puts [format "flops on %-10s %6d" $root $count]
}
foreach item [lrange $unresolved 0 9] {
  puts "unresolved clock: $item"
}
if {[llength $unresolved] > 0} {
  puts "RESULT gating_share FAIL [llength $unresolved] flops with a clock that does not trace to a port"
  exit 1
}
if {$flops == 0} {
  puts "RESULT gating_share FAIL no flop on clk_ic"
  exit 1
}
set share [expr {100.0 * $gated_flops / $flops}]
set figure [format "%.1f%% (%d of %d clk_ic flops behind a gate, limit %.0f%%)" $share $gated_flops $flops $limit_percent]
if {$share < $limit_percent} {
  puts "RESULT gating_share FAIL $figure"
  exit 1
}
puts "RESULT gating_share PASS $figure"
exit 0
