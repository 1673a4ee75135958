# Release 1.4: the 2 MB derivative giglio_llc_2m, release 1.2's function at 16 ways
#
# The release's RTL, testbench and scripts stay as they are. ECO 1's, ECO 2's and then the
# derivative's own patches are applied to a copy under build/2m/, whose top file is renamed
# after the derivative. The copy is synthesized against the derivative's constraints and
# laid out by the block's flow with the derivative's settings file, flow/config_2m.mk,
# which includes the block's and sets the derivative's values after it.

D2M_DIR := build/2m
D2M_TOP := giglio_llc_2m
D2M_PATCHES := $(ECO_PATCHES) $(ECO2_PATCHES) \
	$(addprefix derivative/giglio_llc_2m_,rtl.patch model.patch bench.patch)
D2M_DESCRIPTION := derivative/giglio_llc_2m.json
D2M_CONFIG := signoff/giglio_llc_2m.toml
D2M_SDC_func := constraints/giglio_llc_2m_func.sdc
D2M_SDC_shift := constraints/giglio_llc_2m_shift.sdc
D2M_FLOW := $(PROJECT_DIR)/$(D2M_DIR)/flow
D2M_SETTINGS := $(FLOW_DIR)/config_2m.mk
D2M_RESULTS = $(D2M_FLOW)/results/asap7/$(D2M_TOP)/base
D2M_REPORTS = $(D2M_FLOW)/reports/asap7/$(D2M_TOP)/base
D2M_FINAL = $(D2M_FLOW)/final

# Files of the copy as its description lists them: d2m_listed, key (files or bench)
d2m_listed = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	print(" ".join(d["files"] if sys.argv[2] == "files" else d["bench"]["files"]))' $(D2M_DESCRIPTION) $(1))
D2M_RTL = $(call d2m_listed,files)

.PHONY: d2m-sources d2m-synth d2m-floorplan d2m-place d2m-cts d2m-grt d2m-layout d2m-pins

# Patched copy of the RTL, testbench and model, with its design description
# The description is committed with the copy's paths. It must list every RTL file of the
# copy, and every file that it lists must be there.
d2m-sources: $(D2M_DIR)/design.json

$(D2M_DIR)/sources.sha256: content-stamps-always
	$(call content_stamp,$(filter-out design.json,$(ECO_SOURCES)) $(D2M_PATCHES) $(D2M_DESCRIPTION),)

$(D2M_DIR)/design.json: $(D2M_DIR)/sources.sha256
	rm -rf $(D2M_DIR)/rtl $(D2M_DIR)/tb $@
	cp -r rtl tb $(D2M_DIR)/
	for patch in $(D2M_PATCHES); do patch -s -p1 -d $(D2M_DIR) < $$patch || exit 1; done
	mv $(D2M_DIR)/rtl/giglio_llc.v $(D2M_DIR)/rtl/$(D2M_TOP).v
	@listed="$(call d2m_listed,files) $(call d2m_listed,bench)"; \
	test -n "$$listed" || { echo "d2m-sources: no files in $(D2M_DESCRIPTION)"; exit 1; }; \
	for file in $$listed; do \
		test -f $$file || { echo "d2m-sources: $$file of $(D2M_DESCRIPTION) is not in the copy"; exit 1; }; \
	done; \
	for file in $(D2M_DIR)/rtl/*.v; do \
		case " $$listed " in *" $$file "*) ;; *) echo "d2m-sources: $$file is not in $(D2M_DESCRIPTION)"; exit 1 ;; esac; \
	done
	cp $(D2M_DESCRIPTION) $@

# Synthesis of the copy at 1.111 ns, by the release's synthesis rule
d2m-synth: $(D2M_DIR)/syn/$(D2M_TOP).v

ifneq ($(SYN_DIR),$(D2M_DIR)/syn)
$(D2M_DIR)/syn/$(D2M_TOP).v: $(D2M_DIR)/design.json
	$(MAKE) --no-print-directory SYN_DIR=$(D2M_DIR)/syn SYN_TOP=$(D2M_TOP) SYN_SDC=$(D2M_SDC_func) \
		RTL_FILES="$(D2M_RTL)" $@
endif

# Layout by the block's flow, with the derivative's netlist, constraints and settings
# The floorplan also reads the block's pin order, whose bus pins the derivative keeps.
D2M_FLOW_SETTINGS = $(FLOW_DIR)/config.mk $(D2M_SETTINGS) $(FLOW_DIR)/giglio_llc.pins \
	$(addprefix $(FLOW_DIR)/,pin_order_base.tcl post_global_place_2m.tcl grade_post_global_place.tcl grade_spares.tcl \
		clock_tree_pre_2m.tcl clock_gate_copies.tcl clock_tree_post_2m.tcl clock_tree_budget.tcl)
D2M_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(D2M_FLOW) NETLIST=$(PROJECT_DIR)/$(D2M_DIR)/syn/$(D2M_TOP).v \
	FLOW_SDC=$(PROJECT_DIR)/$(D2M_SDC_func) FLOW_CONFIG=$(D2M_SETTINGS) \
	FLOW_SETTINGS_FILES="$(D2M_FLOW_SETTINGS)" \
	FLOW_CONSTRAINTS="$(filter-out $(PROJECT_DIR)/constraints/giglio_llc_1ghz_%,$(wildcard $(PROJECT_DIR)/constraints/*.sdc))"

d2m-floorplan: $(D2M_DIR)/syn/$(D2M_TOP).v
	$(D2M_MAKE) flow-floorplan $(D2M_FLOW)/$(D2M_TOP)_floorplan.def

d2m-place: $(D2M_DIR)/syn/$(D2M_TOP).v
	$(D2M_MAKE) flow-place flow-def

d2m-cts: $(D2M_DIR)/syn/$(D2M_TOP).v
	$(D2M_MAKE) flow-cts

d2m-grt: $(D2M_DIR)/syn/$(D2M_TOP).v
	$(D2M_MAKE) flow-grt

d2m-layout: $(D2M_DIR)/syn/$(D2M_TOP).v
	$(D2M_MAKE) flow-final

# The derivative's pin order from its last floorplan, committed as flow/giglio_llc_2m.pins
d2m-pins: d2m-floorplan
	$(D2M_MAKE) flow-pins

# Floorplan and scan check of the placed derivative, against its settings and its
# committed pin order (flow/giglio_llc_2m.pins)
.PHONY: d2m-flow-check
d2m-flow-check: $(D2M_DIR)/syn/$(D2M_TOP).v
	$(D2M_MAKE) flow-check

# Start of the frozen pin order: release 1.2's final DEF under the derivative's name
# Sign-off reads the start layout as a netlist with the configuration's top, so only the
# DESIGN line changes.
D2M_FROZEN_START := $(D2M_DIR)/frozen/release_1_2_as_$(D2M_TOP).def
.PHONY: d2m-frozen-start
d2m-frozen-start: $(D2M_FROZEN_START)

$(D2M_FROZEN_START): $(ECO2_FINAL)/giglio_llc.def
	@mkdir -p $(@D)
	sed 's/^DESIGN giglio_llc ;$$/DESIGN $(D2M_TOP) ;/' $< > $@.new
	@test "$$(grep -c '^DESIGN $(D2M_TOP) ;$$' $@.new)" = 1 || { echo "d2m-frozen-start: no DESIGN line renamed"; exit 1; }
	@test "$$(diff $< $@.new | grep -c '^[<>]')" = 2 || { echo "d2m-frozen-start: more than the DESIGN line changed"; exit 1; }
	mv $@.new $@

# The project's own checks on the derivative's layout
# The main clock reaches the 16 tag macros and the monitor macro.
D2M_OWN = OWN_TOP=$(D2M_TOP) OWN_DIR=$(D2M_DIR)/own_checks OWN_DEF=$(D2M_FINAL)/$(D2M_TOP).def \
	OWN_NETLIST=$(D2M_FINAL)/$(D2M_TOP).v OWN_SIM_MODELS="$(wildcard $(D2M_DIR)/tb/models/*.v)" \
	OWN_SDC_func=$(D2M_SDC_func) OWN_SDC_shift=$(D2M_SDC_shift) \
	OWN_FLOORPLAN_DEF=$(D2M_FLOW)/$(D2M_TOP)_floorplan.def OWN_MACRO_SINKS=17 \
	OWN_SIM_ALIAS=derivative/giglio_llc_alias.sv

.PHONY: d2m-own-checks d2m-own-all d2m-handoff d2m-handoff-agreement d2m-signoff
d2m-own-checks: d2m-layout
	$(D2M_MAKE) $(D2M_OWN) own-checks

# The own checks and their bad inputs in one call, four at a time, so the layout is
# extracted once
d2m-own-all: d2m-layout
	$(D2M_MAKE) -j4 $(D2M_OWN) own-checks check-own-selftest

# Hand-off views of the derivative, made by the block's rules from its layout and
# constraints, and their agreement with its sign-off, run after d2m-signoff
D2M_VIEWS = HANDOFF=$(D2M_DIR)/handoff VIEW_FINAL=$(D2M_FINAL) VIEW_ODB=$(D2M_RESULTS)/6_final.odb \
	HANDOFF_CONSTRAINTS=constraints/giglio_llc_2m SIGNOFF_REPORT=build/signoff/giglio_llc_2m/report.json $(D2M_OWN)

d2m-handoff: d2m-layout
	$(D2M_MAKE) $(D2M_VIEWS) handoff

d2m-handoff-agreement: d2m-handoff
	$(D2M_MAKE) $(D2M_VIEWS) handoff-agreement

.PHONY: d2m-handoff-agreement-selftest
d2m-handoff-agreement-selftest: d2m-handoff
	$(D2M_MAKE) $(D2M_VIEWS) handoff-agreement-selftest

# Sign-off of the derivative, then the project's own checks, their bad inputs and the
# proofs of the mutant that no test can catch
# It runs alone, after the released streams, since beside one of them it could pass the
# machine's memory.
D2M_SIGNOFF_THREADS := 8
d2m-signoff: d2m-handoff d2m-frozen-start
	signoff run $(D2M_CONFIG) -j $(D2M_SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory d2m-own-all
	$(MAKE) --no-print-directory mutant-proofs-2m

# Worst setup slack by path class at the slow corner: the derivative at global placement
# (ideal clocks), and, once they exist, after the tree and routed, beside release 1.0's
# global placement and release 1.2's final layout. The grade's classes_run writes into
# GRADE_CLASSES, which this target points at the derivative's folder.
.PHONY: d2m-classes
d2m-classes: GRADE_CLASSES = $(D2M_DIR)/classes
d2m-classes: d2m-place
	$(call classes_run,release_1_0_placed,CLASS_DB=$(RESULTS)/3_3_place_gp.odb,constraints/giglio_llc_func.sdc,,0)
	$(call classes_run,d2m_placed,CLASS_DB=$(D2M_RESULTS)/3_3_place_gp.odb,$(D2M_SDC_func),,0)
	@if [ -f $(D2M_RESULTS)/4_cts.odb ]; then $(MAKE) --no-print-directory d2m-classes-cts; fi
	@if [ -f $(D2M_FINAL)/$(D2M_TOP).def ]; then $(MAKE) --no-print-directory d2m-classes-routed; fi
	@for run in release_1_0_placed d2m_placed; do echo "== $$run"; \
		sed -n '/^class /,/^$$/p' $(D2M_DIR)/classes/$$run.rpt; done

.PHONY: d2m-classes-cts d2m-classes-routed
d2m-classes-cts: GRADE_CLASSES = $(D2M_DIR)/classes
d2m-classes-cts:
	$(call classes_run,d2m_cts,CLASS_DB=$(D2M_RESULTS)/4_cts.odb,$(D2M_SDC_func),,1)
	@sed -n '/^class /,/^$$/p' $(D2M_DIR)/classes/d2m_cts.rpt

# Release 1.2's extraction comes from its own checks (make eco2-own-checks).
d2m-classes-routed: GRADE_CLASSES = $(D2M_DIR)/classes
d2m-classes-routed:
	$(D2M_MAKE) $(D2M_OWN) $(D2M_DIR)/own_checks/extract_spef.status
	$(call classes_run,d2m_routed,CLASS_DEF=$(D2M_FINAL)/$(D2M_TOP).def,$(D2M_SDC_func),$(D2M_DIR)/own_checks/$(D2M_TOP).spef,1)
	$(call classes_run,release_1_2_routed,CLASS_DEF=$(ECO2_FINAL)/giglio_llc.def,constraints/giglio_llc_func.sdc,$(ECO2_DIR)/own_checks/giglio_llc.spef,1)
	@for run in d2m_routed release_1_2_routed; do echo "== $$run"; \
		sed -n '/^class /,/^$$/p' $(D2M_DIR)/classes/$$run.rpt; done

# Pictures of the floorplan and the placed design, and of the routed layout
.PHONY: d2m-picture d2m-routed-picture
d2m-picture: d2m-place
	$(D2M_MAKE) flow-pictures

d2m-routed-picture: d2m-layout
	$(D2M_MAKE) $(D2M_FLOW)/pictures/routed.png
