# Spare-cell clusters over the standard-cell regions

source [file join [file dirname [info script]] eco_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Regions
# Row pieces of one extent that stack without a break form a region. Each region is
# named after the macros around it.
set spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
}
set boxes {}
dict for {span pieces} $spans {
    lassign $span x0 x1
    set pieces [lsort -integer -index 0 $pieces]
    lassign [lindex $pieces 0] y0 y1
    foreach piece [lrange $pieces 1 end] {
        if {[lindex $piece 0] > $y1} {
            lappend boxes [list $x0 $y0 $x1 $y1]
            set y0 [lindex $piece 0]
        }
        set y1 [lindex $piece 1]
    }
    lappend boxes [list $x0 $y0 $x1 $y1]
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set name monitor
        regexp {gen_way\\?\[([0-9]+)\\?\]} [$inst getName] -> name
        set box [$inst getBBox]
        lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set regions {}
foreach box [lsort -integer -index 1 [lsort -integer -index 0 $boxes]] {
    lassign $box x0 y0 x1 y1
    set west {}
    set east {}
    set beside 0
    set above 0
    foreach macro $macros {
        lassign $macro name left bottom right top
        if {$left < $x1 && $right > $x0 && $bottom >= $y1} {
            set above 1
        }
        if {$bottom >= $y1 || $top <= $y0} {
            continue
        }
        set beside 1
        if {$right <= $x0 && ($west eq "" || $right > [lindex $west 1])} {
            set west [list $name $right]
        }
        if {$left >= $x1 && ($east eq "" || $left < [lindex $east 1])} {
            set east [list $name $left]
        }
    }
    set west [lindex $west 0]
    set east [lindex $east 0]
    if {!$beside} {
        set name [expr {$above ? "south band" : "north band"}]
    } elseif {$west eq ""} {
        set name "west strip"
    } elseif {$east eq "" && $above} {
        set name "below the monitor"
    } elseif {$east eq ""} {
        set name "east strip"
    } elseif {$east eq "monitor"} {
        set name "monitor channel"
    } elseif {[string is integer $west] && $west % 2 == 0 && $east eq $west + 1} {
        set name "way channel [expr {$west / 2}]"
    } else {
        set name "bus column"
    }
    lappend regions [list $name {*}$box]
}

# Cluster mix: kind, cell, count
# The kit has no 2:1 mux, so AO22 stands in, with a spare inverter for its select. The
# low tie goes first, since every input of the cluster hangs on it.
set mix {
    tielo TIELOx1_ASAP7_75t_R 1
    tiehi TIEHIx1_ASAP7_75t_R 1
    inv   INVx2_ASAP7_75t_R   2
    buf   BUFx2_ASAP7_75t_R   2
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2  NOR2x1_ASAP7_75t_R  2
    aoi21 AOI21x1_ASAP7_75t_R 1
    oai21 OAI21x1_ASAP7_75t_R 1
    ao22  AO22x1_ASAP7_75t_R  1
}

# Spare flops
# Each cluster also has two scan flops, with a low tie of their own for D. A flop's
# clock pin is a branch of a leaf net, and branches of 40 to 100 um, to flops placed
# in the clusters, missed the clock slew limit (up to 122 ps at the typical corner,
# against 60). The pair therefore stands beside the buffer of the clk leaf nearest
# the cluster, no farther than flop_reach from the point on the buffer's side toward
# the cluster, and each leaf takes two pairs at most, so no buffer gains more than
# four flop loads. Ungated leaves of clk and of bus_clk serve, whichever is nearer, so
# the bus logic's spares run on its own clock; the SRAMs' clock nets and gated leaves
# are no leaves for them.
set flop_mix {
    tielo TIELOx1_ASAP7_75t_R 1
    sdfh  SDFHx1_ASAP7_75t_R  2
}
set flop_reach 8.0
set leaf_share 2
set leaf_drivers {}
foreach port {clk bus_clk} {
    foreach leaf [eco_clock_leaves "" $port] {
        set driver [eco_driver $leaf]
        if {$driver ne ""} {
            lappend leaf_drivers [list $leaf {*}[eco_centre $driver] $port]
        }
    }
}
set leaves_taken [dict create]

# Places a cluster's flop pair near the leaf buffer nearest the point x y (um), and
# returns the flops, the leaf and the distance from the buffer (um) of the farther flop.
proc spare_flop_pair {prefix x y} {
    global block db dbu flop_mix flop_reach leaf_share leaf_drivers leaves_taken
    set target_x [expr {round($x * $dbu)}]
    set target_y [expr {round($y * $dbu)}]
    set best {}
    set best_distance inf
    foreach entry $leaf_drivers {
        lassign $entry leaf driver_x driver_y
        if {[dict exists $leaves_taken [$leaf getName]]
                && [llength [dict get $leaves_taken [$leaf getName]]] >= $leaf_share} {
            continue
        }
        set distance [expr {abs($driver_x - $target_x) + abs($driver_y - $target_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $entry
        }
    }
    if {$best eq ""} {
        return {}
    }
    lassign $best leaf driver_x driver_y port
    dict lappend leaves_taken [$leaf getName] $prefix

    # The point flop_reach from the buffer toward the cluster, or the cluster if nearer
    set share [expr {$best_distance <= $flop_reach * $dbu ? 1.0 : $flop_reach * $dbu / $best_distance}]
    set spot_x [expr {($driver_x + $share * ($target_x - $driver_x)) / double($dbu)}]
    set spot_y [expr {($driver_y + $share * ($target_y - $driver_y)) / double($dbu)}]

    set cells [dict create]
    foreach {kind master count} $flop_mix {
        for {set index 0} {$index < $count} {incr index} {
            set name [expr {$kind eq "tielo" ? "${prefix}_flop_tielo" : "${prefix}_${kind}_$index"}]
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            set place {}
            foreach reach [list $flop_reach [expr {2 * $flop_reach}] [expr {4 * $flop_reach}]] {
                set place [eco_place $inst $spot_x $spot_y $reach]
                if {$place ne ""} {
                    break
                }
            }
            if {$place eq ""} {
                odb::dbInst_destroy $inst
                continue
            }
            dict lappend cells $kind $inst
        }
    }
    if {![dict exists $cells tielo] || ![dict exists $cells sdfh]} {
        dict for {kind insts} $cells {
            foreach inst $insts {
                odb::dbInst_destroy $inst
            }
        }
        return [list {} [$leaf getName] 0]
    }
    set tie [lindex [dict get $cells tielo] 0]
    set low [odb::dbNet_create $block ${prefix}_flop_low]
    [$tie findITerm L] connect $low
    set_dont_touch [get_cells [$tie getName]]

    # The second flop follows the first on its chain, so the chain's polarity at its
    # scan output is kept.
    set previous ""
    set farthest 0
    lassign [list $driver_x $driver_y] buffer_x buffer_y
    foreach flop [dict get $cells sdfh] {
        [$flop findITerm D] connect $low
        eco_connect_clock $flop "" $leaf
        eco_connect_scan $flop $previous
        set previous $flop
        lassign [eco_centre $flop] flop_x flop_y
        set farthest [expr {max($farthest, abs($flop_x - $buffer_x) + abs($flop_y - $buffer_y))}]
    }
    set_dont_touch [get_nets ${prefix}_flop_low]
    return [list [dict get $cells sdfh] [$leaf getName] [expr {$farthest / double($dbu)}] $port]
}

# Pitch
# Each region is cut into equal pieces no larger than the pitch each way, with a
# cluster at the centre of each, so every site lies within about one pitch (Manhattan)
# of a cluster. At 40 um the block takes 82 clusters of 16 cells (13 in the cluster, and
# the flop pair with its tie by a clock leaf), 1,312 cells or 1.8% of the 73,732
# released ones, and the farthest site is 38.6 um from a cluster's gates. With the first
# mix of 15 cells, a 35 um pitch would have taken 100 clusters (2.0%), and 50 um would
# have saved 18 clusters but left sites 43 um away. The channels and strips of the macro row need one cluster per pitch
# of height however narrow they are, so the count is well above the 35 that the
# 55,000 um2 of rows alone would give. A cell goes no farther than a quarter pitch from
# its cluster's centre.
set pitch 40.0
set reach [expr {$pitch / 4}]

# Clusters
set cluster 0
set centres {}
set flop_spots {}
set flop_leaves {}
set flop_requests {}
set counts [dict create]
set missing {}
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set columns [expr {max(1, int(ceil(($x1 - $x0) / ($pitch * $dbu))))}]
    set layers [expr {max(1, int(ceil(($y1 - $y0) / ($pitch * $dbu))))}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set layer 0} {$layer < $layers} {incr layer} {
            set x [expr {($x0 + ($column + 0.5) * ($x1 - $x0) / $columns) / $dbu}]
            set y [expr {($y0 + ($layer + 0.5) * ($y1 - $y0) / $layers) / $dbu}]
            set prefix spare_$cluster
            incr cluster

            # Cells
            set cells [dict create]
            foreach {kind master count} $mix {
                for {set index 0} {$index < $count} {incr index} {
                    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_$index]
                    if {[eco_place $inst $x $y $reach] eq ""} {
                        odb::dbInst_destroy $inst
                        lappend missing [format "%s (%s, %.1f %.1f um): %s_%d" $prefix $name $x $y $kind $index]
                    } else {
                        dict lappend cells $kind $inst
                        dict incr counts $kind
                    }
                }
                if {$kind eq "tielo" && ![dict exists $cells tielo]} {
                    lappend missing [format "%s (%s, %.1f %.1f um): whole cluster, no room for its tie" \
                        $prefix $name $x $y]
                    break
                }
            }
            if {[dict size $cells] == 0} {
                continue
            }

            # Ties
            # Every gate input hangs on the low tie. The high tie is left for the ECO that
            # needs a one.
            set low [odb::dbNet_create $block ${prefix}_low]
            [[lindex [dict get $cells tielo] 0] findITerm L] connect $low
            dict for {kind insts} $cells {
                foreach inst $insts {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                            $iterm connect $low
                        }
                    }
                    set_dont_touch [get_cells [$inst getName]]
                }
            }
            set_dont_touch [get_nets ${prefix}_low]

            # Flops, placed once every cluster stands
            lappend flop_requests [list $prefix $name $x $y]

            # Centre of the cells placed
            set sum_x 0
            set sum_y 0
            set placed 0
            dict for {kind insts} $cells {
                foreach inst $insts {
                    lassign [eco_centre $inst] centre_x centre_y
                    incr sum_x $centre_x
                    incr sum_y $centre_y
                    incr placed
                }
            }
            lappend centres [list $prefix $name [expr {$sum_x / $placed}] [expr {$sum_y / $placed}]]
        }
    }
}

# Flop pairs, the clusters nearest a leaf first, so that a cluster far from every leaf
# does not take the leaf of one beside it
set ordered {}
foreach request $flop_requests {
    lassign $request prefix name x y
    set nearest inf
    foreach entry $leaf_drivers {
        lassign $entry leaf driver_x driver_y
        set nearest [expr {min($nearest, abs($driver_x - $x * $dbu) + abs($driver_y - $y * $dbu))}]
    }
    lappend ordered [list $nearest {*}$request]
}
foreach request [lsort -real -index 0 $ordered] {
    lassign $request nearest prefix name x y
    set pair [spare_flop_pair $prefix $x $y]
    lassign $pair flops leaf distance port
    if {[llength $flops] > 0} {
        dict incr counts sdfh [llength $flops]
        dict incr counts tielo
        lassign [eco_centre [lindex $flops 0]] flop_x flop_y
        lappend flop_spots [list $prefix $name $flop_x $flop_y]
        lappend flop_leaves [list $prefix $leaf $distance $port]
    }
    if {[llength $flops] < 2} {
        lappend missing [format "%s (%s, %.1f %.1f um): %d of its 2 flops, %s" $prefix $name $x $y \
            [expr {2 - [llength $flops]}] [expr {$leaf eq "" ? "no free leaf" : "no room by $leaf"}]]
    }
}

global_connect

# Coverage
# The farthest row site from a list of spots {name region x y}. Every row is sampled at
# each micron and at both ends. For each sample the spots are tried in order of their
# height from the row, so the search stops early.
proc spare_farthest {spots} {
    global block dbu
    set farthest {0 0 0}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set rises {}
        foreach spot $spots {
            lappend rises [list [expr {abs([lindex $spot 3] - $row_y)}] [lindex $spot 2]]
        }
        set rises [lsort -integer -index 0 $rises]
        set samples [list [$box xMax]]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $dbu} {
            lappend samples $x
        }
        foreach x $samples {
            set nearest inf
            foreach rise $rises {
                lassign $rise dy spot_x
                if {$dy >= $nearest} {
                    break
                }
                set nearest [expr {min($nearest, $dy + abs($x - $spot_x))}]
            }
            if {$nearest > [lindex $farthest 0]} {
                set farthest [list $nearest $x $row_y]
            }
        }
    }
    return $farthest
}
set farthest [spare_farthest $centres]
set farthest_flop [spare_farthest $flop_spots]

# Report
set spares 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    incr cells
    if {[string match spare_* [$inst getName]]} {
        incr spares
    }
}
set kinds {}
dict for {kind count} $counts {
    lappend kinds "$kind $count"
}
utl::report [format "Spare cells: %d clusters at a %.0f um pitch, %d cells, %.2f%% of %d placed cells" \
    [llength $centres] $pitch $spares [expr {100.0 * $spares / $cells}] $cells]
utl::report "Spare cells by kind: [join $kinds {, }]"
utl::report [format "Farthest site from a cluster: %.1f um (Manhattan), at %.1f %.1f um" \
    [expr {[lindex $farthest 0] / double($dbu)}] [expr {[lindex $farthest 1] / double($dbu)}] \
    [expr {[lindex $farthest 2] / double($dbu)}]]
utl::report [format "Farthest site from a spare flop pair: %.1f um (Manhattan), at %.1f %.1f um" \
    [expr {[lindex $farthest_flop 0] / double($dbu)}] [expr {[lindex $farthest_flop 1] / double($dbu)}] \
    [expr {[lindex $farthest_flop 2] / double($dbu)}]]
set pair_distances {}
set cluster_distances {}
foreach pair $flop_leaves spot $flop_spots {
    lappend pair_distances [lindex $pair 2]
    set centre [lindex $centres [lsearch -index 0 -exact $centres [lindex $spot 0]]]
    lappend cluster_distances [expr {(abs([lindex $spot 2] - [lindex $centre 2])
        + abs([lindex $spot 3] - [lindex $centre 3])) / double($dbu)}]
}
if {[llength $pair_distances] > 0} {
    set within [llength [lsearch -all -exact [lmap d $cluster_distances {expr {$d <= $pitch}}] 1]]
    set ports [lmap pair $flop_leaves {lindex $pair 3}]
    utl::report [format "Spare flop pairs: %d (%d on clk, %d on bus_clk) on %d leaves, at most %.1f um from\
        the leaf's buffer; %d within %.0f um of their cluster, the farthest %.1f um" [llength $pair_distances] \
        [llength [lsearch -all -exact $ports clk]] [llength [lsearch -all -exact $ports bus_clk]] \
        [llength [lsort -unique [lmap pair $flop_leaves {lindex $pair 1}]]] \
        [tcl::mathfunc::max {*}$pair_distances] $within $pitch [tcl::mathfunc::max {*}$cluster_distances]]
}
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set here [llength [lsearch -all -index 1 -exact $centres $name]]
    utl::report [format "  %-20s %6.1f to %6.1f x %6.1f to %6.1f um  %2d clusters" $name \
        [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$y1 / double($dbu)}] $here]
}
foreach line $missing {
    utl::report "  not placed: $line"
}
