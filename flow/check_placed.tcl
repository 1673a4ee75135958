# Placed design against its constraints: endpoints, SDC objects, macros and supplies
#
# Inputs from the environment: CHECK_DB (a placed database), CHECK_SDC (the mode's SDC),
# CHECK_LIBS (Liberty files of the slow corner), CHECK_NETLIST (netlist to write), and
# TAG_WAYS where a derivative has other than the block's 12 tag macros.

foreach name {CHECK_DB CHECK_SDC CHECK_LIBS CHECK_NETLIST} {
    if {![info exists ::env($name)]} {
        puts "FAIL check_placed: $name is not set"
        exit 1
    }
}
foreach file [list $::env(CHECK_DB) $::env(CHECK_SDC) {*}$::env(CHECK_LIBS)] {
    if {![file readable $file]} {
        puts "FAIL check_placed: missing file $file"
        exit 1
    }
}

set failures 0
proc fail {text} {
    global failures
    puts "FAIL check_placed: $text"
    incr failures
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Constraints
# A constraint that names nothing is an SDC warning; the log of the read is scanned for them.
set ::clock_tree_built 0
set log [file join [file dirname $::env(CHECK_NETLIST)] check_placed_sdc.log]
log_begin $log
read_sdc $::env(CHECK_SDC)
log_end
set channel [open $log r]
set unmatched 0
while {[gets $channel line] >= 0} {
    if {[regexp {\[WARNING STA-[0-9]+\].*(not found|no objects|matches no)} $line]} {
        puts $line
        incr unmatched
    }
}
close $channel
if {$unmatched} {
    fail "$unmatched constraints match nothing"
}

# Endpoints
# check_setup prints each unconstrained endpoint and unclocked register.
set setup_log [file join [file dirname $::env(CHECK_NETLIST)] check_placed_setup.log]
log_begin $setup_log
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
log_end
set channel [open $setup_log r]
set unconstrained 0
set counting 0
while {[gets $channel line] >= 0} {
    if {[regexp {^Warning: There (is|are) ([0-9]+) (unconstrained endpoints?|unclocked register|.*)} $line -> verb count what]} {
        puts $line
        incr unconstrained $count
    }
}
close $channel
if {$unconstrained} {
    fail "check_setup reports $unconstrained items (unconstrained endpoints, unclocked registers, loops)"
}

# Macros
# Each macro is placed, fixed, inside the core, on the manufacturing grid and apart from the others.
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
# The tag macros and the monitor macro
set ways 12
if {[info exists ::env(TAG_WAYS)] && [string trim $::env(TAG_WAYS)] ne ""} {
    set ways [string trim $::env(TAG_WAYS)]
}
if {![string is integer -strict $ways] || $ways < 1} {
    fail "TAG_WAYS '$ways' is no way count"
} elseif {[llength $macros] != $ways + 1} {
    fail "[llength $macros] macros, [expr {$ways + 1}] expected"
}
foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] <= $name} {
            continue
        }
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}

# Supplies
# Every supply pin of every instance is on a supply net. The rails join the cells only once
# they are legalized, so the grid's own connectivity is left to the routed sign-off.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial] && [$net getSigType] ne $type} {
            if {$unconnected < 10} {
                puts "  [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
            incr unconnected
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins are on no supply net"
}

# Netlist of the placed design, for the equivalence check
write_verilog $::env(CHECK_NETLIST)

if {$failures} {
    puts "FAIL check_placed: $failures failures"
    exit 1
}
puts "PASS check_placed: [llength $macros] macros legal, constraints matched, endpoints constrained, supplies connected"
