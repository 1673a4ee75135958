# ECO 2 routing session: the changed nets on M2 to M5, with every other wire held

set flow_dir [file dirname [info script]]
set work $::env(ECO2_WORK)
file mkdir $work

# Release layout from its DEF
# The session starts from the DEF, because holding the wires of a database that was
# read whole stops the tool.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO2_START_DEF)
set block [ord::get_db_block]
set tech [$block getTech]

source [file join $flow_dir eco2_edits.tcl]
eco2_apply $::env(ECO2_EDITS)

proc overlaps {a b} {
    expr {[lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3] &&
          [lindex $a 2] <= [lindex $b 4] && [lindex $b 2] <= [lindex $a 4]}
}

proc distance {x y box} {
    lassign $box layer xmin ymin xmax ymax
    expr {max($xmin - $x, 0, $x - $xmax) + max($ymin - $y, 0, $y - $ymax)}
}

proc pin_boxes {iterm} {
    set box [$iterm getBBox]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            set layer [$geometry getTechLayer]
            if {$layer ne "NULL"} {
                dict set layers [$layer getName] 1
            }
        }
    }
    set boxes {}
    foreach layer [dict keys $layers] {
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Parts of a net's wiring on M5 and below
# Shapes on M5 and below are joined where they overlap on a layer or meet at a pin. Of the
# wiring above M5 only the M5 foot of each V5 via counts, since router patches on M5 often
# meet through it alone. Returns a dict from part number to its shape indices (key
# shapes), V5 vias with their M5 foot (key landings), old pins (key pins) and boxes.
proc wiring_parts {net shapes pins} {
    set nodes {}
    foreach shape $shapes {
        if {[lindex $shape 5] <= 5} {
            lappend nodes [list {*}[lrange $shape 0 4] shape [lindex $shape 6]]
        } elseif {[lindex $shape 5] == 6 && [lindex $shape 0] eq "M5"} {
            lappend nodes [list {*}[lrange $shape 0 4] landing [lindex $shape 6]]
        }
    }
    foreach iterm [$net getITerms] {
        set name [eco2_pin_name $iterm]
        if {$name in $pins} {
            foreach box [pin_boxes $iterm] {
                lappend nodes [list {*}$box pin $name]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend nodes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    pin [$bterm getName]]
            }
        }
    }
    set count [llength $nodes]
    for {set i 0} {$i < $count} {incr i} {
        set parent($i) $i
    }
    # Boxes of one via are one node.
    set first_box {}
    for {set i 0} {$i < $count} {incr i} {
        lassign [lrange [lindex $nodes $i] 5 6] kind value
        if {$kind ne "pin"} {
            if {[dict exists $first_box $value]} {
                set parent($i) [dict get $first_box $value]
            } else {
                dict set first_box $value $i
            }
        }
    }
    set order [lsort -integer -index 1 [lmap node $nodes index [lsearch -all $nodes *] {list $index [lindex $node 1]}]]
    for {set a 0} {$a < $count} {incr a} {
        set i [lindex $order $a 0]
        set first [lindex $nodes $i]
        for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
            set j [lindex $order $b 0]
            set second [lindex $nodes $j]
            if {[lindex $second 1] > [lindex $first 3]} {
                break
            }
            if {[lindex $first 0] eq [lindex $second 0] && [overlaps $first $second]} {
                set root_i $i
                while {$parent($root_i) != $root_i} {
                    set root_i $parent($root_i)
                }
                set root_j $j
                while {$parent($root_j) != $root_j} {
                    set root_j $parent($root_j)
                }
                set parent($root_i) $root_j
            }
        }
    }
    set parts {}
    for {set i 0} {$i < $count} {incr i} {
        set root $i
        while {$parent($root) != $root} {
            set root $parent($root)
        }
        lassign [lrange [lindex $nodes $i] 5 6] kind value
        lappend boxes($root) [lrange [lindex $nodes $i] 0 4]
        if {$kind eq "shape"} {
            dict set parts $root shapes $value 1
        } elseif {$kind eq "landing"} {
            dict set parts $root landings $value [lrange [lindex $nodes $i] 0 4]
        } else {
            dict set parts $root pins $value 1
        }
    }
    foreach root [array names boxes] {
        dict set parts $root boxes $boxes($root)
    }
    return $parts
}

# Branches of the extended nets
# The part nearest each new pin goes with its old pins to a branch net, which the router
# completes to the new pins. The rest of the net is held like any other wiring. V5 vias
# from the part up to the held wiring are left out of the session, since their M5 foot
# would short the branch net to the held net. Their M6 top stays with the held wiring,
# which would otherwise change shape on M6 and break spacing rules there.
set branches {}
set via_tops {}
set kept_paths {}
set cuts {}
set branch_count 0
dict for {name kind} $::eco2_kind {
    if {$kind ne "extended"} {
        continue
    }
    set net [$block findNet $name]
    set paths [eco2_paths $net]
    set shapes [eco2_shapes $net]
    if {[llength $paths] != [lindex $shapes end 6] + 1} {
        utl::error FLW 959 "ECO 2: net $name has paths of several shapes, which the stage cannot split"
    }
    set before [dict get $::eco2_changed $name]
    set parts [wiring_parts $net $shapes $before]
    set chosen {}
    foreach iterm [$net getITerms] {
        set pin [eco2_pin_name $iterm]
        if {$pin in $before} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        dict for {part content} $parts {
            if {![dict exists $content pins]} {
                continue
            }
            foreach part_box [dict get $content boxes] {
                set reach [distance $x $y $part_box]
                if {$best eq "" || $reach < $best_reach} {
                    set best $part
                    set best_reach $reach
                }
            }
        }
        if {$best eq ""} {
            utl::error FLW 952 "ECO 2: net $name has no wiring with a pin to join $pin to"
        }
        dict lappend chosen $best $iterm
    }

    set state {}
    dict for {part new_pins} $chosen {
        set content [dict get $parts $part]
        set branch [odb::dbNet_create $block eco2_branch_[incr branch_count]]
        dict lappend branches $name [$branch getName]
        foreach iterm [$net getITerms] {
            if {[dict exists $content pins [eco2_pin_name $iterm]] || $iterm in $new_pins} {
                $iterm disconnect
                $iterm connect $branch
            }
        }
        foreach bterm [$net getBTerms] {
            if {[dict exists $content pins [$bterm getName]]} {
                $bterm disconnect
                $bterm connect $branch
            }
        }
        set part_paths {}
        foreach index [lsort -integer [dict keys [dict get $content shapes]]] {
            dict set state $index branch
            lappend part_paths [lindex $paths $index]
        }
        eco2_encode $branch $part_paths

        # Each V5 via that is left out becomes a block pin too, or the router trims the
        # wire up to it as a dead end. The pin is a square of the wire's width at the
        # via's centre, which the wire there covers already, so the router leaves the
        # wire's end as it is.
        if {[dict exists $content landings]} {
            set half [expr {[[$tech findLayer M5] getWidth] / 2}]
            dict for {index box} [dict get $content landings] {
                dict set state $index omitted
                dict lappend cuts [$branch getName] $box
                foreach shape [lsearch -all -inline -index 6 $shapes $index] {
                    if {[lindex $shape 0] eq "M6"} {
                        dict lappend via_tops $name [lrange $shape 0 4]
                    }
                }
                lassign $box layer xmin ymin xmax ymax
                set x [expr {($xmin + $xmax) / 2}]
                set y [expr {($ymin + $ymax) / 2}]
                set bterm [odb::dbBTerm_create $branch [$branch getName]_via_$index]
                $bterm setIoType INOUT
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$tech findLayer M5] [expr {$x - $half}] [expr {$y - $half}] \
                    [expr {$x + $half}] [expr {$y + $half}]
                $bpin setPlacementStatus FIRM
            }
        }
    }

    set held {}
    set kept {}
    foreach path $paths index [lsearch -all $paths *] {
        if {![dict exists $state $index]} {
            lappend held $path
        }
        if {![dict exists $state $index] || [dict get $state $index] ne "branch"} {
            lappend kept $path
        }
    }
    dict set kept_paths $name $kept
    eco2_encode $net $held
}

dict for {name nets} $branches {
    utl::info FLW 957 "ECO 2: net $name is extended through [join $nets {, }]"
}

# Nets routed again whole
dict for {name kind} $::eco2_kind {
    set net [$block findNet $name]
    if {$kind eq "rerouted" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {$kind ne "extended"} {
        dict set branches $name [list $name]
    }
}
set routed {}
dict for {name nets} $branches {
    foreach routed_net $nets {
        dict set routed $routed_net 1
    }
}

# Held wiring
# Every other net becomes special, with its wires as special wires in the same shapes,
# so the router neither moves nor rips them up. A wire of type FIXED does not hold.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" || [dict exists $via_tops [$net getName]]} {
        set swire [odb::dbSWire_create $net ROUTED]
    }
    if {[dict exists $via_tops [$net getName]]} {
        foreach box [dict get $via_tops [$net getName]] {
            odb::dbSBox_create $swire [$tech findLayer [lindex $box 0]] {*}[lrange $box 1 4] NONE
            incr held_shapes
        }
    }
    if {$wire ne "NULL"} {
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held_nets
}
utl::info FLW 953 "ECO 2: [dict size $routed] nets to route, $held_nets held with $held_shapes shapes"

# Routing on M2 to M5
set_routing_layers -signal M2-M5
global_route -congestion_report_file $work/congestion.rpt -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 \
    -output_drc $work/route_drc.rpt -droute_end_iter 64 -verbose 1

# Wiring of the changed nets
# Each changed net gets its kept paths and the routed paths of its branch nets, one path
# a line.
set out [open $work/wiring.txt w]
set open_nets {}
dict for {name kind} $::eco2_kind {
    puts $out [list net $name $kind]
    if {[dict exists $kept_paths $name]} {
        foreach path [dict get $kept_paths $name] {
            puts $out $path
        }
    }
    set nets {}
    if {[dict exists $branches $name]} {
        set nets [dict get $branches $name]
    }
    foreach routed_net $nets {
        set net [$block findNet $routed_net]
        if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend open_nets $name
        }
        foreach path [eco2_paths $net] {
            puts $out $path
        }
    }
    puts $out end
}
close $out

# Checks of the route
# The wiring is written first, so that a failed route can be looked at.
if {[file size $work/route_drc.rpt] > 0} {
    utl::error FLW 954 "ECO 2: detailed routing left violations, listed in $work/route_drc.rpt"
}
if {[llength $open_nets] > 0} {
    utl::error FLW 956 "ECO 2: no wiring for [join $open_nets {, }]"
}

# Joins
# Each routed net must reach its pins, and a branch net each via that was left out.
dict for {name -} $routed {
    set net [$block findNet $name]
    set metal [lmap shape [eco2_shapes $net] {lrange $shape 0 4}]
    set targets {}
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        foreach iterm [$net getITerms] {
            lappend targets [eco2_pin_name $iterm] [pin_boxes $iterm]
        }
    }
    if {[dict exists $cuts $name]} {
        foreach box [dict get $cuts $name] {
            lappend targets "the via at [lrange $box 1 2]" [list $box]
        }
    }
    foreach {target boxes} $targets {
        set joined 0
        foreach box $boxes {
            foreach other $metal {
                if {[lindex $other 0] eq [lindex $box 0] && [overlaps $box $other]} {
                    set joined 1
                    break
                }
            }
        }
        if {!$joined} {
            utl::error FLW 955 "ECO 2: the routed net $name does not reach $target"
        }
    }
}
