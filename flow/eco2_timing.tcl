# Timing of the mapped netlist before routing, one mode a session
#
# Unchanged nets keep release 1.1's extracted parasitics. A released net that only gains a
# pin keeps them too, with a wire of the branch's estimated length from its nearest pin.
# New nets, and released nets that lose a pin, are estimated from the placement.

set flow_dir [file dirname [info script]]
set mode $::env(ECO2_MODE)
set out $::env(ECO2_REPORT)
set slew_limit 120.0

define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ECO2_START_ODB)
source [file join $flow_dir layer_rc.tcl]

set ::clock_tree_built 1
read_sdc $::env(ECO2_SDC)

# Released nets that the edits touch, found by a dry run of the edit file
set released {}
proc eco2_add_net {name} {}
proc eco2_connect {inst pin net} {
    global released
    set iterm [[[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst]] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set released [[$iterm getNet] getName] 1
    }
    if {[[ord::get_db_block] findNet $net] ne "NULL"} {
        dict set released $net 1
    }
}
proc eco2_disconnect {inst pin} {
    eco2_connect $inst $pin ""
}
source $::env(ECO2_EDITS)
set released [lsort [dict keys $released]]

# Greatest slew at any pin of a net, over both corners
proc net_slew {name} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# A released net is judged by its extracted slew plus the change that the estimate gives
# it, since the estimate alone differs from extraction by more than the change.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO2_SPEF)
}
set extracted {}
foreach name $released {
    dict set extracted $name [net_slew $name]
}
estimate_parasitics -placement
set estimated {}
foreach name $released {
    dict set estimated $name [net_slew $name]
}

# Edits
source [file join $flow_dir eco2_edits.tcl]
source $::env(ECO2_EDITS)
set changed [lsort [dict keys $::eco2_changed]]

# Parasitics
estimate_parasitics -placement
set branched {}
set branches [open $::env(ECO2_BRANCHES)]
foreach line [split [read $branches] \n] {
    if {[llength $line] > 0} {
        dict set branched [lindex $line 0] 1
    }
}
close $branches
set list [open $out.nets w]
foreach name $changed {
    if {![dict exists $branched $name]} {
        puts $list $name
    }
}
close $list
puts [exec python3 -B [file join $flow_dir eco2_spef.py] $::env(ECO2_SPEF) $out.nets $::env(ECO2_BRANCHES) $out.spef]
foreach corner {slow fast} {
    read_spef -corner $corner $out.spef
}

# Report
set report [open $out w]
puts $report "Mapped netlist before routing, mode $mode: release 1.1 parasitics, changed nets estimated from placement"
set failures 0
foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    puts $report [format "%-5s worst setup %8.1f ps   worst hold %8.1f ps   (whole block)" $corner $setup $hold]
}
puts $report ""
puts $report [format "%-28s %-5s %10s %10s %10s" net corner "setup ps" "hold ps" "slew ps"]
puts $report "(slew: the greatest at any pin of the net, over both corners; for a released net that loses a"
puts $report "pin, its extracted slew plus the change in its placement estimate)"
foreach name $changed {
    set net [get_nets -quiet [eco2_db_name $name]]
    if {$net eq ""} {
        set net [get_nets -quiet $name]
    }
    set pins [get_pins -quiet -of_objects $net]
    if {$net eq "" || [llength $pins] < 2} {
        puts $report [format "%-28s %s" $name "no driver and load left"]
        continue
    }
    foreach corner {slow fast} {
        set values {}
        foreach delay {max min} {
            set ends [find_timing_paths -through $net -path_delay $delay -corner $corner -group_path_count 1]
            if {[llength $ends] == 0} {
                lappend values "-"
            } else {
                set slack [expr {[get_property [lindex $ends 0] slack]}]
                lappend values [format %.1f $slack]
                if {$slack < 0} {
                    incr failures
                }
            }
        }
        set worst 0.0
        if {$corner eq "slow"} {
            set worst [net_slew $name]
            if {[dict exists $extracted $name] && ![dict exists $branched $name]} {
                set worst [expr {[dict get $extracted $name] + $worst - [dict get $estimated $name]}]
            }
            if {$worst > $slew_limit} {
                incr failures
            }
            set worst [format %.1f $worst]
        } else {
            set worst ""
        }
        puts $report [format "%-28s %-5s %10s %10s %10s" $name $corner {*}$values $worst]
    }
}
puts $report ""
if {$failures} {
    puts $report "FAIL eco2_timing $mode: $failures misses on the changed nets"
} else {
    puts $report "PASS eco2_timing $mode: every path through a changed net meets setup and hold at both corners, and every changed net's slew is under $slew_limit ps at the slow corner"
}
close $report
puts [exec tail -n 1 $out]
