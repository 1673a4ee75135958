# ECO 2 stage: the edits and the routing session's wiring on the release database

set flow_dir [file dirname [info script]]
set reports $::env(ECO2_REPORTS)
file mkdir $reports

read_db $::env(ECO2_START)
set block [ord::get_db_block]

source [file join $flow_dir eco2_edits.tcl]
eco2_apply $::env(ECO2_EDITS)

# Wiring from the routing session
set wiring {}
set file [open $::env(ECO2_WIRING)]
while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
        net {
            lassign $line - name kind
            set paths {}
        }
        end {
            dict set wiring $name [list $kind $paths]
        }
        default {
            lappend paths $line
        }
    }
}
close $file

# Changed nets
# Each takes the whole wiring that the session gave it, and no other net is touched.
dict for {name kind} $::eco2_kind {
    if {![dict exists $wiring $name]} {
        utl::error FLW 961 "ECO 2: the routing session gave no wiring for $name"
    }
    if {[lindex [dict get $wiring $name] 0] ne $kind} {
        utl::error FLW 962 "ECO 2: $name is [lindex [dict get $wiring $name] 0] in the routing session and $kind here"
    }
}
set report [open $reports/changed_nets.txt w]
dict for {name entry} $wiring {
    if {![dict exists $::eco2_kind $name]} {
        utl::error FLW 963 "ECO 2: the routing session wired $name, which the edits leave alone"
    }
    eco2_encode [$block findNet $name] [lindex $entry 1]
    puts $report "$name [lindex $entry 0]"
}
close $report

# Design rules on the result
drt::check_drc -output_file $reports/drc.rpt
if {[file size $reports/drc.rpt] > 0} {
    utl::error FLW 964 "ECO 2: the patched layout breaks design rules, listed in $reports/drc.rpt"
}

write_db $::env(ECO2_OUT)
write_def $reports/giglio_llc_eco2.def
