# ECO cell placement and hook-up in the routed layout

# The state is global, since the flow sources its hook files inside a procedure.

# Fill is any cell of LEF class CORE SPACER or with a filler's name. On this kit the
# class takes in the decap cells, which the flow's fill step uses beside the fillers.
# Taps and every other cell stay where they are.
set ::eco_fill_masters {FILLER* FILLCELL*}

# Nets whose wires no longer reach every pin. The router must redo them. The list
# survives a second source of this file.
if {![info exists ::eco_changed_nets]} {
    set ::eco_changed_nets {}
}

# Row index
# Built on first use and kept up to date by eco_place. Run it again after cells were
# placed or removed by other means.
proc eco_index_rows {} {
    global eco_rows eco_blockers eco_fills eco_fill_masters
    set block [ord::get_db_block]
    set eco_rows [dict create]
    array unset eco_blockers
    array unset eco_fills
    foreach row [$block getRows] {
        dict lappend eco_rows [[$row getBBox] yMin] $row
        set eco_blockers($row) {}
        set eco_fills($row) {}
    }
    set bottoms [lsort -integer [dict keys $eco_rows]]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$inst isPlaced] || [$master isBlock]} {
            continue
        }
        set fill [expr {[$master getType] eq "CORE_SPACER"}]
        foreach pattern $eco_fill_masters {
            if {[string match $pattern [$master getName]]} {
                set fill 1
            }
        }
        set box [$inst getBBox]
        set index [lsearch -integer -sorted -bisect $bottoms [expr {[$box yMin] - $row_height}]]
        for {set index [expr {max($index, 0)}]} {$index < [llength $bottoms]} {incr index} {
            set bottom [lindex $bottoms $index]
            if {$bottom >= [$box yMax]} {
                break
            }
            if {$bottom + $row_height <= [$box yMin]} {
                continue
            }
            foreach row [dict get $eco_rows $bottom] {
                set row_box [$row getBBox]
                if {[$box xMax] <= [$row_box xMin] || [$box xMin] >= [$row_box xMax]} {
                    continue
                }
                if {$fill} {
                    lappend eco_fills($row) [list [$box xMin] [$box xMax] $inst]
                } else {
                    lappend eco_blockers($row) [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    foreach row [array names eco_blockers] {
        set eco_blockers($row) [lsort -integer -index 0 $eco_blockers($row)]
    }
}

# Placement on fill
# Places a new cell at the site nearest a point (um, the cell's centre) where it covers
# fill only, no farther than reach (um, Manhattan) when one is given. The fill under it
# is removed, and the gaps that this leaves beside it stay empty until the fill is redone.
# Returns the place as {x y orient} in um, or an empty list when nothing fits.
proc eco_place {inst x y {reach ""}} {
    global eco_rows eco_blockers eco_fills
    if {[$inst isPlaced]} {
        utl::error ECO 1 "[$inst getName] is placed already, and placed cells never move."
    }
    if {![info exists eco_rows]} {
        eco_index_rows
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set target_x [expr {round($x * $dbu)}]
    set target_y [expr {round($y * $dbu)}]
    set best {}
    set best_distance [expr {$reach eq "" ? inf : $reach * $dbu}]

    # Rows by distance from the point
    set bottoms {}
    dict for {bottom rows} $eco_rows {
        lappend bottoms [list [expr {abs($bottom + $height / 2 - $target_y)}] $bottom]
    }
    foreach entry [lsort -integer -index 0 $bottoms] {
        lassign $entry rise bottom
        if {$rise > $best_distance} {
            break
        }
        foreach row [dict get $eco_rows $bottom] {
            set site [$row getSite]
            if {$site ne [$master getSite] || [$site getHeight] != $height} {
                continue
            }
            set box [$row getBBox]
            set step [$site getWidth]

            # Each gap between blockers, and the site edge in it nearest the point
            set start [$box xMin]
            foreach blocker [concat $eco_blockers($row) [list [list [$box xMax] [$box xMax]]]] {
                lassign $blocker left right
                set end [expr {min($left, [$box xMax])}]
                if {$end - $start >= $width} {
                    set wanted [expr {min(max($target_x - $width / 2, $start), $end - $width)}]
                    set lower [expr {[$box xMin] + ($wanted - [$box xMin]) / $step * $step}]
                    foreach edge [list $lower [expr {$lower + $step}]] {
                        set distance [expr {abs($edge + $width / 2 - $target_x) + $rise}]
                        if {$edge >= $start && $edge + $width <= $end && $distance < $best_distance} {
                            set best_distance $distance
                            set best [list $row $edge]
                        }
                    }
                }
                set start [expr {max($start, $right)}]
                if {$start - $target_x > $best_distance} {
                    break
                }
            }
        }
    }
    if {$best eq ""} {
        return {}
    }

    # Fill out, cell in
    lassign $best row left
    set right [expr {$left + $width}]
    set kept {}
    foreach fill $eco_fills($row) {
        lassign $fill fill_left fill_right fill_inst
        if {$fill_left < $right && $fill_right > $left} {
            odb::dbInst_destroy $fill_inst
        } else {
            lappend kept $fill
        }
    }
    set eco_fills($row) $kept
    set eco_blockers($row) [lsort -integer -index 0 [concat $eco_blockers($row) [list [list $left $right]]]]
    set bottom [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    return [list [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] [$row getOrient]]
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of a repeater tree from its root, each with its inversion from the root. Clock
# gates are passed only when asked.
proc eco_tree {root {through_gates 0}} {
    set nets [list [list $root 0]]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        lassign [lindex $nets $index] net inverted
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {!([regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A")
                    && !($through_gates && [string match ICG* $master] && $pin eq "CLK")} {
                continue
            }
            set flip [regexp {^(INV|CKINV)} $master]
            foreach output [$cell getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [list [$output getNet] [expr {$inverted ^ $flip}]]
                }
            }
        }
    }
    return $nets
}

# The net nearest a cell, by Manhattan distance to the nearest cell on the net
proc eco_nearest_net {inst nets} {
    lassign [eco_centre $inst] x y
    set best {}
    set best_distance inf
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            lassign [eco_centre [$iterm getInst]] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
    }
    return $best
}

# The net whose driver is nearest a cell. A clock leaf is chosen so, since a flop far
# from its leaf's buffer gets a long branch, and spare flops chosen by the nearest sink
# missed the clock slew limit at the buffer's far side.
proc eco_nearest_driver {inst nets} {
    lassign [eco_centre $inst] x y
    set best {}
    set best_distance inf
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            lassign [eco_centre [$iterm getInst]] other_x other_y
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $net
            }
        }
    }
    return $best
}

proc eco_clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    utl::error ECO 2 "[$inst getName] has no clock pin."
}

# Clock
# Leaves of a clock's tree, clk unless another port is given: nets that drive standard-cell flop clock pins and arrive
# uninverted. The tree is followed through buffers only, so no gated leaf is taken,
# unless a clock gate is given, whose own leaves are then used. The SRAMs' clock nets
# are no leaves: their buffers are set for the macros' own insertion, and flops hung on
# them missed the clock slew limit.
proc eco_clock_leaves {{gate ""} {port clk}} {
    set block [ord::get_db_block]
    if {$gate eq ""} {
        set root [[$block findBTerm $port] getNet]
    } else {
        set root [[$gate findITerm GCLK] getNet]
    }
    set leaves {}
    foreach entry [eco_tree $root] {
        lassign $entry net inverted
        if {$inverted} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"
                    && ![$master isBlock] && [$master isSequential]
                    && ![string match ICG* [$master getName]]
                    && ![string match spare_* [[$iterm getInst] getName]]} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}

# The cell that drives a net
proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return {}
}

# Connects a new flop to the leaf given, or else to the leaf with the nearest buffer.
proc eco_connect_clock {inst {gate ""} {net ""}} {
    if {$net eq ""} {
        set leaves [eco_clock_leaves $gate]
        if {[llength $leaves] == 0} {
            utl::error ECO 3 "No clock leaf found for [$inst getName]."
        }
        set net [eco_nearest_driver $inst $leaves]
    }
    [eco_clock_pin $inst] connect $net
    lappend ::eco_changed_nets [$net getName]
    return $net
}

# Scan
# Connects SE of a new scan flop to the nearest uninverted net of the scan_en tree that
# drives SE pins, and stitches the flop into the chain of the nearest chain flop on the
# same clock and edge, right after that flop, or after the flop given. Connect the clock
# first. Every SDFH drives QN only and so inverts the chain once: a lone new flop flips
# the chain's polarity at its scan output, and two new flops in a row keep it.
# Spare flops are never taken as the nearest chain flop. Otherwise each spare pair
# would hang on the one placed before it, and a single chain would collect them all.
proc eco_connect_scan {inst {after ""}} {
    set block [ord::get_db_block]

    # Scan enable
    set enables {}
    foreach entry [eco_tree [[$block findBTerm scan_en] getNet]] {
        lassign $entry net inverted
        if {$inverted} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SE" && [$iterm getInst] ne $inst} {
                lappend enables $net
                break
            }
        }
    }
    set enable [eco_nearest_net $inst $enables]
    if {$enable eq ""} {
        utl::error ECO 4 "No scan_en tree net found for [$inst getName]."
    }
    [$inst findITerm SE] connect $enable
    lappend ::eco_changed_nets [$enable getName]

    # Clock root of the new flop, back through the tree
    set net [[eco_clock_pin $inst] getNet]
    if {$net eq "NULL"} {
        utl::error ECO 5 "[$inst getName] has no clock yet."
    }
    set inverted 0
    while {[llength [$net getBTerms]] == 0} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set master [expr {$driver eq "" ? "" : [[$driver getMaster] getName]}]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$driver findITerm A] getNet]
            set inverted [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]
        } elseif {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            utl::error ECO 6 "The clock of [$inst getName] does not come from a port."
        }
    }

    # Chain flops on that clock, edge and polarity
    if {$after eq ""} {
        set kind [string range [[$inst getMaster] getName] 0 3]
        lassign [eco_centre $inst] x y
        set best_distance inf
        foreach entry [eco_tree $net 1] {
            lassign $entry clock_net clock_inverted
            if {$clock_inverted != $inverted} {
                continue
            }
            foreach iterm [$clock_net getITerms] {
                set flop [$iterm getInst]
                if {$flop eq $inst || ![$iterm isInputSignal] || [string match spare_* [$flop getName]]
                        || [string range [[$flop getMaster] getName] 0 3] ne $kind
                        || [$flop findITerm SI] eq "NULL" || [[$flop findITerm SI] getNet] eq "NULL"} {
                    continue
                }
                lassign [eco_centre $flop] flop_x flop_y
                set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set after $flop
                }
            }
        }
        if {$after eq ""} {
            utl::error ECO 7 "No chain flop shares the clock of [$inst getName]."
        }
    }

    # Next element after that flop: an SI pin or a scan output, through repeaters. Each
    # net also keeps the pin by which the walk left the flop's own output net.
    set output_net [[$after findITerm QN] getNet]
    set found {}
    set pending [list [list $output_net ""]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net first
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $net $first]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set cell [$iterm getInst]
            set master [[$cell getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^SDF[HL]} $master] && $pin eq "SI"} {
                lappend found [list flop $iterm $net $first]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
                set next [[$cell findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend pending [list $next [expr {$first eq "" ? $iterm : $first}]]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        utl::error ECO 8 "[$after getName] leads to [llength $found] chain elements, not one."
    }
    lassign [lindex $found 0] element pin net first

    # Stitch
    # Before a flop the new one takes the old SI net, behind any hold buffers on it.
    # Before a scan output it goes right after the old flop, so the port keeps its
    # repeaters.
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set chain_net [$output getNet]
    if {$element eq "flop" || $first eq ""} {
        $pin disconnect
        [$inst findITerm SI] connect $net
        $pin connect $chain_net
    } else {
        $first disconnect
        [$inst findITerm SI] connect $output_net
        $first connect $chain_net
        set net $output_net
    }
    lappend ::eco_changed_nets [$net getName] [$chain_net getName]
    return [list [$after getName] [expr {$element eq "flop" ? [[$pin getInst] getName] : [$pin getName]}]]
}
