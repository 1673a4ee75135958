# Giglio-LLC constraints of the 1.0 GHz grade, scan shift mode
#
# Scan shift runs at 100 MHz on both clocks in either grade, with 40% of the period on
# every port, so the grade's shift mode is the block's, read from its file.

source [file join [file dirname [info script]] giglio_llc_shift.sdc]
