# ECO 2 edit commands, the nets that they change, and wires as lists of paths

# Names as the netlist writes them, with brackets escaped as the database holds them
proc eco2_db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco2_find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [eco2_db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 940 "ECO 2: no cell $name"
    }
    return $inst
}

proc eco2_find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet [eco2_db_name $name]]
    if {$net eq "NULL"} {
        set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
        utl::error FLW 941 "ECO 2: no net $name"
    }
    return $net
}

proc eco2_find_pin {inst_name pin} {
    set inst [eco2_find_inst $inst_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 942 "ECO 2: no pin $inst_name/$pin"
    }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        utl::error FLW 943 "ECO 2: $inst_name/$pin is a supply pin"
    }
    dict set ::eco2_cells [$inst getName] [[$inst getMaster] getName]
    return $iterm
}

proc eco2_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc eco2_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [eco2_pin_name $iterm]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Touched nets
# Each net is kept with its pins as they were before its first edit.
set ::eco2_changed {}
set ::eco2_cells {}
set ::eco2_new_nets {}

proc eco2_touch {net} {
    if {[$net isSpecial]} {
        utl::error FLW 944 "ECO 2: the edits touch the special net [$net getName]"
    }
    if {[$net getSigType] eq "CLOCK"} {
        utl::error FLW 945 "ECO 2: the edits touch the clock net [$net getName], and the clock tree is frozen"
    }
    if {![dict exists $::eco2_changed [$net getName]]} {
        dict set ::eco2_changed [$net getName] [eco2_net_pins $net]
    }
}

proc eco2_add_net {name} {
    set block [ord::get_db_block]
    if {[$block findNet [eco2_db_name $name]] ne "NULL"} {
        utl::error FLW 946 "ECO 2: net $name exists already"
    }
    set net [odb::dbNet_create $block [eco2_db_name $name]]
    lappend ::eco2_new_nets [$net getName]
    dict set ::eco2_changed [$net getName] {}
}

# Spare cells are dont_touch in the database, which keeps repair off them. The mark is
# lifted for the edit and set again.
proc eco2_rewire {iterm net} {
    set marked {}
    foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            lappend marked $object
            $object setDoNotTouch 0
        }
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco2_touch $old
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        eco2_touch $net
        $iterm connect $net
    }
    foreach object $marked {
        $object setDoNotTouch 1
    }
}

proc eco2_connect {inst pin net_name} {
    eco2_rewire [eco2_find_pin $inst $pin] [eco2_find_net $net_name]
}

proc eco2_disconnect {inst pin} {
    eco2_rewire [eco2_find_pin $inst $pin] NULL
}

# Wires as paths
# A path is a list of items: {path LAYER TYPE}, {junction ID LAYER TYPE}, {short ID LAYER
# TYPE}, {virtual ID LAYER TYPE}, {point ID X Y ?EXT?}, {via ID NAME}, {tech_via ID NAME}
# and {rect DX1 DY1 DX2 DY2}. IDs are the opcode numbers that junctions refer to. Layers
# and vias go by name, so a path can move between the stage's two sessions.
proc eco2_paths {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths {}
    set path {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode in {0 1 2 3 12} && [llength $path] > 0} {
            lappend paths $path
            set path {}
        }
        switch $opcode {
            0 {
                set path [list [list path [[$decoder getLayer] getName] [$decoder getWireType]]]
            }
            1 - 2 - 3 {
                set kind [lindex {{} junction short virtual} $opcode]
                set path [list [list $kind [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]]
            }
            4 {
                lappend path [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
            }
            5 {
                lappend path [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            }
            6 {
                lappend path [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
            }
            7 {
                lappend path [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
            }
            8 {
                lappend path [list rect {*}[$decoder getRect]]
            }
            11 {
                utl::error FLW 950 "ECO 2: net [$net getName] has wiring under a non-default rule"
            }
            12 {
                break
            }
        }
    }
    return $paths
}

proc eco2_encode {net paths} {
    set block [ord::get_db_block]
    set tech [$block getTech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength $paths] == 0} {
        return
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set ids {}
    foreach path $paths {
        foreach item $path {
            lassign $item kind
            switch $kind {
                path {
                    $encoder newPath [$tech findLayer [lindex $item 1]] [lindex $item 2]
                }
                junction {
                    $encoder newPath [dict get $ids [lindex $item 1]] [lindex $item 3]
                }
                short {
                    $encoder newPathShort [dict get $ids [lindex $item 1]] [$tech findLayer [lindex $item 2]] [lindex $item 3]
                }
                virtual {
                    $encoder newPathVirtualWire [dict get $ids [lindex $item 1]] [$tech findLayer [lindex $item 2]] [lindex $item 3]
                }
                point {
                    lassign $item kind id x y ext
                    # The property argument is given so that the extension is not taken for it.
                    if {$ext eq ""} {
                        dict set ids $id [$encoder addPoint $x $y]
                    } else {
                        dict set ids $id [$encoder addPoint $x $y $ext 0]
                    }
                }
                via - tech_via {
                    set via [expr {$kind eq "via" ? [$block findVia [lindex $item 2]] : [$tech findVia [lindex $item 2]]}]
                    if {$via eq "NULL"} {
                        utl::error FLW 951 "ECO 2: no via [lindex $item 2] for net [$net getName]"
                    }
                    if {$kind eq "via"} {
                        dict set ids [lindex $item 1] [$encoder addVia $via]
                    } else {
                        dict set ids [lindex $item 1] [$encoder addTechVia $via]
                    }
                }
                rect {
                    $encoder addRect {*}[lrange $item 1 4]
                }
            }
        }
    }
    $encoder end
}

# Shapes of a wire
# Each shape is {LAYER XMIN YMIN XMAX YMAX LEVEL INDEX}: a via gives one for each of its
# layers, LEVEL is the routing level of the shape's top layer (6 for a V5 via) and INDEX
# counts the wire's shapes. The released wiring holds one shape a path, so INDEX is then
# also the path's index.
proc eco2_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set index 0
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set level [[$via getTopLayer] getRoutingLevel]
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $level $index]
            }
        } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                [[$shape getTechLayer] getRoutingLevel] $index]
        }
        incr index
    }
    return $shapes
}

proc eco2_upper_layers {net} {
    set layers {}
    foreach shape [eco2_shapes $net] {
        if {[regexp {^(M[6-9]|V[5-8])$} [lindex $shape 0]]} {
            dict set layers [lindex $shape 0] 1
        }
    }
    return [lsort [dict keys $layers]]
}

# Kinds of change
# New nets and nets that lost a pin are routed again whole. A net that only gained pins
# keeps its wiring, and each new pin gets a branch to the nearest part of it on M5 or
# below. A net that must be routed again whole may have no wiring above M5.
proc eco2_classify {} {
    set block [ord::get_db_block]
    set ::eco2_kind {}
    dict for {name before} $::eco2_changed {
        set net [$block findNet $name]
        set after [eco2_net_pins $net]
        set lost 0
        foreach pin $before {
            if {$pin ni $after} {
                set lost 1
            }
        }
        if {$name in $::eco2_new_nets} {
            dict set ::eco2_kind $name new
        } elseif {$lost || [$net getWire] eq "NULL"} {
            dict set ::eco2_kind $name rerouted
            set upper [eco2_upper_layers $net]
            if {[llength $upper] > 0} {
                utl::error FLW 947 "ECO 2: net $name loses a pin and has wiring on [join $upper {, }], which routing it again on M2 to M5 would change"
            }
        } else {
            dict set ::eco2_kind $name extended
        }
    }
}

proc eco2_apply {edits} {
    source $edits
    if {[dict size $::eco2_changed] == 0} {
        utl::error FLW 948 "ECO 2: $edits changes no net"
    }
    eco2_classify
    set counts {new 0 rerouted 0 extended 0}
    dict for {name kind} $::eco2_kind {
        dict incr counts $kind
    }
    utl::info FLW 949 "ECO 2: [dict size $::eco2_cells] cells and [dict size $::eco2_changed] nets touched\
        ([dict get $counts new] new, [dict get $counts rerouted] rerouted, [dict get $counts extended] extended)"
}
