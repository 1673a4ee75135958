# Layout stages of giglio_llc in the open flow

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
NETLIST ?= $(PROJECT_DIR)/build/syn/giglio_llc.v
FLOW_SDC ?= $(PROJECT_DIR)/constraints/giglio_llc_func.sdc
FLOW_THREADS ?= 4
OPENROAD_EXE ?= $(shell command -v openroad)
OPENROAD_VIEW_EXE ?= openroad

RESULTS = $(FLOW_BUILD)/results/asap7/$(FLOW_DESIGN)/base
REPORTS = $(FLOW_BUILD)/reports/asap7/$(FLOW_DESIGN)/base
LOGS = $(FLOW_BUILD)/logs/asap7/$(FLOW_DESIGN)/base
DIGESTS = $(FLOW_BUILD)/digests
PLACED_DEF = $(FLOW_BUILD)/$(FLOW_DESIGN)_placed.def
FLOORPLAN_DEF_OUT = $(FLOW_BUILD)/$(FLOW_DESIGN)_floorplan.def

# Settings
# The flow reads FLOW_CONFIG, and every stage's digest holds FLOW_SETTINGS_FILES. A speed
# grade or a derivative names its own settings file, which includes the block's, and its
# own scripts; the defaults are the block's, so the block's stages and digests stay as
# they were.
FLOW_CONFIG ?= $(FLOW_DIR)/config.mk
FLOW_SETTINGS_FILES ?= $(FLOW_DIR)/config.mk
# The constraints that the netlist's digest holds: the block's, not a grade's or a
# derivative's
FLOW_CONSTRAINTS ?= $(filter-out $(addprefix $(PROJECT_DIR)/constraints/,giglio_llc_1ghz_% giglio_llc_2m_%), \
	$(wildcard $(PROJECT_DIR)/constraints/*.sdc))

# Design name
# The flow's folders and the final views are named after DESIGN_NICKNAME of the settings
# file, giglio_llc unless a derivative's settings change it.
FLOW_DESIGN := $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(FLOW_CONFIG) \
	--eval 'flow-design-name: ; @echo $$(DESIGN_NICKNAME)' flow-design-name)
ifeq ($(FLOW_DESIGN),)
$(error No DESIGN_NICKNAME in $(FLOW_CONFIG))
endif

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=base \
	OPENROAD_EXE=$(OPENROAD_EXE) FLOW_THREADS=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(FLOW_SDC)

SYNTH_INPUTS = $(NETLIST) $(FLOW_SDC) $(FLOW_CONSTRAINTS) $(FLOW_SETTINGS_FILES)
FLOORPLAN_INPUTS = $(addprefix $(FLOW_DIR)/,floorplan.tcl scan.tcl pdn.tcl pins_bus.tcl pin_order.tcl bus.tcl rows.tcl layer_rc.tcl) \
	$(FLOW_SETTINGS_FILES)
PLACE_INPUTS = $(addprefix $(FLOW_DIR)/,post_global_place.tcl bus_column.tcl rows.tcl scan.tcl layer_rc.tcl) $(FLOW_SETTINGS_FILES)
DETAIL_PLACE_INPUTS = $(FLOW_DIR)/release_fences.tcl $(FLOW_SETTINGS_FILES)
CTS_INPUTS = $(addprefix $(FLOW_DIR)/,clock_tree_pre.tcl clock_tree_post.tcl) $(FLOW_SETTINGS_FILES)
GLOBAL_ROUTE_INPUTS = $(FLOW_SETTINGS_FILES)
ROUTE_INPUTS = $(FLOW_SETTINGS_FILES)
FINAL_INPUTS = $(FLOW_SETTINGS_FILES)
VIEWS_INPUTS = $(FLOW_DIR)/final_views.tcl
FINAL = $(FLOW_BUILD)/final

.PHONY: flow-floorplan flow-place flow-cts flow-grt flow-route flow-final flow flow-def flow-check \
	flow-pins flow-pictures flow-clean flow-reports FORCE
FORCE:

flow-floorplan: $(RESULTS)/2_floorplan.odb
flow-place: $(RESULTS)/3_3_place_gp.odb
flow-cts: $(RESULTS)/4_cts.odb
flow-grt: $(RESULTS)/5_1_grt.odb
flow-route: $(RESULTS)/5_route.odb
flow-final: $(FINAL)/$(FLOW_DESIGN).gds $(FINAL)/$(FLOW_DESIGN).def $(FINAL)/$(FLOW_DESIGN).v \
	$(FINAL)/$(FLOW_DESIGN).slow.spef $(FINAL)/$(FLOW_DESIGN).fast.spef
flow: flow-final $(FLOW_BUILD)/pictures/routed.png
flow-def: $(PLACED_DEF)

# Digests
# A stage reruns only when the content of its inputs changes. Its digest file holds the
# digest of its own inputs and of the stage before it, and is rewritten only when that
# differs, so make's dates follow the content alone.
# $(call digest,NAME,FILES,EARLIER)
define digest
	@mkdir -p $(DIGESTS)
	@for file in $(2); do test -f $$file || { echo "missing input $$file"; exit 1; }; done
	@cat $(2) $(3) | sha256sum > $(DIGESTS)/$(1).new
	@if cmp -s $(DIGESTS)/$(1).new $(DIGESTS)/$(1); then rm $(DIGESTS)/$(1).new; \
	else mv $(DIGESTS)/$(1).new $(DIGESTS)/$(1); echo "$(1) inputs changed"; fi
endef

$(DIGESTS)/synth: FORCE
	$(call digest,synth,$(SYNTH_INPUTS),)

$(DIGESTS)/floorplan: $(DIGESTS)/synth FORCE
	$(call digest,floorplan,$(FLOORPLAN_INPUTS),$(DIGESTS)/synth)

$(DIGESTS)/place: $(DIGESTS)/floorplan FORCE
	$(call digest,place,$(PLACE_INPUTS),$(DIGESTS)/floorplan)

$(DIGESTS)/detail_place: $(DIGESTS)/place FORCE
	$(call digest,detail_place,$(DETAIL_PLACE_INPUTS),$(DIGESTS)/place)

$(DIGESTS)/cts: $(DIGESTS)/detail_place FORCE
	$(call digest,cts,$(CTS_INPUTS),$(DIGESTS)/detail_place)

$(DIGESTS)/global_route: $(DIGESTS)/cts FORCE
	$(call digest,global_route,$(GLOBAL_ROUTE_INPUTS),$(DIGESTS)/cts)

$(DIGESTS)/route: $(DIGESTS)/global_route FORCE
	$(call digest,route,$(ROUTE_INPUTS),$(DIGESTS)/global_route)

$(DIGESTS)/final: $(DIGESTS)/route FORCE
	$(call digest,final,$(FINAL_INPUTS),$(DIGESTS)/route)

$(DIGESTS)/views: $(DIGESTS)/final FORCE
	$(call digest,views,$(VIEWS_INPUTS),$(DIGESTS)/final)

# Netlist
# The SDC is read where it lies, so that the files it sources are found beside it.
$(RESULTS)/1_synth.odb: $(DIGESTS)/synth
	mkdir -p $(RESULTS) $(LOGS) $(REPORTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(FLOW_SDC)" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# Floorplan, macros, taps, grid and pins
$(RESULTS)/2_floorplan.odb: $(DIGESTS)/floorplan | $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

# Global placement, with the scan chains stitched after it
$(RESULTS)/3_3_place_gp.odb: $(DIGESTS)/place | $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Resizing and detailed placement
$(RESULTS)/3_place.odb: $(DIGESTS)/detail_place | $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Clock tree, then timing repair with the tree built
$(RESULTS)/4_cts.odb: $(DIGESTS)/cts | $(RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts

# Global route with repair on its parasitics
# The router runs without leave to keep congestion, so it stops with an error where
# overflow is left, and detailed routing never starts on a congested route.
$(RESULTS)/5_1_grt.odb: $(DIGESTS)/global_route | $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

# Detailed route, antenna repair and fill cells
$(RESULTS)/5_route.odb: $(DIGESTS)/route | $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF, netlist and GDS
# The DEF is written before parasitics are extracted, since extraction drops the
# router's patches.
$(RESULTS)/6_final.gds: $(DIGESTS)/final | $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(ORFS) do-gds

# Views for hand-off and sign-off, with one SPEF for each corner
$(FINAL)/$(FLOW_DESIGN).gds: $(DIGESTS)/views | $(RESULTS)/6_final.gds
	mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.gds $@
	cp $(RESULTS)/6_final.def $(FINAL)/$(FLOW_DESIGN).def
	cp $(RESULTS)/6_final.v $(FINAL)/$(FLOW_DESIGN).v
	FINAL_ODB=$(RESULTS)/6_final.odb FINAL_DIR=$(FINAL) FINAL_TOP=$(FLOW_DESIGN) FINAL_SDC=$(FLOW_SDC) \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
		SLOW_LIB_FILES="$$($(ORFS) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" \
		FAST_LIB_FILES="$$($(ORFS) print-FAST_LIB_FILES | sed 's/^FAST_LIB_FILES: //')" \
		$(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/final_views.tcl > $(LOGS)/final_views.log 2>&1 \
		|| { tail -n 20 $(LOGS)/final_views.log; exit 1; }

$(FINAL)/$(FLOW_DESIGN).def $(FINAL)/$(FLOW_DESIGN).v $(FINAL)/$(FLOW_DESIGN).slow.spef $(FINAL)/$(FLOW_DESIGN).fast.spef: \
	$(FINAL)/$(FLOW_DESIGN).gds

# Placed DEF for the early sign-off run and for pictures
$(PLACED_DEF): $(RESULTS)/3_3_place_gp.odb
	DEF_SOURCE=$< DEF_OUT=$@ $(OPENROAD_EXE) -no_init -exit $(FLOW_DIR)/write_def.tcl

$(FLOORPLAN_DEF_OUT): $(RESULTS)/2_floorplan.odb
	DEF_SOURCE=$< DEF_OUT=$@ $(OPENROAD_EXE) -no_init -exit $(FLOW_DIR)/write_def.tcl

# Settings as the flow sees them, for the floorplan check
SETTINGS = DESIGN_NAME PLATFORM CORNERS MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY \
	GPL_TIMING_DRIVEN FLOORPLAN_UTILIZATION DIE_AREA CORE_AREA NUM_CORES SCAN_CHAINS_MAIN SCAN_CHAINS_BUS \
	TAG_WAYS BUS_COLUMN_PAIR
$(FLOW_BUILD)/settings.txt: FORCE
	@mkdir -p $(FLOW_BUILD)
	@$(ORFS) $(addprefix print-,$(SETTINGS)) > $@.new
	@mv $@.new $@

# Floorplan check of the placed design
# It reads the placed DEF, the floorplan, scan and pin reports, the committed pin order
# and the settings, and fails on any report that is missing or has a line it cannot read.
flow-check: $(PLACED_DEF) $(FLOW_BUILD)/settings.txt
	CHECK_DEF=$(PLACED_DEF) CHECK_REPORTS=$(REPORTS) CHECK_SETTINGS=$(FLOW_BUILD)/settings.txt \
	CHECK_PIN_ORDER=$(FLOW_DIR)/$(FLOW_DESIGN).pins CHECK_OUT=$(REPORTS)/floorplan_check.rpt \
	$(OPENROAD_VIEW_EXE) -no_init -no_splash -exit $(FLOW_DIR)/check_floorplan.tcl

# The pin order that the neighbours build to, from the last floorplan
flow-pins: $(RESULTS)/2_floorplan.odb
	cp $(REPORTS)/$(FLOW_DESIGN).pins $(FLOW_DIR)/$(FLOW_DESIGN).pins

# Pictures of the floorplan and of the placed design
flow-pictures: $(PLACED_DEF) $(FLOORPLAN_DEF_OUT)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOORPLAN_DEF_OUT) PICTURE_DIR=$(FLOW_BUILD)/pictures \
		PICTURE_NAME=floorplan $(OPENROAD_VIEW_EXE) -no_init -no_splash -gui -exit $(FLOW_DIR)/pictures.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_DIR=$(FLOW_BUILD)/pictures \
		PICTURE_NAME=placed $(OPENROAD_VIEW_EXE) -no_init -no_splash -gui -exit $(FLOW_DIR)/pictures.tcl

# Picture of the routed block for the README
$(FLOW_BUILD)/pictures/routed.png: $(FINAL)/$(FLOW_DESIGN).def $(FLOW_DIR)/routed_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_DIR=$(FLOW_BUILD)/pictures \
		$(OPENROAD_VIEW_EXE) -no_init -no_splash -gui -exit $(FLOW_DIR)/routed_picture.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)

# Placed cells of the final layout by kind and by unit
CELL_BREAKDOWN = $(REPORTS)/cell_breakdown.rpt
flow-reports: $(CELL_BREAKDOWN)

$(CELL_BREAKDOWN): $(FINAL)/$(FLOW_DESIGN).v $(FINAL)/$(FLOW_DESIGN).def $(FLOW_DIR)/cell_breakdown.py
	python3 $(FLOW_DIR)/cell_breakdown.py --netlist $(FINAL)/$(FLOW_DESIGN).v --def $(FINAL)/$(FLOW_DESIGN).def --report $@
