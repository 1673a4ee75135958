# Insertion delay of one clock by tree level, at one corner

source [file join [file dirname [info script]] read_layout.tcl]

set check clock_levels
read_layout $check
set clock_name [setting $check CHECK_CLOCK]
set report_file [setting $check CHECK_REPORT]
if {[llength [get_clocks -quiet $clock_name]] != 1} {
    fail $check "no clock $clock_name in $::env(CHECK_SDC)"
}
set pins [clock_network_pins $check]
check_clock_parasitics $check $pins

# Level of a clock cell, by the names that the floorplan hooks and the tree builder give
proc level_of {instance reference} {
    if {[string match sram_clock_buffer* $instance]} {
        return "SRAM buffer"
    }
    if {[string match clock_gate_buffer* $instance]} {
        return "clock gate buffer"
    }
    if {[string match ICG* $reference]} {
        return "clock gate"
    }
    if {[string match clkbuf_leaf_* $instance]} {
        return "last level"
    }
    if {[regexp {^clkbuf_0_} $instance]} {
        return "root"
    }
    if {[string match clkbuf_* $instance]} {
        return "trunk"
    }
    return "other ($reference)"
}

proc late_arrival {pin} {
    set arrivals {}
    foreach arrival [list [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]] {
        if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
            lappend arrivals $arrival
        }
    }
    if {[llength $arrivals] == 0} {
        return ""
    }
    return [ps [tcl::mathfunc::min {*}$arrivals]]
}

# Sinks, as the skew check finds them
set passing [dict create]
foreach pin $pins {
    if {[get_property $pin direction] eq "output"} {
        dict set passing [get_full_name [get_cells -of_objects $pin]] 1
    }
}
set flop_sinks {}
set macro_sinks {}
foreach pin $pins {
    if {[get_property $pin direction] ne "input"} continue
    if {[lsearch -exact [clock_names $pin] $clock_name] < 0} continue
    if {![get_property $pin is_clock] && ![get_property $pin is_register_clock]} continue
    if {[dict exists $passing [get_full_name [get_cells -of_objects $pin]]]} continue
    set arrival [late_arrival $pin]
    if {$arrival eq ""} {
        fail $check "no arrival at [get_full_name $pin]"
    }
    if {[string match fakeram* [cell_of $pin]]} {
        lappend macro_sinks [list $arrival $pin]
    } else {
        lappend flop_sinks [list $arrival $pin]
    }
}
if {[llength $flop_sinks] == 0} {
    fail $check "clock $clock_name reaches no register"
}
set flop_sinks [lsort -real -index 0 $flop_sinks]
set macro_sinks [lsort -real -index 0 $macro_sinks]

# Path of one sink back to the clock port
# Each stage is a clock cell: the wire into it and its own delay are booked to its level,
# and the last wire to the level of the cell that drives it.
proc clock_path {check sink} {
    set stages {}
    set pin $sink
    set sink_arrival [late_arrival $sink]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] != 1} {
            fail $check "no net at [get_full_name $pin]"
        }
        set driver {}
        foreach other [get_pins -quiet -of_objects $net] {
            if {[get_property $other direction] eq "output"} {
                lappend driver $other
            }
        }
        if {[llength $driver] == 0} {
            return [list $stages [list port 0.0]]
        }
        if {[llength $driver] != 1} {
            fail $check "[llength $driver] drivers on [get_full_name $net]"
        }
        set cell [get_cells -of_objects $driver]
        set input {}
        foreach cell_pin [get_pins -quiet -of_objects $cell] {
            if {[get_property $cell_pin direction] eq "input" && [llength [get_property $cell_pin clocks]] > 0} {
                lappend input $cell_pin
            }
        }
        if {[llength $input] != 1} {
            fail $check "clock cell [get_full_name $cell] has [llength $input] clock inputs"
        }
        set stages [linsert $stages 0 [list [get_full_name $cell] [get_property $cell ref_name] \
            [late_arrival $input] [late_arrival $driver] [late_arrival $pin]]]
        set pin $input
    }
    fail $check "path to [get_full_name $sink] is over 64 stages"
}

proc book {name level delay} {
    upvar $name booked
    if {[dict exists $booked $level]} {
        set delay [expr {[dict get $booked $level] + $delay}]
    }
    dict set booked $level $delay
}

proc report_path {check out title sink} {
    lassign [clock_path $check $sink] stages port
    set sink_arrival [late_arrival $sink]
    puts $out "path $title [get_full_name $sink] [format %.1f $sink_arrival]"
    set booked [dict create]
    set previous_level "port"
    set gated 0
    set previous_output [lindex $port 1]
    foreach stage $stages {
        lassign $stage instance reference input output after
        set level [level_of $instance $reference]
        if {$gated && $level ne "clock gate"} {
            set level "behind clock gate"
        }
        if {$level eq "clock gate"} {
            set gated 1
        }
        book booked $level [expr {$output - $previous_output}]
        puts $out [format "stage %-18s %-24s %-40s in %6.1f out %6.1f" [string map {" " _} $level] $reference $instance $input $output]
        set previous_output $output
        set previous_level $level
    }
    book booked $previous_level [expr {$sink_arrival - $previous_output}]
    dict for {level delay} $booked {
        puts $out [format "level %s %s %.1f" $title [string map {" " _} $level] $delay]
    }
    puts $out [format "total %s %.1f" $title $sink_arrival]
    return $booked
}

set out [open $report_file w]
puts $out "clock $clock_name corner $::env(CHECK_CORNER) registers [llength $flop_sinks] macros [llength $macro_sinks]"
puts $out [format "arrival registers %.1f to %.1f" [lindex $flop_sinks 0 0] [lindex $flop_sinks end 0]]
report_path $check $out latest_register [lindex $flop_sinks end 1]
report_path $check $out earliest_register [lindex $flop_sinks 0 1]
if {[llength $macro_sinks] > 0} {
    puts $out [format "arrival macros %.1f to %.1f" [lindex $macro_sinks 0 0] [lindex $macro_sinks end 0]]
    report_path $check $out latest_macro [lindex $macro_sinks end 1]
}
close $out
puts [format "FIGURE clock_levels_%s_%s_insertion_ps %.1f" $clock_name $::env(CHECK_CORNER) [lindex $flop_sinks end 0]]
puts [format "FIGURE clock_levels_%s_%s_earliest_ps %.1f" $clock_name $::env(CHECK_CORNER) [lindex $flop_sinks 0 0]]
puts "PASS $check: [file tail $report_file]"
