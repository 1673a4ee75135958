# Copies of clock gates whose registers lie far apart, before the tree builder
#
# A gate whose registers stand at both ends of a way channel drives a branch across the
# whole channel, and the builder puts two to four levels behind it. Each group of its
# registers gets a gate of its own instead, at the group's centre, with the same clock,
# enable and test enable, so the branch behind every gate stays short.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span [expr {round($::env(CLOCK_GATE_SPAN_UM) * $dbu)}]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of sinks, split at the widest gap along the longer side until each fits the span
proc split_groups {sinks span} {
    set xs {}
    set ys {}
    foreach sink $sinks {
        lassign [lindex $sink 1] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width <= $span && $height <= $span} {
        return [list $sinks]
    }
    set axis [expr {$width > $height ? 0 : 1}]
    set sorted [lsort -integer -command [list apply {{axis a b} {
        expr {[lindex $a 1 $axis] - [lindex $b 1 $axis]}
    }} $axis] $sinks]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
        set gap [expr {[lindex $sorted $i 1 $axis] - [lindex $sorted [expr {$i - 1}] 1 $axis]}]
        if {$gap > $widest} {
            set widest $gap
            set cut $i
        }
    }
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $span] \
                   [split_groups [lrange $sorted $cut end] $span]]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

set copies 0
set split 0
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    set plain 1
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set sink [$iterm getInst]
        if {![[$sink getMaster] isSequential] || [string match ICG* [[$sink getMaster] getName]]} {
            set plain 0
            break
        }
        lappend sinks [list $iterm [centre $sink]]
    }
    if {!$plain || [llength $sinks] < 2} {
        continue
    }
    set groups [split_groups $sinks $span]
    if {[llength $groups] < 2} {
        continue
    }
    incr split

    # The largest group keeps the gate, and every gate moves to its group's centre.
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
    set master [$gate getMaster]
    set clock [[$gate findITerm CLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test [[$gate findITerm SE] getNet]
    set index 0
    foreach group $groups {
        set x 0
        set y 0
        foreach sink $group {
            lassign [lindex $sink 1] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        if {$index == 0} {
            set target $gate
        } else {
            incr copies
            set target [odb::dbInst_create $block $master "clock_gate_copy_$copies"]
            [$target findITerm CLK] connect $clock
            [$target findITerm ENA] connect $enable
            [$target findITerm SE] connect $test
            set net [odb::dbNet_create $block "clock_gate_copy_net_$copies"]
            [$target findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
        }
        $target setLocation $x $y
        $target setPlacementStatus PLACED
        incr index
    }
}
global_connect
utl::info FLW 968 "$split clock gates had registers more than $::env(CLOCK_GATE_SPAN_UM) um apart and got $copies copies."
