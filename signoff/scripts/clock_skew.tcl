# Skew and insertion delay of one clock over all its sinks, at one corner

source [file join [file dirname [info script]] read_layout.tcl]

set check clock_skew
set skew_limit_ps 80.0
set insertion_limit_ps 350.0
read_layout $check
set corner [setting $check CHECK_CORNER]
set clock_name [setting $check CHECK_CLOCK]
set report_file [setting $check CHECK_REPORT]
set expected_macro_sinks [setting $check CHECK_MACRO_SINKS]
if {![string is digit -strict $expected_macro_sinks]} {
    fail $check "CHECK_MACRO_SINKS is $expected_macro_sinks, not a count"
}
if {[llength [get_clocks -quiet $clock_name]] != 1} {
    fail $check "no clock $clock_name in $::env(CHECK_SDC)"
}

set pins [clock_network_pins $check]
check_clock_parasitics $check $pins

# Sinks
# A sink is a clock pin of a register, latch or macro. A clock gate passes the clock on,
# so its own clock pin is no sink.
set passing [dict create]
foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
        dict set passing [get_full_name [get_cells -of_objects $pin]] 1
    }
}
set sinks {}
foreach pin $pins {
    if {[get_property $pin direction] ne "input"} continue
    if {[lsearch -exact [clock_names $pin] $clock_name] < 0} continue
    if {![get_property $pin is_clock] && ![get_property $pin is_register_clock]} continue
    if {[dict exists $passing [get_full_name [get_cells -of_objects $pin]]]} continue
    lappend sinks $pin
}
if {[llength $sinks] == 0} {
    fail $check "clock $clock_name has no sinks"
}

# Late arrival of the rising source edge at each sink
# Behind an odd number of inverters that edge arrives as a fall, and the other transition
# comes half a period later, so the earlier of the two is taken. A transition that never
# arrives reads as infinite and is left out.
set rows {}
foreach pin $sinks {
    set arrivals {}
    foreach arrival [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] {
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        fail $check "no arrival at [get_full_name $pin]"
    }
    lappend rows [list [ps [tcl::mathfunc::min {*}$arrivals]] $pin]
}
set rows [lsort -real -index 0 $rows]
set earliest_ps [lindex $rows 0 0]
set insertion_ps [lindex $rows end 0]
set skew_ps [expr {$insertion_ps - $earliest_ps}]

# Macro sinks
# A macro is told by its master's LEF class, looked up by the cell's reference name. An
# instance lookup by full name misses the generated SRAMs, whose names hold escaped brackets.
set db [ord::get_db]
set macro_masters [dict create]
set macro_sinks 0
foreach pin $sinks {
    set master_name [get_property [get_cells -of_objects $pin] ref_name]
    if {![dict exists $macro_masters $master_name]} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            fail $check "no LEF master for cell $master_name of [get_full_name $pin]"
        }
        dict set macro_masters $master_name [$master isBlock]
    }
    if {[dict get $macro_masters $master_name]} {
        incr macro_sinks
    }
}

# Report
set report [open $report_file w]
puts $report "Clock $clock_name, corner $corner: [llength $sinks] sinks, $macro_sinks of them macros"
puts $report [format "skew %.1f ps (limit %.1f), insertion delay %.1f ps (limit %.1f)\n" \
    $skew_ps $skew_limit_ps $insertion_ps $insertion_limit_ps]
puts $report [format "%12s  %-28s  %s" "arrival_ps" "cell" "pin"]

# The 20 earliest and the 20 latest sinks
set shown $rows
if {[llength $rows] > 40} {
    set shown [concat [lrange $rows 0 19] [list {}] [lrange $rows end-19 end]]
}
foreach row $shown {
    if {$row eq ""} {
        puts $report "         ..."
        continue
    }
    lassign $row arrival pin
    puts $report [format "%12.1f  %-28s  %s" $arrival [cell_of $pin] [get_full_name $pin]]
}
close $report

puts "FIGURE clock_skew_ps_$corner [format %.1f $skew_ps]"
puts "FIGURE clock_insertion_ps_$corner [format %.1f $insertion_ps]"
puts "FIGURE clock_sinks_$corner [llength $sinks]"
puts "FIGURE clock_macro_sinks_$corner $macro_sinks"
set failed 0
if {$skew_ps > $skew_limit_ps} {
    puts "FAIL $check: skew of $clock_name [format %.1f $skew_ps] ps over $skew_limit_ps ps at corner $corner"
    set failed 1
}
if {$insertion_ps > $insertion_limit_ps} {
    puts "FAIL $check: insertion delay of $clock_name [format %.1f $insertion_ps] ps over $insertion_limit_ps ps at corner $corner"
    set failed 1
}
if {$macro_sinks != $expected_macro_sinks} {
    puts "FAIL $check: $clock_name reaches $macro_sinks macros, expected $expected_macro_sinks"
    set failed 1
}
if {$failed} {
    exit 1
}
puts "PASS $check: $clock_name at corner $corner, skew [format %.1f $skew_ps] ps, insertion [format %.1f $insertion_ps] ps, $macro_sinks macros"
