# Leakage power of a final layout at one corner, by threshold flavor and macros

proc fail {message} {
    puts "FAIL leakage: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

set corner [setting LEAKAGE_CORNER]
set def [setting LEAKAGE_DEF]
set lefs [setting LEAKAGE_LEFS]
set libs [setting LEAKAGE_LIBS]
set report_file [setting LEAKAGE_REPORT]
foreach file [concat $libs $lefs [list $def]] {
    if {![file readable $file]} {
        fail "missing file $file"
    }
}

# Views
foreach lib $libs {
    if {[catch {read_liberty $lib} message]} { fail "read_liberty $lib: $message" }
}
foreach lef $lefs {
    if {[catch {read_lef $lef} message]} { fail "read_lef $lef: $message" }
}
if {[catch {read_def $def} message]} { fail "read_def $def: $message" }

# The DEF reader can stop early without an error, so the file must end its design, and
# every component that it declares must have been read.
set stream [open $def]
set declared ""
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
        break
    }
}
seek $stream -200 end
set tail [read $stream]
close $stream
if {$declared eq ""} {
    fail "no COMPONENTS section in $def"
}
if {![regexp {END DESIGN\s*$} $tail]} {
    fail "$def does not end with END DESIGN"
}
set block [ord::get_db_block]
set instances [$block getInsts]
if {[llength $instances] != $declared} {
    fail "$def declares $declared components, [llength $instances] were read"
}

# Class of each master
# Fillers, decaps and taps have no Liberty view and no leakage in the kit. Any other
# master must have one, or its cells would count as zero.
set classes [dict create]
foreach instance $instances {
    set master [$instance getMaster]
    set name [$master getName]
    if {[dict exists $classes $name]} continue
    if {[$master isBlock]} {
        set class macro
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
        set class [dict get {R RVT L LVT SL SLVT} $suffix]
    } else {
        fail "master $name is neither a macro nor a cell of a known flavor"
    }
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
        if {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
            fail "no Liberty cell for master $name"
        }
        set class physical
    }
    dict set classes $name $class
}

# Leakage by class
set scene [sta::cmd_scene]
set totals [dict create RVT 0.0 LVT 0.0 SLVT 0.0 macro 0.0 physical 0.0]
set counts [dict create RVT 0 LVT 0 SLVT 0 macro 0 physical 0]
foreach cell [get_cells *] {
    set class [dict get $classes [get_property $cell ref_name]]
    dict incr counts $class
    if {$class eq "physical"} continue
    set leakage [lindex [sta::instance_power $cell $scene] 2]
    if {![string is double -strict $leakage] || $leakage < 0} {
        fail "leakage of [get_full_name $cell] is $leakage"
    }
    dict set totals $class [expr {[dict get $totals $class] + $leakage}]
}
if {[tcl::mathop::+ {*}[dict values $counts]] != $declared} {
    fail "[tcl::mathop::+ {*}[dict values $counts]] cells in the timing graph, $declared components"
}
set total [tcl::mathop::+ {*}[dict values $totals]]

# The timer sums the design in single precision, so the two agree to about 0.01%.
set design_leakage [lindex [sta::design_power $scene] 2]
if {abs($total - $design_leakage) > 1e-3 * $design_leakage} {
    fail "the cells sum to [expr {$total * 1e3}] mW, the design to [expr {$design_leakage * 1e3}] mW"
}

# Report
set report [open $report_file w]
puts $report "Leakage of $def at corner $corner\n"
puts $report [format "%-9s  %8s  %11s  %6s" class cells leakage_mw share]
foreach class {RVT LVT SLVT macro physical} {
    set leakage [dict get $totals $class]
    puts $report [format "%-9s  %8d  %11.4f  %5.1f%%" $class [dict get $counts $class] \
        [expr {$leakage * 1e3}] [expr {$total > 0 ? 100.0 * $leakage / $total : 0.0}]]
}
puts $report [format "%-9s  %8d  %11.4f" total $declared [expr {$total * 1e3}]]
close $report

foreach class {RVT LVT SLVT macro} {
    puts "FIGURE leakage_mw_${corner}_[string tolower $class] [format %.4f [expr {[dict get $totals $class] * 1e3}]]"
}
puts "FIGURE leakage_mw_$corner [format %.4f [expr {$total * 1e3}]]"
puts "PASS leakage: corner $corner, [format %.4f [expr {$total * 1e3}]] mW"
