# Layer parasitics: the platform's, and M8 and M9 for the supply grid
# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they
# take the extraction rules' values.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock wires
# The platform prices clock wires at 51 ohm/um, far above the 19 of M5 that the tree's
# lower levels use, which overstates the tree's delay and slew.
set_wire_rc -clock -layer M5
