# Pin order from the floorplan and its power grid

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set pin_length [expr {round(0.2 * $dbu)}]

# Macro row
set row_bottom $die_height
set row_top 0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
            set row_bottom [expr {min($row_bottom, [$box yMin])}]
            set row_top [expr {max($row_top, [$box yMax])}]
        }
    }
}
set bus_box [lindex [[$block findRegion bus_column] getBoundaries] 0]
set bus_centre [expr {([$bus_box xMin] + [$bus_box xMax]) / 2}]

# M6 shapes of the supply over the macros
set m6 [$tech findLayer M6]
set blocked {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                set via [$shape getBlockVia]
                if {$via eq "NULL"} {
                    set via [$shape getTechVia]
                }
                if {[$via getBottomLayer] ne $m6 && [$via getTopLayer] ne $m6} {
                    continue
                }
            } elseif {[$shape getTechLayer] ne $m6} {
                continue
            }
            foreach box $macro_boxes {
                if {[$shape xMax] > [lindex $box 0] && [$shape xMin] < [lindex $box 2] &&
                    [$shape yMax] > [lindex $box 1] && [$shape yMin] < [lindex $box 3]} {
                    lappend blocked [list [$shape yMin] [$shape yMax]]
                    break
                }
            }
        }
    }
}

# Free tracks
# A track is free when a wire on it keeps the layer's spacing to every stack over the
# macros. The tracks next to the row's top and bottom edges stay for the channel ends.
set m6_grid [$block findTrackGrid $m6]
set clearance [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
set blocked [lsort -integer -index 0 -unique $blocked]
set free_tracks {}
set north_tracks {}
set edge_margin [expr {round(1.0 * $dbu)}]
set next 0
foreach y [$m6_grid getGridY] {
    if {$y > $row_top + $edge_margin && $y < $die_height - $edge_margin} {
        lappend north_tracks $y
        continue
    }
    if {$y < $row_bottom + $edge_margin || $y > $row_top - $edge_margin} {
        continue
    }
    while {$next < [llength $blocked] && [lindex $blocked $next 1] + $clearance <= $y} {
        incr next
    }
    set clear 1
    for {set i $next} {$i < [llength $blocked] && [lindex $blocked $i 0] - $clearance < $y} {incr i} {
        if {[lindex $blocked $i 1] + $clearance > $y} {
            set clear 0
            break
        }
    }
    if {$clear} {
        lappend free_tracks $y
    }
}
utl::info FLW 921 "[llength $free_tracks] M6 tracks over the macro row are clear of the macro power stacks."

# Pin placing
proc spread {names left right} {
    set names [lsort -dictionary $names]
    set step [expr {($right - $left) / double([llength $names])}]
    set placed {}
    set i 0
    foreach name $names {
        lappend placed [list $name [expr {round($left + ($i + 0.5) * $step)}]]
        incr i
    }
    return $placed
}

# Each pin takes the free M5 track nearest its place, keeping one empty track between pins.
proc on_tracks {pins grid} {
    set xs [$grid getGridX]
    set taken {}
    set placed {}
    foreach pin [lsort -integer -index 1 $pins] {
        lassign $pin name x
        set best -1
        foreach track $xs {
            if {[dict exists $taken $track]} {
                continue
            }
            if {$best < 0 || abs($track - $x) < abs($best - $x)} {
                set best $track
            }
        }
        set index [lsearch -integer -sorted $xs $best]
        foreach near [lrange $xs [expr {max(0, $index - 1)}] [expr {$index + 1}]] {
            dict set taken $near 1
        }
        lappend placed [list $name $best]
    }
    return $placed
}

# Pins
# The block's pins follow from its floorplan. A derivative names the block's pin-order
# file in PIN_ORDER_BASE and takes its pins from there (pin_order_base.tcl).
set base_order [expr {[info exists ::env(PIN_ORDER_BASE)] ? $::env(PIN_ORDER_BASE) : ""}]
if {$base_order ne ""} {
    source [file join [file dirname [info script]] pin_order_base.tcl]
} else {
    # Bus pins
    # Each bit takes one free track at both edges, so one file serves both neighbours. The
    # bits may change track in the channels, where the rails' stacks stand, but over a
    # macro they need a track clear of its stacks. Bits that find none run over the north
    # band. The two directions alternate from the bottom of the row.
    set width [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {bus_we_in*}]]
    set order {}
    set tracks [concat $free_tracks $north_tracks]
    if {[llength $tracks] < 2 * $width} {
        utl::error FLW 922 "Only [llength $tracks] M6 tracks for [expr {2 * $width}] bus bits."
    }
    for {set bit 0} {$bit < $width} {incr bit} {
        set y_we [lindex $tracks [expr {2 * $bit}]]
        set y_ew [lindex $tracks [expr {2 * $bit + 1}]]
        lappend order [list "bus_we_in\[$bit\]" W M6 $y_we] [list "bus_we_out\[$bit\]" E M6 $y_we]
        lappend order [list "bus_ew_in\[$bit\]" E M6 $y_ew] [list "bus_ew_out\[$bit\]" W M6 $y_ew]
    }
    set over_north [expr {max(0, 2 * $width - [llength $free_tracks])}]
    utl::info FLW 923 "$over_north bus bits run over the north band."

    # North and south pins
    # The mesh request pins take the west half of the north edge and the response pins the
    # east half, with clk at the centre and bus_clk above the bus column. The main scan
    # chains' pins stand at the middles of 14 equal parts of the edge, in the west-to-east
    # order of the strips that the chains are stitched through, and the bus chains' pins
    # over the bus column.
    set m5 [$tech findLayer M5]
    set m5_grid [$block findTrackGrid $m5]
    set core [$block getCoreArea]
    set core_left [$core xMin]
    set core_right [$core xMax]
    set centre [expr {$die_width / 2}]
    set main_chains $::env(SCAN_CHAINS_MAIN)
    set north {}
    set south {}
    set request {}
    set response {}
    set bank {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[string match {bus_[we][we]_*} $name]} {
            continue
        } elseif {[string match req_* $name]} {
            lappend request $name
        } elseif {[string match rsp_* $name]} {
            lappend response $name
        } elseif {[string match bank_* $name]} {
            lappend bank $name
        } elseif {$name eq "clk"} {
            lappend north [list $name $centre]
        } elseif {$name eq "bus_clk"} {
            lappend north [list $name $bus_centre]
        } elseif {$name eq "rst_n" || $name eq "scan_en"} {
            lappend north [list $name [expr {$centre + ($name eq "rst_n" ? -1 : 1) * 4 * $dbu}]]
        } elseif {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain]} {
            set step [expr {$direction eq "in" ? -1 : 1}]
            if {$chain < $main_chains} {
                set x [expr {$core_left + ($chain + 0.5) * ($core_right - $core_left) / $main_chains}]
            } else {
                set x [expr {$bus_centre + (2 * ($chain - $main_chains) - 1) * 2 * $dbu}]
            }
            lappend north [list $name [expr {round($x + $step * $dbu)}]]
        } elseif {$name ni {VDD VSS}} {
            utl::error FLW 924 "Port $name has no place in the pin order."
        }
    }
    set margin [expr {10 * $dbu}]
    lappend north {*}[spread $request [expr {$core_left + $margin}] [expr {$centre - $margin}]]
    lappend north {*}[spread $response [expr {$centre + $margin}] [expr {$core_right - $margin}]]
    set south [spread $bank [expr {$centre - 15 * $dbu}] [expr {$centre + 15 * $dbu}]]

    foreach pin [on_tracks $north $m5_grid] {
        lappend order [list [lindex $pin 0] N M5 [lindex $pin 1]]
    }
    foreach pin [on_tracks $south $m5_grid] {
        lappend order [list [lindex $pin 0] S M5 [lindex $pin 1]]
    }
}

# Pin-order file
set top $::env(DESIGN_NAME)
set out [open $::env(REPORTS_DIR)/$top.pins w]
puts $out "# Pin order of $top. Generated by flow/pin_order.tcl from the floorplan; do not edit."
puts $out "# Offsets are in um along the edge from the die's south-west corner: y on the west and"
puts $out "# east edges, x on the north and south edges. Die [format %.3f [expr {$die_width / double($dbu)}]] x [format %.3f [expr {$die_height / double($dbu)}]] um."
puts $out "# port edge layer offset"
foreach pin [lsort -dictionary -index 0 $order] {
    lassign $pin name edge layer offset
    puts $out [format "%s %s %s %.3f" $name $edge $layer [expr {$offset / double($dbu)}]]
}
close $out

# Placement
foreach pin $order {
    lassign $pin name edge layer offset
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set layer [$tech findLayer $layer]
    set half [expr {[$layer getWidth] / 2}]
    switch $edge {
        W {set box [list 0 [expr {$offset - $half}] $pin_length [expr {$offset + $half}]]}
        E {set box [list [expr {$die_width - $pin_length}] [expr {$offset - $half}] $die_width [expr {$offset + $half}]]}
        N {set box [list [expr {$offset - $half}] [expr {$die_height - $pin_length}] [expr {$offset + $half}] $die_height]}
        S {set box [list [expr {$offset - $half}] 0 [expr {$offset + $half}] $pin_length]}
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
}
utl::info FLW 925 "Placed [llength $order] pins; the pin order is in $::env(REPORTS_DIR)/$top.pins."
