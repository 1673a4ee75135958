# Slew of every net of the release 1.1 layout at the slow corner, with its extracted
# parasitics, for the spare mapping's branch budget

define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
}
read_db $::env(ECO2_START_ODB)
source [file join [file dirname [info script]] layer_rc.tcl]
set ::clock_tree_built 1
read_sdc $::env(ECO2_SDC)
read_spef -corner slow $::env(ECO2_SPEF)

set out [open $::env(ECO2_SLEWS) w]
foreach net [get_nets *] {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    puts $out "[get_full_name $net] [format %.1f $worst]"
}
close $out
