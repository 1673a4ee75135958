# After global placement, in the 1.0 GHz grade: the bus column, the spare clusters, then
# the scan chains, which take the spare flops in

source [file join [file dirname [info script]] bus_column.tcl]
source [file join [file dirname [info script]] grade_spares.tcl]
source [file join [file dirname [info script]] scan.tcl]

# Chain ends, the scan_en tree and the spares join the supplies by the grid's own rules.
global_connect
