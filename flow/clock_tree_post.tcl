# Clock tree, after the tree builder

set block [ord::get_db_block]

# Clock network from a clock port through buffers, inverters and clock gates: each net
# with whether it feeds further cells of the tree
proc clock_nets {block port} {
    set found {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set inner 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^(BUF|INV|ICG)} $master]} {
                foreach pin [[$iterm getInst] getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend pending [$pin getNet]
                        set inner 1
                    }
                }
            }
        }
        lappend found [list $net $inner]
    }
    return $found
}

# Constraints with the tree
# Port delays now count from the mean arrival at the registers. scan_en is left free,
# so that the shift paths from each flop to the next get hold repair too, and it gets
# the shift mode's early arrival for the hold of the scan enables. Its paths into the
# bus_clk registers would cross clocks here, which the shift mode times in step, so
# they keep no hold check in the flow.
set ::clock_tree_built 1
source $::env(FLOW_SDC_SOURCE)
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en] -to [all_registers -clock bus_clk]

# Trunks
# Every clock net that feeds buffers or gates is held on M6 and M7. Only the last
# level's nets, which reach the registers and macros, use the lower layers.
set trunks {}
foreach port {clk bus_clk} {
    foreach entry [clock_nets $block $port] {
        lassign $entry net inner
        if {$inner} {
            lappend trunks [sta::db_net_to_sta $net]
        }
    }
}
set_net_routing -layers $::clock_trunk_horizontal_layer-$::clock_trunk_vertical_layer $trunks
utl::info FLW 947 "[llength $trunks] clock trunk nets held on $::clock_trunk_layers."

# Repair at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Clock report
sta::redirect_file_begin $::env(REPORTS_DIR)/clock_tree.rpt
foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1
    report_clock_latency -corner $corner -digits 1
}
sta::redirect_file_end
