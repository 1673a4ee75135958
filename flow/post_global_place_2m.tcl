# After global placement, in the 2 MB derivative: the bus column's cells into its rows,
# then the 1.0 GHz grade's steps (bus column, spare clusters, scan chains)

# Column rows
# The column's rows start and end on the site grid, up to a site inside its fence, and
# the placer can leave a cell in that sliver, where bus_column.tcl finds no row for it.
# Such a cell moves to the nearest row end first.
set block [ord::get_db_block]
set region [$block findRegion bus_column]
set box [lindex [$region getBoundaries] 0]
set bus_x [expr {([$box xMin] + [$box xMax]) / 2}]
set left [$box xMin]
set right [$box xMax]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] <= $bus_x && [$row_box xMax] >= $bus_x} {
        set left [expr {max($left, [$row_box xMin])}]
        set right [expr {min($right, [$row_box xMax])}]
    }
}
set moved 0
foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        if {$x < $left || $x + $width > $right} {
            $inst setLocation [expr {min(max($x, $left), $right - $width)}] $y
            incr moved
        }
    }
}
utl::info FLW 973 "$moved bus column cells moved into the column's rows."

source [file join [file dirname [info script]] grade_post_global_place.tcl]
