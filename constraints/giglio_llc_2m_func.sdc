# Giglio-LLC constraints of the 2 MB derivative, functional mode
#
# The derivative has the block's ports, clocks and port budgets, so its functional mode
# is the block's, read from its file.

source [file join [file dirname [info script]] giglio_llc_func.sdc]
