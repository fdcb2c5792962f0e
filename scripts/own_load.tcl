# Loading shared by the project's own openroad scripts: the clock report, the
# worst paths, the gating share and the Vt mix. A script that cannot load
# what it was given prints a RESULT line under its own name, FAIL, and exits.
set own_platform $::env(FLOW_HOME)/platforms/asap7

# One argument, the design: a database or a netlist.
proc own_design_argument {name} {
  set arguments [split [string trim $::env(OWN_ARGS)] "\n"]
  if {[llength $arguments] != 1} {
    puts "usage: scripts/$name.tcl DATABASE.odb|NETLIST.v"
    puts "RESULT $name FAIL no input"
    exit 2
  }
  set design_file [lindex $arguments 0]
  if {![file readable $design_file]} {
    puts "RESULT $name FAIL cannot read $design_file"
    exit 2
  }
  return $design_file
}

# The platform's own Liberty set for the corner, in three Vt flavours. The
# macro has one typical view, which serves every corner.
proc own_read_libraries {corner result_name} {
  suppress_message STA 1212
  foreach flavor {R L SL} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set library [glob -nocomplain $::own_platform/lib/NLDM/asap7sc7p5t_${family}_${flavor}VT_${corner}_nldm_${date}.lib*]
      if {[llength $library] != 1} {
        puts "RESULT $result_name FAIL no $family ${flavor}VT library for $corner"
        exit 2
      }
      read_liberty $library
    }
  }
  read_liberty $::own_platform/lib/NLDM/fakeram_256x128.lib
}

# A database, or a netlist linked against the kit's LEF alone. A netlist's
# top is the last module in the file, as in the flow's netlists. Returns the
# block.
proc own_read_design {design_file} {
  if {[string match *.odb $design_file]} {
    read_db $design_file
  } else {
    suppress_message ORD 2011
    read_lef $::own_platform/lef/asap7_tech_1x_201209.lef
    foreach lef [glob $::own_platform/lef/asap7sc7p5t_28_*_1x_220121a.lef $::own_platform/lef/fakeram*.lef] {
      read_lef $lef
    }
    read_verilog $design_file
    set channel [open $design_file]
    set modules [regexp -all -inline -line {^\s*module\s+(\w+)} [read $channel]]
    close $channel
    link_design [lindex $modules end]
  }
  return [ord::get_db_block]
}
