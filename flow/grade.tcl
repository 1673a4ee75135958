#!/usr/bin/env tclsh
# Long-life grade from the installed ASAP7 kit, written as constraints/grade.sdc

proc fail {message} {
    puts stderr "grade: $message"
    exit 1
}

# Arguments
set root [file dirname [file dirname [file normalize [info script]]]]
set output [file join $root constraints grade.sdc]
if {[info exists env(PLATFORM_DIR)] && $env(PLATFORM_DIR) ne ""} {
    set platform $env(PLATFORM_DIR)
} elseif {[info exists env(FLOW_HOME)] && $env(FLOW_HOME) ne ""} {
    set platform [file join $env(FLOW_HOME) platforms asap7]
} else {
    set platform ""
}
foreach {option value} $argv {
    switch -- $option {
        -platform { set platform $value }
        -o { set output $value }
        default { fail "unknown option $option (use -platform DIR and -o FILE)" }
    }
}
if {[llength $argv] % 2} {
    fail "option [lindex $argv end] has no value"
}
if {$platform eq ""} {
    fail "no kit: set PLATFORM_DIR or FLOW_HOME, or give -platform"
}

# Grade
set cell_late [expr {1.05 * 1.04}]
set cell_early 0.95
set macro_late [expr {1.10 * 1.04}]
set macro_early 0.90
set net_late 1.05
set net_early 0.95
set clock_slew_ps 60.0
set data_slew_ps 120.0
set trunk_layers {M6 M7}
set macros {fakeram7_2048x39 fakeram7_256x256}

# Kit files
set lib_dir [file join $platform lib NLDM]
set tech_lef [file join $platform lef asap7_tech_1x_201209.lef]
set cell_libs {}
foreach vt {RVT LVT SLVT} {
    foreach corner {SS TT FF} {
        foreach pattern [list \
                asap7sc7p5t_AO_${vt}_${corner}_nldm_*.lib* \
                asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_*.lib* \
                asap7sc7p5t_OA_${vt}_${corner}_nldm_*.lib* \
                asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib* \
                asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib*] {
            set found [lsort [glob -nocomplain -directory $lib_dir $pattern]]
            if {[llength $found] != 1} {
                fail "expected one Liberty file for $pattern in $lib_dir, found [llength $found]"
            }
            lappend cell_libs [lindex $found 0]
        }
    }
}
set macro_libs {}
foreach macro $macros {
    set found [glob -nocomplain -directory $lib_dir ${macro}*.lib*]
    if {[llength $found] != 1} {
        fail "expected exactly one Liberty view of $macro in $lib_dir, found [llength $found]"
    }
    lappend macro_libs [lindex $found 0]
}

proc read_text {path} {
    if {[catch {open $path r} channel]} {
        fail "can't read $path: $channel"
    }
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    if {[catch {read $channel} text]} {
        catch {close $channel}
        fail "can't read $path: $text"
    }
    if {[catch {close $channel} problem]} {
        fail "can't read $path: $problem"
    }
    if {[string length $text] == 0} {
        fail "$path is empty"
    }
    return $text
}

proc number {text path what} {
    set value [string trim $text " \t\""]
    if {![string is double -strict $value]} {
        fail "$path: $what '$text' is not a number"
    }
    return $value
}

# Liberty slew limits, in ps
proc liberty_limits {path} {
    set text [read_text $path]
    if {![regexp {(?:^|\n)\s*library\s*\(\s*([^)\s]+)\s*\)} $text -> name]} {
        fail "$path: no library statement"
    }
    if {![regexp {\n\s*time_unit\s*:\s*"?([0-9.]+)\s*(ps|ns)"?\s*;} $text -> scale unit]} {
        fail "$path: time_unit missing or not in ps or ns"
    }
    set to_ps [expr {[number $scale $path time_unit] * ($unit eq "ns" ? 1000.0 : 1.0)}]
    set conditions ""
    regexp {\n\s*default_operating_conditions\s*:\s*"?([^;"\s]+)"?\s*;} $text -> conditions
    if {![regexp {\n\s*default_max_transition\s*:\s*([^;\n]*);} $text -> default]} {
        fail "$path: no default_max_transition"
    }
    set least [expr {[number $default $path default_max_transition] * $to_ps}]
    set count 0
    foreach {-> value} [regexp -all -inline {\n\s*max_transition\s*:\s*([^;\n]*);} $text] {
        set least [expr {min($least, [number $value $path max_transition] * $to_ps)}]
        incr count
    }
    foreach {-> value} [regexp -all -inline {\n\s*max_transition\s*:\s*([^;\n]*)\n} $text] {
        fail "$path: max_transition '$value' has no closing semicolon"
    }
    if {$least <= 0} {
        fail "$path: a slew limit of $least ps"
    }
    return [list $name $least $count $conditions]
}

set cell_least Inf
foreach path $cell_libs {
    lassign [liberty_limits $path] name least count
    set cell_least [expr {min($cell_least, $least)}]
}
set macro_least Inf
foreach path $macro_libs macro $macros {
    lassign [liberty_limits $path] name least count conditions
    if {$name ne $macro} {
        fail "$path: library $name, expected $macro"
    }
    if {![string match -nocase tt* $conditions]} {
        fail "$path: operating conditions '$conditions' are not typical, so the macro derate does not apply"
    }
    set macro_least [expr {min($macro_least, $least)}]
}
set kit_least [expr {min($cell_least, $macro_least)}]
set clock_slew [expr {min($clock_slew_ps, $kit_least)}]
set data_slew [expr {min($data_slew_ps, $kit_least)}]

# Routing layers of the technology LEF
proc routing_layers {path} {
    set text [read_text $path]
    set tokens [regexp -all -inline {"[^"]*"|[^\s;]+|;} [regsub -all -line {#.*$} $text ""]]
    set layers {}
    set index 0
    set total [llength $tokens]
    while {$index < $total} {
        if {[lindex $tokens $index] eq "PROPERTYDEFINITIONS"} {
            set index [lsearch -exact -start $index $tokens END]
            if {$index < 0 || [lindex $tokens $index+1] ne "PROPERTYDEFINITIONS"} {
                fail "$path: PROPERTYDEFINITIONS has no END"
            }
            incr index 2
            continue
        }
        if {[lindex $tokens $index] ne "LAYER" || [lindex $tokens $index+2] eq ";"} {
            incr index
            continue
        }
        set name [lindex $tokens $index+1]
        set type ""
        set direction ""
        set start [expr {$index + 2}]
        for {set index $start} {$index < $total} {incr index} {
            set word [lindex $tokens $index]
            set previous [lindex $tokens $index-1]
            if {$word eq "END" && [lindex $tokens $index+1] eq $name} {
                break
            }
            if {$previous ne ";" && $index != $start} {
                continue
            }
            if {$word eq "TYPE"} {
                set type [lindex $tokens $index+1]
            } elseif {$word eq "DIRECTION"} {
                set direction [lindex $tokens $index+1]
            }
        }
        if {$index >= $total} {
            fail "$path: layer $name has no END"
        }
        if {$type eq ""} {
            fail "$path: layer $name has no TYPE"
        }
        if {$type eq "ROUTING"} {
            if {$direction ni {HORIZONTAL VERTICAL}} {
                fail "$path: routing layer $name has direction '$direction'"
            }
            dict set layers $name $direction
        }
        incr index
    }
    if {![dict size $layers]} {
        fail "$path: no routing layers"
    }
    return $layers
}

set layers [routing_layers $tech_lef]
foreach layer $trunk_layers {
    if {![dict exists $layers $layer]} {
        fail "$tech_lef: trunk layer $layer is no routing layer (found [dict keys $layers])"
    }
}
if {[lsort -unique [lmap layer $trunk_layers {dict get $layers $layer}]] ne {HORIZONTAL VERTICAL}} {
    fail "$tech_lef: trunk layers $trunk_layers do not give both directions"
}
foreach layer $trunk_layers {
    set trunk([string tolower [dict get $layers $layer]]) $layer
}

# SDC
proc ps {value} {
    string trimright [string trimright [format %.1f $value] 0] .
}

set lines {}
lappend lines "# Generated by flow/grade.tcl from the installed ASAP7 kit. Edit the generator, not this file."
lappend lines "# Source it after the clocks are created. Times in ps."
lappend lines ""
lappend lines "# The kit allows [ps $cell_least] ps on the standard cells ([llength $cell_libs] Liberty files)\
        and [ps $macro_least] ps on [join $macros { and }]."
lappend lines ""
lappend lines "# Cell derates, end of life on top of OCV"
lappend lines "set_timing_derate -cell_delay -late [format %.4f $cell_late]"
lappend lines "set_timing_derate -cell_delay -early [format %.4f $cell_early]"
lappend lines ""
lappend lines "# The SRAMs have a typical view only, so they carry a wider derate."
foreach macro $macros {
    lappend lines "set_timing_derate -cell_delay -late [format %.4f $macro_late] \[get_lib_cells */$macro\]"
    lappend lines "set_timing_derate -cell_delay -early [format %.4f $macro_early] \[get_lib_cells */$macro\]"
}
lappend lines ""
lappend lines "# Net derates"
lappend lines "set_timing_derate -net_delay -late [format %.4f $net_late]"
lappend lines "set_timing_derate -net_delay -early [format %.4f $net_early]"
lappend lines ""
lappend lines "# Slew limits"
lappend lines "set_max_transition [ps $data_slew] \[current_design\]"
lappend lines "set_max_transition -data_path [ps $data_slew] \[all_clocks\]"
lappend lines "set_max_transition -clock_path [ps $clock_slew] \[all_clocks\]"
lappend lines ""
lappend lines "# Clock trunk layers, read by the clock tree script"
lappend lines "set ::clock_trunk_layers {$trunk_layers}"
lappend lines "set ::clock_trunk_horizontal_layer $trunk(horizontal)"
lappend lines "set ::clock_trunk_vertical_layer $trunk(vertical)"

file mkdir [file dirname $output]
set temporary $output.tmp
if {[catch {
    set channel [open $temporary w]
    puts $channel [join $lines \n]
    close $channel
    file rename -force $temporary $output
} problem]} {
    file delete -force $temporary
    fail "can't write $output: $problem"
}
puts "grade: wrote $output (clock slew [ps $clock_slew] ps, data slew [ps $data_slew] ps, trunks $trunk_layers)"
