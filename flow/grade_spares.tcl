# Spare-cell clusters of the 1.0 GHz grade, laid after global placement
#
# Release 1.1 laid its spares on the routed layout, so its spare flops had to stand beside
# leaf buffers, and 28 of its 82 pairs ended on bus_clk. Here the clusters are laid once
# the logic has its global places and before the scan chains, the detailed placement and
# the clock tree: the flops stand in their clusters on the clk port's net, so the tree
# builder drives them like any register, the chains take them in, and the legalizer
# gives every cell its site. The gates and ties are release 1.1's mix at its pitch.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Regions
# Row pieces of one extent that stack without a break form a region, named after the
# macros around it, as in release 1.1.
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
# Release 1.1's gates and ties, with the flop pair and its own low tie in the cluster.
# The kit has no 2:1 mux, so AO22 stands in, with a spare inverter for its select.
set mix {
    tielo  TIELOx1_ASAP7_75t_R 1
    tiehi  TIEHIx1_ASAP7_75t_R 1
    inv    INVx2_ASAP7_75t_R   2
    buf    BUFx2_ASAP7_75t_R   2
    nand2  NAND2x1_ASAP7_75t_R 2
    nor2   NOR2x1_ASAP7_75t_R  2
    aoi21  AOI21x1_ASAP7_75t_R 1
    oai21  OAI21x1_ASAP7_75t_R 1
    ao22   AO22x1_ASAP7_75t_R  1
    flopl  TIELOx1_ASAP7_75t_R 1
    sdfh   SDFHx1_ASAP7_75t_R  2
}

# The clock that the spare flops take: the clk port's own net, ahead of every clock gate
set clock_net [[$block findBTerm clk] getNet]
if {$clock_net eq "NULL"} {
    utl::error FLW 961 "The clk port has no net for the spare flops."
}

# Pitch
# Each region is cut into equal pieces no larger than the pitch each way, with a cluster
# at the centre of each, as in release 1.1 (40 um, 82 clusters). The cells of a cluster
# are set down in two short rows around its centre; the detailed placement gives each a
# legal site nearby.
set pitch 40.0
set cluster 0
set centres {}
set counts [dict create]
set height [expr {round(0.270 * $dbu)}]
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set columns [expr {max(1, int(ceil(($x1 - $x0) / ($pitch * $dbu))))}]
    set layers [expr {max(1, int(ceil(($y1 - $y0) / ($pitch * $dbu))))}]
    for {set column 0} {$column < $columns} {incr column} {
        for {set layer 0} {$layer < $layers} {incr layer} {
            set x [expr {round($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}]
            set y [expr {round($y0 + ($layer + 0.5) * ($y1 - $y0) / $layers)}]
            set prefix spare_$cluster
            incr cluster

            set cells [dict create]
            set offset 0
            set lane 0
            foreach {kind master_name count} $mix {
                set master [$db findMaster $master_name]
                for {set index 0} {$index < $count} {incr index} {
                    set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
                    $inst setLocation [expr {$x - round(2.0 * $dbu) + $offset}] [expr {$y + $lane * $height}]
                    $inst setPlacementStatus PLACED
                    set lane [expr {1 - $lane}]
                    if {$lane == 0} {
                        incr offset [$master getWidth]
                    }
                    dict lappend cells $kind $inst
                    dict incr counts $kind
                }
            }

            # Ties: every gate input hangs on the cluster's low tie, the flops' data inputs
            # on a low tie of their own, and the high tie is left for the ECO that needs a one.
            set low [odb::dbNet_create $block ${prefix}_low]
            [[lindex [dict get $cells tielo] 0] findITerm L] connect $low
            set flop_low [odb::dbNet_create $block ${prefix}_flop_low]
            [[lindex [dict get $cells flopl] 0] findITerm L] connect $flop_low
            dict for {kind insts} $cells {
                foreach inst $insts {
                    if {$kind eq "sdfh"} {
                        [$inst findITerm D] connect $flop_low
                        [$inst findITerm CLK] connect $clock_net
                        continue
                    }
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                            $iterm connect $low
                        }
                    }
                    # The flops stay free, since a held flop stops the tree builder.
                    set_dont_touch [get_cells [$inst getName]]
                }
            }
            set_dont_touch [get_nets [list ${prefix}_low ${prefix}_flop_low]]
            lappend centres [list $prefix $name $x $y]
        }
    }
}

# Coverage
# The farthest row site from a cluster centre, sampled at each micron of every row and at
# both ends; the flops stand at the centres too.
proc spare_farthest {spots} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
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
        for {set sample [$box xMin]} {$sample < [$box xMax]} {incr sample $dbu} {
            lappend samples $sample
        }
        foreach sample $samples {
            set nearest inf
            foreach rise $rises {
                lassign $rise dy spot_x
                if {$dy >= $nearest} {
                    break
                }
                set nearest [expr {min($nearest, $dy + abs($sample - $spot_x))}]
            }
            if {$nearest > [lindex $farthest 0]} {
                set farthest [list $nearest $sample $row_y]
            }
        }
    }
    return $farthest
}
set farthest [spare_farthest $centres]

# Report, also written to the reports folder for the specification's inventory
set lines {}
set spares 0
dict for {kind count} $counts {
    incr spares $count
}
lappend lines [format "Spare cells: %d clusters at a %.0f um pitch, %d cells" [llength $centres] $pitch $spares]
set kinds {}
dict for {kind count} $counts {
    lappend kinds "$kind $count"
}
lappend lines "Spare cells by kind: [join $kinds {, }]"
lappend lines [format "Spare flops: %d on clk, 0 on bus_clk, 0 behind a clock gate" [dict get $counts sdfh]]
lappend lines [format "Farthest site from a cluster and its spare flops: %.1f um (Manhattan), at %.1f %.1f um,\
    before legalizing" [expr {[lindex $farthest 0] / double($dbu)}] [expr {[lindex $farthest 1] / double($dbu)}] \
    [expr {[lindex $farthest 2] / double($dbu)}]]
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set here [llength [lsearch -all -index 1 -exact $centres $name]]
    lappend lines [format "  %-20s %6.1f to %6.1f x %6.1f to %6.1f um  %2d clusters, %2d spare flops on clk" $name \
        [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$y1 / double($dbu)}] $here [expr {2 * $here}]]
}
set channel [open $::env(REPORTS_DIR)/spare_cells.rpt w]
foreach line $lines {
    utl::report $line
    puts $channel $line
}
close $channel
