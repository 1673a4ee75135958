# Mean arrival of one clock at its registers, and at the registers behind the ports, at one corner

source [file join [file dirname [info script]] read_layout.tcl]

set check clock_arrival
read_layout $check
set corner [setting $check CHECK_CORNER]
set clock_name [setting $check CHECK_CLOCK]
set port_patterns [setting $check CHECK_PORTS]
set report_file [setting $check CHECK_REPORT]
if {[llength [get_clocks -quiet $clock_name]] != 1} {
    fail $check "no clock $clock_name in $::env(CHECK_SDC)"
}
set clock [get_clocks $clock_name]

set pins [clock_network_pins $check]
check_clock_parasitics $check $pins

# Registers
# Macros are balanced on their own, and a clock gate or divider passes the clock on, so
# none of them is a register of the tree.
set passing [dict create]
foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
        dict set passing [get_full_name [get_cells -of_objects $pin]] 1
    }
}
set macro_masters [dict create]
proc is_register {check pin} {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $::passing [get_full_name $cell]]} {
        return 0
    }
    set master_name [get_property $cell ref_name]
    if {![dict exists $::macro_masters $master_name]} {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            fail $check "no LEF view of $master_name"
        }
        dict set ::macro_masters $master_name [$master isBlock]
    }
    return [expr {![dict get $::macro_masters $master_name]}]
}

# Latency of each register's active edge, early and late
# The timer's arrivals are taken from the source edge that clocks the register, minus
# that edge's time. A register behind an odd number of inverters sees that edge as the
# opposite transition, so whichever transition arrives from the edge is the active one.
lassign [$clock waveform] rise_time fall_time
set edge_times [list "^" [expr {$rise_time * 1e12}] "v" [expr {$fall_time * 1e12}]]
proc latency {check pin mark} {
    sta::with_output_to_variable text [list report_arrival -digits 4 $pin]
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> name line_mark \
            rise_early rise_late fall_early fall_late]} {
            if {$name ne $::clock_name || $line_mark ne $mark} continue
            foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
                if {[string is double -strict $early] && [string is double -strict $late]} {
                    lappend found [list $early $late]
                }
            }
        }
    }
    if {[llength $found] != 1} {
        fail $check "[llength $found] arrivals of the $mark edge of $::clock_name at [get_full_name $pin]"
    }
    set offset [dict get $::edge_times $mark]
    lassign [lindex $found 0] early late
    return [list [expr {[ps $early] - $offset}] [expr {[ps $late] - $offset}]]
}

set latencies [dict create]
foreach {option mark} {-rise_clock ^ -fall_clock v} {
    foreach pin [all_registers $option $clock_name -clock_pins] {
        if {![is_register $check $pin]} continue
        dict set latencies [get_full_name [get_cells -of_objects $pin]] [concat [latency $check $pin $mark] [list $pin]]
    }
}
if {[dict size $latencies] == 0} {
    fail $check "clock $clock_name reaches no register"
}

# Registers behind the ports
# A register counts when an input port reaches it through logic alone, or when it reaches
# an output port that way. Every port named must reach at least one.
set port_registers [dict create]
set inputs 0
set outputs 0
foreach pattern $port_patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
        fail $check "no port matches $pattern"
    }
    foreach port $ports {
        set port_name [get_full_name $port]
        set direction [get_property $port direction]
        set reached {}
        if {$direction in {input inout}} {
            incr inputs
            set reached [concat $reached [get_fanout -from $port -endpoints_only -flat]]
        }
        if {$direction in {output inout}} {
            incr outputs
            set reached [concat $reached [get_fanin -to $port -startpoints_only -flat]]
        }
        set count 0
        foreach pin $reached {
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell] != 1} continue
            set name [get_full_name $cell]
            if {[dict exists $latencies $name]} {
                dict lappend port_registers $name $port_name
                incr count
            }
        }
        if {$count == 0} {
            fail $check "port $port_name reaches no register of $clock_name"
        }
    }
}

# Means
# Each register's arrival is taken midway between its early and late latency, with the
# mode's derates in force, as the sign-off command takes it.
proc means {names} {
    set early 0.0
    set late 0.0
    foreach name $names {
        lassign [dict get $::latencies $name] register_early register_late
        set early [expr {$early + $register_early}]
        set late [expr {$late + $register_late}]
    }
    set count [llength $names]
    set early [expr {$early / $count}]
    set late [expr {$late / $count}]
    return [list [expr {($early + $late) / 2}] $early $late]
}
lassign [means [dict keys $latencies]] mean_ps early_ps late_ps
lassign [means [dict keys $port_registers]] port_mean_ps port_early_ps port_late_ps

# References
set tolerance_ps ""
set reference_ps ""
set port_reference_ps ""
set problems {}
foreach {variable name} {CHECK_TOLERANCE_PS tolerance_ps CHECK_REFERENCE_PS reference_ps \
    CHECK_PORT_REFERENCE_PS port_reference_ps} {
    if {![info exists ::env($variable)] || [string trim $::env($variable)] eq ""} {
        lappend problems "$variable is not set"
    } elseif {![string is double -strict [string trim $::env($variable)]]} {
        lappend problems "$variable is no number ($::env($variable))"
    } else {
        set $name [string trim $::env($variable)]
    }
}
proc shown {value} {
    if {$value eq ""} {
        return "none"
    }
    return [format "%.1f" $value]
}

# Report
set report [open $report_file w]
puts $report "Clock $clock_name, corner $corner, parasitics $::env(CHECK_SPEF)"
puts $report "Arrival of each register's active edge, midway between early and late, with derates\n"
puts $report [format "%-16s  %9s  %8s  %8s  %8s  %s" "" "registers" "mean_ps" "early_ps" "late_ps" "reference_ps"]
puts $report [format "%-16s  %9d  %8.2f  %8.2f  %8.2f  %s" "all" [dict size $latencies] \
    $mean_ps $early_ps $late_ps [shown $reference_ps]]
puts $report [format "%-16s  %9d  %8.2f  %8.2f  %8.2f  %s" "behind the ports" [dict size $port_registers] \
    $port_mean_ps $port_early_ps $port_late_ps [shown $port_reference_ps]]
puts $report "\nTolerance [shown $tolerance_ps] ps. Ports: $port_patterns ($inputs inputs, $outputs outputs)\n"

# The 20 earliest and the 20 latest registers behind the ports
set rows {}
dict for {name ports} $port_registers {
    lassign [dict get $latencies $name] early late pin
    lappend rows [list [expr {($early + $late) / 2}] $early $late $pin [lindex [lsort -unique $ports] 0]]
}
set rows [lsort -real -index 0 $rows]
if {[llength $rows] > 40} {
    set rows [concat [lrange $rows 0 19] [list {}] [lrange $rows end-19 end]]
}
puts $report [format "%8s  %8s  %8s  %-24s  %s" "mean_ps" "early_ps" "late_ps" "port" "pin"]
foreach row $rows {
    if {$row eq ""} {
        puts $report "     ..."
        continue
    }
    lassign $row mean early late pin port
    puts $report [format "%8.1f  %8.1f  %8.1f  %-24s  %s" $mean $early $late $port [get_full_name $pin]]
}
close $report

set prefix clock_arrival_${clock_name}_$corner
puts "FIGURE ${prefix}_mean_ps [format %.1f $mean_ps]"
puts "FIGURE ${prefix}_port_mean_ps [format %.1f $port_mean_ps]"
puts "FIGURE ${prefix}_registers [dict size $latencies]"
puts "FIGURE ${prefix}_port_registers [dict size $port_registers]"

# Judgement
foreach problem $problems {
    puts "FAIL $check: $problem"
}
if {[llength $problems] > 0} {
    exit 1
}
set failed 0
foreach {place measured reference} [list "at the registers" $mean_ps $reference_ps \
    "behind the ports" $port_mean_ps $port_reference_ps] {
    set shift [expr {$measured - $reference}]
    if {abs($shift) > $tolerance_ps} {
        puts [format "FAIL %s: mean arrival of %s %s is %.1f ps at corner %s, %+.1f ps from the reference %.1f ps (tolerance %.1f ps)" \
            $check $clock_name $place $measured $corner $shift $reference $tolerance_ps]
        set failed 1
    }
}
if {$failed} {
    exit 1
}
puts [format "PASS %s: %s at corner %s, mean %.1f ps (reference %.1f), behind the ports %.1f ps (reference %.1f)" \
    $check $clock_name $corner $mean_ps $reference_ps $port_mean_ps $port_reference_ps]
