set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
utl::report [format "Outline: cells %.0f um2 + macros %.0f um2 = %.0f um2, over a core of %.2f x %.2f um (%.0f um2) is %.1f%%" \
  $cell_area $macro_area [expr {$cell_area + $macro_area}] [um [$core dx]] [um [$core dy]] $core_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# BANK TILES
# A tile is two macros with their pin edges facing a logic channel. The west
# macro is mirrored (MY). Tiles stand side by side along the south core edge,
# bank 0 in the west, and the channels take whatever width the gaps leave.
set macro_master [$db findMaster fakeram_256x128]
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $macro_master} {
    continue
  }
  if {![regexp {bank\[?([0-9]+)\]?.*sram\[?([0-9]+)\]?} [$inst getName] -> bank sram]} {
    utl::error FLW 901 "Macro [$inst getName] has no bank and SRAM index in its path."
  }
  dict set tiles $bank $sram $inst
}
if {[lsort -integer [dict keys $tiles]] ne {0 1 2 3}} {
  utl::error FLW 902 "Expected banks 0 to 3, found [lsort [dict keys $tiles]]."
}

set macro_width  [$macro_master getWidth]
set macro_height [$macro_master getHeight]
set halo         [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set tile_gap     [expr {round(5.4 * $dbu)}]  ;# one M5 strap pitch
set channel      [expr {([$core dx] - 8 * $macro_width - 3 * $tile_gap) / 4}]
if {$channel < 20 * $dbu} {
  utl::error FLW 903 "The core is too narrow for four bank tiles: channel [um $channel] um."
}
utl::report [format "Bank tiles: macros %.2f um wide, channel %.2f um, gap %.2f um" \
  [um $macro_width] [um $channel] [um $tile_gap]]

set tile_pitch [expr {2 * $macro_width + $channel + $tile_gap}]
set macro_y [$core yMin]
foreach bank {0 1 2 3} {
  set west_x [expr {[$core xMin] + $bank * $tile_pitch}]
  set east_x [expr {$west_x + $macro_width + $channel}]
  place_macro -macro_name [[dict get $tiles $bank 0] getName] \
    -location [list [um $west_x] [um $macro_y]] -orientation MY
  place_macro -macro_name [[dict get $tiles $bank 1] getName] \
    -location [list [um $east_x] [um $macro_y]] -orientation R0
}

# KEEP-OUTS
foreach bank {0 1 2 3} {
  foreach sram {0 1} {
    odb::dbBox_create [dict get $tiles $bank $sram] $halo $halo $halo $halo
  }
}

# The rows left between two tiles' halos get a soft blockage, so that global
# placement leaves them empty while repair buffers can still go there.
foreach bank {0 1 2} {
  set gap_x0 [[[dict get $tiles $bank 1] getBBox] xMax]
  set gap_x1 [[[dict get $tiles [expr {$bank + 1}] 0] getBBox] xMin]
  set top    [expr {$macro_y + $macro_height + $halo}]
  create_blockage -soft -region [list [um $gap_x0] [um $macro_y] [um $gap_x1] [um $top]]
}

# PINS
set pin_order {}
set pin_file [open $::env(PIN_ORDER_FILE)]
while {[gets $pin_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge name
  if {[regexp {^(\w+)\[([0-9]+):([0-9]+)\]$} $name -> bus first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      dict lappend pin_order $edge "$bus\[$bit\]"
    }
  } else {
    dict lappend pin_order $edge $name
  }
}
close $pin_file

# Pins are spread evenly between two points of one edge and snapped to the
# layer's tracks. A vertical layer serves the north edge, a horizontal one
# the west edge.
proc place_pin_row {names layer_name start end} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  set width [$layer getWidth]
  set length [expr {4 * [$layer getPitch]}]
  set die   [$block getDieArea]
  set count [llength $names]
  set step  [expr {($end - $start) / double(max($count - 1, 1))}]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 904 "Pin $name of the pin-order file is not a port."
    }
    set along [expr {round($start + $index * $step)}]
    if {[$layer getDirection] eq "VERTICAL"} {
      lassign [$grid getGridPatternX 0] origin lines pitch
      set x [expr {$origin + round(double($along - $origin) / $pitch) * $pitch}]
      set y [expr {[$die yMax] - $length / 2}]
      place_pin -pin_name $name -layer $layer_name -location [list [um $x] [um $y]] \
        -pin_size [list [um $width] [um $length]]
    } else {
      lassign [$grid getGridPatternY 0] origin lines pitch
      set y [expr {$origin + round(double($along - $origin) / $pitch) * $pitch}]
      set x [expr {[$die xMin] + $length / 2}]
      place_pin -pin_name $name -layer $layer_name -location [list [um $x] [um $y]] \
        -pin_size [list [um $length] [um $width]]
    }
    incr index
  }
}

# North edge: the crossbar side west of the clock pin, the cluster side east
# of it, with clk_ic at the middle.
set north [dict get $pin_order north]
set clock_index [lsearch -exact $north clk_ic]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set corner_clearance [expr {round(5.0 * $dbu)}]
set clock_clearance  [expr {round(2.0 * $dbu)}]
place_pin_row [lrange $north 0 [expr {$clock_index - 1}]] M5 \
  [expr {[$core xMin] + $corner_clearance}] [expr {$middle - $clock_clearance}]
place_pin_row [list clk_ic] M5 $middle $middle
place_pin_row [lrange $north [expr {$clock_index + 1}] end] M5 \
  [expr {$middle + $clock_clearance}] [expr {[$core xMax] - $corner_clearance}]

# West edge: the north band only, above the bank 0 tile and its halo.
place_pin_row [dict get $pin_order west] M4 \
  [expr {[$core yMax] - $corner_clearance}] [expr {$macro_y + $macro_height + 2 * $halo}]

# SCAN FLOPS
source [file join [file dirname [info script]] scan_swap.tcl]

