# Final layout at one corner and mode, for the clock checks

proc fail {check message} {
    puts "FAIL $check: $message"
    exit 1
}

proc setting {check name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail $check "$name is not set"
    }
    return $::env($name)
}

proc require_files {check files} {
    foreach file $files {
        if {![file readable $file]} {
            fail $check "missing file $file"
        }
    }
}

proc read_physical {check} {
    set lefs [setting $check CHECK_LEFS]
    set def [setting $check CHECK_DEF]
    require_files $check [concat $lefs [list $def]]
    foreach lef $lefs {
        if {[catch {read_lef $lef} message]} { fail $check "read_lef $lef: $message" }
    }
    if {[catch {read_def $def} message]} { fail $check "read_def $def: $message" }
}

proc read_layout {check} {
    set libs [setting $check CHECK_LIBS]
    set spef [setting $check CHECK_SPEF]
    set sdc [setting $check CHECK_SDC]
    require_files $check [concat $libs [list $spef $sdc]]
    foreach lib $libs {
        if {[catch {read_liberty $lib} message]} { fail $check "read_liberty $lib: $message" }
    }
    read_physical $check

    # The mode's SDC propagates the clocks once the tree is built.
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} { fail $check "read_sdc $sdc: $message" }
    if {[catch {read_spef $spef} message]} { fail $check "read_spef $spef: $message" }
}

# Clock network pins carry at least one clock, and so must every Liberty clock pin.
proc clock_network_pins {check} {
    set pins {}
    set unclocked {}
    foreach pin [get_pins -hierarchical *] {
        if {[llength [get_property $pin clocks]] > 0} {
            lappend pins $pin
        } elseif {[get_property $pin is_clock]} {
            lappend unclocked [get_full_name $pin]
        }
    }
    if {[llength $pins] == 0} {
        fail $check "no clock reaches any pin"
    }
    if {[llength $unclocked] > 0} {
        fail $check "[llength $unclocked] clock pins get no clock, first [lindex $unclocked 0]"
    }
    return $pins
}

proc clock_names {pin} {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_property $clock name]
    }
    return [lsort -unique $names]
}

proc cell_of {pin} {
    return [get_property [get_cells -of_objects $pin] ref_name]
}

# A clock driver with loads but without parasitics means that the SPEF is not this layout's.
proc check_clock_parasitics {check pins} {
    set clock_pins [dict create]
    foreach pin $pins {
        dict set clock_pins [get_full_name $pin] $pin
    }
    sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set missing {}
    foreach line [split $report "\n"] {
        set name [string trim $line]
        if {![dict exists $clock_pins $name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [dict get $clock_pins $name]]
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > 1} {
            lappend missing $name
        }
    }
    if {[llength $missing] > 0} {
        fail $check "no parasitics on [llength $missing] clock drivers, first [lindex $missing 0]"
    }
}

proc ps {time} {
    return [expr {$time * [sta::time_ui_sta 1] * 1e12}]
}
