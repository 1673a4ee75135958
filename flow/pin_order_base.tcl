# Pins of a derivative from the block's pin-order file
#
# The west and east pins stand exactly where the block's file puts them, so the I/O
# fabric's neighbours take either block. The north and south pins keep the block's edge
# and order and are spread over this die's width. On the north edge clk stays at the
# centre and bus_clk moves to above this bus column, and the pins between those anchors
# and the corners are spaced in proportion. The south pins scale with the width.
# pin_order.tcl sources this file, with the free M6 tracks of this floorplan found.

# Block's pins
set base [open $base_order]
set base_die {}
set base_pins {}
foreach line [split [read $base] \n] {
    if {[regexp {Die ([0-9.]+) x ([0-9.]+) um} $line -> width height]} {
        set base_die [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
        continue
    }
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {![regexp {^(\S+) ([NSEW]) (M[0-9]) ([0-9]+\.[0-9]+)$} $line -> name edge layer offset]} {
        utl::error FLW 980 "Unread line in $base_order: $line"
    }
    dict set base_pins $name [list $edge $layer [expr {round($offset * $dbu)}]]
}
close $base
if {[llength $base_die] != 2} {
    utl::error FLW 981 "No die size in the header of $base_order."
}
lassign $base_die base_width base_height
if {$base_height != $die_height} {
    utl::error FLW 982 [format "The die is %.3f um high and the block's %.3f um, so its west and east pins cannot stay." \
        [expr {$die_height / double($dbu)}] [expr {$base_height / double($dbu)}]]
}
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ni {VDD VSS}} {
        lappend ports [$bterm getName]
    }
}
if {[lsort $ports] ne [lsort [dict keys $base_pins]]} {
    utl::error FLW 983 "The ports differ from those of $base_order."
}

# West and east pins
# Every bus pin keeps the block's track, which must be clear of this row's macro stacks
# as it is of the block's.
set clear [dict create]
foreach y [concat $free_tracks $north_tracks] {
    dict set clear $y 1
}
set order {}
set blocked_pins {}
dict for {name pin} $base_pins {
    lassign $pin edge layer offset
    if {$edge in {W E}} {
        if {![dict exists $clear $offset]} {
            lappend blocked_pins $name
        }
        lappend order [list $name $edge $layer $offset]
    }
}
if {[llength $blocked_pins] > 0} {
    utl::error FLW 984 "[llength $blocked_pins] bus pins, such as [lindex $blocked_pins 0], are not on an M6 track clear of this row's macro stacks."
}

# North and south pins
proc map_offset {x anchors} {
    foreach from [lrange $anchors 0 end-1] to [lrange $anchors 1 end] {
        lassign $from x0 y0
        lassign $to x1 y1
        if {$x <= $x1} {
            return [expr {round($y0 + double($x - $x0) * ($y1 - $y0) / ($x1 - $x0))}]
        }
    }
    return [lindex $anchors end 1]
}
set centre [expr {$die_width / 2}]
set base_bus_clock [lindex [dict get $base_pins bus_clk] 2]
set base_clock [lindex [dict get $base_pins clk] 2]
if {!($base_bus_clock < $base_clock && $bus_centre < $centre)} {
    utl::error FLW 985 "bus_clk must stay west of clk, so the bus column must stand west of the die's centre."
}
set north_anchors [list {0 0} [list $base_bus_clock $bus_centre] [list $base_clock $centre] \
    [list $base_width $die_width]]
set south_anchors [list {0 0} [list $base_width $die_width]]

set m5_grid [$block findTrackGrid [$tech findLayer M5]]
foreach edge {N S} anchors [list $north_anchors $south_anchors] {
    set wanted {}
    set base_sequence {}
    dict for {name pin} $base_pins {
        lassign $pin pin_edge layer offset
        if {$pin_edge eq $edge} {
            lappend wanted [list $name [map_offset $offset $anchors]]
            lappend base_sequence [list $name $offset]
        }
    }
    set placed [on_tracks $wanted $m5_grid]
    set base_names [lmap pin [lsort -integer -index 1 $base_sequence] {lindex $pin 0}]
    set names [lmap pin [lsort -integer -index 1 $placed] {lindex $pin 0}]
    if {$names ne $base_names} {
        utl::error FLW 986 "The pins of edge $edge would not keep the block's order."
    }
    foreach pin $placed {
        lappend order [list [lindex $pin 0] $edge M5 [lindex $pin 1]]
    }
}
utl::info FLW 987 [format "Pins from %s: bus pins at the block's places, north and south pins spread over %.3f um." \
    $base_order [expr {$die_width / double($dbu)}]]
