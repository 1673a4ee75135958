# Clock tree, after the tree builder, in the 2 MB derivative: the block's steps, then the
# insertion delay against the tree's budget

source [file join [file dirname [info script]] clock_tree_post.tcl]
source [file join [file dirname [info script]] clock_tree_budget.tcl]
