# Hand-off views against the final layout, one check a session (VIEW_CHECK: flat, model or lef)

set check [expr {[info exists ::env(VIEW_CHECK)] ? $::env(VIEW_CHECK) : "unset"}]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL $::check: $message"
    incr failures
}

proc stop {message} {
    puts "FAIL $::check: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

proc require_files {files} {
    foreach file $files {
        if {![file readable $file]} {
            stop "missing file $file"
        }
    }
}

proc ps {value} {
    format %.3f $value
}

# Port slacks
# Ports are grouped by name, a bus being one group. The slack of a port is the worst of the
# paths through it: from an input to its first registers, or from the last registers to an
# output. Clock ports, ports held constant by the mode and ports without a timed path are
# left out.
proc port_slacks {} {
    set clock_ports [dict create]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_ports [get_full_name $source] 1
        }
    }
    set groups [dict create]
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {[dict exists $clock_ports $name]} continue
        if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
        regexp {^(.*?)(\[[0-9]+\])?$} $name -> base
        foreach side {max min} {
            set slack [get_property $port slack_$side]
            if {![string is double -strict $slack] || abs($slack) > 1e20} continue
            if {![dict exists $groups $base $side] || $slack < [dict get $groups $base $side]} {
                dict set groups $base $side $slack
            }
        }
        dict set groups $base direction [get_property $port direction]
    }
    return $groups
}

proc write_results {file worst groups} {
    set channel [open $file w]
    dict for {side slack} $worst {
        puts $channel "worst\t$side\t[ps $slack]"
    }
    foreach base [lsort [dict keys $groups]] {
        set group [dict get $groups $base]
        set slacks [lmap side {max min} { expr {[dict exists $group $side] ? [ps [dict get $group $side]] : "none"} }]
        puts $channel "port\t$base\t[dict get $group direction]\t[join $slacks \t]"
    }
    close $channel
}

proc read_results {file} {
    set groups [dict create]
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "port" && [llength $fields] == 5} {
            lassign $fields - base direction max min
            dict set groups $base [dict create direction $direction max $max min $min]
        } elseif {[lindex $fields 0] ne "worst"} {
            close $channel
            stop "unreadable line in $file: $line"
        }
    }
    close $channel
    if {![dict size $groups]} {
        stop "no port slacks in $file"
    }
    return $groups
}

# Recovery, removal and clock-gating checks, as sign-off turns them on
proc enable_checks {} {
    set ::sta_recovery_removal_checks_enabled 1
    set ::sta_gated_clock_checks_enabled 1
}

# Flat timing of the delivered views
# Sign-off times the final layout with the committed SDC, in which the port delays hang on
# reference pins. The delivered netlist, SPEF and hand-off SDC must give the same worst
# slacks within 1 ps, at the same corner and mode.
proc flat {} {
    set tolerance_ps 1.0
    set libraries [setting VIEW_LIBS]
    set lefs [setting VIEW_LEFS]
    set netlist [setting VIEW_NETLIST]
    set spef [setting VIEW_SPEF]
    set sdc [setting VIEW_SDC]
    set report [setting VIEW_SIGNOFF_REPORT]
    set mode [setting VIEW_MODE]
    set signoff_corner [setting VIEW_SIGNOFF_CORNER]
    set results [setting VIEW_RESULTS]
    require_files [concat $libraries $lefs [list $netlist $spef $sdc $report]]

    foreach library $libraries {
        read_liberty $library
    }
    foreach lef $lefs {
        read_lef $lef
    }
    read_verilog $netlist
    link_design [setting VIEW_TOP]
    read_sdc $sdc
    enable_checks
    read_spef $spef

    # Every net with a load must carry parasitics, or the SPEF is not this netlist's. A driver
    # whose net has no load (a full adder's unused carry) has no wire to extract.
    sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    set counts [regexp -all -inline {Found (\d+)} $text]
    if {[llength $counts] != 4} {
        stop "can't read report_parasitic_annotation: [string range $text 0 200]"
    }
    set loaded {}
    foreach line [split $text \n] {
        if {[regexp {^Found \d+ partially} $line]} break
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set driver [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
        set net [get_nets -of_objects $driver]
        if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend loaded $name
        }
    }
    if {[llength $loaded] + [lindex $counts 3] > 0} {
        fail "[llength $loaded] loaded nets without parasitics (first [lindex $loaded 0]) and\
            [lindex $counts 3] partly annotated in $spef"
    } else {
        puts "PASS $::check: parasitics on every loaded net ([lindex $counts 1] drivers without a load)"
    }

    set worst [dict create max [sta::worst_slack -max] min [sta::worst_slack -min]]
    write_results $results $worst [port_slacks]

    # Sign-off's figures, in ns
    package require json
    set channel [open $report r]
    set figures [dict get [::json::json2dict [read $channel]] figures]
    close $channel
    foreach {side word} {max setup min hold} {
        set name ${word}_slack_${mode}_${signoff_corner}_ns
        if {![dict exists $figures $name] || ![string is double -strict [dict get $figures $name]]} {
            fail "no figure $name in $report"
            continue
        }
        set signoff [expr {[dict get $figures $name] * 1000.0}]
        set views [dict get $worst $side]
        set line "$word [ps $views] ps on the views, [ps $signoff] ps at sign-off"
        if {abs($views - $signoff) > $tolerance_ps} {
            fail "$line, more than $tolerance_ps ps apart"
        } else {
            puts "PASS $::check: $line"
        }
    }
}

# The Liberty model in a wrapper
# The wrapper has the block's ports and one instance of the model, and reads the hand-off
# SDC. Its port slacks must match the flat run's within the tolerance below.
proc model {} {
    # The model lumps each port's net into a pin capacitance and interpolates its tables
    # between index points of slew and load. That costs up to 3 ps on this block's outputs,
    # so 5 ps is allowed.
    set tolerance_ps 5.0
    set libraries [setting VIEW_LIBS]
    set timing_model [setting VIEW_MODEL]
    set lefs [setting VIEW_LEFS]
    set netlist [setting VIEW_NETLIST]
    set sdc [setting VIEW_SDC]
    set flat_results [setting VIEW_FLAT_RESULTS]
    set results [setting VIEW_RESULTS]
    set top [setting VIEW_TOP]
    require_files [concat $libraries $lefs [list $timing_model $netlist $sdc $flat_results]]

    # Wrapper, from the ports that the delivered netlist declares
    set channel [open $netlist r]
    set header ""
    while {[gets $channel line] >= 0 && ![regexp {^\s*(wire|endmodule)\M|^\s*(?!module\M)[A-Za-z_]\S*\s+\S+\s*\(} $line]} {
        append header $line \n
    }
    close $channel
    set ports {}
    set declarations ""
    foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s*(\[[0-9]+:[0-9]+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $header] {
        lappend ports $name
        append declarations "  $direction $range $name;\n"
    }
    if {![llength $ports]} {
        stop "no port declarations in $netlist"
    }
    set wrapper [file join [file dirname $results] ${top}_wrapper.v]
    set channel [open $wrapper w]
    puts $channel "module ${top}_wrapper ([join $ports {, }]);"
    puts -nonewline $channel $declarations
    puts $channel "  $top u_block ([join [lmap port $ports { format .%s(%s) $port $port }] {, }]);"
    puts $channel "endmodule"
    close $channel

    foreach library $libraries {
        read_liberty $library
    }
    read_liberty $timing_model
    foreach lef $lefs {
        read_lef $lef
    }
    read_verilog $wrapper
    link_design ${top}_wrapper
    read_sdc $sdc
    enable_checks

    set groups [port_slacks]
    write_results $results [dict create max [sta::worst_slack -max] min [sta::worst_slack -min]] $groups
    set flat [read_results $flat_results]

    # A model's setup arc holds the clock latency, which set_max_delay -ignore_clock_latency
    # can't take out again, so the ports it starts from are not compared for setup.
    set channel [open $sdc r]
    set bounded {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_max_delay .*-ignore_clock_latency.* -from \[get_ports \{([^\}]*)\}\]} $line -> ports]} {
            foreach port $ports {
                regexp {^(.*?)(\[[0-9*]+\])?$} $port -> base
                lappend bounded $base
            }
        }
    }
    close $channel

    foreach base [lsort [dict keys $flat]] {
        foreach {side word} {max setup min hold} {
            if {$side eq "max" && $base in $bounded} {
                puts "note: $::check: $base setup is not compared, since its path is bounded by set_max_delay -ignore_clock_latency"
                continue
            }
            set expected [dict get $flat $base $side]
            set found [expr {[dict exists $groups $base $side] ? [dict get $groups $base $side] : "none"}]
            if {$expected eq "none" && $found eq "none"} continue
            if {$expected eq "none" || $found eq "none"} {
                fail "$base $word: [ps_or_none $found] in the model, [ps_or_none $expected] flat"
                continue
            }
            set line "$base $word [ps $found] ps in the model, [ps $expected] ps flat"
            if {abs($found - $expected) > $tolerance_ps} {
                fail "$line, more than $tolerance_ps ps apart"
            } else {
                puts "PASS $::check: $line"
            }
        }
    }
    foreach base [dict keys $groups] {
        if {![dict exists $flat $base]} {
            fail "$base is timed in the model but not in the flat run"
        }
    }
}

proc ps_or_none {value} {
    expr {$value eq "none" ? "no path" : "[ps $value] ps"}
}

# LEF abstract
# The abstract must carry the signal pins where the pin order puts them, the M9 straps as
# supply pins, and obstructions over every layer that the block uses.
proc lef {} {
    set lefs [setting VIEW_LEFS]
    set def [setting VIEW_DEF]
    set abstract [setting VIEW_ABSTRACT_LEF]
    set pin_order [setting VIEW_PINS]
    set results [setting VIEW_RESULTS]
    set top [setting VIEW_TOP]
    require_files [concat $lefs [list $def $abstract $pin_order]]

    foreach lef $lefs {
        read_lef $lef
    }
    read_def $def
    read_lef $abstract
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
        stop "no macro $top in $abstract"
    }
    set report [open $results w]

    # Outline
    set die [$block getDieArea]
    set width [$die dx]
    set height [$die dy]
    puts $report "outline [expr {double([$master getWidth]) / $dbu}] x [expr {double([$master getHeight]) / $dbu}] um, class [$master getType]"
    if {[$master getWidth] != $width || [$master getHeight] != $height} {
        fail "the abstract is [$master getWidth] x [$master getHeight], the die [$width] x [$height] (dbu)"
    }
    if {[$master getType] ne "BLOCK"} {
        fail "the abstract's class is [$master getType], not BLOCK"
    }

    # Signal pins
    set order [dict create]
    set channel [open $pin_order r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {[llength $line] != 4 || [lindex $line 1] ni {N S E W} || ![string is double -strict [lindex $line 3]]} {
            close $channel
            stop "unreadable line in $pin_order: $line"
        }
        dict set order [lindex $line 0] [lrange $line 1 3]
    }
    close $channel

    set placed [dict create]
    set misplaced 0
    foreach term [$master getMTerms] {
        set name [$term getName]
        if {[$term getSigType] in {POWER GROUND}} continue
        set boxes {}
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend boxes $box
            }
        }
        if {![dict exists $order $name]} {
            fail "pin $name is not in the pin order"
            incr misplaced
            continue
        }
        lassign [dict get $order $name] side layer offset
        if {[llength $boxes] != 1} {
            fail "pin $name has [llength $boxes] shapes"
            incr misplaced
            continue
        }
        set box [lindex $boxes 0]
        switch $side {
            S { set on_side [expr {[$box yMin] == 0}] }
            N { set on_side [expr {[$box yMax] == $height}] }
            W { set on_side [expr {[$box xMin] == 0}] }
            E { set on_side [expr {[$box xMax] == $width}] }
        }
        set centre [expr {$side in {N S} ? ([$box xMin] + [$box xMax]) / 2.0 : ([$box yMin] + [$box yMax]) / 2.0}]
        set found_layer [[$box getTechLayer] getName]
        if {!$on_side || $found_layer ne $layer || abs($centre - $offset * $dbu) > 1} {
            fail "pin $name is on $found_layer at ([$box xMin] [$box yMin]) ([$box xMax] [$box yMax]), the pin order has $side $layer $offset"
            incr misplaced
        }
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            fail "pin $name is not a port of the layout"
        } elseif {[$bterm getIoType] ne [$term getIoType]} {
            fail "pin $name is [$term getIoType] in the abstract and [$bterm getIoType] in the layout"
        }
        dict incr placed "$side $layer"
    }
    dict for {name -} $order {
        if {[$master findMTerm $name] eq "NULL"} {
            fail "port $name of the pin order has no pin in the abstract"
            incr misplaced
        }
    }
    dict for {key count} $placed {
        puts $report "signal pins $key: $count"
    }
    if {!$misplaced} {
        puts "PASS $::check: [dict size $order] signal pins on the sides, layers and places of the pin order"
    }

    # Supply pins against the layout's straps on the top layer
    set supply_ok 1
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set name [$net getName]
        set straps {}
        set top_layer ""
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} continue
                set layer [$shape getTechLayer]
                if {$top_layer eq "" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
                    set top_layer $layer
                    set straps {}
                }
                if {$layer eq $top_layer} {
                    lappend straps [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        set term [$master findMTerm $name]
        if {$term eq "NULL"} {
            fail "supply $name has no pin in the abstract"
            set supply_ok 0
            continue
        }
        set shapes {}
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                if {[$box getTechLayer] eq $top_layer} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        puts $report "supply $name: [$term getSigType], [llength $shapes] shapes on [$top_layer getName], [llength $straps] straps in the layout"
        if {[$term getSigType] ne [$net getSigType]} {
            fail "supply pin $name is [$term getSigType], the net [$net getSigType]"
            set supply_ok 0
        }
        if {[lsort $shapes] ne [lsort -unique $straps]} {
            fail "supply pin $name has [llength $shapes] shapes on [$top_layer getName], the layout [llength [lsort -unique $straps]] straps"
            set supply_ok 0
        }
    }
    if {$supply_ok} {
        puts "PASS $::check: supply pins match the layout's top straps"
    }

    # Obstructions
    # Every routing layer up to the highest that carries a wire of the layout must be
    # obstructed over the whole outline, so that the chip routes nothing across the block.
    set highest 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} {
                    set highest [expr {max($highest, [[$shape getTechLayer] getRoutingLevel])}]
                }
            }
        }
    }
    set obstructions [dict create]
    foreach box [$master getObstructions] {
        dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts $report "obstructions on: [lsort [dict keys $obstructions]]"
    set open_layers {}
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < 1 || $level > $highest} continue
        set name [$layer getName]
        if {![dict exists $obstructions $name] || ![covers [dict get $obstructions $name] $width $height]} {
            lappend open_layers $name
        }
    }
    if {[llength $open_layers]} {
        fail "no obstruction over the whole block on [join $open_layers {, }]"
    } else {
        puts "PASS $::check: obstructions cover the block on every routing layer up to level $highest"
    }
    close $report
}

# Whether the boxes together cover the outline from (0 0) to (width height)
proc covers {boxes width height} {
    set xs [list 0 $width]
    set ys [list 0 $height]
    foreach box $boxes {
        lappend xs [lindex $box 0] [lindex $box 2]
        lappend ys [lindex $box 1] [lindex $box 3]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
        if {$x < 0 || $x > $width} continue
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
            if {$y < 0 || $y > $height} continue
            set inside 0
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                return 0
            }
        }
    }
    return 1
}

set kind $check
if {$kind ni {flat model lef}} {
    stop "VIEW_CHECK must be flat, model or lef"
}
if {[info exists ::env(VIEW_NAME)]} {
    set check $::env(VIEW_NAME)
}
if {[catch {$kind} message]} {
    stop $message
}
if {$failures} {
    exit 1
}
