# Pictures of a layout stage from its DEF

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_2048x39 fakeram7_256x256} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
set out $::env(PICTURE_DIR)
set name $::env(PICTURE_NAME)
file mkdir $out

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set whole [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Whole block with the grid
save_image -area $whole -width 2400 $out/${name}_grid.png

# Cells and pins without the grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
save_image -area $whole -width 2400 $out/${name}_cells.png

# Close-ups: the top of the bus column with its neighbours, and the west end of the row
set region [$block findRegion bus_column]
if {$region ne "NULL"} {
    set box [lindex [$region getBoundaries] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMax] / double($dbu)}]
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Layers/M8" visible true
    gui::set_display_controls "Layers/M9" visible true
    save_image -area [list [expr {$x - 45}] [expr {$y - 20}] [expr {$x + 45}] [expr {$y + 15}]] -width 2400 $out/${name}_bus_column.png
    save_image -area [list 0 [expr {$y - 6}] 12 [expr {$y + 2}]] -width 2400 $out/${name}_west_edge.png
}
