# ECO 1 on the release 1.0 layout
#
# The release's RTL, testbench and scripts stay as they are. The patches below are applied
# to a copy under build/eco1/, the copy is synthesized, and the ECO stage edits the release's
# routed database into the ECO's final layout.

ECO_DIR := build/eco1
ECO_PATCHES := eco/error_log_rtl.patch eco/error_log_model.patch eco/error_log_bench.patch
ECO_CONFIG := signoff/giglio_llc_eco1.toml
ECO_VARIANT := eco1
ECO_FLOW := $(PROJECT_DIR)/$(ECO_DIR)/flow
ECO_RESULTS = $(ECO_FLOW)/results/asap7/giglio_llc/$(ECO_VARIANT)
ECO_LOGS = $(ECO_FLOW)/logs/asap7/giglio_llc/$(ECO_VARIANT)
ECO_FINAL = $(ECO_FLOW)/final
ECO_SOURCES = $(sort $(wildcard rtl/*.v tb/*.sv tb/*.f tb/models/*.v)) design.json
ECO_RTL = $(addprefix $(ECO_DIR)/,$(sort $(wildcard rtl/*.v)))

.PHONY: eco-sources eco-synth eco-patch eco-patch-selftest eco-layout eco-signoff eco-own-checks eco-handoff \
	eco-handoff-agreement eco-handoff-agreement-selftest eco-picture

# Patched copy of the RTL, testbench and model, with its design description
eco-sources: $(ECO_DIR)/design.json

$(ECO_DIR)/sources.sha256: content-stamps-always
	$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCHES),)

$(ECO_DIR)/design.json: $(ECO_DIR)/sources.sha256
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_DIR) < $$patch || exit 1; done
	sed -e 's#"rtl/#"$(ECO_DIR)/rtl/#' -e 's#"tb/#"$(ECO_DIR)/tb/#' design.json > $@

# Synthesis of the patched RTL, as for the release
eco-synth: $(ECO_DIR)/syn/giglio_llc.v

# The inner make builds the netlist by the release's synthesis rule.
ifneq ($(SYN_DIR),$(ECO_DIR)/syn)
$(ECO_DIR)/syn/giglio_llc.v: $(ECO_DIR)/design.json
	$(MAKE) --no-print-directory SYN_DIR=$(ECO_DIR)/syn RTL_FILES="$(ECO_RTL)" $@
endif

# Functional patch: the changed registers' cones, proved against the new netlist
ECO_LEFS = $(SYN_LEFS)
eco-patch: $(ECO_DIR)/patch/patch.tcl

$(ECO_DIR)/patch/patch.tcl: $(ECO_DIR)/syn/giglio_llc.v $(FINAL)/giglio_llc.v flow/eco_patch.py
	@mkdir -p $(@D)
	python3 -B flow/eco_patch.py --new $(ECO_DIR)/syn/giglio_llc.v --layout $(FINAL)/giglio_llc.v \
		--top giglio_llc --lef $(ECO_LEFS) --lib $(filter-out %fakeram7_2048x39.lib %fakeram7_256x256.lib,$(SYN_LIBS)) \
		--tcl $@.new --report $(@D)/patch.rpt --work $(@D) > $(@D)/patch.log 2>&1 \
		|| { tail -n 5 $(@D)/patch.log; exit 1; }
	@tail -n 1 $(@D)/patch.log
	mv $@.new $@

# ECO stage on the routed release database, then the flow's final report and GDS
ECO_STAGE_INPUTS = flow/eco.tcl flow/eco_cells.tcl flow/spare_cells.tcl flow/layer_rc.tcl
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ECO_FLOW) FLOW_VARIANT=$(ECO_VARIANT) \
	OPENROAD_EXE=$(OPENROAD_EXE) FLOW_THREADS=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(PROJECT_DIR)/$(ECO_DIR)/syn/giglio_llc.v SDC_FILE=$(FLOW_SDC)

eco-layout: $(ECO_FINAL)/giglio_llc.gds

$(ECO_DIR)/stage.sha256: content-stamps-always $(ECO_DIR)/patch/patch.tcl
	$(call content_stamp,$(ECO_STAGE_INPUTS) $(ECO_DIR)/patch/patch.tcl $(RESULTS)/6_final.odb,"threads=$(FLOW_THREADS)")

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_DIR)/stage.sha256
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_FLOW)/reports/asap7/giglio_llc/$(ECO_VARIANT)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	ECO_START=$(RESULTS)/6_final.odb ECO_PATCH=$(ECO_DIR)/patch/patch.tcl ECO_OUT=$@ \
		ECO_REPORTS=$(PROJECT_DIR)/$(ECO_DIR)/stage ECO_SDC=$(RESULTS)/6_final.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
		SLOW_LIB_FILES="$$($(ORFS) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" \
		FAST_LIB_FILES="$$($(ORFS) print-FAST_LIB_FILES | sed 's/^FAST_LIB_FILES: //')" \
		$(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit flow/eco.tcl > $(ECO_LOGS)/eco.log 2>&1 \
		|| { tail -n 30 $(ECO_LOGS)/eco.log; exit 1; }

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds

$(ECO_FINAL)/giglio_llc.gds: $(ECO_RESULTS)/6_final.gds $(VIEWS_INPUTS)
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.gds $@
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/giglio_llc.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/giglio_llc.v
	FINAL_ODB=$(ECO_RESULTS)/6_final.odb FINAL_DIR=$(ECO_FINAL) FINAL_SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
		SLOW_LIB_FILES="$$($(ORFS) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" \
		FAST_LIB_FILES="$$($(ORFS) print-FAST_LIB_FILES | sed 's/^FAST_LIB_FILES: //')" \
		$(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/final_views.tcl > $(ECO_LOGS)/final_views.log 2>&1 \
		|| { tail -n 20 $(ECO_LOGS)/final_views.log; exit 1; }

# Bad input for the patch's proof: the proved patch without the reconnection of one
# changed sink must fail its proof with a counterexample.
ECO_PATCH_SELFTEST := $(ECO_DIR)/patch_selftest
eco-patch-selftest: $(ECO_DIR)/syn/giglio_llc.v $(FINAL)/giglio_llc.v flow/eco_patch.py
	@mkdir -p $(ECO_PATCH_SELFTEST)
	@python3 -B flow/eco_patch.py --new $(ECO_DIR)/syn/giglio_llc.v --layout $(FINAL)/giglio_llc.v \
		--top giglio_llc --lef $(ECO_LEFS) --lib $(filter-out %fakeram7_2048x39.lib %fakeram7_256x256.lib,$(SYN_LIBS)) \
		--tcl $(ECO_PATCH_SELFTEST)/patch.tcl --report $(ECO_PATCH_SELFTEST)/patch.rpt --work $(ECO_PATCH_SELFTEST) \
		--break-sink > $(ECO_PATCH_SELFTEST)/patch.log 2>&1; echo $$? > $(ECO_PATCH_SELFTEST)/status
	@if [ "$$(cat $(ECO_PATCH_SELFTEST)/status)" = 0 ]; then \
		echo "bad   eco_patch_break_sink: passed on its bad input"; exit 1; \
	elif grep -q -E '^FAIL eco_patch: the patch without .* differs' $(ECO_PATCH_SELFTEST)/patch.log; then \
		echo "ok    eco_patch_break_sink: $$(grep -m1 '^FAIL' $(ECO_PATCH_SELFTEST)/patch.log)"; \
	else \
		echo "bad   eco_patch_break_sink: failed otherwise"; tail -n 3 $(ECO_PATCH_SELFTEST)/patch.log; exit 1; \
	fi

# Hand-off views of ECO 1, made by the release's rules from the ECO's layout, and their
# agreement with the ECO's sign-off, run after eco-signoff
ECO_OWN = OWN_DIR=$(ECO_DIR)/own_checks OWN_DEF=$(ECO_FINAL)/giglio_llc.def OWN_NETLIST=$(ECO_FINAL)/giglio_llc.v \
	OWN_SIM_MODELS="$(wildcard $(ECO_DIR)/tb/models/*.v)"
ECO_VIEWS = HANDOFF=$(ECO_DIR)/handoff VIEW_FINAL=$(ECO_FINAL) VIEW_ODB=$(ECO_RESULTS)/6_final.odb \
	SIGNOFF_REPORT=build/signoff/giglio_llc_eco1/report.json $(ECO_OWN)

eco-handoff: $(ECO_FINAL)/giglio_llc.gds
	$(MAKE) --no-print-directory $(ECO_VIEWS) handoff

eco-handoff-agreement: eco-handoff
	$(MAKE) --no-print-directory $(ECO_VIEWS) handoff-agreement

eco-handoff-agreement-selftest: eco-handoff
	$(MAKE) --no-print-directory $(ECO_VIEWS) handoff-agreement-selftest

# Sign-off of ECO 1, then the project's own checks on its views
eco-own-checks: $(ECO_FINAL)/giglio_llc.gds
	$(MAKE) --no-print-directory $(ECO_OWN) own-checks

eco-signoff: eco-handoff
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco-own-checks
	$(MAKE) --no-print-directory eco-patch-selftest

# Picture of the ECO's cells over the block, for the README
eco-picture: $(ECO_DIR)/pictures/eco.png

$(ECO_DIR)/pictures/eco.png: $(ECO_FINAL)/giglio_llc.gds flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_FINAL)/giglio_llc.def PICTURE_DIR=$(@D) \
		$(OPENROAD_VIEW_EXE) -no_init -no_splash -gui -exit flow/eco_picture.tcl
