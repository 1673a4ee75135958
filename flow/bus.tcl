# Repeaters of the pass-through bus

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set halo [expr {20 * $site_width}]
set repeater_master [$db findMaster BUFx4f_ASAP7_75t_R]
set driver_master [$db findMaster INVx4_ASAP7_75t_R]

# Stops across the row
# A bit may take a repeater in each channel that it crosses and one in the edge strip
# beside its pin. The channels are the gaps of over 5 um between the macros, other than
# the bus column, and a stop at a channel's middle serves every height, since the rows
# under the monitor macro are free as well. A chain uses as few stops as keep its hops
# under 90 um.
set longest_hop [expr {90 * $dbu}]
set bus_box [lindex [[$block findRegion bus_column] getBoundaries] 0]
set bus_x [expr {([$bus_box xMin] + [$bus_box xMax]) / 2}]
set bus_group [$block findGroup bus_registers]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
}
set macros [lsort -integer -index 0 $macros]
set stops {}
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
    set left [lindex $west 1]
    set right [lindex $east 0]
    if {$right - $left > 5 * $dbu && ($bus_x < $left || $bus_x > $right)} {
        lappend stops [list [expr {($left + $right) / 2}] channel]
    }
}
set row_left [lindex $macros 0 0]
set row_right [lindex $macros end 1]
lappend stops [list [expr {([$core xMin] + $row_left - $halo) / 2}] strip]
lappend stops [list [expr {($row_right + $halo + [$core xMax]) / 2}] strip]

# Stops from one place to another, in order. The edge strip's stop is always taken, and
# the others only where the hop would be too long without them.
proc choose_stops {stops from to longest_hop} {
    set passed {}
    foreach stop $stops {
        set x [lindex $stop 0]
        if {($x - $from) * ($x - $to) < 0} {
            lappend passed $stop
        }
    }
    if {$from > $to} {
        set passed [lsort -integer -index 0 -decreasing $passed]
    } else {
        set passed [lsort -integer -index 0 $passed]
    }
    set chosen {}
    set last $from
    for {set i 0} {$i < [llength $passed]} {incr i} {
        set stop [lindex $passed $i]
        set next [expr {$i + 1 < [llength $passed] ? [lindex $passed $i+1 0] : $to}]
        if {[lindex $stop 1] eq "strip" || abs($next - $last) > $longest_hop} {
            lappend chosen $stop
            set last [lindex $stop 0]
        }
    }
    return $chosen
}

# Free room in the rows
# The repeaters are placed legally and fixed before global placement, so the placer
# works around them.
source [file join [file dirname [info script]] rows.tcl]
free_rows {}

# Repeaters at the stops between a driver and its one load, with the port's own net
# kept at the port
proc repeat {driver load stops y master base} {
    set block [ord::get_db_block]
    set port_net [expr {[string match *dbBTerm $driver] ? [$driver getNet] : [$load getNet]}]
    $driver disconnect
    $load disconnect
    set pins {}
    set repeaters {}
    set previous $driver
    set count 0
    foreach stop $stops {
        lassign [free_place [lindex $stop 0] $y [$master getWidth]] row x
        set repeater [odb::dbInst_create $block $master ${base}_repeater[incr count]]
        $repeater setOrient [$row getOrient]
        $repeater setLocation $x [[$row getBBox] yMin]
        $repeater setPlacementStatus FIRM
        lappend repeaters $repeater
        lappend pins [list $previous [$repeater findITerm A]]
        set previous [$repeater findITerm Y]
    }
    lappend pins [list $previous $load]
    set wires {}
    set count 0
    foreach pair $pins {
        lassign $pair from to
        if {[string match *dbBTerm $from] || [string match *dbBTerm $to]} {
            set net $port_net
        } else {
            set net [odb::dbNet_create $block ${base}_wire[incr count]]
        }
        $from connect $net
        $to connect $net
        lappend wires $net
    }
    foreach inst $repeaters {
        $inst setDoNotTouch 1
    }
    foreach net $wires {
        $net setDoNotTouch 1
    }
    return $wires
}

proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains
# Inputs run from the pin's edge strip to the register in the bus column, outputs from
# the register's inverter beside it to the far edge strip. Every net of a chain is held
# on M6, and nets and repeaters are kept from repair, which would otherwise buffer them
# again in the bands above and below the row.
set repeaters 0
set wires {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^bus_(we|ew)_(in|out)\[([0-9]+)\]$} $name -> direction kind bit]} {
        continue
    }
    set net [$bterm getNet]
    lassign [pin_centre $bterm] x y
    set base bus_${direction}_${kind}_$bit
    if {$kind eq "in"} {
        set loads [$net getITerms]
        set register [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || ![string match SDFH* [[$register getMaster] getName]]} {
            utl::error FLW 931 "Bus input $name does not drive exactly one register."
        }
        set stops_taken [choose_stops $stops $x $bus_x $longest_hop]
        set chain [repeat $bterm [lindex $loads 0] $stops_taken $y $repeater_master $base]
    } else {
        set drivers [$net getITerms]
        if {[llength $drivers] != 1 || ![[lindex $drivers 0] isOutputSignal]} {
            utl::error FLW 932 "Bus output $name has other pins than its driver."
        }
        set driver [[lindex $drivers 0] getInst]
        if {[$driver getGroup] eq "NULL"} {
            $bus_group addInst $driver
        }
        set stops_taken [choose_stops $stops $bus_x $x $longest_hop]
        set chain [repeat [lindex $drivers 0] $bterm $stops_taken $y $repeater_master $base]

        # The register's inverter drives the first hop. Left to repair, it grew into a
        # large clock inverter that no longer fitted the column and was moved 90 um.
        if {[string match INV* [[$driver getMaster] getName]]} {
            $driver swapMaster $driver_master
            $driver setDoNotTouch 1
        }
    }
    incr repeaters [llength $stops_taken]
    lappend wires {*}$chain
}
set_net_routing -layers M6 [lmap net $wires {sta::db_net_to_sta $net}]
utl::info FLW 933 "Bus chains hold $repeaters repeaters on [llength $wires] nets held on M6."

# The repeaters join the supplies by the grid's own rules.
global_connect
