# Free room in the rows, for cells that the flow places itself

# The flow sources hook files inside a procedure, so the procedures here share their
# state as globals. free_rows counts every placed cell as taken room, but those given.
proc free_rows {skipped} {
    set block [ord::get_db_block]
    set ::row_bottoms {}
    array unset ::taken
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::row_bottoms [$box yMin] $row
        set ::taken($row) {}
    }
    array unset skip
    foreach inst $skipped {
        set skip($inst) 1
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[info exists skip($inst)] || ![$inst isPlaced] || [[$inst getMaster] isBlock]
                || ![dict exists $::row_bottoms [$box yMin]]} {
            continue
        }
        foreach row [dict get $::row_bottoms [$box yMin]] {
            if {[$box xMin] >= [[$row getBBox] xMin] && [$box xMax] <= [[$row getBBox] xMax]} {
                lappend ::taken($row) [list [$box xMin] [$box xMax]]
            }
        }
    }
    set ::row_heights [lsort -integer [dict keys $::row_bottoms]]
}

# The free place of a cell's width nearest x in the rows nearest y: {row x}
proc free_place {x y width} {
    global row_bottoms row_heights taken
    set nearest [lsearch -integer -sorted -bisect $row_heights $y]
    for {set step 0} {$step < 20} {incr step} {
        foreach index [list [expr {$nearest - $step}] [expr {$nearest + $step + 1}]] {
            if {$index < 0 || $index >= [llength $row_heights]} {
                continue
            }
            foreach row [dict get $row_bottoms [lindex $row_heights $index]] {
                set box [$row getBBox]
                if {$x < [$box xMin] || $x > [$box xMax]} {
                    continue
                }
                set site [[$row getSite] getWidth]
                set best {}
                set start [$box xMin]
                foreach used [concat [lsort -integer -index 0 $taken($row)] [list [list [$box xMax] [$box xMax]]]] {
                    set end [lindex $used 0]
                    set left [expr {min(max($x - $width / 2, $start), $end - $width)}]
                    set left [expr {[$box xMin] + (($left - [$box xMin]) / $site) * $site}]
                    if {$left < $start} {
                        incr left $site
                    }
                    if {$left >= $start && $left + $width <= $end} {
                        if {$best eq "" || abs($left + $width / 2 - $x) < abs($best + $width / 2 - $x)} {
                            set best $left
                        }
                    }
                    set start [expr {max($start, [lindex $used 1])}]
                }
                if {$best ne ""} {
                    lappend taken($row) [list $best [expr {$best + $width}]]
                    return [list $row $best]
                }
            }
        }
    }
    utl::error FLW 934 "No room for a cell near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um."
}


# A cell moved to the free place nearest x in the rows nearest y
proc place_near {inst x y status} {
    lassign [free_place $x $y [[$inst getMaster] getWidth]] row left
    $inst setOrient [$row getOrient]
    $inst setLocation $left [[$row getBBox] yMin]
    $inst setPlacementStatus $status
}
