# Layout settings of the 1.0 GHz grade
#
# The block's settings, with the grade's values set after them. The grade keeps the
# block's outline, floorplan, grid, pins and clock-tree settings, so the chip's floorplan
# takes either grade.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Spares
# The spare clusters are laid after global placement, before the scan chains and the
# clock tree (grade_post_global_place.tcl).
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/grade_post_global_place.tcl
