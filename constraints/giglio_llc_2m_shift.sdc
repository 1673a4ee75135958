# Giglio-LLC constraints of the 2 MB derivative, scan shift mode
#
# The derivative has the block's ports and scan shift at 100 MHz on both clocks, so its
# shift mode is the block's, read from its file.

source [file join [file dirname [info script]] giglio_llc_shift.sdc]
