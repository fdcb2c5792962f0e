# PORT BUFFERS
# Every switching port must reach logic through a buffer of its own. A port
# that reaches more than one pin, or a pin other than a buffer's, gets a
# buffer beside its pin. Returns the new buffers.
proc port_needs_buffer {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    return 0
  }
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $loads] == 0} {
      return 0
    }
    return [expr {[llength $loads] > 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]}]
  }
  if {$driver eq "" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  return [expr {[llength $loads] > 0 || ![string match BUF* [[[$driver getInst] getMaster] getName]]}]
}

proc buffer_ports {block master_name prefix} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $master_name]
  set buffers {}
  foreach bterm [$block getBTerms] {
    if {![port_needs_buffer $bterm]} {
      continue
    }
    # The port keeps its net, so that the netlist names no wire after a port
    # it does not carry, and the logic moves to a new net behind the buffer.
    set port_net [$bterm getNet]
    set name [regsub -all {\W} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $master ${prefix}$name]
    set logic_net [odb::dbNet_create $block ${prefix}${name}_net]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $logic_net
    }
    if {[$bterm getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $logic_net
    } else {
      [$buffer findITerm A] connect $logic_net
      [$buffer findITerm Y] connect $port_net
    }

    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set x [expr {min(max($pin_x, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
    set y [expr {min(max($pin_y, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
    $buffer setLocation [expr {$x - $x % 54}] [expr {$y - $y % 270}]
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
    utl::report "Port buffer [$buffer getName] on [$bterm getName]"
  }
  return $buffers
}
