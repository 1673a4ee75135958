# ECO 4 stage on a routed layout: clock-tree slew under the constraints' clock-path limit
#
# Every pin of the clock network is timed at both corners in the functional mode, on the
# start layout's parasitics with the kit's via resistances. The driver of each pin whose
# slew is over the target takes the SLVT cell of the same function and size, whose layout
# differs only in its threshold implants, so no cell moves, no wire changes and no cell is
# added or removed. The stage fails if a pin is still over the target, if a driver has no
# such cell, or if anything else changed.

set reports $::env(ECO_REPORTS)
set target_ps $::env(ECO_SLEW_TARGET_PS)
file mkdir $reports

define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ECO_START)
set block [ord::get_db_block]

# Parasitics of the start layout, extracted as the sign-off command extracts them: the
# kit's rules with its via resistances (signoff/scripts/extract_spef.tcl, by the open
# extractor; tools/README.rst says why)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# Clock-network pins and their slew in ps, the worst over both corners
proc eco4_clock_pins {} {
    set pins {}
    foreach pin [get_pins -hierarchical *] {
        if {[llength [get_property $pin clocks]] > 0} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        utl::error FLW 962 "ECO 4: no clock reaches any pin"
    }
    return $pins
}
proc eco4_slew_ps {pin} {
    return [expr {[get_property $pin slew_max] * [sta::time_ui_sta 1] * 1e12}]
}
proc eco4_over {pins target_ps} {
    set over {}
    foreach pin $pins {
        set slew [eco4_slew_ps $pin]
        if {$slew > $target_ps} {
            lappend over [list $slew $pin]
        }
    }
    return [lsort -real -decreasing -index 0 $over]
}

set pins [eco4_clock_pins]
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Swaps
set report [open $reports/slew.rpt w]
puts $report "Clock-network pins over $target_ps ps at either corner before the stage"
set over_before [eco4_over $pins $target_ps]
set swaps {}
foreach row $over_before {
    lassign $row slew pin
    puts $report [format "%8.1f ps  %s" $slew [get_full_name $pin]]
    set driver {}
    foreach candidate [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        if {[get_property $candidate direction] eq "output"} {
            set driver $candidate
        }
    }
    if {$driver eq {}} {
        utl::error FLW 963 "ECO 4: no cell drives [get_full_name $pin]"
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {[dict exists $swaps [$inst getName]]} {
        continue
    }
    set master [$inst getMaster]
    if {![regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} twin_name]} {
        utl::error FLW 964 "ECO 4: driver [$inst getName] of [get_full_name $pin] is [$master getName], which has no faster flavor"
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
        utl::error FLW 965 "ECO 4: no $twin_name of the size of [$master getName]"
    }
    dict set swaps [$inst getName] [list [$master getName] $twin_name]
}
dict for {name entry} $swaps {
    lassign $entry from to
    set inst [$block findInst $name]
    if {![$inst swapMaster [[ord::get_db] findMaster $to]]} {
        utl::error FLW 966 "ECO 4: $name could not take $to"
    }
    puts $report "swap $name $from $to"
}

# The result
# With both corners loaded, a pin's slew is its worst over them.
set over_after [eco4_over $pins $target_ps]
set worst {0.0 {}}
foreach pin $pins {
    set slew [eco4_slew_ps $pin]
    if {$slew > [lindex $worst 0]} {
        set worst [list $slew [get_full_name $pin]]
    }
}
puts $report "Pins over $target_ps ps after the stage: [llength $over_after]"
foreach row $over_after {
    lassign $row slew pin
    puts $report [format "%8.1f ps  %s" $slew [get_full_name $pin]]
}
puts $report [format "worst %.1f ps at %s" {*}$worst]

# What changed, counted as the frozen check counts it
set moved 0
set resized 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $cells_before $name]} {
        utl::error FLW 967 "ECO 4: cell $name was added"
    }
    lassign [dict get $cells_before $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        incr moved
    }
}
if {[dict size $present] != [dict size $cells_before]} {
    utl::error FLW 968 "ECO 4: [expr {[dict size $cells_before] - [dict size $present]}] cells were removed"
}
puts $report "cells swapped $resized, moved $moved, added 0, removed 0"
close $report
puts "ECO 4: [dict size $swaps] drivers swapped, [llength $over_before] pins over $target_ps ps before, [llength $over_after] after"
puts [format "ECO 4: worst clock slew %.1f ps at %s" {*}$worst]
if {$moved > 0 || $resized != [dict size $swaps]} {
    utl::error FLW 969 "ECO 4: $moved cells moved and $resized changed where [dict size $swaps] swaps were made"
}
if {[llength $over_after] > 0} {
    utl::error FLW 970 "ECO 4: [llength $over_after] clock pins still over $target_ps ps, worst [format %.1f [lindex $over_after 0 0]] ps at [get_full_name [lindex $over_after 0 1]]"
}

write_db $::env(ECO_OUT)
