# Parasitics of the final layout from the kit's extraction rules

source [file join [file dirname [info script]] read_layout.tcl]

set check extract_spef
set rules [setting $check CHECK_RC_RULES]
set spef [setting $check CHECK_SPEF]
require_files $check [list $rules]
read_physical $check

# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 single
if {[catch {extract_parasitics -ext_model_file $rules} message]} {
    fail $check "extract_parasitics: $message"
}

# The extractor only warns when it finds no wires, and then writes nothing.
file delete -force $spef
write_spef $spef
if {![file exists $spef] || [file size $spef] == 0} {
    fail $check "nothing extracted from $::env(CHECK_DEF), which may not be routed"
}
puts "PASS $check: $spef"
