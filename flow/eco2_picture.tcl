# Picture of ECO 2 for the README: the rewired spare cells and the changed nets' wiring,
# over the north band around the error log. Highlight group 0 (green) holds the spare
# cells that the edits use, group 1 (yellow) the released cells that the new branches
# join, and the changed nets are drawn in group 2 (cyan). Other cells are left out.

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

# Cells and nets that the edits name
set spares {}
set nets {}
set edits [open $::env(PICTURE_EDITS)]
foreach line [split [read $edits] \n] {
    if {[lindex $line 0] eq "eco2_connect"} {
        set inst [lindex $line 1]
        if {[string match spare_* $inst]} {
            dict set spares $inst 1
        }
        dict set nets [lindex $line 3] 1
    }
}
close $edits

set joined {}
foreach name [dict keys $nets] {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
        continue
    }
    gui::highlight_net [$net getName] 2
    foreach iterm [$net getITerms] {
        set inst [[$iterm getInst] getName]
        if {![dict exists $spares $inst]} {
            dict set joined $inst 1
        }
    }
}
foreach inst [dict keys $spares] {
    gui::highlight_inst $inst 0
}
foreach inst [dict keys $joined] {
    gui::highlight_inst $inst 1
}
puts "highlighted: [dict size $spares] spare cells, [dict size $joined] joined cells, [dict size $nets] nets"

# The area around the spare cells used, with a margin
set xs {}
set ys {}
foreach inst [dict keys $spares] {
    set box [[$block findInst $inst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {15 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
    [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
save_image -area $area -width 900 $::env(PICTURE_DIR)/eco2.png
