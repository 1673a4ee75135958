# Pins, then the bus repeaters that run between them

source [file join [file dirname [info script]] pin_order.tcl]
source [file join [file dirname [info script]] bus.tcl]
