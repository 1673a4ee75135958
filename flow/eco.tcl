# ECO stage on the routed release layout
#
# The released database takes the functional patch and the spare cells. New cells go on
# fill beside the cells that they join, so no released cell moves. New flops join the
# nearest clock leaf and scan chain. Only the changed nets are routed again, and the stage
# ends with fill and a timing report. With an empty patch the same stage serves a
# timing-only ECO, and a later metal-only change rewires spare cells through the same
# edit commands.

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
set db [ord::get_db]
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

# Released cells and fill, for the report
set released {}
set fill_masters {}
foreach inst [$block getInsts] {
    if {[eco_is_fill $inst]} {
        dict set fill_masters [[$inst getMaster] getName] 1
    } else {
        dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}

# Released cells are locked for the whole stage, since repair's legalizing and the
# router otherwise shift a few of them by some sites. They are placed again at the end.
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
        utl::error FLW 930 "ECO: no cell $name"
    }
    return $inst
}

proc eco_find_net {name} {
    set net [[ord::get_db_block] findNet [eco_db_name $name]]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet $name]
    }
    if {$net eq "NULL"} {
        utl::error FLW 931 "ECO: no net $name"
    }
    return $net
}

set ::eco_new_cells {}
set ::eco_touched_nets {}
set ::eco_removed {}

proc eco_add_cell {name master} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        utl::error FLW 932 "ECO: no master $master"
    }
    odb::dbInst_create [ord::get_db_block] $cell [eco_db_name $name]
    lappend ::eco_new_cells [eco_db_name $name]
}

proc eco_add_net {name} {
    odb::dbNet_create [ord::get_db_block] [eco_db_name $name]
}

proc eco_connect {inst pin net} {
    set iterm [[eco_find_inst $inst] findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 933 "ECO: no pin $inst/$pin"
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
                lappend xs [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}]
                lappend ys [expr {$y / double([[ord::get_db_block] getDbUnitsPerMicron])}]
            }
        }
        foreach port [$net getBTerms] {
            set box [$port getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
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
            utl::error FLW 934 "ECO: no fill within 60 um of [format {%.1f %.1f} {*}$centre] for $name"
        }
    }
    if {[llength $waiting] == [llength $unplaced]} {
        utl::error FLW 935 "ECO: [llength $waiting] new cells reach no placed cell"
    }
    set unplaced $waiting
}

# Clock and scan of the new flops
set new_flops {}
foreach name $::eco_new_cells {
    set inst [$block findInst $name]
    if {[[$inst getMaster] isSequential]} {
        eco_connect_clock $inst
        eco_connect_scan $inst
        lappend new_flops $name
    }
}

# Spare cells
source [file join $flow_dir spare_cells.tcl]

# Routing of the changed nets
foreach name [concat [dict keys $::eco_touched_nets] $::eco_changed_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports/congestion.rpt
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair of slew, capacitance and hold on the routed database
# Every placed cell is dont_touch, so repair only adds buffers, since a resized cell
# could overlap its neighbours. Each buffer that it adds is then moved onto fill beside
# the place that repair gave it, and only the nets of the new buffers are routed again.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_propagated_clock [all_clocks]
set kept {}
foreach inst [$block getInsts] {
    if {![eco_is_fill $inst] && ![$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 1
    }
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 5

# Hold buffers can be slow to drive their loads, so slew is repaired once more.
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
        utl::error FLW 936 "ECO: no fill within 60 um for repair cell [$inst getName]"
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
puts "ECO repair cells: [llength $repair_cells]"

# Fill again, with the masters that the release used, ahead of the last detailed route so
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
set fill_removed 0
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
puts $report "cells added (logic, registers, spares) $added"
puts $report "cells removed $removed"
puts $report "cells resized $resized"
puts $report "cells moved $moved"
puts $report "new flops [llength $new_flops]"
puts $report "nets touched by the patch [dict size $::eco_touched_nets]"
puts $report "nets rerouted [llength [lsort -unique [concat [dict keys $::eco_touched_nets] $::eco_changed_nets]]]"
foreach entry $::eco_removed {
    puts $report "removed [join $entry { }]"
}
close $report

write_db $::env(ECO_OUT)

# Timing on extracted parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set_propagated_clock [all_clocks]
sta::redirect_file_begin $reports/timing.rpt
puts "setup"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
