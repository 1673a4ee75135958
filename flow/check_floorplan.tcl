# Floorplan and scan check of the placed giglio_llc or a derivative of it

set failures 0
set results {}

proc result {ok name detail} {
    upvar #0 failures failures results results
    set line [format "%s %s: %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    puts $line
    lappend results $line
    if {!$ok} {
        incr failures
    }
}

proc finish {} {
    upvar #0 failures failures results results
    if {[info exists ::env(CHECK_OUT)]} {
        set out [open $::env(CHECK_OUT) w]
        puts $out [join $results "\n"]
        puts $out "failures $failures"
        close $out
    }
    puts "Floorplan check: $failures failed"
    exit [expr {$failures > 0}]
}

# Reports
# A missing report, or a line that no pattern reads, fails the check at once.
proc read_report {path patterns} {
    if {![file exists $path]} {
        result 0 report "missing $path"
        finish
    }
    set lines {}
    set number 0
    set file [open $path]
    while {[gets $file line] >= 0} {
        incr number
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        set matched 0
        foreach {key pattern} $patterns {
            set fields [regexp -inline -- $pattern $line]
            if {[llength $fields] > 0} {
                lappend lines [list $key {*}[lrange $fields 1 end]]
                set matched 1
                break
            }
        }
        if {!$matched} {
            result 0 report "unparsed line $number of [file tail $path]: $line"
            finish
        }
    }
    close $file
    return $lines
}

set number {(-?[0-9]+(?:\.[0-9]+)?)}
set settings [read_report $::env(CHECK_SETTINGS) [list setting {^([A-Z_0-9]+): (.*)$}]]
array set setting {}
foreach line $settings {
    set setting([lindex $line 1]) [string trim [lindex $line 2]]
}

# Way count, bus column and design name
# Each comes from the settings, else from the environment, else the block's value. The
# block's settings leave the way count and the bus column's pair empty.
proc setting_or {name default} {
    upvar #0 setting setting
    if {[info exists setting($name)] && $setting($name) ne ""} {
        return $setting($name)
    }
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}
set ways [setting_or TAG_WAYS 12]
set bus_pair [setting_or BUS_COLUMN_PAIR 3]
set design [setting_or DESIGN_NAME giglio_llc]
if {![string is integer -strict $ways] || $ways < 4 || $ways % 2 || ![string is integer -strict $bus_pair] ||
    $bus_pair < 1 || $bus_pair >= $ways / 2} {
    result 0 settings "TAG_WAYS $ways and BUS_COLUMN_PAIR $bus_pair give no facing pairs with the bus column between two"
    finish
}
set floorplan [read_report $::env(CHECK_REPORTS)/floorplan.rpt [list \
    die "^die_um $number $number\$" \
    core "^core_um $number $number $number $number\$" \
    utilization "^utilization_pct $number\$" \
    row "^macro_row_um $number $number\$" \
    halo "^halo_um $number $number\$" \
    tap_pitch "^tap_pitch_um $number\$" \
    fenced "^fenced_registers (\[0-9\]+) (\[0-9\]+)\$" \
    column "^column (\[a-z0-9\]+) $number $number\$"]]
set chains [read_report $::env(CHECK_REPORTS)/scan_chains.rpt [list \
    chain {^chain ([0-9]+) clock (\S+) length ([0-9]+) in (\S+) out (\S+) end (INV|BUF)$} \
    flop {^flop ([0-9]+) ([0-9]+) (\S+)$}]]
set pin_order [read_report $::env(CHECK_PIN_ORDER) [list pin "^(\\S+) (\[NSEW\]) (M\[0-9\]) $number\$"]]
set generated_order [read_report $::env(CHECK_REPORTS)/$design.pins [list pin "^(\\S+) (\[NSEW\]) (M\[0-9\]) $number\$"]]

foreach name {PLATFORM CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY GPL_TIMING_DRIVEN
              FLOORPLAN_UTILIZATION DIE_AREA CORE_AREA SCAN_CHAINS_MAIN SCAN_CHAINS_BUS} {
    if {![info exists setting($name)]} {
        result 0 settings "no $name"
        finish
    }
}
array set plan {}
foreach line $floorplan {
    lappend plan([lindex $line 0]) [lrange $line 1 end]
}
foreach key {die core utilization row halo tap_pitch fenced column} {
    if {![info exists plan($key)]} {
        result 0 report "floorplan.rpt has no $key"
        finish
    }
}

# Design
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_2048x39 fakeram7_256x256} {
    read_lef $platform/lef/$macro.lef
}
if {![file exists $::env(CHECK_DEF)]} {
    result 0 design "missing $::env(CHECK_DEF)"
    finish
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc net_has_port {net name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    return 0
}

proc um {value} {
    upvar #0 dbu dbu
    return [expr {$value / double($dbu)}]
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
# The block's die is 3:2. A derivative with more ways keeps the block's height of
# 260.82 um, so that the bus pins on the west and east edges stay where the neighbours
# have them, and only grows wider.
if {$ways == 12} {
    result [expr {abs($die_width / $die_height - 1.5) < 0.015}] outline \
        [format "die %.3f x %.3f um, aspect %.3f, long edges north and south" $die_width $die_height [expr {$die_width / $die_height}]]
} else {
    result [expr {abs($die_height - 260.82) < 0.001 && $die_width > $die_height}] outline \
        [format "die %.3f x %.3f um, the block's height, long edges north and south" $die_width $die_height]
}
# The die and core are the fixed figures of the settings, to the database unit.
proc box_matches {box figures} {
    upvar #0 dbu dbu
    if {[llength $figures] != 4} {
        return 0
    }
    foreach have [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] want $figures {
        if {![string is double -strict $want] || $have != round($want * $dbu)} {
            return 0
        }
    }
    return 1
}
result [box_matches $die $setting(DIE_AREA)] die_fixed \
    [format "die %.3f %.3f %.3f %.3f um, setting %s" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] $setting(DIE_AREA)]
result [box_matches $core $setting(CORE_AREA)] core_fixed \
    [format "core %.3f %.3f %.3f %.3f um, setting %s" [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] $setting(CORE_AREA)]
set planned_die [lindex $plan(die) 0]
result [expr {abs([lindex $planned_die 0] - $die_width) < 0.001 && abs([lindex $planned_die 1] - $die_height) < 0.001}] die_floorplan \
    [format "floorplan report die %.3f x %.3f um against the placed %.3f x %.3f um" {*}$planned_die $die_width $die_height]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set taps {}
set cells {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
            lappend taps $inst
        } else {
            lappend cells $inst
        }
    }
}
set target $setting(FLOORPLAN_UTILIZATION)
set planned [lindex $plan(utilization) 0 0]
result [expr {abs($planned - $target) <= 0.5}] utilization_floorplan \
    [format "%.2f%% of the core at the floorplan, target %s%%" $planned $target]
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result [expr {$placed >= $planned - 0.5 && $placed <= 70.0}] utilization_placed \
    [format "%.2f%% of the core after placement, at most 70%%" $placed]
result [expr {$setting(PLACE_DENSITY) >= $target / 100.0 && $setting(PLACE_DENSITY) <= 0.75}] place_density \
    "PLACE_DENSITY $setting(PLACE_DENSITY) against a $target% utilization"
result [expr {$setting(GPL_TIMING_DRIVEN) eq "1"}] timing_driven "GPL_TIMING_DRIVEN $setting(GPL_TIMING_DRIVEN)"
result [expr {$setting(PLATFORM) eq "asap7" && $setting(CORNERS) eq "slow fast"}] corners "$setting(PLATFORM), corners $setting(CORNERS)"

# Macros
set tag {}
set monitor {}
foreach inst $macros {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39" && [regexp {gen_way\\?\[([0-9]+)\\?\]} $name -> way]} {
        lappend tag [list $way $inst]
    } elseif {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        lappend monitor $inst
    }
}
set tag [lsort -integer -index 0 $tag]
result [expr {[llength $tag] == $ways && [llength $monitor] == 1 && [llength $macros] == $ways + 1}] macro_count \
    "[llength $tag] tag macros, [llength $monitor] monitor macro, [llength $macros] macros"
if {[llength $tag] != $ways || [llength $monitor] != 1} {
    finish
}
set row_bottom [um [[[lindex $tag 0 1] getBBox] yMin]]
set row_top [um [[[lindex $tag 0 1] getBBox] yMax]]
set bad {}
set order {}
foreach entry $tag {
    lassign $entry way inst
    set box [$inst getBBox]
    set want [expr {$way % 2 ? "MX" : "R180"}]
    if {[$inst getOrient] ne $want || abs([um [$box yMin]] - $row_bottom) > 0.001 || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad "way $way [$inst getOrient] [$inst getPlacementStatus] at [um [$box yMin]]"
    }
    lappend order [list $way [$box xMin] [$box xMax]]
}
result [expr {[llength $bad] == 0}] macro_orientation \
    [expr {[llength $bad] ? [join $bad ", "] : "even ways S, odd ways FS, one row from $row_bottom to $row_top um, fixed"}]
set sorted [lsort -integer -index 1 $order]
set last [expr {$ways - 1}]
set west_to_east {}
for {set way 0} {$way < $ways} {incr way} {
    lappend west_to_east $way
}
result [expr {[lmap entry $sorted {lindex $entry 0}] eq $west_to_east}] macro_order "ways 0 to $last from west to east"

# Gaps across the row: pair channels, bus column, monitor channel
# Gap i lies east of way i. The bus column is the gap after pair BUS_COLUMN_PAIR.
set gaps {}
for {set i 0} {$i < $last} {incr i} {
    lappend gaps [um [expr {[lindex $sorted [expr {$i + 1}] 1] - [lindex $sorted $i 2]}]]
}
set bus_gap [expr {2 * $bus_pair - 1}]
set channel_ok 1
for {set i 0} {$i < $last} {incr i} {
    set gap [lindex $gaps $i]
    if {$i % 2 == 0 && abs($gap - 10.0) > 0.1} {
        set channel_ok 0
    } elseif {$i % 2 && $i != $bus_gap && ($gap < 0.0 || $gap > 0.1)} {
        set channel_ok 0
    }
}
result $channel_ok way_channels "each pair faces a channel of 10 um and pairs stand back to back: gaps [lmap gap $gaps {format %.2f $gap}]"
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
            incr overlaps
        }
    }
    set box [[lindex $macros $i] getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        incr overlaps
    }
}
result [expr {$overlaps == 0}] macro_overlap "$overlaps macros overlap another or leave the core"
result [expr {abs([lindex $gaps $bus_gap] - 10.0) <= 0.1}] bus_column \
    [format "%.2f um between ways %d and %d" [lindex $gaps $bus_gap] $bus_gap [expr {$bus_gap + 1}]]
set monitor_box [$monitor getBBox]
set monitor_gap [um [expr {[$monitor_box xMin] - [lindex $sorted $last 2]}]]
result [expr {[$monitor getOrient] in {R0 MX} && abs([um [$monitor_box yMax]] - $row_top) < 0.001 && $monitor_gap >= 19.9}] monitor \
    [format "%s, top at %.3f um, channel %.2f um, pins toward it" [$monitor getOrient] [um [$monitor_box yMax]] $monitor_gap]
set north_band [expr {[um [$core yMax]] - $row_top}]
set south_band [expr {$row_bottom - [um [$core yMin]]}]
result [expr {$north_band >= 60.0 && $south_band >= 10.0 && $south_band <= 14.0}] bands \
    [format "north band %.1f um, south band %.1f um" $north_band $south_band]

# Keep-outs
# No row and no cell reaches into a macro's halo, and a hard blockage covers each halo.
# Cells are only globally placed here. The
# placer's repeaters on nets that cross the macro row stand on the straight line until
# legalization moves them into the channels, so they are only counted. Of the other
# cells at most 0.1% may have their centre in a halo; more means the blockages were
# not seen.
lassign [lindex $plan(halo) 0] halo_x halo_y
set keep_outs {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend keep_outs [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
        [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}
proc overlaps {box keep_out} {
    lassign $keep_out x1 y1 x2 y2
    return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}
set rows_in 0
foreach row [$block getRows] {
    foreach keep_out $keep_outs {
        if {[overlaps [$row getBBox] $keep_out]} {
            incr rows_in
            break
        }
    }
}
set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out x1 y1 x2 y2
        if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
            incr covered
            break
        }
    }
}
set inside {}
set repeaters 0
foreach inst $cells {
    set box [$inst getBBox]
    set repeater [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach keep_out $keep_outs {
        lassign $keep_out x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            if {$repeater} {
                incr repeaters
            } else {
                lappend inside [$inst getName]
            }
            break
        }
    }
}
result [expr {$rows_in == 0 && $covered == [llength $macros] && [llength $inside] <= 0.001 * [llength $cells]}] keep_outs \
    "$rows_in rows in the halos, $covered of [llength $macros] halos blocked, [llength $inside] cells and $repeaters repeaters over macros or halos [lrange $inside 0 2]"

# Channel fences: one for each way channel and the monitor channel, holding the
# registers on the macros' pins, each within its fence. The placer's repeaters join
# the fences too and are not counted.
set fences 0
set members 0
set outside {}
foreach column $plan(column) {
    set name [lindex $column 0]
    if {![regexp {^(way[0-9]+|monitor)$} $name]} {
        continue
    }
    set region [$block findRegion ${name}_channel]
    if {$region eq "NULL"} {
        continue
    }
    incr fences
    set box [lindex [$region getBoundaries] 0]
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            if {![string match SDF* [[$inst getMaster] getName]]} {
                continue
            }
            incr members
            set ibox [$inst getBBox]
            set x [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
            set y [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
            if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
                lappend outside [$inst getName]
            }
        }
    }
}
set planned_members [lindex $plan(fenced) 0 1]
set planned_fences [expr {$ways / 2 + 1}]
result [expr {$fences == $planned_fences && $members == $planned_members && $members > 0 && [llength $outside] == 0}] channel_fences \
    "$fences of $planned_fences channel fences, $members of $planned_members registers, [llength $outside] outside their fence [lrange $outside 0 2]"

# Clock of a register, traced back through buffers, inverters and clock gates
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return "logic:$master"
        }
    }
    return none
}

set region [$block findRegion bus_column]
if {$region eq "NULL"} {
    result 0 bus_fence "no bus_column region"
} else {
    # Spare clusters, where the flow lays them before the chains, stand at a fixed pitch
    # over every region, the bus column included, and their flops are on clk. They are
    # counted apart, since they hold no function until an ECO uses them.
    set fence [lindex [$region getBoundaries] 0]
    set misplaced {}
    set intruders {}
    set spares 0
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        set in_fence [expr {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax] && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]}]
        if {[string match SDF* $master]} {
            set bus [expr {[clock_root [$inst findITerm CLK]] eq "bus_clk"}]
            if {$bus && !$in_fence} {
                lappend misplaced [$inst getName]
            } elseif {!$bus && $in_fence && [regexp {^spare_[0-9]+_} [$inst getName]]} {
                incr spares
            } elseif {!$bus && $in_fence} {
                lappend intruders [$inst getName]
            }
        }
    }
    result [expr {[llength $misplaced] == 0 && [llength $intruders] == 0}] bus_fence \
        "[llength $misplaced] bus registers outside the bus column, [llength $intruders] clk registers inside it[expr {$spares ? ", $spares spare flops on clk in it" : ""}]"
}

# Taps: every cell within 30 um of a tap in the row under its centre, whose tap holds
# both of that row's wells. Cells are not legalized yet after global placement.
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_bottom [um [$core yMin]]
set tap_rows {}
foreach tap $taps {
    set box [$tap getBBox]
    set row [expr {int(round(([um [$box yMin]] - $core_bottom) / $row_height))}]
    dict lappend tap_rows $row [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set far {}
foreach inst $cells {
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set row [expr {int(floor(([um [expr {([$box yMin] + [$box yMax]) / 2}]] - $core_bottom) / $row_height))}]
    set nearest 1e12
    if {[dict exists $tap_rows $row]} {
        foreach tap_x [dict get $tap_rows $row] {
            set nearest [expr {min($nearest, abs($tap_x - $x))}]
        }
    }
    if {$nearest > 30.0} {
        lappend far [$inst getName]
    }
}
result [expr {[llength $far] == 0}] taps "[llength $taps] taps, [llength $far] cells farther than 30 um from a tap in their row [lrange $far 0 2]"

# Pins
proc edge_of {name} {
    if {[regexp {^(req_|rsp_|scan_)} $name] || $name in {clk rst_n bus_clk}} {
        return N
    } elseif {[string match bank_* $name]} {
        return S
    } elseif {[string match {bus_we_in*} $name] || [string match {bus_ew_out*} $name]} {
        return W
    } elseif {[string match {bus_we_out*} $name] || [string match {bus_ew_in*} $name]} {
        return E
    }
    return ?
}
array set committed {}
foreach line $pin_order {
    set committed([lindex $line 1]) [lrange $line 2 end]
}
set wrong_side {}
set unplaced {}
set unlisted {}
set moved {}
set high {}
set track {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend unplaced $name
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
        set side W
        set offset [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[$box xMax] == [$die xMax]} {
        set side E
        set offset [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    } elseif {[$box yMax] == [$die yMax]} {
        set side N
        set offset [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    } elseif {[$box yMin] == [$die yMin]} {
        set side S
        set offset [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    } else {
        set side ?
        set offset 0
    }
    if {$side ne [edge_of $name]} {
        lappend wrong_side "$name $side"
    }
    if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high $name
    }
    if {![info exists committed($name)]} {
        lappend unlisted $name
    } elseif {[lindex $committed($name) 0] ne $side || [lindex $committed($name) 1] ne $layer ||
              abs([lindex $committed($name) 2] - $offset) > 0.0015} {
        lappend moved $name
    }
    set at($name) $offset
}
result [expr {[llength $unplaced] == 0 && [llength $wrong_side] == 0}] pin_sides \
    "[llength $unplaced] ports without one pin, [llength $wrong_side] on the wrong edge [lrange $wrong_side 0 2]"
set unpaired {}
foreach {west east} {bus_we_in bus_we_out bus_ew_out bus_ew_in} {
    for {set bit 0} {[info exists at($west\[$bit\])]} {incr bit} {
        if {![info exists at($east\[$bit\])] || abs($at($west\[$bit\]) - $at($east\[$bit\])) > 0.0005} {
            lappend unpaired "$west\[$bit\]"
        }
    }
}
result [expr {[llength $unpaired] == 0 && [info exists at(bus_we_in\[0\])]}] bus_tracks \
    "[llength $unpaired] bus bits whose west and east pins are on different tracks"
result [expr {[llength $unlisted] == 0 && [llength $moved] == 0 && [llength $pin_order] == [llength $generated_order]}] pin_order \
    "[llength $unlisted] ports missing from the committed pin order, [llength $moved] placed elsewhere [lrange $moved 0 2]"
set centre [expr {$die_width / 2.0}]
set fence_centre [expr {$region ne "NULL" ? [um [expr {([$fence xMin] + [$fence xMax]) / 2}]] : -1}]
result [expr {abs($at(clk) - $centre) < 1.0 && abs($at(bus_clk) - $fence_centre) < 1.0}] clock_pins \
    [format "clk at %.2f um (centre %.2f), bus_clk at %.2f um (bus column %.2f)" $at(clk) $centre $at(bus_clk) $fence_centre]

# Layers
set supply_layers {}
set supply_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && max([$shape getDX], [$shape getDY]) > 5 * $dbu} {
                dict set supply_layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set supply_pins [[$box getTechLayer] getName] 1
            }
        }
    }
}
set straps [lsort [dict keys $supply_layers]]
result [expr {$setting(MAX_ROUTING_LAYER) eq "M7" && $setting(MIN_ROUTING_LAYER) in {M1 M2} && [llength $high] == 0}] signal_layers \
    "routing $setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER), [llength $high] signal pins above M7"
result [expr {$straps eq {M1 M2 M8 M9} && [lsort [dict keys $supply_pins]] eq {M9}}] supply_layers \
    "supply wires on $straps, supply pins on [lsort [dict keys $supply_pins]]"

# Scan
set chain_lines [lsearch -all -inline -index 0 $chains chain]
set flop_lines [lsearch -all -inline -index 0 $chains flop]
set expected [expr {$setting(SCAN_CHAINS_MAIN) + $setting(SCAN_CHAINS_BUS)}]
result [expr {[llength $chain_lines] == $expected && $expected == 16}] chain_count "[llength $chain_lines] chains, $expected set"
set listed {}
foreach line $flop_lines {
    lassign $line - chain position name
    dict lappend listed $chain $name
}
set plain 0
set scan_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master]} {
        incr plain
    } elseif {[string match SDF* $master]} {
        incr scan_flops
    }
}
set stitched 0
set problems {}
foreach line $chain_lines {
    lassign $line - index clock length in out end
    set want_clock [expr {$index < $setting(SCAN_CHAINS_MAIN) ? "clk" : "bus_clk"}]
    if {$clock ne $want_clock} {
        lappend problems "chain $index on $clock"
    }
    set names [expr {[dict exists $listed $index] ? [dict get $listed $index] : {}}]
    if {[llength $names] != $length} {
        lappend problems "chain $index lists [llength $names] of $length flops"
        continue
    }
    # Walk the chain in the design from its scan input
    set net [[$block findBTerm $in] getNet]
    set position 0
    set clocks {}
    while {1} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "NULL"} {
            break
        }
        if {[$next getName] ne [lindex $names $position]} {
            lappend problems "chain $index position $position is [$next getName]"
            break
        }
        dict set clocks [clock_root [$next findITerm CLK]] 1
        incr position
        set net [[$next findITerm QN] getNet]
    }
    set finish_cell NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne ""} {
            set candidate [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$candidate getMaster] getName]]} {
                set output [$candidate findITerm Y]
                if {[$output getNet] ne "NULL" && [net_has_port [$output getNet] $out]} {
                    set finish_cell $candidate
                }
            }
        }
    }
    if {$position != $length} {
        lappend problems "chain $index walks $position of $length flops"
    } elseif {$finish_cell eq "NULL" || ![string match "$end*" [[$finish_cell getMaster] getName]] || ($length % 2) != ($end eq "INV")} {
        lappend problems "chain $index does not end on a matching $end before $out"
    }
    if {[dict keys $clocks] ne $want_clock} {
        lappend problems "chain $index clocks [dict keys $clocks]"
    }
    incr stitched $position
}
result [expr {[llength $problems] == 0}] chain_stitching \
    "[llength $problems] faults [lrange $problems 0 2]; chains end on an inverter when their length is odd"
result [expr {$plain == 0 && $stitched == $scan_flops}] full_scan "$stitched of $scan_flops scan flops on chains, $plain plain flops"

# Scan enable reaches every scan flop through buffers only
set unbuffered 0
foreach inst $cells {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SE] getNet]
        set depth 0
        while {$net ne "NULL" && ![net_has_port $net scan_en] && $depth < 16} {
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set driver [$iterm getInst]
                }
            }
            set net [expr {$driver eq "NULL" ? "NULL" : [[$driver findITerm A] getNet]}]
            incr depth
        }
        if {$net eq "NULL" || $depth == 0} {
            incr unbuffered
        }
    }
}
result [expr {$unbuffered == 0}] scan_enable_tree "$unbuffered scan flops not fed from scan_en through a buffer tree"

finish
