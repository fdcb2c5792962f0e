read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

proc last_flop {block chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  error "scan_out\[$chain\] is not driven by a scan flop"
}

# The last flops of chains 0 and 8 swap their scan inputs, so each chain
# ends on the other's port with flops of both clocks.
set first [[last_flop $block 0] findITerm SI]
set second [[last_flop $block 8] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

write_db $::env(CASE_OUTPUT)
