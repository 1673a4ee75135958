# Layout settings of the 2 MB derivative giglio_llc_2m
#
# The block's settings, with the derivative's values set after them. The derivative has
# its own outline and row of 16 tag macros, and keeps the block's height, bus pins,
# grid, scan and clock-tree scripts.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Design
export DESIGN_NAME = giglio_llc_2m
export DESIGN_NICKNAME = giglio_llc_2m
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/2m/syn/giglio_llc_2m.v
export SDC_FILE = $(PROJECT_DIR)/constraints/giglio_llc_2m_func.sdc

# Floorplan
# The block's height and margin, so that the west and east edges and their bus pins stay
# the block's. The width follows the block's rule of 53% starting utilization (cells,
# taps and macros over the core). The first netlist has 10,880.4 um2 of cells with its
# scan flops, 342.0 um2 of taps and 56,984.6 um2 of macros, so the core needs
# 128,692 um2, 501.72 um at the block's height, which is rounded up to ten sites.
export DIE_AREA = 0 0 506.52 260.82
export CORE_AREA = 2.16 2.16 504.36 258.66

# Macro row
# Eight facing pairs, with the bus column between the fourth and the fifth. The monitor
# side of the row is about 53 um longer than the other, so the row moves east to bring the
# bus column toward the die's centre, which shortens the longer side of the bus.
export TAG_WAYS = 16
export BUS_COLUMN_PAIR = 4
export BUS_COLUMN_CENTRE = die

# Pins
# The bus pins stand where the block's pin-order file puts them, and the other pins keep
# its order (pin_order_base.tcl).
export PIN_ORDER_BASE = $(FLOW_DIR)/giglio_llc.pins

# Spares
# Laid after global placement, before the scan chains and the clock tree, as in the
# 1.0 GHz grade. The clusters stand at the same pitch in every region, so their number
# follows the area.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place_2m.tcl

# Clock tree
# The tree step must reach every clk sink within 335 ps at the slow corner, with the spares
# in place, and stops otherwise. The grade's builder settings reached 400 ps here: the
# outline is wider, and clock gates whose registers stand at both ends of a way channel
# got two to four levels behind them. The gates are copied so that each group of their
# registers within 40 um has a gate of its own, the trunk and leaf buffers are SLVT, and
# leaf clusters span 40 um at most.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree_pre_2m.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_post_2m.tcl
export CLOCK_GATE_SPAN_UM = 40
export CTS_INSERTION_BUDGET_PS = 335
export CTS_ARGS = -max_skew 70 -sink_clustering_max_diameter 40 \
	-buf_list {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL
