# Parasitics of the final layout from the kit's extraction rules

source [file join [file dirname [info script]] read_layout.tcl]

set check [expr {[info exists ::env(CHECK_NAME)] ? $::env(CHECK_NAME) : "extract_spef"}]
set rules [setting $check CHECK_RC_RULES]
set spef [setting $check CHECK_SPEF]
require_files $check [list $rules]

# Via resistance, when CHECK_VIA_RC names the kit's parasitics file: each cut layer takes
# the resistance per via that the file gives in the libraries' unit (kilohm on this kit),
# since the extraction rules hold none. Without it the vias extract with no resistance.
set cuts {}
if {[info exists ::env(CHECK_VIA_RC)] && $::env(CHECK_VIA_RC) ne ""} {
    require_files $check [list $::env(CHECK_VIA_RC)]
    set stream [open $::env(CHECK_VIA_RC)]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
            dict set cuts $layer [expr {$value * 1000.0}]
        }
    }
    close $stream
    if {[dict size $cuts] == 0} {
        fail $check "no via resistance in $::env(CHECK_VIA_RC)"
    }
}
read_physical $check
dict for {layer ohms} $cuts {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
        fail $check "$layer is no cut layer of the layout"
    }
    $cut setResistance $ohms
    puts [format "via resistance %s %.1f ohm" $layer $ohms]
}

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
