set db    [ord::get_db]
set block [ord::get_db_block]

# Each DFFHQN becomes the SDFH of the same drive and Vt. The two masters
# differ in their pins, so swapMaster refuses them: a new instance takes
# over the nets and then the old name.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[regexp {^DFF} $master_name]} {
      lappend kept $master_name
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Until the chains are stitched, each flop shifts from its own output.
  # That loads QN as a chain will, and leaves no input floating.
  set output [dict get $nets QN]
  if {$output ne "NULL"} {
    [$scan_flop findITerm SI] connect $output
  } else {
    [$scan_flop findITerm SI] connect [dict get $nets D]
  }
  incr swapped
}

utl::report "Scan flops: $swapped DFFHQN swapped for SDFH"
foreach master_name [lsort -unique $kept] {
  utl::report "Scan flops: [llength [lsearch -all -exact $kept $master_name]] $master_name kept, no scan equivalent"
}

# The constraints lost every exception point on a destroyed flop, which
# widens those exceptions. They are read again so that they bind to the scan
# flops, which carry the same names.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
