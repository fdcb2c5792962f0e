# SIGN-OFF INPUTS
set run_folder [file normalize [expr {[info exists ::env(PORT_SIGNOFF_DIR)] ? $::env(PORT_SIGNOFF_DIR) : "build/signoff"}]]
set mode $::env(PORT_MODE)
set corner $::env(PORT_CORNER)
set output $::env(PORT_OUTPUT)

set script [file join $run_folder timing $mode $corner sta.tcl]
if {![file readable $script]} {
    error "port timing: no $script"
}

# Only the lines that name the inputs are read. The recorded folder may have
# been moved since, so paths under it are taken from the folder given.
set recorded [interp create -safe]
$recorded eval {namespace eval ::so {}}
set units {}
set channel [open $script]
while {[gets $channel line] >= 0} {
    if {[regexp {^set ::so::(here|odb|libs|spef) } $line]} {
        $recorded eval $line
    } elseif {[regexp {^\s*set_cmd_units\s+(.*)$} $line -> units]} {
    }
}
close $channel
foreach name {here odb libs spef} {
    set inputs($name) [$recorded eval [list set ::so::$name]]
}
interp delete $recorded

set recorded_folder [file dirname [file dirname [file dirname $inputs(here)]]]
proc moved {path} {
    global recorded_folder run_folder
    if {[string first "$recorded_folder/" $path] == 0} {
        return $run_folder[string range $path [string length $recorded_folder] end]
    }
    return $path
}
foreach name {odb spef} {
    set inputs($name) [moved $inputs($name)]
}
set inputs(libs) [lmap library $inputs(libs) {moved $library}]

# The constraints are those that sign-off applied, as it wrote them out, so
# that a later change to the project's SDC does not move the figures. They
# are in the units that its script set before writing them.
set inputs(sdc) [file join $run_folder timing $mode $corner effective.sdc]
if {$units eq ""} {
    error "port timing: $script sets no units for its constraints"
}
foreach path [list $inputs(odb) $inputs(spef) $inputs(sdc) {*}$inputs(libs)] {
    if {![file readable $path]} {
        error "port timing: $path, which sign-off's run loaded, cannot be read"
    }
}

# SESSION
# As sign-off's run: the parasitics are read again after the constraints,
# because the delay calculator keeps each net's reduced model from the first
# arrival onwards, before the port loads are set.
suppress_message STA 1212
suppress_message STA 1010
foreach library $inputs(libs) {
    read_liberty $library
}
read_db $inputs(odb)

proc read_parasitics {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
read_parasitics $inputs(spef)

# The model leaves the clock pins undriven, since the top drives them from
# its own tree, while sign-off puts a BUFx2 on every input. On a clock pin it
# would add about 12 ps at SS to every clock arrival, so the constraints are
# read with the clock pins left out of set_driving_cell.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set data_ports {}
    foreach port [get_ports [lindex $args end]] {
        if {[get_full_name $port] ni $clock_ports} {
            lappend data_ports $port
        }
    }
    if {[llength $data_ports]} {
        sdc_set_driving_cell {*}[lrange $args 0 end-1] $data_ports
    }
}

set_cmd_units {*}$units
read_sdc $inputs(sdc)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
read_parasitics $inputs(spef)

# PORT PATHS
# Times are in ps from the clock edge at the clock's own pin. For an input,
# setup is the data delay from the pin plus the setup time less the capture
# clock's delay, and hold is the capture clock's delay plus the hold time
# less the data delay, each the worst over the endpoints of one clock. For an
# output, the figure is the latest or earliest arrival at the pin.
proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set report [open $output w]
puts $report [join {port direction check clock figure_ps slack_ps other_end} \t]

foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output} || $name in $clock_ports} {
        continue
    }
    foreach side {max min} {
        if {$direction eq "output"} {
            foreach end [sta::find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                set clock [sta::get_property $end startpoint_clock]
                set clock [expr {$clock eq "" ? "" : [get_name $clock]}]
                set check [$end check_role][expr {[$end is_path_delay] ? "/path_delay" : ""}]
                puts $report [join [list $name output $check $clock [ps [$end data_arrival_time]] [ps [$end slack]] \
                                        [get_full_name [[[$end path] start_path] pin]]] \t]
            }
            continue
        }
        set worst [dict create]
        foreach end [sta::find_timing_paths -from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
            set clock [$end target_clk]
            if {$clock eq "NULL" || [$end is_unconstrained] || [$end is_output_delay]} {
                continue
            }
            set data_delay [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
            set clock_delay [$end target_clk_delay]
            if {$side eq "max"} {
                set figure [expr {$data_delay + [$end margin] - $clock_delay}]
            } else {
                set figure [expr {$clock_delay + [$end margin] - $data_delay}]
            }
            set check [$end check_role][expr {[$end is_path_delay] ? "/path_delay" : ""}]
            set key [list [get_name $clock] $check]
            if {![dict exists $worst $key] || $figure > [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $figure [$end slack] [get_full_name [$end pin]]]
            }
        }
        dict for {key found} $worst {
            lassign $key clock check
            lassign $found figure slack other
            puts $report [join [list $name input $check $clock [ps $figure] [ps $slack] $other] \t]
        }
    }
}
close $report
puts "port timing: $mode $corner written to $output"
