# REGION BALANCE ON THE ROUTED DATABASE
# The tree stage balances the six clk_ic regions from placement estimates,
# which miss the routed arrivals by 3 to 14 ps in a way that differs by
# region and moves by 3 to 4 ps from run to run (runs r11 and r12), and its
# pads come in steps of about 15 ps. This step measures the regions on the
# routed database, with the parasitics that the final report extracts, at
# SS without derates, as the project's clock report does, and moves each
# region's mean flop arrival by swapping the threshold voltage of the cells
# at the top of its subtree: the regional gate, its pads and the first tree
# buffers. A cell's flavours in the kit share one footprint and the same
# pins, and differ only in their implant layers, so no wire and no cell
# moves. The chosen swaps are timed again before the database is written.
#
# The parasitics come from flow/region_extract.tcl, run on the same
# database in a session of its own: the extractor rewrites the encoding of
# every net's wires in the database it reads, and a database written after
# it lost wires and broke spacing rules at sign-off (run r13, first final
# stage), so this session never extracts.
#
# Environment: BALANCE_PLATFORM (the views' platform file, for the SS
# Liberty list), BALANCE_DB (read, and written back), BALANCE_SPEF (the
# extracted parasitics, read), BALANCE_REPORT (the table), CLK_IC_PERIOD_PS.

foreach name {BALANCE_PLATFORM BALANCE_DB BALANCE_SPEF BALANCE_REPORT CLK_IC_PERIOD_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Region balance: $name is not set"
    exit 1
  }
}
source $::env(BALANCE_PLATFORM)
source $platform_script
foreach library $liberty_files(SS) {
  read_liberty $library
}
read_db $::env(BALANCE_DB)
set block [ord::get_db_block]

read_spef $::env(BALANCE_SPEF)

create_clock -name clk_ic -period $::env(CLK_IC_PERIOD_PS) [get_ports clk_ic]
set_propagated_clock [get_clocks clk_ic]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk_ic]
set_case_analysis 0 [get_ports scan_en]
sta::find_timing

# THE TREE
# From the clock pin down, a region is what lies below one regional gate
# (a gate with no gate above it), and the ungated region the rest. Each
# clock cell records its region and the flop clock pins below it.
set flavors {R L SL}
set region_pins [dict create]
set cell_region [dict create]
set cell_loads [dict create]
set queue [list [list [[$block findBTerm clk_ic] getNet] ungated ""]]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net region parent
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* $master] && $pin eq "CLK" && $region eq "ungated"} {
      set below $name
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      set below $region
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set below $region
      set output [[$inst findITerm Y] getNet]
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master] && $pin eq "CLK"} {
      set edge [expr {[regexp {^(DFFL|SDFL)} $master] ? "fall" : "rise"}]
      dict lappend region_pins $region [list $name/CLK $edge]
      for {set cell $parent} {$cell ne ""} {set cell [dict get $cell_region $cell parent]} {
        dict set cell_loads $cell [list {*}[dict get $cell_loads $cell] $region]
      }
      continue
    } else {
      continue
    }
    dict set cell_region $name [dict create region $below parent $parent]
    dict set cell_loads $name {}
    if {$output ne "NULL"} {
      lappend queue [list $output $below $name]
    }
  }
}
if {[dict size $region_pins] != 6} {
  puts "Region balance: [dict size $region_pins] clock regions found, not six"
  exit 1
}

proc region_mean {region} {
  set total 0.0
  set pins [dict get $::region_pins $region]
  foreach item $pins {
    lassign $item pin edge
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_$edge]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc all_means {} {
  set means [dict create]
  foreach region [lsort [dict keys $::region_pins]] {
    dict set means $region [region_mean $region]
  }
  return $means
}

proc spread {means} {
  set values [dict values $means]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc flavor_of {master} {
  regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor
  return $flavor
}

proc swap_flavor {name flavor} {
  set inst [[ord::get_db_block] findInst $name]
  set master [[$inst getMaster] getName]
  regsub {_(R|L|SL)$} $master _$flavor twin
  $inst swapMaster [[ord::get_db] findMaster $twin]
}

# THE KNOBS
# A knob is a clock cell whose flops all lie in one region and that clocks
# at least 40% of that region's flops, and whose master has all three
# flavours in the kit.
set knobs [dict create]
foreach name [lsort [dict keys $cell_region]] {
  set regions [lsort -unique [dict get $cell_loads $name]]
  if {[llength $regions] != 1} {
    continue
  }
  set region [lindex $regions 0]
  set count [llength [dict get $cell_loads $name]]
  if {$count < 0.4 * [llength [dict get $region_pins $region]]} {
    continue
  }
  set master [[[$block findInst $name] getMaster] getName]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master]} {
    continue
  }
  set twins 1
  foreach flavor $flavors {
    regsub {_(R|L|SL)$} $master _$flavor twin
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
      set twins 0
    }
  }
  if {$twins} {
    dict lappend knobs $region [list $name $count]
  }
}

# A region keeps the five knobs that clock the most flops, in name order
# where counts are equal, so that it has at most 243 options. The ungated
# region has no cell above all its flops, so its knobs lie below one tap
# or both.
dict for {region found} $knobs {
  set found [lsort -integer -decreasing -index 1 [lsort -index 0 $found]]
  dict set knobs $region [lmap knob [lrange $found 0 4] {lindex $knob 0}]
}

set before [all_means]
set report [open $::env(BALANCE_REPORT) w]
proc say {text} {
  puts $::report $text
  utl::report "Region balance: $text"
}
dict for {region names} $knobs {
  say "knobs of $region: [join [lmap name $names {format {%s (%s)} $name [[[$block findInst $name] getMaster] getName]}] {, }]"
}
say [format "before, at SS: %s, spread %.1f ps" \
  [join [lmap {region mean} $before {format "%s %.1f" $region $mean}] ", "] [spread $before]]

# Each knob's effect on its region's mean is timed for each flavour, one at
# a time, and the regions' options are the sums over their knobs' flavours.
# The effects do not add exactly, since a flavour also changes the cell's
# output slew and input load (1.5 ps apart in the first round on r12's
# database), so the chosen swaps are timed, and a second round starts from
# the timed means where they miss the prediction by more than 0.5 ps.
proc region_options {region knob_names base} {
  set effects [dict create]
  foreach name $knob_names {
    set current [flavor_of [[[[ord::get_db_block] findInst $name] getMaster] getName]]
    foreach flavor $::flavors {
      if {$flavor eq $current} {
        dict set effects $name $flavor 0.0
        continue
      }
      swap_flavor $name $flavor
      dict set effects $name $flavor [expr {[region_mean $region] - $base}]
      swap_flavor $name $current
    }
    dict set effects $name current $current
  }
  set options [list [list $base 0 {}]]
  foreach name $knob_names {
    set current [dict get $effects $name current]
    set next {}
    foreach option $options {
      lassign $option mean changes choice
      foreach flavor $::flavors {
        set changed [expr {$flavor ne $current}]
        lappend next [list [expr {$mean + [dict get $effects $name $flavor]}] \
          [expr {$changes + $changed}] [concat $choice [expr {$changed ? [list $name $flavor] : {}}]]]
      }
    }
    set options $next
  }
  return [lsort -real -index 0 $options]
}

# The window of least width that holds one option of every region is
# found first. Within that width and one picosecond more, the set of
# options with the fewest swaps is taken.
proc choose {options_of} {
  set starts [lsort -real -unique [concat {*}[lmap {region options} $options_of {lmap option $options {lindex $option 0}}]]]
  set best_width 1e9
  foreach start $starts {
    set top $start
    dict for {region options} $options_of {
      set found ""
      foreach option $options {
        if {[lindex $option 0] >= $start} {
          set found [lindex $option 0]
          break
        }
      }
      if {$found eq ""} {
        set top 1e9
        break
      }
      set top [expr {max($top, $found)}]
    }
    set best_width [expr {min($best_width, $top - $start)}]
  }
  set width [expr {$best_width + 1.0}]
  set best ""
  set best_cost 1e9
  foreach start $starts {
    set picks [dict create]
    set cost 0
    dict for {region options} $options_of {
      set pick ""
      foreach option $options {
        lassign $option mean changes
        if {$mean >= $start && $mean <= $start + $width && ($pick eq "" || $changes < [lindex $pick 1])} {
          set pick $option
        }
      }
      if {$pick eq ""} {
        set cost 1e9
        break
      }
      dict set picks $region $pick
      incr cost [lindex $pick 1]
    }
    if {$cost < $best_cost} {
      set best $picks
      set best_cost $cost
    }
  }
  return $best
}

set swaps {}
for {set round 0} {$round < 2} {incr round} {
  set base [all_means]
  set options_of [dict create]
  foreach region [lsort [dict keys $region_pins]] {
    if {![dict exists $knobs $region]} {
      say "region $region has no knob"
      exit 1
    }
    dict set options_of $region [region_options $region [dict get $knobs $region] [dict get $base $region]]
  }
  set picks [choose $options_of]
  set predicted [dict map {region pick} $picks {lindex $pick 0}]
  dict for {region pick} $picks {
    foreach {name flavor} [lindex $pick 2] {
      set from [[[$block findInst $name] getMaster] getName]
      swap_flavor $name $flavor
      lappend swaps [list $round $region $name $from [[[$block findInst $name] getMaster] getName]]
    }
  }
  set measured [all_means]
  say [format "round %d: predicted spread %.1f ps, timed %.1f ps, %d cells swapped" \
    $round [spread $predicted] [spread $measured] [expr {[llength [concat {*}[lmap {region pick} $picks {lindex $pick 2}]]] / 2}]]
  if {[spread $measured] <= [spread $predicted] + 0.5} {
    break
  }
}

foreach swap $swaps {
  say [format "round %d, region %s: %s %s to %s" {*}$swap]
}
set after [all_means]
say [format "after, at SS: %s, spread %.1f ps" \
  [join [lmap {region mean} $after {format "%s %.1f" $region $mean}] ", "] [spread $after]]
set latest 0.0
foreach region [dict keys $region_pins] {
  foreach item [dict get $region_pins $region] {
    lassign $item pin edge
    set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_$edge])}]
  }
}
say [format "latest flop clock arrival at SS %.1f ps" $latest]
close $report

write_db $::env(BALANCE_DB).tmp
file rename -force $::env(BALANCE_DB).tmp $::env(BALANCE_DB)
