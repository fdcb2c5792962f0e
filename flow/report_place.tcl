set block  [ord::get_db_block]
set report [file join $::env(REPORTS_DIR) 3_place_summary.rpt]

# INSTANCES AND AREA
set counts [dict create cells 0 taps 0 macros 0 flops 0 scan_flops 0 LVT 0 RVT 0 SLVT 0]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match SDFH* $name]} {
    dict incr counts scan_flops
  }
  if {[string match DFF* $name] || [string match SDF* $name]} {
    dict incr counts flops
  }
  switch -glob $name {
    *_ASAP7_75t_L  { dict incr counts LVT }
    *_ASAP7_75t_R  { dict incr counts RVT }
    *_ASAP7_75t_SL { dict incr counts SLVT }
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cells [dict get $counts cells]

set out [open $report w]
puts $out [format "placed instances    %d" [llength [$block getInsts]]]
puts $out [format "  standard cells    %d" $cells]
puts $out [format "  taps and endcaps  %d" [dict get $counts taps]]
puts $out [format "  macros            %d" [dict get $counts macros]]
puts $out [format "flops               %d (%d scan)" [dict get $counts flops] [dict get $counts scan_flops]]
foreach vt {LVT RVT SLVT} {
  puts $out [format "%-19s %d (%.1f%%)" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}]]
}
puts $out [format "core                %.2f x %.2f um" [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]
puts $out [format "utilization         %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $area / $core_area}]]

# TIMING AT THE SLOW CORNER
puts $out [format "setup WNS (slow)    %.3f ns" [expr {[sta::worst_slack -max -scene slow] / 1000.0}]]
puts $out [format "setup TNS (slow)    %.3f ns" [expr {[sta::total_negative_slack -max -scene slow] / 1000.0}]]
puts $out [format "hold WNS (fast)     %.3f ns" [expr {[sta::worst_slack -min -scene fast] / 1000.0}]]
close $out

report_checks -scenes slow -path_delay max -group_path_count 20 -format end >> $report
report_checks -scenes slow -path_delay max -path_group clk_ic -group_path_count 5 \
  -fields {fanout cap slew} -digits 3 >> $report
utl::report "Placement summary in $report"
