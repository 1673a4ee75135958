# Clock tree, before the tree builder, in the 2 MB derivative: the block's steps, then
# copies of the clock gates whose registers lie far apart

source [file join [file dirname [info script]] clock_tree_pre.tcl]
source [file join [file dirname [info script]] clock_gate_copies.tcl]
