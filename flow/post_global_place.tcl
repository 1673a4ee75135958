# After global placement: the bus column, then the scan chains

source [file join [file dirname [info script]] bus_column.tcl]
source [file join [file dirname [info script]] scan.tcl]

# Chain ends and the scan_en tree join the supplies by the grid's own rules.
global_connect
