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
	FLOW_CONSTRAINTS="$(wildcard $(PROJECT_DIR)/constraints/*.sdc)"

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
	OWN_FLOORPLAN_DEF=$(GRADE_FLOW)/giglio_llc_floorplan.def

.PHONY: grade-own-checks
grade-own-checks: $(GRADE_FINAL)/giglio_llc.gds
	$(GRADE_MAKE) $(GRADE_OWN) own-checks
