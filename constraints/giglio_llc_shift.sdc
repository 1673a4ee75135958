# Giglio-LLC constraints, scan shift mode

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Main clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Bus clock
# No chain mixes clocks, and no other path joins the two domains, so no clock groups are declared.
create_clock -name bus_clk -period 10000 [get_ports bus_clk]
set_clock_uncertainty -setup 33 [get_clocks bus_clk]
set_clock_uncertainty -hold 8 [get_clocks bus_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Grade
source [file join [file dirname [info script]] grade.sdc]

# Drive and load
# The block's timing model is written without the driver, since the model would count it
# into every arc.
if {![info exists ::timing_model_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Every port gets 40% of the period, counted from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival bus_clk]

# Scan control
# scan_en is left free, so the shift cycles and the capture cycle are both timed at the shift clock.
set_input_delay {*}$main_clock -max 4000 [get_ports scan_en]
set_input_delay {*}$main_clock -min 0 [get_ports scan_en]

# Scan chains
# Chains 0 to 13 hold the clk flops, chains 14 and 15 the bus_clk flops.
set main_scan_inputs {}
set main_scan_outputs {}
for {set chain 0} {$chain < 14} {incr chain} {
    lappend main_scan_inputs scan_in\[$chain\]
    lappend main_scan_outputs scan_out\[$chain\]
}
set main_scan_inputs [get_ports $main_scan_inputs]
set main_scan_outputs [get_ports $main_scan_outputs]
set bus_scan_inputs [get_ports {scan_in[14] scan_in[15]}]
set bus_scan_outputs [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$main_clock -max 4000 $main_scan_inputs
set_input_delay {*}$main_clock -min 0 $main_scan_inputs
set_output_delay {*}$main_clock -max 4000 $main_scan_outputs
set_output_delay {*}$main_clock -min 0 $main_scan_outputs
set_input_delay {*}$bus_clock -max 4000 $bus_scan_inputs
set_input_delay {*}$bus_clock -min 0 $bus_scan_inputs
set_output_delay {*}$bus_clock -max 4000 $bus_scan_outputs
set_output_delay {*}$bus_clock -min 0 $bus_scan_outputs

# Mesh and data-bank links
set main_inputs [get_ports {req_valid req_flit[*] rsp_credit bank_ready}]
set main_outputs [get_ports {req_credit rsp_valid rsp_flit[*] bank_valid bank_op[*] bank_set[*] bank_way[*] bank_txn[*]}]
set_input_delay {*}$main_clock -max 4000 $main_inputs
set_input_delay {*}$main_clock -min 0 $main_inputs
set_output_delay {*}$main_clock -max 4000 $main_outputs
set_output_delay {*}$main_clock -min 0 $main_outputs

# I/O bus
set bus_inputs [get_ports {bus_we_in[*] bus_ew_in[*]}]
set bus_outputs [get_ports {bus_we_out[*] bus_ew_out[*]}]
set_input_delay {*}$bus_clock -max 4000 $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max 4000 $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs

# Reset
set_input_delay {*}$main_clock -max 4000 [get_ports rst_n]
set_input_delay {*}$main_clock -min 0 [get_ports rst_n]
# rst_n is asynchronous and reaches only the first stage of its synchronizer. It is bounded
# in place of a setup check, with room for the clock tree's latency.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -comment "asynchronous reset, bounded in place of a setup check" 6000
# The synchronizer takes a change of rst_n at any time, so it has no hold check.
set_false_path -hold -from [get_ports rst_n] -comment "the reset synchronizer takes rst_n at any time"
