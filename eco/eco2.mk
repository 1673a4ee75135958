# ECO 2 on the release 1.1 layout, in metal only
#
# The patches of ECO 1 and then those of ECO 2 are applied to a copy under build/eco2/,
# and the copy is synthesized. The patch is mapped onto named spare cells of the release
# 1.1 layout, and the metal-only stage rewires them on the routed database.

ECO2_DIR := build/eco2
ECO2_PATCHES := eco/partition_log_rtl.patch eco/partition_log_model.patch eco/partition_log_bench.patch
ECO2_CONFIG := signoff/giglio_llc_eco2.toml
ECO2_VARIANT := eco2
ECO2_FLOW := $(PROJECT_DIR)/$(ECO2_DIR)/flow
ECO2_RESULTS = $(ECO2_FLOW)/results/asap7/giglio_llc/$(ECO2_VARIANT)
ECO2_LOGS = $(ECO2_FLOW)/logs/asap7/giglio_llc/$(ECO2_VARIANT)
ECO2_FINAL = $(ECO2_FLOW)/final
ECO2_RTL = $(addprefix $(ECO2_DIR)/,$(sort $(wildcard rtl/*.v)))

.PHONY: eco2-sources eco2-synth

# Patched copy of the RTL, testbench and model, with its design description
eco2-sources: $(ECO2_DIR)/design.json

$(ECO2_DIR)/sources.sha256: content-stamps-always
	$(call content_stamp,$(ECO_SOURCES) $(ECO_PATCHES) $(ECO2_PATCHES),)

$(ECO2_DIR)/design.json: $(ECO2_DIR)/sources.sha256
	rm -rf $(ECO2_DIR)/rtl $(ECO2_DIR)/tb
	cp -r rtl tb $(ECO2_DIR)/
	for patch in $(ECO_PATCHES) $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_DIR) < $$patch || exit 1; done
	sed -e 's#"rtl/#"$(ECO2_DIR)/rtl/#' -e 's#"tb/#"$(ECO2_DIR)/tb/#' design.json > $@

# Synthesis of the patched RTL, as for the release
eco2-synth: $(ECO2_DIR)/syn/giglio_llc.v

ifneq ($(SYN_DIR),$(ECO2_DIR)/syn)
$(ECO2_DIR)/syn/giglio_llc.v: $(ECO2_DIR)/design.json
	$(MAKE) --no-print-directory SYN_DIR=$(ECO2_DIR)/syn RTL_FILES="$(ECO2_RTL)" $@
endif

# Mapping onto named spare cells of the release 1.1 layout, proved against the new netlist
ECO2_EDITS := $(ECO2_DIR)/map/edits.tcl
ECO2_MAP_LIBS = $(filter-out %fakeram7_2048x39.lib %fakeram7_256x256.lib,$(SYN_LIBS))
ECO2_START = $(ECO_FINAL)
ECO2_NEW ?= $(ECO2_DIR)/syn/giglio_llc.v
.PHONY: eco2-map eco2-map-selftest

eco2-map: $(ECO2_EDITS)

# Slews of the released nets with their extracted parasitics, for the branch budget
$(ECO2_DIR)/map/slews.txt: $(ECO2_START)/giglio_llc.gds $(ECO_DIR)/handoff/giglio_llc.slow.spef flow/eco2_slews.tcl
	@mkdir -p $(@D)
	ECO2_START_ODB=$(ECO2_START_ODB) ECO2_SDC=constraints/giglio_llc_func.sdc ECO2_SLEWS=$@.new \
		ECO2_SPEF=$(ECO_DIR)/handoff/giglio_llc.slow.spef PLATFORM_DIR=$(PLATFORM_DIR) \
		SLOW_LIB_FILES="$$($(ORFS) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" \
		$(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit flow/eco2_slews.tcl > $(@D)/slews.log 2>&1 \
		|| { tail -n 20 $(@D)/slews.log; exit 1; }
	mv $@.new $@

$(ECO2_EDITS): $(ECO2_NEW) $(ECO2_START)/giglio_llc.gds $(ECO2_DIR)/map/slews.txt flow/eco2_map.py flow/eco_patch.py
	@mkdir -p $(@D)
	python3 -B flow/eco2_map.py --new $(ECO2_NEW) --layout $(ECO2_START)/giglio_llc.v \
		--def $(ECO2_START)/giglio_llc.def --top giglio_llc --lef $(SYN_LEFS) --lib $(ECO2_MAP_LIBS) \
		--slews $(ECO2_DIR)/map/slews.txt --tcl $@.new --report $(@D)/map.rpt --work $(@D) > $(@D)/map.log 2>&1 \
		|| { tail -n 5 $(@D)/map.log; exit 1; }
	@tail -n 1 $(@D)/map.log
	mv $@.new.branches $(@D)/branches.txt
	mv $@.new $@

# Bad input for the mapping's proof: the mapping without the first result register's
# reconnection must fail its proof.
ECO2_MAP_SELFTEST := $(ECO2_DIR)/map_selftest
eco2-map-selftest: $(ECO2_NEW) $(ECO2_START)/giglio_llc.gds $(ECO2_DIR)/map/slews.txt flow/eco2_map.py flow/eco_patch.py
	@mkdir -p $(ECO2_MAP_SELFTEST)
	@python3 -B flow/eco2_map.py --new $(ECO2_NEW) --layout $(ECO2_START)/giglio_llc.v \
		--def $(ECO2_START)/giglio_llc.def --top giglio_llc --lef $(SYN_LEFS) --lib $(ECO2_MAP_LIBS) \
		--slews $(ECO2_DIR)/map/slews.txt \
		--tcl $(ECO2_MAP_SELFTEST)/edits.tcl --report $(ECO2_MAP_SELFTEST)/map.rpt --work $(ECO2_MAP_SELFTEST) \
		--break-edit > $(ECO2_MAP_SELFTEST)/map.log 2>&1; echo $$? > $(ECO2_MAP_SELFTEST)/status
	@if [ "$$(cat $(ECO2_MAP_SELFTEST)/status)" = 0 ]; then \
		echo "bad   eco2_map_break_edit: passed on its bad input"; exit 1; \
	elif grep -q -E '^FAIL eco2_map: the mapping without .* differs' $(ECO2_MAP_SELFTEST)/map.log; then \
		echo "ok    eco2_map_break_edit: $$(grep -m1 '^FAIL' $(ECO2_MAP_SELFTEST)/map.log)"; \
	else \
		echo "bad   eco2_map_break_edit: failed otherwise"; tail -n 3 $(ECO2_MAP_SELFTEST)/map.log; exit 1; \
	fi

# Timing of the mapped netlist before routing, with the grade's derates, each mode at
# both corners
ECO2_TIMING_MODES := func shift
.PHONY: eco2-timing

eco2-timing: $(ECO2_TIMING_MODES:%=$(ECO2_DIR)/map/timing_%.rpt)

$(ECO2_DIR)/map/timing_%.rpt: $(ECO2_EDITS) flow/eco2_timing.tcl flow/eco2_edits.tcl flow/eco2_spef.py \
		constraints/giglio_llc_%.sdc $(ECO_DIR)/handoff/giglio_llc.slow.spef
	ECO2_MODE=$* ECO2_SDC=constraints/giglio_llc_$*.sdc ECO2_REPORT=$@.new ECO2_EDITS=$(ECO2_EDITS) \
		ECO2_BRANCHES=$(ECO2_DIR)/map/branches.txt \
		ECO2_START_ODB=$(ECO2_START_ODB) ECO2_SPEF=$(ECO_DIR)/handoff/giglio_llc.slow.spef PLATFORM_DIR=$(PLATFORM_DIR) \
		SLOW_LIB_FILES="$$($(ORFS) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" \
		FAST_LIB_FILES="$$($(ORFS) print-FAST_LIB_FILES | sed 's/^FAST_LIB_FILES: //')" \
		$(OPENROAD_EXE) -threads $(FLOW_THREADS) -exit flow/eco2_timing.tcl > $(ECO2_DIR)/map/timing_$*.log 2>&1 \
		|| { tail -n 20 $(ECO2_DIR)/map/timing_$*.log; exit 1; }
	@rm -f $@.new.spef $@.new.nets
	mv $@.new $@
	@grep -q '^PASS' $@ || { tail -n 1 $@; exit 1; }

include eco/eco2_stage.mk

# Hand-off views of ECO 2, made by the release's rules from the ECO's layout, and their
# agreement with the ECO's sign-off, run after eco2-signoff
ECO2_OWN = OWN_DIR=$(ECO2_DIR)/own_checks OWN_DEF=$(ECO2_FINAL)/giglio_llc.def OWN_NETLIST=$(ECO2_FINAL)/giglio_llc.v \
	OWN_SIM_MODELS="$(wildcard $(ECO2_DIR)/tb/models/*.v)"
ECO2_VIEWS = HANDOFF=$(ECO2_DIR)/handoff VIEW_FINAL=$(ECO2_FINAL) VIEW_ODB=$(ECO2_RESULTS)/6_final.odb \
	SIGNOFF_REPORT=build/signoff/giglio_llc_eco2/report.json $(ECO2_OWN)
.PHONY: eco2-handoff eco2-handoff-agreement eco2-handoff-agreement-selftest eco2-own-checks eco2-signoff eco2-picture

eco2-handoff: $(ECO2_FINAL)/giglio_llc.gds
	$(MAKE) --no-print-directory $(ECO2_VIEWS) handoff

eco2-handoff-agreement: eco2-handoff
	$(MAKE) --no-print-directory $(ECO2_VIEWS) handoff-agreement

eco2-handoff-agreement-selftest: eco2-handoff
	$(MAKE) --no-print-directory $(ECO2_VIEWS) handoff-agreement-selftest

# Sign-off of ECO 2, then the project's own checks on its views, the mapping's timing
# and the bad inputs of the mapping's proof and of the stage's check
eco2-own-checks: $(ECO2_FINAL)/giglio_llc.gds
	$(MAKE) --no-print-directory $(ECO2_OWN) own-checks

eco2-signoff: eco2-handoff eco2-timing
	signoff run $(ECO2_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco2-own-checks
	$(MAKE) --no-print-directory eco2-map-selftest
	$(MAKE) --no-print-directory eco2-stage-selftest

# Picture of the rewired spare cells, for the README
eco2-picture: $(ECO2_DIR)/pictures/eco2.png

$(ECO2_DIR)/pictures/eco2.png: $(ECO2_FINAL)/giglio_llc.gds $(ECO2_EDITS) flow/eco2_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO2_FINAL)/giglio_llc.def PICTURE_EDITS=$(ECO2_EDITS) PICTURE_DIR=$(@D) \
		$(OPENROAD_VIEW_EXE) -no_init -no_splash -gui -exit flow/eco2_picture.tcl
