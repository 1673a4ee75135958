# Floorplan of giglio_llc

source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]

proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# The next site edge at or after a value, so that macros placed in turn never overlap
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Way count and the pair that the bus column stands before, from the settings
proc setting_or {name default} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return $::env($name)
    }
    return $default
}
set ways [setting_or TAG_WAYS 12]
set pairs [expr {$ways / 2}]
set bus_pair [setting_or BUS_COLUMN_PAIR 3]
if {$ways % 2 != 0 || $bus_pair < 1 || $bus_pair >= $pairs} {
    utl::error FLW 970 "TAG_WAYS $ways and BUS_COLUMN_PAIR $bus_pair do not give facing pairs with the bus column between two of them."
}

# Macros by query
set tag_macros {}
set monitor_macro {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_2048x39"} {
        if {![regexp {gen_way\\?\[([0-9]+)\\?\]} [$inst getName] -> way]} {
            utl::error FLW 901 "Tag macro [$inst getName] has no way index."
        }
        lappend tag_macros [list $way $inst]
    } elseif {$master eq "fakeram7_256x256"} {
        lappend monitor_macro $inst
    }
}
set tag_macros [lsort -integer -index 0 $tag_macros]
if {[llength $tag_macros] != $ways || [llength $monitor_macro] != 1} {
    utl::error FLW 902 "Expected $ways tag macros and 1 monitor macro, found [llength $tag_macros] and [llength $monitor_macro]."
}
for {set way 0} {$way < $ways} {incr way} {
    if {[lindex $tag_macros $way 0] != $way} {
        utl::error FLW 903 "Tag macro of way $way is missing."
    }
}
set tag_master [[lindex $tag_macros 0 1] getMaster]
set tag_width [expr {[$tag_master getWidth] / double($dbu)}]
set tag_height [expr {[$tag_master getHeight] / double($dbu)}]
set monitor_master [$monitor_macro getMaster]
set monitor_width [expr {[$monitor_master getWidth] / double($dbu)}]
set monitor_height [expr {[$monitor_master getHeight] / double($dbu)}]

# Row plan across the core, west to east
set way_channel 10.0
set bus_column 10.0
set monitor_channel 20.0
set south_band 12.0
set row_span [expr {$ways * $tag_width + $pairs * $way_channel + $bus_column + $monitor_channel + $monitor_width}]

# Areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Halos
# The pin edges need the room for access to the M4 pins.
set halo_x [expr {20 * $site_width}]
set halo_y [expr {2 * $row_height}]

# Taps
# Every row piece gets taps at most 40 um apart, so no cell is more than 20 um from a
# tap, which holds both wells of its row. We place them ourselves because the stock
# tap command skips the channel rows, which are under 14 um long.
set tap_pitch 40.0

proc place_taps {block tap_master tap_pitch} {
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set tap_width [$tap_master getWidth]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_x [$box xMin]
        set row_width [expr {[$box xMax] - $row_x}]
        set site_step [[$row getSite] getWidth]
        set taps [expr {max(1, int(ceil($row_width / ($tap_pitch * $dbu))))}]
        for {set i 0} {$i < $taps} {incr i} {
            set centre [expr {$row_x + ($i + 0.5) * $row_width / $taps}]
            set x [expr {$row_x + int(round(($centre - $tap_width / 2.0 - $row_x) / $site_step)) * $site_step}]
            set x [expr {min(max($x, $row_x), [$box xMax] - $tap_width)}]
            set tap [odb::dbInst_create $block $tap_master "TAP_[incr count]"]
            $tap setOrient [$row getOrient]
            $tap setLocation $x [$box yMin]
            $tap setPlacementStatus FIRM
        }
    }
    return $count
}

# Outline
# The die and core are fixed figures in the settings (DIE_AREA, CORE_AREA), derived once
# from the frozen netlist (specification, Floorplan, Outline). They must lie on the site
# and row grid, and the core must hold the macro row; otherwise the floorplan stops.
proc area_box {name} {
    set box $::env($name)
    if {[llength $box] != 4} {
        utl::error FLW 910 "$name must hold four numbers, not '$box'."
    }
    return $box
}
lassign [area_box DIE_AREA] die_x0 die_y0 die_width die_height
lassign [area_box CORE_AREA] core_x0 core_y0 core_x1 core_y1
if {$die_x0 != 0 || $die_y0 != 0} {
    utl::error FLW 911 "DIE_AREA must start at the origin."
}
set margin $core_x0
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
if {abs($core_y0 - $margin) > 1e-6 || abs($die_width - $core_x1 - $margin) > 1e-6
    || abs($die_height - $core_y1 - $margin) > 1e-6} {
    utl::error FLW 912 "CORE_AREA must leave the same margin on all four sides of DIE_AREA."
}
foreach {value step what} [list $margin [expr {2 * $row_height}] "margin" \
                               $core_height [expr {2 * $row_height}] "core height" \
                               $core_width $site_width "core width"] {
    if {abs($value / $step - round($value / $step)) > 1e-6} {
        utl::error FLW 913 [format "The %s of %.3f um is not a whole number of %.3f um steps." $what $value $step]
    }
}
if {$core_width < $row_span + 2 * $halo_x} {
    utl::error FLW 904 [format "Core width %.2f um is short of the macro row (%.2f um with halos)." \
        $core_width [expr {$row_span + 2 * $halo_x}]]
}
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap_master} {
        odb::dbInst_destroy $inst
    }
}

# Macro row
# The pairs face each other across their channel (S on the west, FS on the east), so
# the read data comes out at the top, toward the north band. The bus column stands
# between two pairs, and the monitor closes the row at the east end.
# Each macro's M4 pins sit on M4 tracks: its origin is 0.032 um past a track step.
set row_bottom [expr {$margin + $south_band}]
set row_bottom [expr {floor($row_bottom / 0.048) * 0.048 + 0.032}]

# The row laid out from its west end at x: the macros' places {inst orient x}, the
# columns between them, and the monitor's x
proc plan_row {x sizes} {
    dict with sizes {}
    set places {}
    set columns {}
    for {set pair 0} {$pair < $pairs} {incr pair} {
        if {$pair == $bus_pair} {
            lappend columns [list bus $x [expr {$x + $bus_column}]]
            set x [expr {$x + $bus_column}]
        }
        foreach side {west east} orient {R180 MX} {
            set way [expr {2 * $pair + ($side eq "east")}]
            # Pairs that stand back to back keep a site apart, since their M4
            # obstructions 0.03 um apart break the end-of-line spacing.
            if {$side eq "west" && $pair > 0 && $pair != $bus_pair} {
                set x [expr {$x + $site_width}]
            }
            set x [snap_up $x $site_width]
            lappend places [list [lindex $tag_macros $way 1] $orient $x]
            set x [expr {$x + $tag_width}]
            if {$side eq "west"} {
                lappend columns [list way$pair $x [expr {$x + $way_channel}]]
                set x [expr {$x + $way_channel}]
            }
        }
    }
    lappend columns [list monitor $x [expr {$x + $monitor_channel}]]
    set x [snap_up [expr {$x + $monitor_channel}] $site_width]
    return [list $places $columns $x]
}

# The block's row is centred in the core. A derivative whose monitor side is much longer
# than the other sets BUS_COLUMN_CENTRE to die: the row then moves, by whole sites, to
# bring the bus column as near the die's centre as edge strips of at least 3 um allow,
# since the bus wire on either side of its registers is what the column's place sets.
set sizes [dict create pairs $pairs bus_pair $bus_pair tag_macros $tag_macros site_width $site_width \
    tag_width $tag_width way_channel $way_channel bus_column $bus_column monitor_channel $monitor_channel]
set row_x [expr {$margin + ($core_width - $row_span) / 2.0}]
lassign [plan_row $row_x $sizes] places columns monitor_x
if {[setting_or BUS_COLUMN_CENTRE row] eq "die"} {
    set edge_strip 3.0
    set bus_box [lindex $columns [lsearch -index 0 $columns bus]]
    set wanted [expr {$die_width / 2.0 - ([lindex $bus_box 1] + [lindex $bus_box 2]) / 2.0}]
    set west_room [expr {[lindex $places 0 2] - $margin - $halo_x - $edge_strip}]
    set east_room [expr {$margin + $core_width - $halo_x - $edge_strip - ($monitor_x + $monitor_width)}]
    set shift [expr {int(min(max($wanted, -$west_room), $east_room) / $site_width) * $site_width}]
    set row_x [expr {$row_x + $shift}]
    lassign [plan_row $row_x $sizes] places columns monitor_x
    utl::info FLW 971 [format "Macro row moved %.3f um east to bring the bus column toward the die's centre." $shift]
} elseif {[setting_or BUS_COLUMN_CENTRE row] ne "row"} {
    utl::error FLW 972 "BUS_COLUMN_CENTRE must be row or die, not '$::env(BUS_COLUMN_CENTRE)'."
}
foreach place $places {
    lassign $place inst orient x
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation [um $x] [um $row_bottom]
    $inst setPlacementStatus FIRM
}
$monitor_macro setPlacementStatus PLACED
$monitor_macro setOrient MX
$monitor_macro setLocation [um $monitor_x] [um [expr {$row_bottom + $tag_height - $monitor_height}]]
$monitor_macro setPlacementStatus FIRM
set row_top [expr {$row_bottom + $tag_height}]

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
set taps [place_taps $block $tap_master $tap_pitch]
set tap_area [expr {$taps * [$tap_master getWidth] * double([$tap_master getHeight]) / ($dbu * $dbu)}]

# Bus fence
# The bus registers stay in the bus column, beside their clock's trunk. Their inputs
# and outputs run straight across the row, so without a fence they would spread into
# every channel along the way.
set bus_box [lindex $columns [lsearch -index 0 $columns bus]]
set bus_region [odb::dbRegion_create $block bus_column]
$bus_region setRegionType EXCLUSIVE
odb::dbBox_create $bus_region [um [expr {[lindex $bus_box 1] + $halo_x}]] [um $row_bottom] \
    [um [expr {[lindex $bus_box 2] - $halo_x}]] [um $row_top]
set bus_group [odb::dbGroup_create $bus_region bus_registers]
set bus_registers 0
foreach cell [all_registers -clock bus_clk -cells] {
    $bus_group addInst [sta::sta_to_db_inst $cell]
    incr bus_registers
}

# Halo blockages
# The rows already stop short of the macros, and these keep global placement out too.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - [um $halo_x]}] [expr {[$box yMin] - [um $halo_y]}] \
            [expr {[$box xMax] + [um $halo_x]}] [expr {[$box yMax] + [um $halo_y]}]
    }
}

# Channel fences
# The registers on a macro's pins stay in the channel beside it: those that drive its
# address and controls through inverters or buffers, and those that take its read data
# within four levels of logic (the read word and the tag compare). They are found by
# tracing from the macro's pins. The rest of each slice goes where placement puts it,
# since all of it does not fit in 10 um. The fences are inclusive, so logic and the
# later repeaters and hold buffers may share the channel rows.
proc pin_registers {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
            continue
        }
        set output [$iterm isOutputSignal]
        set pending [list $net]
        set seen {}
        for {set depth 0} {$depth < 4 && [llength $pending] > 0} {incr depth} {
            set next {}
            foreach net $pending {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] == $output} {
                        continue
                    }
                    set inst [$other getInst]
                    set master [$inst getMaster]
                    if {[string match SDFH* [$master getName]]} {
                        if {[[$other getMTerm] getName] eq ($output ? "D" : "QN")} {
                            lappend found $inst
                        }
                    } elseif {![$master isBlock] && ($output || [regexp {^(BUF|INV|HB)} [$master getName]]) && ![dict exists $seen $inst]} {
                        dict set seen $inst 1
                        foreach pin [$inst getITerms] {
                            if {[$pin isOutputSignal] == $output && [$pin getNet] ne "NULL" && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
                                lappend next [$pin getNet]
                            }
                        }
                    }
                }
            }
            set pending $next
        }
    }
    return [lsort -unique $found]
}

set monitor_bottom [expr {$row_top - $monitor_height}]
set fenced 0
foreach column $columns {
    lassign $column name left right
    if {[regexp {^way([0-9]+)$} $name -> pair]} {
        set owners [list [lindex $tag_macros [expr {2 * $pair}] 1] [lindex $tag_macros [expr {2 * $pair + 1}] 1]]
        set bottom $row_bottom
    } elseif {$name eq "monitor"} {
        set owners [list $monitor_macro]
        set bottom $monitor_bottom
    } else {
        continue
    }
    set region [odb::dbRegion_create $block ${name}_channel]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [um [expr {$left + $halo_x}]] [um $bottom] [um [expr {$right - $halo_x}]] [um $row_top]
    set group [odb::dbGroup_create $region ${name}_registers]
    foreach owner $owners {
        foreach inst [pin_registers $owner] {
            if {[$inst getGroup] eq "NULL"} {
                $group addInst $inst
                incr fenced
            }
        }
    }
}
utl::info FLW 909 "Channel fences hold $fenced registers on macro pins."

# Summary
set placed_area [expr {$cell_area + $tap_area + $macro_area}]
utl::info FLW 905 [format "Die %.3f x %.3f um, core %.3f x %.3f um, macro row %.3f to %.3f um." \
    $die_width $die_height $core_width $core_height $row_bottom $row_top]
utl::info FLW 906 [format "Cells %.1f um2, taps %.1f um2 (%d), macros %.1f um2, utilization %.2f%%." \
    $cell_area $tap_area $taps $macro_area [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
utl::info FLW 907 "Bus fence holds $bus_registers registers."
foreach column $columns {
    utl::info FLW 908 [format "Column %s from %.3f to %.3f um." {*}$column]
}

# Floorplan report, read by the floorplan check
set report [open $::env(REPORTS_DIR)/floorplan.rpt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts $report [format "utilization_pct %.2f" [expr {100.0 * $placed_area / ($core_width * $core_height)}]]
puts $report [format "macro_row_um %.3f %.3f" $row_bottom $row_top]
puts $report [format "halo_um %.3f %.3f" $halo_x $halo_y]
puts $report [format "tap_pitch_um %.1f" $tap_pitch]
puts $report [format "fenced_registers %d %d" $bus_registers $fenced]
foreach column $columns {
    puts $report [format "column %s %.3f %.3f" {*}$column]
}
close $report
