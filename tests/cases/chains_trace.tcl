# Scan flops of a chain in shift order, through any buffers on the way.
proc case_next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set found [case_next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc case_chain {block chain} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {[set flop [case_next_flop $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

proc case_feed {flop net} {
  set scan_input [$flop findITerm SI]
  $scan_input disconnect
  $scan_input connect $net
}

proc case_leaf {flop} {
  [[$flop findITerm CLK] getNet] getName
}

# Exchanges the places of two flops that both have a successor, in one chain
# or in two.
proc case_swap {first first_next second second_next} {
  set first_feed [[$first findITerm SI] getNet]
  set second_feed [[$second findITerm SI] getNet]
  case_feed $first $second_feed
  case_feed $second $first_feed
  case_feed $first_next [[$second findITerm QN] getNet]
  case_feed $second_next [[$first findITerm QN] getNet]
}
