# ECO 4 on the 1.0 GHz grade's ECO 3 layout: clock-tree slew under the constraints'
# clock-path limit
#
# The ECO 3 layout, its RTL copy and its netlist stay as they are, so make still builds
# them. The stage (flow/eco4.tcl) gives the driver of each clock pin over the target the
# SLVT cell of the same size, on the routed database; the flow's final report, GDS and
# views follow. The function is ECO 3's, so the stage needs no patch and the sign-off
# compares the layout with the ECO 3 copy's RTL and netlist.

ECO4_DIR := build/1ghz_eco4
ECO4_TOP := giglio_llc
ECO4_VARIANT := eco4
# The same thread count as the ECO 3 stage, whatever THREADS is
ECO4_THREADS := 8
ECO4_SIGNOFF_THREADS := 4
ECO4_SDC := constraints/giglio_llc_1ghz
ECO4_SETTINGS = $(GRADE_SETTINGS)
ECO4_START = $(ECO3_GRADE_RESULTS)
ECO4_START_FINAL = $(ECO3_GRADE_FINAL)
ECO4_CONFIG := signoff/giglio_llc_1ghz_eco4.toml
# The constraints' clock-path limit is 60 ps; the stage leaves 2 ps under it.
ECO4_SLEW_TARGET_PS := 58
ECO4_RC_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
ECO4_VIA_RC = $(PLATFORM_DIR)/setRC.tcl
# The start layout's parasitics, by the own checks' extraction script with the kit's via
# resistances, run by the open tool as the own checks run it (tools/README.rst)
ECO4_SPEF = $(ECO4_DIR)/stage/start_vias.spef

ECO4_WORK := $(PROJECT_DIR)/$(ECO4_DIR)/flow
ECO4_RESULTS = $(ECO4_WORK)/results/asap7/$(ECO4_TOP)/$(ECO4_VARIANT)
ECO4_LOGS = $(ECO4_WORK)/logs/asap7/$(ECO4_TOP)/$(ECO4_VARIANT)
ECO4_FINAL = $(ECO4_WORK)/final
ECO4_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ECO4_SETTINGS) WORK_HOME=$(ECO4_WORK) FLOW_VARIANT=$(ECO4_VARIANT) \
	OPENROAD_EXE=$(OPENROAD_EXE) FLOW_THREADS=$(ECO4_THREADS) \
	SYNTH_NETLIST_FILES=$(PROJECT_DIR)/$(ECO3_GRADE_NETLIST) SDC_FILE=$(PROJECT_DIR)/$(ECO4_SDC)_func.sdc
ECO4_LIBS = SLOW_LIB_FILES="$$($(ORFS) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" \
	FAST_LIB_FILES="$$($(ORFS) print-FAST_LIB_FILES | sed 's/^FAST_LIB_FILES: //')"

.PHONY: grade-eco4-layout grade-eco4-stage-selftest grade-eco4-handoff grade-eco4-own-all grade-eco4-signoff \
	grade-eco4-handoff-agreement grade-eco4-handoff-agreement-selftest

# The stage on the routed database, then the flow's final report and GDS
grade-eco4-layout: $(ECO4_FINAL)/$(ECO4_TOP).gds

# eco4_stage: database to write, reports folder, log, target in ps
define eco4_stage
	ECO_START=$(ECO4_START)/6_final.odb ECO_OUT=$(1) ECO_REPORTS=$(2) ECO_SDC=$(PROJECT_DIR)/$(ECO4_SDC)_func.sdc \
		ECO_SLEW_TARGET_PS=$(4) ECO_SPEF=$(ECO4_SPEF) $(ECO4_LIBS) \
		$(OPENROAD_EXE) -threads $(ECO4_THREADS) -exit flow/eco4.tcl > $(3) 2>&1
endef

$(ECO4_DIR)/extract.sha256: content-stamps-always $(ECO3_GRADE_FINAL)/$(ECO4_TOP).gds
	$(call content_stamp,$(ECO4_START_FINAL)/$(ECO4_TOP).def $(OWN_SCRIPTS)/extract_spef.tcl $(OWN_SCRIPTS)/read_layout.tcl \
		$(ECO4_RC_RULES) $(ECO4_VIA_RC),)

$(ECO4_SPEF): $(ECO4_DIR)/extract.sha256
	@mkdir -p $(@D)
	CHECK_NAME=extract_spef_vias CHECK_DEF=$(ECO4_START_FINAL)/$(ECO4_TOP).def CHECK_LEFS="$(OWN_LEFS)" \
		CHECK_RC_RULES=$(ECO4_RC_RULES) CHECK_VIA_RC=$(ECO4_VIA_RC) CHECK_SPEF=$@.new \
		$(OPENROAD) -exit $(OWN_SCRIPTS)/extract_spef.tcl > $(@D)/extract.log 2>&1 \
		|| { tail -n 5 $(@D)/extract.log; rm -f $@.new; exit 1; }
	mv $@.new $@

$(ECO4_DIR)/stage.sha256: content-stamps-always $(ECO3_GRADE_FINAL)/$(ECO4_TOP).gds $(ECO4_SPEF)
	$(call content_stamp,flow/eco4.tcl $(ECO4_START)/6_final.odb $(ECO4_START)/6_final.sdc $(ECO4_SDC)_func.sdc \
		$(ECO4_SPEF),"threads=$(ECO4_THREADS) target=$(ECO4_SLEW_TARGET_PS)")

$(ECO4_RESULTS)/6_1_fill.odb: $(ECO4_DIR)/stage.sha256
	mkdir -p $(ECO4_RESULTS) $(ECO4_LOGS) $(ECO4_WORK)/reports/asap7/$(ECO4_TOP)/$(ECO4_VARIANT)
	cp $(ECO4_START)/6_final.sdc $(ECO4_RESULTS)/6_1_fill.sdc
	cp $(ECO4_START)/6_final.sdc $(ECO4_RESULTS)/6_final.sdc
	$(call eco4_stage,$@.new,$(PROJECT_DIR)/$(ECO4_DIR)/stage,$(ECO4_LOGS)/eco4.log,$(ECO4_SLEW_TARGET_PS)) \
		|| { tail -n 30 $(ECO4_LOGS)/eco4.log; exit 1; }
	@grep '^ECO 4: ' $(ECO4_LOGS)/eco4.log
	mv $@.new $@

$(ECO4_RESULTS)/6_final.gds: $(ECO4_RESULTS)/6_1_fill.odb
	$(ECO4_ORFS) do-6_report
	$(ECO4_ORFS) do-gds

$(ECO4_FINAL)/$(ECO4_TOP).gds: $(ECO4_RESULTS)/6_final.gds $(VIEWS_INPUTS)
	mkdir -p $(ECO4_FINAL)
	cp $(ECO4_RESULTS)/6_final.def $(ECO4_FINAL)/$(ECO4_TOP).def
	cp $(ECO4_RESULTS)/6_final.v $(ECO4_FINAL)/$(ECO4_TOP).v
	FINAL_ODB=$(ECO4_RESULTS)/6_final.odb FINAL_DIR=$(ECO4_FINAL) FINAL_TOP=$(ECO4_TOP) \
		FINAL_SDC=$(PROJECT_DIR)/$(ECO4_SDC)_func.sdc PLATFORM_DIR=$(PLATFORM_DIR) $(ECO4_LIBS) \
		$(OPENROAD_EXE) -threads $(ECO4_THREADS) -exit $(FLOW_DIR)/final_views.tcl > $(ECO4_LOGS)/final_views.log 2>&1 \
		|| { tail -n 20 $(ECO4_LOGS)/final_views.log; exit 1; }
	cp $(ECO4_RESULTS)/6_final.gds $@

# Bad input: with a target of 57 ps the stage swaps the same driver, the pin stays at
# 57.5 ps, and the stage must fail on it and write no database. (With a target of 20 ps it
# stopped earlier, at a dont_touch SRAM clock buffer that the database refused to change.)
grade-eco4-stage-selftest: $(ECO4_SPEF)
	@mkdir -p $(ECO4_DIR)/stage_selftest
	@$(call eco4_stage,$(ECO4_DIR)/stage_selftest/out.odb,$(PROJECT_DIR)/$(ECO4_DIR)/stage_selftest,$(ECO4_DIR)/stage_selftest/eco4.log,57); \
		echo $$? > $(ECO4_DIR)/stage_selftest/status
	@if [ "$$(cat $(ECO4_DIR)/stage_selftest/status)" = 0 ] || [ -e $(ECO4_DIR)/stage_selftest/out.odb ]; then \
		echo "bad   grade-eco4_stage_target_57ps: passed on its bad input"; exit 1; \
	elif grep -q -E 'ECO 4: [0-9]+ clock pins still over 57 ps' $(ECO4_DIR)/stage_selftest/eco4.log; then \
		echo "ok    grade-eco4_stage_target_57ps: $$(grep -m1 -o -E 'ECO 4: [0-9]+ clock pins still over.*' $(ECO4_DIR)/stage_selftest/eco4.log)"; \
	else \
		echo "bad   grade-eco4_stage_target_57ps: failed otherwise"; tail -n 3 $(ECO4_DIR)/stage_selftest/eco4.log; exit 1; \
	fi

# The project's own checks and hand-off views, by the grade's rules, on the ECO's layout
ECO4_OWN = OWN_TOP=$(ECO4_TOP) OWN_DIR=$(ECO4_DIR)/own_checks OWN_DEF=$(ECO4_FINAL)/$(ECO4_TOP).def \
	OWN_NETLIST=$(ECO4_FINAL)/$(ECO4_TOP).v OWN_SIM_MODELS="$(wildcard $(ECO3_GRADE_DIR)/tb/models/*.v)" \
	OWN_SDC_func=$(ECO4_SDC)_func.sdc OWN_SDC_shift=$(ECO4_SDC)_shift.sdc $(ECO3_GRADE_OWN_SETTINGS)
ECO4_VIEWS = HANDOFF=$(ECO4_DIR)/handoff VIEW_FINAL=$(ECO4_FINAL) VIEW_ODB=$(ECO4_RESULTS)/6_final.odb \
	HANDOFF_CONSTRAINTS=$(ECO4_SDC) \
	SIGNOFF_REPORT=build/signoff/$(basename $(notdir $(ECO4_CONFIG)))/report.json $(ECO4_OWN)

grade-eco4-handoff: $(ECO4_FINAL)/$(ECO4_TOP).gds
	$(GRADE_MAKE) $(ECO4_VIEWS) handoff

grade-eco4-handoff-agreement: grade-eco4-handoff
	$(GRADE_MAKE) $(ECO4_VIEWS) handoff-agreement

grade-eco4-handoff-agreement-selftest: grade-eco4-handoff
	$(GRADE_MAKE) $(ECO4_VIEWS) handoff-agreement-selftest

# The own checks and their bad inputs in one call, four at a time, so the layout is
# extracted once
grade-eco4-own-all: $(ECO4_FINAL)/$(ECO4_TOP).gds
	$(GRADE_MAKE) -j4 $(ECO4_OWN) own-checks check-own-selftest

# Sign-off, then the own checks, their bad inputs and the stage's bad input
grade-eco4-signoff: grade-eco4-handoff
	signoff run $(ECO4_CONFIG) -j $(ECO4_SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory grade-eco4-own-all
	$(MAKE) --no-print-directory grade-eco4-stage-selftest

# Picture of the swapped buffer and the net that it drives, for the README
.PHONY: grade-eco4-picture
grade-eco4-picture: $(ECO4_DIR)/pictures/eco4.png

$(ECO4_DIR)/pictures/eco4.png: $(ECO4_FINAL)/$(ECO4_TOP).gds flow/eco4_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO4_FINAL)/$(ECO4_TOP).def PICTURE_SWAPS=$(ECO4_DIR)/stage/slew.rpt \
		PICTURE_DIR=$(@D) $(OPENROAD_VIEW_EXE) -no_init -no_splash -gui -exit flow/eco4_picture.tcl
