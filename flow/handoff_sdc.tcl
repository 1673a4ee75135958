# Resolved constraints of one mode at one corner, as plain SDC for the hand-off

proc stop {message} {
    puts "FAIL handoff_sdc: $message"
    exit 1
}

set script [file tail [info script]]
foreach name {HANDOFF_LIBS HANDOFF_LEFS HANDOFF_DEF HANDOFF_SPEF HANDOFF_SDC HANDOFF_MODE HANDOFF_CORNER HANDOFF_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "$name is not set"
    }
}
foreach file [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_LEFS) \
                  [list $::env(HANDOFF_DEF) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)]] {
    if {![file readable $file]} {
        stop "missing file $file"
    }
}

# Final layout
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

# Mode, as sign-off reads it
# Sign-off propagates every clock and turns on-chip variation on after the SDC, then reads
# the parasitics again, because nets timed while the SDC asked for arrivals keep their
# reduced models otherwise.
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(HANDOFF_SPEF)

# What the timer holds
# The committed SDC leans on the sign-off helper and on Tcl, which an integrator's tools
# can't run. We dump what the timer holds and write it again with each reference pin
# replaced by the time it stands for. A command in the dump that we don't handle stops
# the script, so nothing is lost on the way.
set_cmd_units -time ps -capacitance fF
set dump $::env(HANDOFF_OUT).dump
write_sdc -no_timestamp -digits 3 $dump

# Reading the dump back
# In a safe interpreter the object queries return tagged lists, and every other command
# lands in the list of calls.
set calls {}
proc record {command args} {
    lappend ::calls [list $command $args]
    return ""
}
set reader [interp create -safe]
foreach {query tag} {get_ports ports get_pins pins get_clocks clocks get_lib_cells lib_cells get_cells cells get_nets nets} {
    $reader eval [list proc $query {names args} "return \[list @$tag \$names\]"]
}
$reader eval {proc current_design {args} { return @design }}
$reader alias unknown record
$reader invokehidden source $dump
interp delete $reader

proc tagged {word} {
    expr {[llength $word] == 2 && [string match @* [lindex $word 0]]}
}

proc object_text {word} {
    if {$word eq "@design"} {
        return {[current_design]}
    }
    lassign $word tag names
    return "\[get_[string range $tag 1 end] {$names}\]"
}

proc number {value} {
    set text [format %.3f $value]
    if {[string first . $text] >= 0} {
        set text [string trimright [string trimright $text 0] .]
    }
    return $text
}

# A command as SDC text, objects as queries and words with spaces in braces
proc sdc_line {command arguments} {
    set words [list $command]
    foreach word $arguments {
        if {$word eq "@design" || [tagged $word]} {
            lappend words [object_text $word]
        } elseif {[regexp {^-?[0-9]+\.[0-9]+$} $word]} {
            lappend words [number $word]
        } elseif {[regexp {[\s\[\]$\\"{}]} $word]} {
            lappend words "{$word}"
        } else {
            lappend words $word
        }
    }
    return [join $words " "]
}

# Options and values of one call: flags in flag_names, options with a value in value_names,
# and the rest in order. Anything else stops the script.
proc parse_call {command arguments flag_names value_names} {
    set found [dict create positional {}]
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        if {$word in $flag_names} {
            dict set found $word 1
        } elseif {$word in $value_names} {
            dict set found $word [lindex $arguments [incr index]]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            stop "$command with $word is not handled: [sdc_line $command $arguments]"
        } else {
            dict lappend found positional $word
        }
    }
    return $found
}

# Sorting the calls
set clocks {}
set uncertainties {}
set propagated {}
set derates [dict create]
set rules {}
set cases {}
set exceptions {}
set drivers [dict create]
set loads [dict create]
set port_delays {}
set unknown {}
foreach call $calls {
    lassign $call command arguments
    switch -- $command {
        create_clock {
            lappend clocks [sdc_line $command $arguments]
        }
        set_clock_uncertainty {
            set found [parse_call $command $arguments {-setup -hold} {}]
            lassign [dict get $found positional] value clock
            if {![tagged $clock]} {
                set clock [list @clocks $clock]
            }
            set side [expr {[dict exists $found -setup] ? "-setup" : ([dict exists $found -hold] ? "-hold" : "")}]
            lappend uncertainties [sdc_line $command [concat $side [list $value $clock]]]
        }
        set_propagated_clock {
            foreach word $arguments {
                lappend propagated {*}[lindex $word 1]
            }
        }
        set_timing_derate {
            set found [parse_call $command $arguments {-early -late -cell_delay -net_delay -cell_check} {}]
            lassign [dict get $found positional] value scope
            if {[dict exists $found -early] == [dict exists $found -late]} {
                stop "a derate for both or neither of early and late is not handled: [sdc_line $command $arguments]"
            }
            set side [expr {[dict exists $found -early] ? "-early" : "-late"}]
            set kinds [lmap kind {-cell_delay -net_delay -cell_check} { if {[dict exists $found $kind]} { set kind } else continue }]
            # An untyped derate in the dump stands for both cell and net delays.
            if {![llength $kinds]} {
                set kinds {-cell_delay -net_delay}
            }
            if {$scope ne "" && [lindex $scope 0] eq "@lib_cells"} {
                set scope [list @lib_cells */[lindex [split [lindex $scope 1] /] end]]
            }
            foreach kind $kinds {
                dict set derates [list $kind $scope $side] $value
            }
        }
        set_max_transition - set_max_capacitance - set_max_fanout {
            lappend rules [sdc_line $command $arguments]
        }
        set_case_analysis {
            lappend cases [sdc_line $command $arguments]
        }
        set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
            lappend exceptions [sdc_line $command $arguments]
        }
        set_driving_cell {
            set found [parse_call $command $arguments {} {-lib_cell -pin -input_transition_rise -input_transition_fall}]
            foreach option {-input_transition_rise -input_transition_fall} {
                if {[dict exists $found $option] && [dict get $found $option] != 0} {
                    stop "a driver with an input transition is not handled: [sdc_line $command $arguments]"
                }
            }
            set key [list [dict get $found -lib_cell] [dict get $found -pin]]
            dict lappend drivers $key {*}[lindex [dict get $found positional] 0 1]
        }
        set_load {
            set found [parse_call $command $arguments {-pin_load} {}]
            lassign [dict get $found positional] value ports
            dict lappend loads $value {*}[lindex $ports 1]
        }
        set_input_delay - set_output_delay {
            set found [parse_call $command $arguments {-min -max -add_delay} {-clock -reference_pin}]
            lassign [dict get $found positional] value ports
            set sides [lmap side {-max -min} { if {[dict exists $found $side]} { set side } else continue }]
            if {![llength $sides]} {
                set sides {-max -min}
            }
            set reference [expr {[dict exists $found -reference_pin] ? [lindex [dict get $found -reference_pin] 1] : ""}]
            foreach side $sides {
                foreach port [lindex $ports 1] {
                    lappend port_delays [list $command [lindex [dict get $found -clock] 1] $side $value $reference $port]
                }
            }
        }
        current_design {}
        default {
            lappend unknown [sdc_line $command $arguments]
        }
    }
}
if {[llength $unknown]} {
    stop "[llength $unknown] commands in the dump are not handled, first: [lindex $unknown 0]"
}
foreach kind {clocks propagated port_delays drivers loads} {
    if {![llength [set $kind]]} {
        stop "the mode's constraints hold no $kind"
    }
}

# Reference pins
# A port delay with a reference pin counts from the clock's arrival at that pin: the late
# arrival for -max, the early one for -min. An output delay is taken off the capture edge,
# so there the same arrival is subtracted.
proc arrivals {pin clock} {
    sta::with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    set mark "($clock ^) r "
    set at [string first $mark $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $mark]}] end] %f:%f early late] != 2} {
        stop "no arrival of $clock at $pin: [string trim $text]"
    }
    return [dict create -min $early -max $late]
}

set references [dict create]
set resolved [dict create]
foreach delay $port_delays {
    lassign $delay command clock side value reference port
    set added 0
    if {$reference ne ""} {
        if {![dict exists $references $clock $reference]} {
            dict set references $clock $reference [arrivals $reference $clock]
        }
        set added [dict get $references $clock $reference $side]
    }
    set total [expr {$command eq "set_input_delay" ? $value + $added : $value - $added}]
    dict set resolved [list $command $clock $port] $side [list [number $value] [number $added] [number $total]]
}
dict for {clock pins} $references {
    if {[dict size $pins] != 1} {
        stop "$clock has ports on [dict size $pins] reference pins"
    }
}

# Port groups: the ports of one clock with the same delays
set groups [dict create]
dict for {key sides} $resolved {
    lassign $key command clock port
    set values {}
    foreach side {-max -min} {
        lappend values [expr {[dict exists $sides $side] ? [dict get $sides $side] : {}}]
    }
    dict lappend groups [list $command $clock {*}$values] $port
}

# Port lists, with whole buses as name[*]
set bus_width [dict create]
foreach port [get_ports *] {
    regexp {^(.*?)(\[[0-9]+\])?$} [get_full_name $port] -> base
    dict incr bus_width $base
}
proc port_text {ports} {
    set members [dict create]
    foreach port $ports {
        regexp {^(.*?)(?:\[([0-9]+)\])?$} $port -> base index
        dict lappend members $base $index
    }
    set words {}
    foreach base [lsort [dict keys $members]] {
        set indices [lsort -unique [dict get $members $base]]
        if {$indices eq "{}"} {
            lappend words $base
        } elseif {[llength $indices] == [dict get $::bus_width $base]} {
            lappend words "$base\[*\]"
        } else {
            foreach index [lsort -integer $indices] {
                lappend words "$base\[$index\]"
            }
        }
    }
    return "\[get_ports {[join $words]}\]"
}

# all_inputs or all_outputs where a driver or load covers every one of them
proc port_set_text {ports everything query} {
    if {[lsort -unique $ports] eq [lsort -unique $everything]} {
        return "\[$query\]"
    }
    return [port_text $ports]
}
set input_names [lmap port [all_inputs] { get_full_name $port }]
set output_names [lmap port [all_outputs] { get_full_name $port }]

# Writing
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set lines {}
lappend lines "# Giglio-LLC hand-off constraints, $mode mode, $corner corner"
lappend lines "# Generated by flow/$script from constraints/[file tail $::env(HANDOFF_SDC)] on the final layout"
lappend lines "# ([file tail $::env(HANDOFF_DEF)] with [file tail $::env(HANDOFF_SPEF)]). Do not edit: change the"
lappend lines "# constraints or the layout and run make handoff."
lappend lines "" "set_units -time ps -capacitance fF"

lappend lines "" "# Clocks" {*}$clocks {*}$uncertainties
lappend lines "set_propagated_clock \[get_clocks {[join [lsort -unique $propagated]]}\]"

# Derates in the grade's order: cells, cells with a typical view only, nets
lappend lines "" "# Derates" "# They are meant for on-chip variation analysis, which sign-off runs."
lappend lines "set_operating_conditions -analysis_type on_chip_variation"
set scoped {}
foreach key [dict keys $derates] {
    if {[lindex $key 1] ne ""} {
        lappend scoped [lindex $key 1]
    }
}
foreach {kind scopes} [list -cell_delay {{}} -cell_delay [lsort -unique $scoped] -net_delay {{}} -cell_check {{}}] {
    if {$kind eq "-cell_delay" && $scopes ne "{}" && [llength $scopes]} {
        lappend lines "# The SRAMs have a typical view only, so every path through them is an estimate at"
        lappend lines "# this corner. They carry the wider derate."
    }
    foreach scope $scopes {
        foreach side {-late -early} {
            if {![dict exists $derates [list $kind $scope $side]]} continue
            set arguments [list $kind $side [dict get $derates [list $kind $scope $side]]]
            if {$scope ne ""} {
                lappend arguments $scope
            }
            lappend lines [sdc_line set_timing_derate $arguments]
        }
    }
}

if {[llength $rules]} {
    lappend lines "" "# Design rules" {*}$rules
}
if {[llength $cases]} {
    lappend lines "" "# Mode" {*}$cases
}

lappend lines "" "# Drive and load"
dict for {key ports} $drivers {
    lassign $key cell pin
    lappend lines "set_driving_cell -lib_cell $cell -pin $pin [port_set_text $ports $input_names all_inputs]"
}
dict for {value ports} $loads {
    lappend lines "set_load [number $value] [port_set_text $ports $output_names all_outputs]"
}

lappend lines "" "# Port delays"
dict for {clock pins} $references {
    dict for {pin times} $pins {
        lappend lines "# Ports on $clock count from its arrival at $pin, the register nearest the mean"
        lappend lines "# arrival at this corner: [number [dict get $times -max]] ps late for -max and\
            [number [dict get $times -min]] ps early for -min."
    }
}
lappend lines "# That arrival is added to each input delay and taken off each output delay."
# Inputs before outputs, then by clock and by budget, largest first
proc group_order {first second} {
    foreach index {0 1} {
        set order [string compare [lindex $first $index] [lindex $second $index]]
        if {$order != 0} {
            return $order
        }
    }
    set first_budget [lindex $first 2 0]
    set second_budget [lindex $second 2 0]
    expr {$first_budget < $second_budget ? 1 : ($first_budget > $second_budget ? -1 : 0)}
}
foreach key [lsort -command group_order [dict keys $groups]] {
    lassign $key command clock maximum minimum
    set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
    set parts {}
    foreach {side values} [list max $maximum min $minimum] {
        if {[llength $values]} {
            lappend parts "[lindex $values 0] $sign [lindex $values 1] ps ($side)"
        }
    }
    lappend lines "# [expr {$command eq "set_input_delay" ? "Inputs" : "Outputs"}] on $clock: [join $parts {, }]"
    foreach {side values} [list -max $maximum -min $minimum] {
        if {[llength $values]} {
            lappend lines "$command -clock $clock $side [lindex $values 2] [port_text [dict get $groups $key]]"
        }
    }
}

if {[llength $exceptions]} {
    lappend lines "" "# Exceptions" {*}$exceptions
}

set channel [open $::env(HANDOFF_OUT).new w]
puts $channel [join $lines \n]
close $channel
file rename -force $::env(HANDOFF_OUT).new $::env(HANDOFF_OUT)
file delete $dump
puts "PASS handoff_sdc: $::env(HANDOFF_OUT), [dict size $resolved] port delays in [dict size $groups] groups"
