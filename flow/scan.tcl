# Scan insertion of giglio_llc

set block [ord::get_db_block]
set db [ord::get_db]

# Flop swap
# DFFHQNxN becomes SDFHxN of the same flavor, with D, CLK and QN kept. ASAP7's SDFH has
# only QN as well, so the functional logic sees no change.
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> size flavor]} {
        continue
    }
    set twin [$db findMaster SDFH$size$flavor]
    if {$twin eq "NULL"} {
        utl::error FLW 911 "No scan twin for $master."
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    set placed [$inst isPlaced]
    set placement [list [$inst getOrient] {*}[$inst getLocation]]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    if {$placed} {
        $scan_flop setOrient [lindex $placement 0]
        $scan_flop setLocation [lindex $placement 1] [lindex $placement 2]
        $scan_flop setPlacementStatus PLACED
    }
    incr swapped
}
if {$swapped > 0} {
    utl::info FLW 912 "Swapped $swapped flops to their scan twins."
}

# Every register must now be a scan flop, so full scan holds.
set plain {}
foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock] && ![string match SDFH* [[$inst getMaster] getName]]} {
        lappend plain "[$inst getName] ([[$inst getMaster] getName])"
    }
}
if {[llength $plain] > 0} {
    utl::error FLW 913 "[llength $plain] registers have no scan twin, such as [lrange $plain 0 4]."
}

# Chains
# This file runs after the floorplan and again after the first global placement. The
# chains wait for the second run, when the flops have places.
set placed 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [$inst isPlaced]} {
        incr placed
    }
}
if {$placed == 0} {
    return
}

set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
        utl::error FLW 914 "The scan chains are stitched already."
    }
}

# Flops by clock
# A flop on both clocks, or on none, stops the flow, because a chain must never mix
# clocks and an unclocked flop cannot shift.
array unset clock_of
foreach clock {clk bus_clk} {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[info exists clock_of($inst)]} {
            utl::error FLW 915 "[$inst getName] is clocked by both clk and bus_clk."
        }
        set clock_of($inst) $clock
    }
}
set flops {clk {} bus_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {![info exists clock_of($inst)]} {
        utl::error FLW 916 "[$inst getName] is clocked by neither clk nor bus_clk."
    }
    set box [$inst getBBox]
    dict lappend flops $clock_of($inst) [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# First stages of synchronizers
# A chain that ends on the first stage of a synchronizer puts an asynchronous input
# straight on a scan output, so such a flop never ends a chain.
set async_inputs [expr {[info exists ::env(SCAN_ASYNC_INPUTS)] ? $::env(SCAN_ASYNC_INPUTS) : "rst_n"}]
array unset first_stage
foreach port $async_inputs {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                set first_stage($inst) 1
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
}

# Chain order
# The flops of one clock are cut into strips of equal count from west to east, one strip
# a chain. Each chain runs south along the west half of its strip and back north along
# the east half, so it starts and ends near its ports on the north edge.
proc order_strip {strip} {
    set strip [lsort -integer -index 1 $strip]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $strip $half end]]
    return [concat $down $up]
}

set chains {}
foreach clock {clk bus_clk} count [list $::env(SCAN_CHAINS_MAIN) $::env(SCAN_CHAINS_BUS)] {
    set sorted [lsort -integer -index 1 [dict get $flops $clock]]
    set total [llength $sorted]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last [expr {($strip + 1) * $total / $count - 1}]
        set order [order_strip [lrange $sorted $first $last]]
        for {set tail [expr {[llength $order] - 1}]} {$tail > 0} {incr tail -1} {
            if {![info exists first_stage([lindex $order $tail 0])]} {
                break
            }
        }
        set order [concat [lrange $order 0 [expr {$tail - 1}]] [lrange $order [expr {$tail + 1}] end] [list [lindex $order $tail]]]
        lappend chains [list $clock [lmap flop $order {lindex $flop 0}]]
    }
}

# Stitching
# SDFH holds the value of SI and drives QN, so each link inverts. A chain of odd length
# ends on an inverter and one of even length on a buffer, so every scan output repeats
# its scan input. Inside the chain, flop i (from 0) holds the scan input inverted i times.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set inverter_master [$db findMaster INVx2_ASAP7_75t_R]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach chain $chains {
    lassign $chain clock order
    set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]

    # Cut the tie on the scan output
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            while {$driver ne "NULL"} {
                set loads 0
                set input_net NULL
                foreach pin [$driver getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        incr loads [expr {[[$pin getNet] getITermCount] + [[$pin getNet] getBTermCount] - 1}]
                    } elseif {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                        set input_net [$pin getNet]
                    }
                }
                if {$loads > 0} {
                    break
                }
                set next NULL
                if {$input_net ne "NULL"} {
                    foreach pin [$input_net getITerms] {
                        if {[$pin isOutputSignal]} {
                            set next [$pin getInst]
                        }
                    }
                }
                set nets_left [lmap pin [$driver getITerms] {$pin getNet}]
                odb::dbInst_destroy $driver
                foreach net $nets_left {
                    if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
                        odb::dbNet_destroy $net
                    }
                }
                set driver $next
            }
        }
    }

    set previous $in_net
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        [$flop findITerm SE] connect $scan_enable
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
        }
        set previous [$output getNet]
    }
    set length [llength $order]
    set end_master [expr {$length % 2 ? $inverter_master : $buffer_master}]
    set end_cell [odb::dbInst_create $block $end_master "scan_out_driver_$index"]
    [$end_cell findITerm A] connect $previous
    [$end_cell findITerm Y] connect $out_net
    set box [[lindex $order end] getBBox]
    $end_cell setLocation [$box xMax] [$box yMin]
    $end_cell setPlacementStatus PLACED

    puts $report "chain $index clock $clock length $length in scan_in\[$index\] out scan_out\[$index\] end [expr {$length % 2 ? {INV} : {BUF}}]"
    set position 0
    foreach flop $order {
        puts $report "flop $index $position [$flop getName]"
        incr position
    }
    utl::info FLW 917 "Chain $index on $clock holds $length flops."
    incr index
}
close $report

# Scan enable tree
# The loads are split in halves across their longer side until each group has at most
# 24, and each group gets a buffer at its centre. The buffers are grouped the same way
# for the next level, until one level drives few enough for the port.
proc split_groups {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_groups [lrange $sorted $half end] $limit]]
}

set tree_master [$db findMaster BUFx4_ASAP7_75t_R]
set loads {}
foreach iterm [$scan_enable getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set level 0
set buffers 0
while {[llength $loads] > 24} {
    set next {}
    foreach group [split_groups $loads 24] {
        incr buffers
        set net [odb::dbNet_create $block "scan_en_tree_$buffers"]
        set buffer [odb::dbInst_create $block $tree_master "scan_en_buffer_$buffers"]
        set x 0
        set y 0
        foreach load $group {
            [lindex $load 0] disconnect
            [lindex $load 0] connect $net
            incr x [lindex $load 1]
            incr y [lindex $load 2]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]

        # Stand on the load nearest the centre, which is clear of the macros.
        set best {}
        foreach load $group {
            set distance [expr {abs([lindex $load 1] - $x) + abs([lindex $load 2] - $y)}]
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance [lindex $load 1] [lindex $load 2]]
            }
        }
        lassign $best - x y
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $scan_enable
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
    }
    set loads $next
    incr level
}
utl::info FLW 918 "Scan enable tree of $buffers buffers in $level levels."
