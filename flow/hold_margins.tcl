# HOLD MARGIN BY PATH CLASS
# repair_timing takes one hold margin, HOLD_SLACK_MARGIN, which serves
# functional paths and scan hops within one clock leaf. Paths whose estimate
# here reads further above sign-off get the difference as extra hold
# uncertainty on the capturing clock pin: hops between leaves, and paths from
# the input ports, whose budgets sign-off takes again from the routed clock
# arrivals. A pin's uncertainty replaces its clock's for setup as well as for
# hold, so the pin gets the specification's hold figure plus that difference
# and its clock's setup figure again. Release 1.2 set the hold figure alone,
# and its flow timed these endpoints without the 35 ps of setup uncertainty.
# These lines change the flow's constraints only, and sign-off reads its own.
set sdc_text [read [set sdc_file [open $::env(PROJECT_ROOT)/constraints/func.sdc]]]
close $sdc_file
if {![regexp -line {^set_clock_uncertainty -hold ([0-9.]+) \[all_clocks\]} $sdc_text -> hold_uncertainty]} {
  utl::error FLW 940 "No hold uncertainty for all clocks in constraints/func.sdc."
}
foreach {line setup_figure clock_names} [regexp -all -inline -line \
    {^set_clock_uncertainty -setup ([0-9.]+) \[get_clocks \{?([^\]\}]+)\}?\]} $sdc_text] {
  foreach clock_name $clock_names {
    set setup_uncertainty($clock_name) $setup_figure
  }
}
foreach clock [all_clocks] {
  if {![info exists setup_uncertainty([get_full_name $clock])]} {
    utl::error FLW 943 "No setup uncertainty for clock [get_full_name $clock] in constraints/func.sdc."
  }
}
set base_margin $::env(HOLD_SLACK_MARGIN)
set extra(cross_leaf) [expr {$::env(HOLD_MARGIN_CROSS_LEAF) - $base_margin}]
set extra(port) [expr {$::env(HOLD_MARGIN_PORT) - $base_margin}]
set class_count(cross_leaf) 0
set class_count(port) 0
set class_count(same_leaf) 0

proc hold_scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return port
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# SCAN HOPS
set pin_class [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set source [hold_scan_source [[$inst findITerm SI] getNet]]
  if {$source eq "port"} {
    set class port
  } elseif {$source eq ""} {
    utl::error FLW 941 "The scan input of [$inst getName] comes from neither a port nor a scan flop."
  } elseif {[[$source findITerm CLK] getNet] eq $clock_net} {
    set class same_leaf
  } else {
    set class cross_leaf
  }
  incr class_count($class)
  if {$class ne "same_leaf"} {
    dict set pin_class [$inst getName]/CLK $class
  }
}

# PORT PATHS
# Endpoints of the input ports' paths near the port margin at either corner.
set data_inputs [get_ports -quiet {snp_in_* rsp_out_lcrdv upd_valid upd_data* snp_out_lcrdv rsp_in_* hsel haddr* htrans* hwrite hsize* hwdata* hready}]
if {[llength $data_inputs] == 0} {
  utl::error FLW 942 "No data input port found for the port hold margin."
}
set port_endpoints 0
foreach path [find_timing_paths -from $data_inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max [expr {$::env(HOLD_MARGIN_PORT) + 10}]] {
  set endpoint [get_property $path endpoint]
  set cell [get_cells -quiet -of_objects $endpoint]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "name==CLK"]
  if {[llength $clock_pin] == 1} {
    dict set pin_class [get_full_name $clock_pin] port
    incr port_endpoints
  }
}

# Each new uncertainty invalidates the arrivals, so every pin's clock is
# read before the first one is set.
set pin_setup [dict create]
foreach {pin class} $pin_class {
  set pin_clocks [get_property [get_pins $pin] clocks]
  if {[llength $pin_clocks] == 0} {
    utl::error FLW 944 "No clock reaches $pin, which takes a hold margin."
  }
  dict set pin_setup $pin 0.0
  foreach clock $pin_clocks {
    dict set pin_setup $pin [expr {max([dict get $pin_setup $pin], $setup_uncertainty([get_full_name $clock]))}]
  }
}
foreach {pin class} $pin_class {
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $extra($class)}] [get_pins $pin]
  set_clock_uncertainty -setup [dict get $pin_setup $pin] [get_pins $pin]
}
utl::report [format "Hold margins: %d same-leaf, %d cross-leaf and %d port scan hops, %d port data endpoints;\
  margin %s ps, cross-leaf %s ps, ports %s ps" $class_count(same_leaf) $class_count(cross_leaf) $class_count(port) \
  $port_endpoints $base_margin $::env(HOLD_MARGIN_CROSS_LEAF) $::env(HOLD_MARGIN_PORT)]
