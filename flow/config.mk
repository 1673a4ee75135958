# Layout settings of giglio_llc for the open flow

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = giglio_llc
export DESIGN_NICKNAME = giglio_llc
export PLATFORM = asap7
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/syn/giglio_llc.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/giglio_llc_func.sdc

# Threads
# Pinned so that runs match and the machine stays shared.
FLOW_THREADS ?= 4
export NUM_CORES = $(FLOW_THREADS)

# Libraries and corners
# RVT comes first, so flops and clock buffers stay RVT. The macros have a typical view
# only, and the same file serves both corners.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
MACROS = fakeram7_2048x39 fakeram7_256x256
MACRO_LIBS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Cells kept from repair
# Scan flops may be resized, so a register that drives a long wire gets a stronger
# output, but never to SLVT. The platform sets this list after the design's, so it is
# overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* SDFH*_SL ICG*

# Floorplan
# The outline has been fixed since RTL freeze, and the neighbours plan around it. It was
# derived from the frozen netlist at 53% starting utilization on a 3:2 die with a margin
# of two rows (specification, Floorplan, Outline); a netlist change no longer moves it.
# floorplan.tcl places the macros, rows and taps inside it.
export DIE_AREA = 0 0 390.42 260.82
export CORE_AREA = 2.16 2.16 388.26 258.66
export FLOORPLAN_UTILIZATION = 53
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
# Taps go in with the rows, in floorplan.tcl.
export TAPCELL_TCL = $(FLOW_HOME)/scripts/noop.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pins_bus.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Routing layers
# Signals stay on M1 to M7, with M1 left to the cells' own pins, and the supply straps
# are on M8 and M9 (pdn.tcl).
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The core starts at 53% utilization, and the clock tree, repair and hold buffers add
# about 7 points to it, so the cells' bins are filled to 60% at most.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/release_fences.tcl
export SCAN_CHAINS_MAIN = 14
export SCAN_CHAINS_BUS = 2

# Clock tree
# Each SRAM's clock pin gets a buffer of its own before the tree is built. The tree is
# built from the two strongest LVT buffers, since the smaller ones made long chains down
# to the south band and added levels. The builder's skew limit also covers its own
# reserve for legalizing and routing. At 40 ps that reserve took the whole limit and the
# tree was left unbalanced, while at 70 ps it came out within about 30 ps.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree_pre.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_post.tcl
export CTS_ARGS = -max_skew 70 -buf_list {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L

# Timing repair
# Repair runs after the tree in the post-tree hook, where the constraints are read again
# with the tree built, so the flow's own repair there is off. The flow drops SDC_FILE
# before that step, so the hook finds the file under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_SOURCE = $(SDC_FILE)
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
