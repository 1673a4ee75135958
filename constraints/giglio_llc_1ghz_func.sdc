# Giglio-LLC constraints of the 1.0 GHz grade, functional mode
#
# The block's functional constraints with the grade's clock and port budgets: clk at
# 1.000 ns, the mesh ports at 40% and the data-bank ports at 35% of that period. The bus
# clock, the bus ports with their scan ports, and the bound on the reset are the block's.

if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# Main clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Bus clock
# bus_clk is asynchronous to clk, but no path joins the two domains. No clock groups are
# declared, so a crossing that slips into the RTL is timed and shows up as a failing path.
create_clock -name bus_clk -period 1250 [get_ports bus_clk]
set_clock_uncertainty -setup 33 [get_clocks bus_clk]
set_clock_uncertainty -hold 8 [get_clocks bus_clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Grade
source [file join [file dirname [info script]] grade.sdc]

# Mode
# Scan shift and the clock gates' test enable are off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
# The block's timing model is written without the driver, since the model would count it
# into every arc.
if {![info exists ::timing_model_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set bus_clock [at_mean_arrival bus_clk]

# Mesh request and response links
set mesh_inputs [get_ports {req_valid req_flit[*] rsp_credit}]
set mesh_outputs [get_ports {req_credit rsp_valid rsp_flit[*]}]
set_input_delay {*}$main_clock -max 400 $mesh_inputs
set_input_delay {*}$main_clock -min 0 $mesh_inputs
set_output_delay {*}$main_clock -max 400 $mesh_outputs
set_output_delay {*}$main_clock -min 0 $mesh_outputs

# Data-bank link
set bank_inputs [get_ports bank_ready]
set bank_outputs [get_ports {bank_valid bank_op[*] bank_set[*] bank_way[*] bank_txn[*]}]
set_input_delay {*}$main_clock -max 350 $bank_inputs
set_input_delay {*}$main_clock -min 0 $bank_inputs
set_output_delay {*}$main_clock -max 350 $bank_outputs
set_output_delay {*}$main_clock -min 0 $bank_outputs

# I/O bus
set bus_inputs [get_ports {bus_we_in[*] bus_ew_in[*]}]
set bus_outputs [get_ports {bus_we_out[*] bus_ew_out[*]}]
set_input_delay {*}$bus_clock -max 625 $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max 625 $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs

# Scan chains, at 40% of the period of their own clock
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
set_input_delay {*}$main_clock -max 400 $main_scan_inputs
set_input_delay {*}$main_clock -min 0 $main_scan_inputs
set_output_delay {*}$main_clock -max 400 $main_scan_outputs
set_output_delay {*}$main_clock -min 0 $main_scan_outputs
set_input_delay {*}$bus_clock -max 500 $bus_scan_inputs
set_input_delay {*}$bus_clock -min 0 $bus_scan_inputs
set_output_delay {*}$bus_clock -max 500 $bus_scan_outputs
set_output_delay {*}$bus_clock -min 0 $bus_scan_outputs

# Reset
set_input_delay {*}$main_clock -max 400 [get_ports rst_n]
set_input_delay {*}$main_clock -min 0 [get_ports rst_n]
# rst_n is asynchronous and reaches only the first stage of its synchronizer. It is bounded
# in place of a setup check, with room for the clock tree's latency.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -comment "asynchronous reset, bounded in place of a setup check" 2000
# The synchronizer takes a change of rst_n at any time, so it has no hold check.
set_false_path -hold -from [get_ports rst_n] -comment "the reset synchronizer takes rst_n at any time"
