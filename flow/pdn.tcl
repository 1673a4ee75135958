# Power grid of giglio_llc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2. M9 pairs run down the middle of every gap in the macro row (the
# channels, the bus column and the two edge strips) and of every macro, and they are
# the only straps that reach down to the rails and to the macros' M4 pins. The M8
# straps tie the M9 pairs together across the core.
#
# Strap pitch, for a static drop of at most 2% on each rail (14 mV at 0.70 V, where the
# sign-off judges it), from the sign-off of the workload run:
#   The cells draw 27.4 mW (clock 3.9, flops 7.8, logic 15.7), 39 mA over about
#   51,000 um2 of rows, or 0.77 uA/um2. Dense logic draws twice that, so a rail (half
#   a row on either side) carries 0.42 uA per um.
#   A rail is M1 and M2 of 0.018 um, 70 and 46 ohm/um, so 28 ohm/um together. Fed from
#   straps L apart at both ends, it drops i r L^2 / 8, and 8 mV of the budget would
#   allow L = sqrt(8 x 8e-3 / (0.42e-6 x 28)) = 74 um.
#   A pair in every gap and over every macro puts the pairs at most 27 um apart in the
#   bands, for 1.1 mV. A stack from M2 to M9 (four cuts a level, about 20 ohm) feeds
#   27 um of rail, 11 uA, for 0.2 mV.
#   The macros draw 54.5 mW with the specification's allowance: a tag macro 4.1 mW
#   (5.8 mA) and the monitor 5.6 mW (8.0 mA), straight from the pair over it through a
#   stack on every M4 pin it crosses, 217 a net on a tag macro. The M4 pins carry that
#   10 um to the macro's edges for 0.7 mV (1.0 mV on the monitor).
#   That is about 2.3 mV on average. Sign-off found 5.9 mV (0.84%) at the worst point,
#   a clock root buffer among the monitor counters in the north band, so the pitch
#   keeps 8 mV in hand: with the drop growing as L^2, the pairs could stand about 1.5
#   times as far apart before that point reached 2%. The M9 straps are the block's
#   supply pins, so the drop above them belongs to the next level.
set m9_width 0.45
set m9_spacing 0.35
set m8_width 0.36
set rail_pitch [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}
set macros [lsort -real -index 0 $macros]
set centres {}
set left $core_left
foreach macro $macros {
    if {[lindex $macro 0] - $left > 2.0} {
        lappend centres [expr {($left + [lindex $macro 0]) / 2.0}]
    }
    lappend centres [expr {([lindex $macro 0] + [lindex $macro 1]) / 2.0}]
    set left [expr {max($left, [lindex $macro 1])}]
}
if {$core_right - $left > 2.0} {
    lappend centres [expr {($left + $core_right) / 2.0}]
}
foreach centre $centres {
    add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
        -pitch [expr {$core_right - $core_left}] -number_of_straps 1 -starts_with POWER \
        -offset [expr {$centre - $core_left - $m9_spacing / 2.0 - $m9_width / 2.0}]
}

# Vias above M6 take a wider cut pitch, since pdngen's default breaks the deck's V6 and
# V8 spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114

# Mesh
# The M8 straps form a grid of their own, built after the core grid, since in the core
# grid they would hide the channel rails' stacks from pdngen's channel check. Each M8
# strap lies on a rail of its own net and is narrow enough to clear the other net's
# stacks on either side, so no stack is lost under it. A channel rail has only the one
# stack of its channel's pair.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $m8_width -pitch [expr {10 * $rail_pitch}] \
    -offset [expr {3.5 * $rail_pitch}] \
    -spacing [expr {4.5 * $rail_pitch - $m8_width}] -starts_with POWER
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The macros' M4 pins join the M9 pair that crosses each macro.
define_pdn_grid -name macros -macro -cells {fakeram7_2048x39 fakeram7_256x256} -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch 0.114
