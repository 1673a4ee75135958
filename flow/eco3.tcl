# ECO 3 stage on a routed layout: the epoch bit of an EPOCH_LEN write in the end cycle
#
# The same stage serves the block, the 1.0 GHz grade and the 2 MB derivative. The patch's
# cells go on fill beside the cells that they join, so no placed cell moves or changes
# size, and no spare cell is taken or added. Only the changed nets are routed again, slew
# and hold are repaired with buffers on fill, and fill is laid again.

set flow_dir [file dirname [info script]]
set reports $::env(ECO_REPORTS)
file mkdir $reports

define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(ECO_START)
source [file join $flow_dir layer_rc.tcl]
read_sdc $::env(ECO_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
source [file join $flow_dir eco_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc eco_is_fill {inst} {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        return 1
    }
    foreach pattern $::eco_fill_masters {
        if {[string match $pattern [$master getName]]} {
            return 1
        }
    }
    return 0
}

# Placed cells and fill, for the report
set released {}
set fill_masters {}
foreach inst [$block getInsts] {
    if {[eco_is_fill $inst]} {
        dict set fill_masters [[$inst getMaster] getName] 1
    } else {
        dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}

# Placed cells are locked for the whole stage, since repair's legalizing and the router
# otherwise shift a few of them by some sites.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![eco_is_fill $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

# Edit commands of the patch
# Names are kept as the netlist writes them, with the brackets escaped as the database
# holds them, so that registers keep the names that the equivalence checks match.
proc eco_db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_find_inst {name} {
    set inst [[ord::get_db_block] findInst [eco_db_name $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 940 "ECO 3: no cell $name"
    }
    return $inst
}

proc eco_find_net {name} {
    set net [[ord::get_db_block] findNet [eco_db_name $name]]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet $name]
    }
    if {$net eq "NULL"} {
        utl::error FLW 941 "ECO 3: no net $name"
    }
    return $net
}

set ::eco_new_cells {}
set ::eco_touched_nets {}
set ::eco_removed {}

proc eco_add_cell {name master} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        utl::error FLW 942 "ECO 3: no master $master"
    }
    if {[[ord::get_db_block] findInst [eco_db_name $name]] ne "NULL"} {
        utl::error FLW 943 "ECO 3: cell $name is already in the layout"
    }
    odb::dbInst_create [ord::get_db_block] $cell [eco_db_name $name]
    lappend ::eco_new_cells [eco_db_name $name]
}

proc eco_add_net {name} {
    if {[[ord::get_db_block] findNet [eco_db_name $name]] ne "NULL"} {
        utl::error FLW 944 "ECO 3: net $name is already in the layout"
    }
    odb::dbNet_create [ord::get_db_block] [eco_db_name $name]
}

proc eco_connect {inst pin net} {
    set iterm [[eco_find_inst $inst] findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 945 "ECO 3: no pin $inst/$pin"
    }
    set target [eco_find_net $net]
    $iterm connect $target
    dict set ::eco_touched_nets [$target getName] 1
}

proc eco_disconnect {inst pin} {
    set iterm [[eco_find_inst $inst] findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        dict set ::eco_touched_nets [$net getName] 1
    }
    $iterm disconnect
}

proc eco_remove_cell {name} {
    set inst [eco_find_inst $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set ::eco_touched_nets [$net getName] 1
        }
    }
    lappend ::eco_removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
}

# Functional patch
global_route -start_incremental
source $::env(ECO_PATCH)

# Nets that lost every pin go with their wires.
foreach name [dict keys $::eco_touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset ::eco_touched_nets $name
        odb::dbNet_destroy $net
    }
}

# Placement of the new cells
# A cell goes beside the placed cells on its nets. Cells that reach only other new cells
# wait until those are placed.
proc eco_neighbour_centre {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour isPlaced]} {
                lassign [eco_centre $neighbour] x y
                lappend xs [expr {$x / double($dbu)}]
                lappend ys [expr {$y / double($dbu)}]
            }
        }
    }
    if {[llength $xs] == 0} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set unplaced $::eco_new_cells
while {[llength $unplaced] > 0} {
    set waiting {}
    foreach name $unplaced {
        set inst [$block findInst $name]
        set centre [eco_neighbour_centre $inst]
        if {$centre eq {}} {
            lappend waiting $name
            continue
        }
        if {[eco_place $inst {*}$centre 60] eq {}} {
            utl::error FLW 946 "ECO 3: no fill within 60 um of [format {%.1f %.1f} {*}$centre] for $name"
        }
    }
    if {[llength $waiting] == [llength $unplaced]} {
        utl::error FLW 947 "ECO 3: [llength $waiting] new cells reach no placed cell"
    }
    set unplaced $waiting
}

# The change needs no register, so a new flop would mean a wrong patch.
foreach name $::eco_new_cells {
    if {[[[$block findInst $name] getMaster] isSequential]} {
        utl::error FLW 948 "ECO 3: the patch adds the register $name"
    }
}

# Routing of the changed nets
foreach name [dict keys $::eco_touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair of slew, capacitance and hold on the nets of the patch
# Every placed cell is dont_touch, so repair only adds buffers, since a resized cell
# could overlap its neighbours. Every other net is dont_touch too: the layout was signed
# off as it stands, and this extraction reads some of its long nets as over the slew
# limit, which repair would otherwise buffer. Each buffer that repair adds is then moved
# onto fill beside the place that repair gave it, and only its nets are routed again.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_propagated_clock [all_clocks]
set kept {}
foreach inst [$block getInsts] {
    if {![eco_is_fill $inst] && ![$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 1
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $::eco_touched_nets [$net getName]] && ![$net isDoNotTouch]} {
        lappend held_nets $net
        $net setDoNotTouch 1
    }
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 5
repair_design
set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend repair_cells $inst
    }
}
set targets {}
foreach inst $repair_cells {
    lappend targets [eco_centre $inst]
    $inst setPlacementStatus NONE
}
eco_index_rows
foreach inst $repair_cells target $targets {
    lassign $target x y
    if {[eco_place $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] 60] eq {}} {
        utl::error FLW 949 "ECO 3: no fill within 60 um for repair cell [$inst getName]"
    }
    lappend ::eco_new_cells [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set ::eco_touched_nets [$net getName] 1
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
}
foreach inst $kept {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
puts "ECO 3 repair cells: [llength $repair_cells]"

# Fill again, with the masters that the layout used, ahead of the last detailed route so
# that no wire is left on a site that fill takes
filler_placement [dict keys $fill_masters]
check_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
detailed_route -output_drc $reports/route_drc_repair.rpt -droute_end_iter 64 -verbose 1

foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}

# What changed, counted as the frozen check counts it
set added 0
set moved 0
set resized 0
set fill_added 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {[dict exists $released $name]} {
        lassign [dict get $released $name] master x y orient
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        }
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            incr moved
        }
    } elseif {[eco_is_fill $inst]} {
        incr fill_added
    } else {
        incr added
    }
}
set removed 0
dict for {name entry} $released {
    if {![dict exists $present $name]} {
        incr removed
    }
}
set report [open $reports/changes.rpt w]
puts $report "cells added (patch and repair) $added"
puts $report "repair buffers [llength $repair_cells]"
puts $report "cells removed $removed"
puts $report "cells resized $resized"
puts $report "cells moved $moved"
puts $report "nets rerouted [dict size $::eco_touched_nets]"
foreach name [lsort $::eco_new_cells] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $report "added $name [[$inst getMaster] getName] [format {%.3f %.3f} [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]"
}
foreach entry $::eco_removed {
    puts $report "removed [join $entry { }]"
}
close $report
if {$moved > 0 || $resized > 0} {
    utl::error FLW 950 "ECO 3: $moved placed cells moved and $resized resized"
}

# No timing report here: on release 1.2 one taken in this session read -21 ps of setup
# slack, where the same database read afresh gives +103 ps, so timing is the sign-off's.
write_db $::env(ECO_OUT)
