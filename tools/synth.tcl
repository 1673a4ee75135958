# Synthesis of giglio_llc, or of the top in SYN_TOP, with gatesyn at the slow corner

if {[llength $argv] < 4} {
    puts stderr "usage: gatesyn tools/synth.tcl OUT_DIR SDC THREADS RTL_FILES.."
    exit 2
}
lassign $argv out_dir sdc threads
set rtl_files [lrange $argv 3 end]
set top [expr {[info exists env(SYN_TOP)] ? $env(SYN_TOP) : "giglio_llc"}]
if {![info exists env(PLATFORM_DIR)]} {
    puts stderr "synth: set PLATFORM_DIR to the ASAP7 platform folder"
    exit 2
}
set platform $env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
file mkdir $out_dir $out_dir/reports

set_thread_count $threads

# Libraries, slow corner
# RVT comes first, so it sets the units and gives the flops and buffers. The macros come last.
set macros {fakeram7_2048x39 fakeram7_256x256}
foreach vt {RVT LVT SLVT} {
    read_liberty \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# Layout estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Cells
# The platform's narrow cells stay barred. Plain flops map to DFFHQNx1 only, the size whose
# scan twin (SDFHx1) the floorplan stage swaps in, so DFFHQx4 and the larger DFFHQN sizes
# are out, as are scan flops, latches and flops with a set or clear. Flops and buffers are
# RVT, and LVT and SLVT serve logic on late paths.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF*
    DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* DFFASRHQN* DHL* DLL*
    DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL BUF*_ASAP7_75t_L BUF*_ASAP7_75t_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers
# Registers keep their names and polarity, so the netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set_reset_inputs rst_n
read_rtl -top $top {*}$rtl_files
link_design $top

# Instantiated clock gates stay, also one that is always enabled.
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set clock_gates {}
foreach cell [get_cells -hierarchical *] {
    if {[dict exists $registers [get_full_name $cell]]} {
        continue
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
        lappend clock_gates $cell
    }
}
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "synth: [llength $clock_gates] clock gates from the RTL"

# Constraints, functional mode
read_sdc -read_dir /opt/signoff $sdc

# Synthesis builds each path just fast enough for the clock it is given, so the main clock
# gets 80 ps more setup uncertainty here, as margin for the wires that placement adds.
set_clock_uncertainty -setup [expr {33 + 80}] [get_clocks clk]

synthesize -stages $out_dir/stages

# Results
write_netlist $out_dir/$top.v
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cell_usage.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_checks -path_count 20 > $out_dir/reports/checks.txt
report_self_check > $out_dir/reports/self_check.txt

# Cells, flops and flavors by top-level instance
# The netlist is flat. Registers, macros and clock gates keep their instance path. Every
# other cell counts with the first instance (in name order) whose inputs it feeds, or else
# with the register that drives it, as for logic before an output.
proc instance_of {name} {
    set group [regsub {\[[0-9]+\]$} [lindex [split $name ./] 0] {}]
    if {$group eq $name || [string match {*$*} $group]} {
        return "(top)"
    }
    return $group
}

set owner {}
set named {}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {![regexp {^_[0-9]+_$} $name]} {
        set group [instance_of $name]
        dict set owner $name $group
        dict lappend named $group $cell
    }
}
foreach group [lsort [dict keys $named]] {
    set pins {}
    foreach cell [dict get $named $group] {
        lappend pins {*}[get_pins -of_objects $cell -filter "direction == input"]
    }
    if {![llength $pins]} {
        continue
    }
    foreach cell [get_fanin -to $pins -only_cells] {
        set name [get_full_name $cell]
        if {![dict exists $owner $name]} {
            dict set owner $name $group
        }
    }
}

foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[dict exists $owner $name]} {
        continue
    }
    set pins [get_pins -of_objects $cell -filter "direction == input"]
    foreach start [get_fanin -to $pins -only_cells -startpoints_only] {
        set start [get_full_name $start]
        if {[dict exists $owner $start]} {
            dict set owner $name [dict get $owner $start]
            break
        }
    }
}

set groups {}
set flavors {R 0 L 0 SL 0}
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set kind [get_property $cell ref_name]
    set group [expr {[dict exists $owner $name] ? [dict get $owner $name] : "(top)"}]
    foreach key {cells flops macros} {
        dict incr groups $group,$key 0
    }
    if {[get_property $cell is_macro]} {
        dict incr groups $group,macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    dict incr groups $group,cells
    if {[regexp {^(DFF|SDF)} $kind]} {
        dict incr groups $group,flops
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $kind -> flavor]} {
        error "cell $name of $kind has no threshold flavor"
    }
    dict incr flavors $flavor
    set cell_area [expr {$cell_area + [get_property $cell area]}]
}

set names [lsort -unique [lmap key [dict keys $groups] {lindex [split $key ,] 0}]]
set channel [open $out_dir/reports/modules.txt w]
puts $channel [format "%-24s %8s %8s %7s" instance cells flops macros]
set total {cells 0 flops 0 macros 0}
foreach name $names {
    set counts [lmap key {cells flops macros} {dict get $groups $name,$key}]
    puts $channel [format "%-24s %8d %8d %7d" $name {*}$counts]
    foreach key {cells flops macros} count $counts {
        dict incr total $key $count
    }
}
puts $channel [format "%-24s %8d %8d %7d" total {*}[dict values $total]]
close $channel

set cell_count [dict get $total cells]
set channel [open $out_dir/reports/summary.txt w]
foreach key {cells flops macros} {
    puts $channel "$key [dict get $total $key]"
}
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "macro_area_um2 %.1f" $macro_area]
foreach flavor {R L SL} {
    puts $channel [format "share_%s %.3f" $flavor [expr {double([dict get $flavors $flavor]) / max($cell_count, 1)}]]
}
close $channel
