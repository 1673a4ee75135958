# Picture of the ECO's layout for the README: the cells that the ECO added, by kind,
# over the placed block. Highlight group 0 (green) holds the error log's cells, group 1
# (yellow) the spare flops with their ties, and group 2 (cyan) the spare clusters' gates
# and ties. Macros show as outlines; released cells and wires are left out.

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
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set whole [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/M1" visible false

set counts {0 0 0}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_*_sdfh_* $name] || [string match spare_*_flop_* $name]} {
        set group 1
    } elseif {[string match spare_* $name]} {
        set group 2
    } elseif {[string match eco1_* $name] || [string match u_config.error_* $name]
              || [string match u_victim.v1_error_ways* $name]} {
        set group 0
    } else {
        continue
    }
    gui::highlight_inst $name $group
    lset counts $group [expr {[lindex $counts $group] + 1}]
}
puts "highlighted: error log [lindex $counts 0], spare flops and ties [lindex $counts 1],\
    spare gates and ties [lindex $counts 2]"
save_image -area $whole -width 900 $::env(PICTURE_DIR)/eco.png
