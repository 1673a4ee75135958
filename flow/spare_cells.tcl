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
# low tie goes first, since every input of the cluster hangs on it, then the flops,
# which need the widest gap.
set mix {
    tielo TIELOx1_ASAP7_75t_R 1
    sdfh  SDFHx1_ASAP7_75t_R  2
    tiehi TIEHIx1_ASAP7_75t_R 1
    inv   INVx2_ASAP7_75t_R   2
    buf   BUFx2_ASAP7_75t_R   2
    nand2 NAND2x1_ASAP7_75t_R 2
    nor2  NOR2x1_ASAP7_75t_R  2
    aoi21 AOI21x1_ASAP7_75t_R 1
    oai21 OAI21x1_ASAP7_75t_R 1
    ao22  AO22x1_ASAP7_75t_R  1
}

# Pitch
# Each region is cut into equal pieces no larger than the pitch each way, with a
# cluster at the centre of each, so every site lies within about one pitch (Manhattan)
# of a cluster. At 40 um the block takes 82 clusters of 15 cells, 1,230 cells or 1.7% of
# the 73,732 released ones, and the farthest site is 38.5 um from a cluster. A 35 um
# pitch would take 100 clusters (2.0%), and 50 um would save 18 clusters but leave
# sites 43 um away. The channels and strips of the macro row need one cluster per pitch
# of height however narrow they are, so the count is well above the 35 that the
# 55,000 um2 of rows alone would give. A cell goes no farther than a quarter pitch from
# its cluster's centre.
set pitch 40.0
set reach [expr {$pitch / 4}]

# Clusters
set cluster 0
set centres {}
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
            # Every gate input and flop D hangs on the low tie. The high tie is left for
            # the ECO that needs a one.
            set low [odb::dbNet_create $block ${prefix}_low]
            [[lindex [dict get $cells tielo] 0] findITerm L] connect $low
            dict for {kind insts} $cells {
                foreach inst $insts {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"
                                && ($kind ne "sdfh" || [[$iterm getMTerm] getName] eq "D")} {
                            $iterm connect $low
                        }
                    }
                    if {$kind ne "sdfh"} {
                        set_dont_touch [get_cells [$inst getName]]
                    }
                }
            }
            set_dont_touch [get_nets ${prefix}_low]

            # Flops
            # The second flop follows the first on its chain, so the chain's polarity at
            # its scan output is kept.
            set previous ""
            if {[dict exists $cells sdfh]} {
                foreach flop [dict get $cells sdfh] {
                    eco_connect_clock $flop
                    eco_connect_scan $flop $previous
                    set previous $flop
                }
            }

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
global_connect

# Coverage
# Every row is sampled at each micron and at both ends. For each sample the clusters are
# tried in order of their height from the row, so the search stops early.
set farthest {0 0 0}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set rises {}
    foreach centre $centres {
        lappend rises [list [expr {abs([lindex $centre 3] - $row_y)}] [lindex $centre 2]]
    }
    set rises [lsort -integer -index 0 $rises]
    set samples [list [$box xMax]]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $dbu} {
        lappend samples $x
    }
    foreach x $samples {
        set nearest inf
        foreach rise $rises {
            lassign $rise dy centre_x
            if {$dy >= $nearest} {
                break
            }
            set nearest [expr {min($nearest, $dy + abs($x - $centre_x))}]
        }
        if {$nearest > [lindex $farthest 0]} {
            set farthest [list $nearest $x $row_y]
        }
    }
}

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
