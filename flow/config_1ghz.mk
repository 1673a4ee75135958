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

# Clock tree
# The chip's tree is balanced to the block's mean clk arrival, so the grade's must stay
# within 10 ps of release 1.2's. With the 164 spare flops on clk, the builder's tree came
# 12 ps later than release 1.2's at the tree step, and 14.5 ps later than the same netlist
# without spares. Leaf clusters of at most 50 um bring it to 1.7 ps of release 1.2's.
export CTS_ARGS = -max_skew 70 -sink_clustering_max_diameter 50 \
	-buf_list {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L
