# Insertion delay of clk at the tree step, against the settings' budget at the slow corner

set block [ord::get_db_block]
set sinks [all_registers -clock clk -clock_pins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sinks [get_pins [$inst getName]/clk]
    }
}

# Behind an odd number of inverters the source's rising edge arrives as a fall, so the
# earlier of the two transitions is the edge's arrival.
set latest 0.0
set latest_pin ""
foreach pin $sinks {
    set arrivals {}
    foreach arrival [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] {
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        utl::error FLW 967 "No clock arrival at [get_full_name $pin]."
    }
    set arrival [tcl::mathfunc::min {*}$arrivals]
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
}

set latest_ps [expr {$latest * [sta::time_ui_sta 1] * 1e12}]
set budget_ps $::env(CTS_INSERTION_BUDGET_PS)
utl::info FLW 965 [format "Latest of %d clk sinks: %.1f ps at %s, budget %s ps." \
    [llength $sinks] $latest_ps $latest_pin $budget_ps]
if {$latest_ps > $budget_ps} {
    utl::error FLW 966 [format "The tree's insertion delay of %.1f ps at the slow corner is over its budget of %s ps." \
        $latest_ps $budget_ps]
}
