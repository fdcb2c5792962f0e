read_db $::env(VIEW_DB)

# PHYSICAL-ONLY CELLS
# Taps, fillers and decaps are left out, because they have no signal pin.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signal_pins 0
        foreach terminal [$master getMTerms] {
            if {[$terminal getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
}

write_verilog -remove_cells $physical_only $::env(VIEW_OUTPUT)
