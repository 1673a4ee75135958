# Worst setup path of every endpoint by path class, and the cells by threshold flavor

set check timing_classes

proc stop {message} {
    puts "FAIL $::check: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        stop "$name is not set"
    }
    return $::env($name)
}

proc given {name} {
    return [expr {[info exists ::env($name)] && [string trim $::env($name)] ne ""}]
}

proc require_files {files} {
    foreach file $files {
        if {![file readable $file]} {
            stop "missing file $file"
        }
    }
}

proc ps {time} {
    return [expr {$time * [sta::time_ui_sta 1] * 1e12}]
}

# Inputs
set libs [setting CLASS_LIBS]
set sdc [setting CLASS_SDC]
set report_file [setting CLASS_REPORT]
set propagated [setting CLASS_PROPAGATED]
if {$propagated ni {0 1}} {
    stop "CLASS_PROPAGATED is '$propagated', not 0 or 1"
}
setting PLATFORM_DIR
if {[given CLASS_DB] == [given CLASS_DEF]} {
    stop "give either CLASS_DB or CLASS_DEF"
}
require_files [concat $libs [list $sdc]]

# Design
foreach lib $libs {
    if {[catch {read_liberty $lib} message]} { stop "read_liberty $lib: $message" }
}
if {[given CLASS_DB]} {
    set design $::env(CLASS_DB)
    require_files [list $design]
    if {[catch {read_db $design} message]} { stop "read_db $design: $message" }
} else {
    set design $::env(CLASS_DEF)
    set lefs [setting CLASS_LEFS]
    require_files [concat $lefs [list $design]]
    foreach lef $lefs {
        if {[catch {read_lef $lef} message]} { stop "read_lef $lef: $message" }
    }
    if {[catch {read_def $design} message]} { stop "read_def $design: $message" }
}
source [file join [file dirname [info script]] layer_rc.tcl]

set ::clock_tree_built $propagated
if {[catch {read_sdc $sdc} message]} { stop "read_sdc $sdc: $message" }
if {[llength [all_clocks]] == 0} {
    stop "no clock in $sdc"
}

# Parasitics
if {[given CLASS_SPEF]} {
    set parasitics $::env(CLASS_SPEF)
    require_files [list $parasitics]
    if {[catch {read_spef $parasitics} message]} { stop "read_spef $parasitics: $message" }
} else {
    set parasitics "placement estimate"
    if {[catch {estimate_parasitics -placement} message]} { stop "estimate_parasitics: $message" }
}

# Path classes
# A rule names its class, then glob patterns for the startpoint and for the endpoint, and
# an empty list takes any point. A register or macro is matched by its pin's full name, a
# port as port:NAME. The first rule that takes both ends of the path decides.
#
# Func mode still times each register's scan input, since its setup check does not depend
# on scan_en. These shift paths get a row of their own, so that they neither fill the
# classes of their units nor bury the unmatched paths under "other".
#
# ECO 2 built the partition field of ERR_LOG from spare flops. They are the only spares
# whose data input is driven, so any spare flop that ends a path is counted with the log.

# Tag pipeline registers by the edge that loads them
set rc_registers {gen_way*.u_slice.rc_* gen_way*.u_slice.u_rc_gate.* u_victim.valid* u_victim.owner*
    u_victim.age* u_victim.state* u_victim.hit_ways* u_pipe.rc_*}
set v1_registers {gen_way*.u_slice.v1_word* gen_way*.u_slice.u_v1_gate.* u_victim.v1_* u_pipe.v1_*}
set v2_registers {gen_way*.u_slice.gen_fill* gen_way*.u_slice.gen_age* gen_way*.u_slice.age_*
    gen_way*.u_slice.fill_cover* gen_way*.u_slice.fresh_* u_victim.v2_* u_pipe.v2_* u_fill.*}
set issue_registers {u_request.* u_issue.* u_init.* u_fill.head* u_fill.valid*}
set is_registers [concat $issue_registers {u_pipe.is_* u_pipe.ram_* gen_way*.u_slice.slot_*
    gen_way*.u_slice.age_equal_ram* gen_way*.u_slice.drain_match* gen_way*.u_slice.fill_match_ram*
    gen_way*.u_slice.u_sram.*}]

# V1 holds the victim search's own cone into its V1 registers and every path that a V1
# register launches, V2 included.
set rules [list \
    [list "scan shift" {port:scan_in*} {}] \
    [list "scan shift" {} {*/SI port:scan_out*}] \
    [list bus {u_bus_we.* u_bus_ew.* port:bus_*} {}] \
    [list bus {} {u_bus_we.* u_bus_ew.* port:bus_*}] \
    [list "mesh ports" {port:req_valid port:req_flit* port:rsp_credit} {}] \
    [list "mesh ports" {} {port:req_credit port:rsp_valid port:rsp_flit*}] \
    [list "bank port" {port:bank_ready} {}] \
    [list "bank port" {} {port:bank_*}] \
    [list monitor {} {u_umon.*}] \
    [list configuration {} {u_config.* spare_*_sdfh_*}] \
    [list "RAM to RC" {} $rc_registers] \
    [list "RC to V1" {gen_way*} {u_victim.v1_*}] \
    [list "RC to V1" {} {u_victim.v1_error*}] \
    [list "RC to V1" {} {gen_way*.u_slice.v1_word* gen_way*.u_slice.u_v1_gate.* u_pipe.v1_*}] \
    [list V1 {} {u_victim.v1_*}] \
    [list V1 $v1_registers {}] \
    [list IS {} $is_registers] \
    [list "mesh ports" {} {u_response.*}] \
    [list "bank port" {} {u_bank.*}] \
    [list IS $issue_registers {}] \
    [list V1 {} $v2_registers] \
]
set classes {"RAM to RC" "RC to V1" V1 IS "mesh ports" "bank port" bus monitor configuration}
set rows [concat $classes [list "scan shift" other]]

proc point_name {object} {
    set name [get_full_name $object]
    if {[string first / $name] < 0} {
        return "port:$name"
    }
    return $name
}

proc matches {name patterns} {
    if {[llength $patterns] == 0} {
        return 1
    }
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc class_of {start end} {
    foreach rule $::rules {
        lassign $rule class starts ends
        if {[matches $start $starts] && [matches $end $ends]} {
            return $class
        }
    }
    return other
}

# Worst path of each endpoint
# An endpoint can end paths of several groups (clocks, path delays), so the worst is kept.
set paths [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
    stop "no setup path in $design"
}
set worst [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set start [point_name [get_property $path startpoint]]
    set end [point_name [get_property $path endpoint]]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        stop "slack '$slack' of the path $start -> $end"
    }
    if {$start in {"" port:} || $end in {"" port:}} {
        stop "a path without a startpoint or endpoint name ($start -> $end)"
    }
    set slack [ps $slack]
    if {![dict exists $worst $end] || $slack < [lindex [dict get $worst $end] 0]} {
        dict set worst $end [list $slack $start]
    }
}

# Class table
foreach row $rows {
    dict set table $row [dict create endpoints 0 failing 0 tns 0.0 slack "" path ""]
}
set others {}
dict for {end entry} $worst {
    lassign $entry slack start
    set row [class_of $start $end]
    dict set table $row endpoints [expr {[dict get $table $row endpoints] + 1}]
    if {$slack < 0} {
        dict set table $row failing [expr {[dict get $table $row failing] + 1}]
        dict set table $row tns [expr {[dict get $table $row tns] + $slack}]
    }
    set class_worst [dict get $table $row slack]
    if {$class_worst eq "" || $slack < $class_worst} {
        dict set table $row slack $slack
        dict set table $row path "$start -> $end"
    }
    if {$row eq "other"} {
        lappend others [list $slack $start $end]
    }
}
set empty {}
foreach class $classes {
    if {[dict get $table $class endpoints] == 0} {
        lappend empty $class
    }
}
if {[llength $empty] > 0} {
    stop "no endpoint in the classes: [join $empty {, }]"
}

# Cells by threshold flavor
# Macros, taps, fill and decap are left out, as in the cell report of the final layout.
set flavors {R RVT L LVT SL SLVT}
foreach {suffix flavor} $flavors {
    dict set cells $flavor 0
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {SPACER|WELLTAP|ANTENNACELL|ENDCAP} [$master getType]]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
        stop "[$inst getName] ($name) has no threshold flavor in its name"
    }
    dict incr cells [dict get $flavors $suffix]
}
set total [tcl::mathop::+ {*}[dict values $cells]]
if {$total == 0} {
    stop "no standard cells in $design"
}

# Report
set clocks {}
foreach clock [all_clocks] {
    lappend clocks "[get_full_name $clock] [format %.0f [ps [get_property $clock period]]] ps"
}
set lines {}
lappend lines "Setup paths by class at the corner of the Liberty files given, slacks in ps"
lappend lines "design $design"
lappend lines "constraints $sdc, [expr {$propagated ? {propagated} : {ideal}}] clocks ([join $clocks {, }])"
lappend lines "parasitics $parasitics"
lappend lines ""
lappend lines [format "%-14s %9s %9s %8s %10s  %s" class endpoints worst_ps failing tns_ps "worst path"]
foreach row $rows {
    set entry [dict get $table $row]
    if {[dict get $entry endpoints] == 0} {
        lappend lines [format "%-14s %9d %9s %8s %10s" $row 0 - - -]
        continue
    }
    lappend lines [format "%-14s %9d %9.1f %8d %10.1f  %s" $row [dict get $entry endpoints] \
        [dict get $entry slack] [dict get $entry failing] [dict get $entry tns] [dict get $entry path]]
}
lappend lines ""
lappend lines [format "%-6s %8s %9s" flavor cells share_pct]
foreach flavor [dict keys $cells] {
    set count [dict get $cells $flavor]
    lappend lines [format "%-6s %8d %9.1f" $flavor $count [expr {100.0 * $count / $total}]]
}
lappend lines [format "%-6s %8d" total $total]
lappend lines ""
lappend lines "Other endpoints ([llength $others])"
foreach entry [lsort -real -index 0 $others] {
    lassign $entry slack start end
    lappend lines [format "%9.1f  %s -> %s" $slack $start $end]
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "$check: [dict size $worst] endpoints, [llength $others] other, report $report_file"
