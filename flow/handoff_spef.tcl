# Parasitics of the final layout for the hand-off, extracted from its DEF

foreach name {SPEF_LIB SPEF_LEFS SPEF_DEF SPEF_RULES SPEF_OUT PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        puts "FAIL handoff_spef: $name is not set"
        exit 1
    }
}

# The library only sets the units in which layer_rc.tcl gives its values.
read_liberty $::env(SPEF_LIB)
foreach lef $::env(SPEF_LEFS) {
    read_lef $lef
}
read_def $::env(SPEF_DEF)

# The via resistances come from the platform's layer file. The technology LEF has none,
# and without them every via extracts as a short.
source [file join [file dirname [info script]] layer_rc.tcl]

# ASAP7 has one set of extraction rules, so the one file serves both corners.
define_process_corner -ext_model_index 0 single
extract_parasitics -ext_model_file $::env(SPEF_RULES)
file delete -force $::env(SPEF_OUT)
write_spef $::env(SPEF_OUT)
if {![file exists $::env(SPEF_OUT)] || [file size $::env(SPEF_OUT)] == 0} {
    puts "FAIL handoff_spef: nothing extracted from $::env(SPEF_DEF)"
    exit 1
}
