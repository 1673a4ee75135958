# Parasitics and timing of the final layout, one SPEF for each corner

set final $::env(FINAL_DIR)
set top [expr {[info exists ::env(FINAL_TOP)] ? $::env(FINAL_TOP) : "giglio_llc"}]
define_corners slow fast
foreach corner {slow fast} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
read_db $::env(FINAL_ODB)
source [file join [file dirname [info script]] layer_rc.tcl]

# Extraction
# The kit has one set of extraction rules, so both corners take the same parasitics,
# and each corner reads its own file as sign-off does.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $final/$top.$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $final/$top.$corner.spef
}

# Timing with the tree built
# As in the flow, scan_en is free and has the shift mode's early arrival.
set ::clock_tree_built 1
source $::env(FINAL_SDC)
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en] -to [all_registers -clock bus_clk]

sta::redirect_file_begin $final/timing.rpt
puts "setup"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "clocks"
foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1
    report_clock_latency -corner $corner -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 1
sta::redirect_file_end
