# Bus registers at the height of their pins

# The placer spreads the bus column evenly and leaves registers up to 70 um above or
# below their bit's track, so each register and its output inverter move to the free
# place nearest the height of the bit's pins. Only the column's own cells stand there.
set block [ord::get_db_block]
set region [$block findRegion bus_column]
set box [lindex [$region getBoundaries] 0]
set bus_x [expr {([$box xMin] + [$box xMax]) / 2}]
set members {}
foreach group [$region getGroups] {
    lappend members {*}[$group getInsts]
}
source [file join [file dirname [info script]] rows.tcl]
free_rows $members

# The cell at the column end of a bit's chain of repeaters
proc column_end {bterm} {
    set net [$bterm getNet]
    set input [string match *_in* [$bterm getName]]
    while 1 {
        set next {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] != $input} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "" || ![string match *_repeater* [$next getName]]} {
            return $next
        }
        set net [[$next findITerm [expr {$input ? "Y" : "A"}]] getNet]
    }
}

set moved 0
set placed {}
foreach bterm [$block getBTerms] {
    if {![string match {bus_[we][we]_*} [$bterm getName]]} {
        continue
    }
    set inst [column_end $bterm]
    if {$inst eq "" || [lsearch -exact $members $inst] < 0} {
        utl::error FLW 935 "Bus port [$bterm getName] leads to no cell in the bus column."
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    place_near $inst $bus_x [expr {([$pin yMin] + [$pin yMax]) / 2}] PLACED
    lappend placed $inst
    incr moved
}
foreach inst $members {
    if {[lsearch -exact $placed $inst] < 0} {
        lassign [$inst getLocation] x y
        place_near $inst $x $y PLACED
    }
}
utl::info FLW 936 "$moved bus registers and inverters stand at their pins' height."
