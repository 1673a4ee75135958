# Timing model of the routed block at one corner, and its LEF abstract
#
# One corner a session: with several loaded, the fast view would take the slow corner's
# clock-to-output. The SDC is read without its port driver.

set corner $::env(VIEW_CORNER)
set top [expr {[info exists ::env(VIEW_TOP)] ? $::env(VIEW_TOP) : "giglio_llc"}]
foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
set ::timing_model_view 1
source $::env(VIEW_SDC)

# One model serves both modes, so scan_en is left free and keeps its arcs for shift. In
# functional mode the chip holds it low by case analysis on the block's pin.
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name ${top}_$corner $::env(VIEW_DIR)/${top}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$top.lef
}
