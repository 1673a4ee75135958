# Release 1.3: the 1.0 GHz grade, a new layout of release 1.2's function
#
# The release's RTL, testbench and scripts stay as they are. ECO 1's and then ECO 2's
# patches are applied to a copy under build/1ghz/, which is synthesized against the
# grade's constraints and laid out by the block's flow with the grade's settings file,
# flow/config_1ghz.mk, which includes the block's and sets the grade's values after it.

GRADE_DIR := build/1ghz
GRADE_PATCHES := $(ECO_PATCHES) $(ECO2_PATCHES)
GRADE_CONFIG := signoff/giglio_llc_1ghz.toml
GRADE_SDC_func := constraints/giglio_llc_1ghz_func.sdc
GRADE_SDC_shift := constraints/giglio_llc_1ghz_shift.sdc
GRADE_RTL = $(addprefix $(GRADE_DIR)/,$(sort $(wildcard rtl/*.v)))
GRADE_FLOW := $(PROJECT_DIR)/$(GRADE_DIR)/flow
GRADE_SETTINGS := $(FLOW_DIR)/config_1ghz.mk
GRADE_RESULTS = $(GRADE_FLOW)/results/asap7/giglio_llc/base
GRADE_REPORTS = $(GRADE_FLOW)/reports/asap7/giglio_llc/base
GRADE_LOGS = $(GRADE_FLOW)/logs/asap7/giglio_llc/base
GRADE_FINAL = $(GRADE_FLOW)/final

.PHONY: grade-sources grade-synth grade-layout grade-place grade-cts grade-grt

# Patched copy of the RTL, testbench and model, with its design description
grade-sources: $(GRADE_DIR)/design.json

$(GRADE_DIR)/sources.sha256: content-stamps-always
	$(call content_stamp,$(ECO_SOURCES) $(GRADE_PATCHES),)

$(GRADE_DIR)/design.json: $(GRADE_DIR)/sources.sha256
	rm -rf $(GRADE_DIR)/rtl $(GRADE_DIR)/tb
	cp -r rtl tb $(GRADE_DIR)/
	for patch in $(GRADE_PATCHES); do patch -s -p1 -d $(GRADE_DIR) < $$patch || exit 1; done
	sed -e 's#"rtl/#"$(GRADE_DIR)/rtl/#' -e 's#"tb/#"$(GRADE_DIR)/tb/#' design.json > $@

# Synthesis of the copy at 1.0 ns, by the release's synthesis rule
grade-synth: $(GRADE_DIR)/syn/giglio_llc.v

ifneq ($(SYN_DIR),$(GRADE_DIR)/syn)
$(GRADE_DIR)/syn/giglio_llc.v: $(GRADE_DIR)/design.json
	$(MAKE) --no-print-directory SYN_DIR=$(GRADE_DIR)/syn SYN_SDC=$(GRADE_SDC_func) RTL_FILES="$(GRADE_RTL)" $@
endif

# Layout by the block's flow, with the grade's netlist, constraints and settings
GRADE_FLOW_SETTINGS = $(FLOW_DIR)/config.mk $(GRADE_SETTINGS) \
	$(addprefix $(FLOW_DIR)/,grade_post_global_place.tcl grade_spares.tcl)
GRADE_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_FLOW) NETLIST=$(PROJECT_DIR)/$(GRADE_DIR)/syn/giglio_llc.v \
	FLOW_SDC=$(PROJECT_DIR)/$(GRADE_SDC_func) FLOW_CONFIG=$(GRADE_SETTINGS) \
	FLOW_SETTINGS_FILES="$(GRADE_FLOW_SETTINGS)" \
	FLOW_CONSTRAINTS="$(filter-out $(PROJECT_DIR)/constraints/giglio_llc_2m_%,$(wildcard $(PROJECT_DIR)/constraints/*.sdc))"

grade-place: $(GRADE_DIR)/syn/giglio_llc.v
	$(GRADE_MAKE) flow-place flow-def

grade-cts: $(GRADE_DIR)/syn/giglio_llc.v
	$(GRADE_MAKE) flow-cts

grade-grt: $(GRADE_DIR)/syn/giglio_llc.v
	$(GRADE_MAKE) flow-grt

grade-layout: $(GRADE_DIR)/syn/giglio_llc.v
	$(GRADE_MAKE) flow-final

# The project's own checks on the grade's layout
GRADE_OWN = OWN_DIR=$(GRADE_DIR)/own_checks OWN_DEF=$(GRADE_FINAL)/giglio_llc.def OWN_NETLIST=$(GRADE_FINAL)/giglio_llc.v \
	OWN_SIM_MODELS="$(wildcard $(GRADE_DIR)/tb/models/*.v)" OWN_SDC_func=$(GRADE_SDC_func) OWN_SDC_shift=$(GRADE_SDC_shift) \
	OWN_FLOORPLAN_DEF=$(GRADE_FLOW)/giglio_llc_floorplan.def $(GRADE_ARRIVAL)

# Mean clk arrival against release 1.2's, whose chip tree the grade keeps
# The references are release 1.2's final layout measured by the same check on the same
# extraction: at every clk register, and at the registers behind the mesh and bank ports.
GRADE_ARRIVAL = OWN_ARRIVAL_CORNERS="slow fast" OWN_ARRIVAL_TOLERANCE_PS=10 \
	OWN_ARRIVAL_MEAN_PS_slow=281.0 OWN_ARRIVAL_PORT_MEAN_PS_slow=275.0 \
	OWN_ARRIVAL_MEAN_PS_fast=167.3 OWN_ARRIVAL_PORT_MEAN_PS_fast=164.7

.PHONY: grade-own-checks
grade-own-checks: grade-layout
	$(GRADE_MAKE) $(GRADE_OWN) own-checks

# Hand-off views of the grade, made by the block's rules from the grade's layout and
# constraints, and their agreement with the grade's sign-off, run after grade-signoff
GRADE_VIEWS = HANDOFF=$(GRADE_DIR)/handoff VIEW_FINAL=$(GRADE_FINAL) VIEW_ODB=$(GRADE_RESULTS)/6_final.odb \
	HANDOFF_CONSTRAINTS=constraints/giglio_llc_1ghz SIGNOFF_REPORT=build/signoff/giglio_llc_1ghz/report.json $(GRADE_OWN)

.PHONY: grade-handoff grade-handoff-agreement grade-handoff-agreement-selftest grade-own-selftest grade-signoff

grade-handoff: grade-layout
	$(GRADE_MAKE) $(GRADE_VIEWS) handoff

grade-handoff-agreement: grade-handoff
	$(GRADE_MAKE) $(GRADE_VIEWS) handoff-agreement

grade-handoff-agreement-selftest: grade-handoff
	$(GRADE_MAKE) $(GRADE_VIEWS) handoff-agreement-selftest

# The own checks' bad inputs, on the grade's layout, with the arrival check's own case
grade-own-selftest: grade-layout
	$(GRADE_MAKE) $(GRADE_OWN) OWN_ARRIVAL_SELFTEST=1 check-own-selftest

# Sign-off of the grade, then the project's own checks and their bad inputs
# It runs beside the ECOs' sign-off, so it takes four threads as release 1.0's does.
GRADE_SIGNOFF_THREADS := 4
grade-signoff: grade-handoff
	signoff run $(GRADE_CONFIG) -j $(GRADE_SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory grade-own-all

# The own checks and their bad inputs in one call, four at a time, so the layout is
# extracted once
.PHONY: grade-own-all
grade-own-all: grade-layout
	$(GRADE_MAKE) -j4 $(GRADE_OWN) OWN_ARRIVAL_SELFTEST=1 own-checks check-own-selftest

# Worst setup slack by path class at the slow corner, for the run record: the grade at
# global placement (ideal clocks), after the tree and routed, and release 1.2's final
# layout at 1.111 ns, each with the own checks' extraction where routed
GRADE_CLASSES = $(GRADE_DIR)/classes
.PHONY: grade-classes
# classes_run: name, database or DEF setting, SDC, SPEF, propagated
define classes_run
	@mkdir -p $(GRADE_CLASSES)
	$(2) CLASS_LEFS="$(SYN_LEFS)" CLASS_LIBS="$(SLOW_LIBS)" CLASS_SDC=$(3) CLASS_SPEF=$(4) CLASS_PROPAGATED=$(5) \
		PLATFORM_DIR=$(PLATFORM_DIR) CLASS_REPORT=$(GRADE_CLASSES)/$(1).rpt \
		$(OPENROAD_EXE) -no_init -threads $(THREADS) -exit flow/timing_classes.tcl > $(GRADE_CLASSES)/$(1).log 2>&1 \
		|| { tail -n 5 $(GRADE_CLASSES)/$(1).log; exit 1; }
endef

# Release 1.2's extraction comes from its own checks (make eco2-own-checks).
grade-classes: grade-layout
	$(GRADE_MAKE) $(GRADE_OWN) $(GRADE_DIR)/own_checks/extract_spef.status
	$(call classes_run,grade_placed,CLASS_DB=$(GRADE_RESULTS)/3_3_place_gp.odb,$(GRADE_SDC_func),,0)
	$(call classes_run,grade_cts,CLASS_DB=$(GRADE_RESULTS)/4_cts.odb,$(GRADE_SDC_func),,1)
	$(call classes_run,grade_routed,CLASS_DEF=$(GRADE_FINAL)/giglio_llc.def,$(GRADE_SDC_func),$(GRADE_DIR)/own_checks/giglio_llc.spef,1)
	$(call classes_run,release_1_2_routed,CLASS_DEF=$(ECO2_FINAL)/giglio_llc.def,constraints/giglio_llc_func.sdc,$(ECO2_DIR)/own_checks/giglio_llc.spef,1)
	@for run in grade_placed grade_cts grade_routed release_1_2_routed; do echo "== $$run"; \
		sed -n '/^class /,/^$$/p' $(GRADE_CLASSES)/$$run.rpt; done

# Farthest standard-cell site from a spare flop on the grade's final layout; release
# 1.0's layout, which has no spares, is its bad input.
.PHONY: grade-spare-reach
grade-spare-reach: grade-layout
	python3 -B flow/spare_reach.py --def $(GRADE_FINAL)/giglio_llc.def
	@if python3 -B flow/spare_reach.py --def $(FINAL)/giglio_llc.def > $(GRADE_DIR)/spare_reach_bad.log 2>&1; then \
		echo "bad   spare_reach_no_spares: passed on its bad input"; exit 1; \
	else echo "ok    spare_reach_no_spares: $$(tail -n 1 $(GRADE_DIR)/spare_reach_bad.log)"; fi

# Picture of the grade's routed layout, for the README
.PHONY: grade-picture
grade-picture: grade-layout
	$(GRADE_MAKE) $(GRADE_FLOW)/pictures/routed.png
