# Picture of ECO 4 for the README: each swapped clock buffer in green, the cells that it
# drives in yellow and its output net in cyan, over the area of that net with a margin.
# Other cells are left out; the macros' outlines stay.

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_2048x39 fakeram7_256x256} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
file mkdir $::env(PICTURE_DIR)
set block [ord::get_db_block]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# The swaps that the stage reports, as "swap CELL FROM TO"
set swapped {}
set report [open $::env(PICTURE_SWAPS)]
foreach line [split [read $report] \n] {
    if {[lindex $line 0] eq "swap"} {
        lappend swapped [lindex $line 1]
    }
}
close $report
if {[llength $swapped] == 0} {
    puts "FAIL eco4_picture: no swap in $::env(PICTURE_SWAPS)"
    exit 1
}

set xs {}
set ys {}
set loads 0
foreach name $swapped {
    set inst [$block findInst $name]
    gui::highlight_inst $name 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        gui::highlight_net [$net getName] 2
        foreach other [$net getITerms] {
            set load [$other getInst]
            if {$load ne $inst} {
                gui::highlight_inst [$load getName] 1
                incr loads
            }
            set box [$load getBBox]
            lappend xs [$box xMin] [$box xMax]
            lappend ys [$box yMin] [$box yMax]
        }
    }
}
puts "highlighted: [llength $swapped] swapped cells, $loads loads"

set dbu [$block getDbUnitsPerMicron]
set margin [expr {20 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
save_image -area $area -width 900 $::env(PICTURE_DIR)/eco4.png
