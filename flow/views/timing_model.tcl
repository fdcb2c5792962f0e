source [file join [file dirname [info script]] load.tcl]
read_spef $::env(VIEW_SPEF)
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# The three clocks are asynchronous, so every search warns that they share
# no period.
suppress_message STA 1010

# DRAFT MODEL
# write_timing_model sets the SDC's timing derates aside, so its arcs lack
# the 5% OCV that sign-off applies and come out up to 60 ps optimistic. Its
# pins, arcs and table indices are kept, and every delay and constraint in
# them is timed again below with the derates in place.
set draft $::env(VIEW_OUTPUT).draft
write_timing_model -library_name merano_snp_$::env(VIEW_CORNER) -cell_name merano_snp $draft

set_cmd_units -time ps -capacitance fF
proc ps {seconds} {
    expr {$seconds * 1e12}
}

# Load indices of each output's tables, as the draft chose them
set output_loads [dict create]
set channel [open $draft]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set current $pin
    } elseif {[regexp {^\s*cell_rise\(} $line]} {
        gets $channel line
        if {[regexp {index_1\("([^"]+)"\)} $line -> values] && ![dict exists $output_loads $current]} {
            dict set output_loads $current [lmap value [split $values ,] {string trim $value}]
        }
    }
}
close $channel

# INPUT ARCS
# The draft's figure, from the derated path: data delay from the pin plus
# the check's margin less the capture clock's delay for setup, and the
# reverse for hold. Each arc keeps the worst over the port's endpoints.
set figures [dict create]
proc keep {key value} {
    global figures
    if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
        dict set figures $key $value
    }
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    foreach transition {rise fall} {
        foreach side {max min} {
            foreach end [sta::find_timing_paths -${transition}_from $port -path_delay $side \
                             -group_path_count 1000000 -endpoint_path_count 1] {
                set clock [$end target_clk]
                if {$clock eq "NULL" || [$end is_unconstrained] || [$end is_output_delay]} {
                    continue
                }
                set path [$end path]
                set data_delay [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
                set clock_delay [$end target_clk_delay]
                if {$side eq "max"} {
                    set figure [expr {$data_delay + [$end margin] - $clock_delay}]
                    set type setup
                } else {
                    set figure [expr {$clock_delay + [$end margin] - $data_delay}]
                    set type hold
                }
                set edge [expr {[regexp {rise|\^} [[$end target_clk_edge] transition]] ? "rising" : "falling"}]
                keep [list $name [get_name $clock] ${type}_$edge ${transition}_constraint] [ps $figure]
            }
        }
    }
}

# OUTPUT ARCS
# Each output is loaded in turn with each index of its tables, the others
# keeping the SDC's load. The parasitics are read again after every change
# of load, because the delay calculator keeps each net's reduced model from
# the first arrival onwards. A few scan outputs hang on a net that also feeds
# logic (scan_out[9] feeds wake_drained), so their load moves other outputs.
# Each of them is stepped in a pass of its own, apart from the outputs it
# reaches. No output is reached from two clocks, so the worst path to an
# output is its arc.
set block [ord::get_db_block]
set tapped {}
dict for {name loads} $output_loads {
    set sdc_load($name) [expr {[sta::port_ext_pin_cap [get_ports $name] max] * 1e15}]
    set net [[$block findBTerm $name] getNet]
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    if {$sinks > 1} {
        set reached {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [sta::find_pin [$iterm getName /]]
                lappend reached {*}[lmap port [get_fanout -from $driver -endpoints_only -flat] {get_full_name $port}]
            }
        }
        dict set tapped $name $reached
    }
}

set passes [dict create 0 {}]
dict for {name loads} $output_loads {
    if {![dict exists $tapped $name]} {
        dict lappend passes 0 $name
    }
}
dict for {name reached} $tapped {
    set pass 1
    while {[dict exists $passes $pass]} {
        set apart 1
        foreach other [dict get $passes $pass] {
            if {$other in $reached || $name in [dict get $tapped $other]} {
                set apart 0
            }
        }
        if {$apart} {
            break
        }
        incr pass
    }
    dict lappend passes $pass $name
}

dict for {pass names} $passes {
    for {set step 0} {$step < 7} {incr step} {
        dict for {name loads} $output_loads {
            set load [expr {$name in $names ? [lindex $loads $step] : $sdc_load($name)}]
            set_load $load [get_ports $name]
        }
        read_spef $::env(VIEW_SPEF)
        foreach name $names {
            set port [get_ports $name]
            foreach transition {rise fall} {
                set ends [sta::find_timing_paths -${transition}_to $port -path_delay max \
                              -group_path_count 1 -endpoint_path_count 1]
                if {![llength $ends]} {
                    continue
                }
                set end [lindex $ends 0]
                set clock [sta::get_property $end startpoint_clock]
                if {$clock eq ""} {
                    continue
                }
                set clock [get_name $clock]
                dict lappend figures [list $name $clock rising_edge cell_$transition] [ps [$end data_arrival_time]]
                dict lappend figures [list $name $clock rising_edge ${transition}_transition] \
                    [get_property $port slew_max_$transition]
            }
        }
    }
}
puts "views: outputs timed in [dict size $passes] passes, [dict size $tapped] of them on nets that feed logic"

# CLOCK INSERTION
# Earliest and latest arrival at the clock pins of the flops and macros, from
# the clock's own edge (the falling edge of clk_aon comes 26 ns after its
# rising one).
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach transition {rise fall} {
        set earliest ""
        set latest ""
        foreach pin [all_registers -edge_triggered -clock $clock_name -clock_pins] {
            set early [get_property $pin arrival_min_$transition]
            set late [get_property $pin arrival_max_$transition]
            if {$early eq "" || $late eq ""} {
                continue
            }
            if {$earliest eq "" || $early < $earliest} {
                set earliest $early
            }
            if {$latest eq "" || $late > $latest} {
                set latest $late
            }
        }
        if {$earliest ne ""} {
            set edge_time [sta::time_sta_ui [$clock time $transition]]
            dict set figures [list $clock_name "" min_clock_tree_path cell_$transition] [expr {$earliest - $edge_time}]
            dict set figures [list $clock_name "" max_clock_tree_path cell_$transition] [expr {$latest - $edge_time}]
        }
    }
}

# MODEL
# The draft is copied with each timed table replaced. A table that was not
# timed again keeps the draft's values and is counted, so the log shows it.
set input [open $draft]
set output [open $::env(VIEW_OUTPUT) w]
set replaced 0
set kept {}
set lines 0
set pin ""
set related ""
set type ""
set table ""
while {[gets $input line] >= 0} {
    incr lines
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]*)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\((scalar|\w+)\)\s*\{} $line -> table]} {
    } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
        set key [list $pin $related $type $table]
        if {$type in {min_clock_tree_path max_clock_tree_path}} {
            set key [list $pin "" $type $table]
        }
        if {[dict exists $figures $key]} {
            set measured [dict get $figures $key]
            if {[llength [split $values ,]] == [llength $measured]} {
                set line $head[join [lmap value $measured {format %.5f $value}] ,]$tail
                incr replaced
            } else {
                lappend kept $key
            }
        } else {
            lappend kept $key
        }
    }
    puts $output $line
}
close $input
close $output
file delete $draft

puts "views: $replaced tables timed with the derates, [llength $kept] kept from write_timing_model, $lines lines"
if {$replaced == 0} {
    error "views: no table of the model was timed again"
}
foreach key $kept {
    puts "views: kept [join $key { }]"
}
if {[llength $kept]} {
    error "views: [llength $kept] tables of the model could not be timed again"
}
