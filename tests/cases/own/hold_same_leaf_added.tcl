read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# First scan input fed straight from the QN of a flop on the same leaf net
set target ""
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || [[$driver getMTerm] getName] ne "QN"} {
    continue
  }
  set launch [$driver getInst]
  if {[[$launch findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
    set target $scan_input
    break
  }
}
if {$target eq ""} {
  error "no same-leaf scan hop without a buffer"
}

# One buffer named as repair_timing names its hold buffers
set index 0
while {[$block findInst hold$index] ne "NULL"} {
  incr index
}
set name hold$index
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
set old_net [$target getNet]
set new_net [odb::dbNet_create $block ${name}_net]
$target disconnect
$target connect $new_net
[$buffer findITerm A] connect $old_net
[$buffer findITerm Y] connect $new_net
set flop [$target getInst]
$buffer setLocation {*}[$flop getLocation]
$buffer setPlacementStatus PLACED
puts "case: $name before [$flop getName]/SI"

write_db $::env(CASE_OUTPUT)
