# Slew at every pin of the clock trees, at one corner and mode

source [file join [file dirname [info script]] read_layout.tcl]

set check clock_slew
set limit_ps 60.0
read_layout $check
set mode [setting $check CHECK_MODE]
set corner [setting $check CHECK_CORNER]
set report_file [setting $check CHECK_REPORT]

set pins [clock_network_pins $check]
check_clock_parasitics $check $pins

# Slew of each pin, worst first
set rows {}
foreach pin $pins {
    lappend rows [list [ps [get_property $pin slew_max]] $pin]
}
set rows [lsort -real -decreasing -index 0 $rows]
set worst_ps [lindex $rows 0 0]
set over {}
foreach row $rows {
    if {[lindex $row 0] > $limit_ps} {
        lappend over $row
    }
}

# Report
# Every pin over the limit is listed, and at least the 50 worst.
set report [open $report_file w]
puts $report "Clock-tree slew, mode $mode, corner $corner, limit $limit_ps ps"
puts $report "[llength $pins] pins, [llength $over] over the limit\n"
puts $report [format "%9s  %-12s  %-28s  %s" "slew_ps" "clock" "cell" "pin"]
foreach row [lrange $rows 0 [expr {max(49, [llength $over] - 1)}]] {
    lassign $row slew pin
    puts $report [format "%9.1f  %-12s  %-28s  %s" $slew [join [clock_names $pin] ,] [cell_of $pin] [get_full_name $pin]]
}
close $report

puts "FIGURE clock_slew_ps_${mode}_$corner [format %.1f $worst_ps]"
puts "FIGURE clock_tree_pins_${mode}_$corner [llength $pins]"
foreach row [lrange $over 0 19] {
    lassign $row slew pin
    puts [format "over: %.1f ps at %s (%s)" $slew [get_full_name $pin] [cell_of $pin]]
}
if {[llength $over] > 0} {
    fail $check "[llength $over] clock pins over $limit_ps ps in mode $mode at corner $corner, worst [format %.1f $worst_ps] ps"
}
puts "PASS $check: mode $mode, corner $corner, worst [format %.1f $worst_ps] ps over [llength $pins] pins"
