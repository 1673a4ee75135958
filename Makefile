# Giglio-LLC build: RTL to GDS, sign-off and hand-off views
#
# Every stage writes under build/ and runs again only when the content of its inputs
# changes. THREADS is pinned so that runs repeat exactly.

SHELL := /bin/bash
.DEFAULT_GOAL := all
THREADS ?= 4
TOOL_THREADS := $(THREADS)
FLOW_THREADS := $(THREADS)
CONFIG := signoff/giglio_llc.toml

include tools/tools.mk
include tools/pnr.mk
include model/model.mk
include signoff/scripts/own_checks.mk

.PHONY: all lock early signoff grade

# The grade is generated from the kit and committed; this rebuilds it and fails if the
# committed copy differs.
grade:
	@mkdir -p build/grade
	tclsh flow/grade.tcl -o build/grade/grade.sdc
	diff -u constraints/grade.sdc build/grade/grade.sdc

# Placed design, held to its constraints, with its netlist for the equivalence check
# The check fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or a supply pin on no supply net.
PLACED_NETLIST := build/flow/giglio_llc_placed.v
SLOW_LIBS := $(filter %_SS_nldm_211120.lib.gz %_SS_nldm_220122.lib.gz %_SS_nldm_220123.lib,$(SYN_LIBS)) \
	$(foreach macro,$(SYN_MACROS),$(LIB_DIR)/$(macro).lib)

$(PLACED_NETLIST): $(RESULTS)/3_3_place_gp.odb flow/check_placed.tcl
	CHECK_DB=$< CHECK_SDC=constraints/giglio_llc_func.sdc CHECK_LIBS="$(SLOW_LIBS)" CHECK_NETLIST=$@.new \
		$(OPENROAD_EXE) -no_init -exit flow/check_placed.tcl > build/flow/check_placed.log 2>&1 \
		|| { grep -E '^(FAIL|PASS|  )' build/flow/check_placed.log; rm -f $@.new; exit 1; }
	@grep -E '^(FAIL|PASS)' build/flow/check_placed.log
	mv $@.new $@

all: handoff flow-reports

# The layout starts from the synthesized netlist.
$(DIGESTS)/synth: $(SYN_NETLIST)

lock:
	signoff lock

# Constraints and taps on the placed design, with ideal clocks
early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/signoff/early -j $(THREADS)

# Hand-off views
# GDS, LEF abstract, a timing model for each corner, the scan-inserted netlist, SPEF for
# each corner, the constraints of both modes, the pin order and the trunk-layer report.
HANDOFF := build/handoff
FAST_LIBS := $(subst _SS_,_FF_,$(filter-out %fakeram7_2048x39.lib %fakeram7_256x256.lib,$(SLOW_LIBS))) \
	$(foreach macro,$(SYN_MACROS),$(LIB_DIR)/$(macro).lib)
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,giglio_llc.gds giglio_llc.def giglio_llc.v \
	giglio_llc.slow.spef giglio_llc.fast.spef giglio_llc_func.sdc giglio_llc_shift.sdc \
	giglio_llc.pins giglio_llc_slow.lib giglio_llc_fast.lib giglio_llc.lef trunk_layers.rpt)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/giglio_llc.%: $(FINAL)/giglio_llc.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/giglio_llc.pins: flow/giglio_llc.pins
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/giglio_llc_slow.lib $(HANDOFF)/giglio_llc.lef: $(FINAL)/giglio_llc.gds flow/timing_model.tcl
	@mkdir -p $(@D)
	VIEW_CORNER=slow VIEW_LIBS="$(SLOW_LIBS)" VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SPEF=$(FINAL)/giglio_llc.slow.spef \
		VIEW_SDC=constraints/giglio_llc_func.sdc VIEW_DIR=$(HANDOFF) \
		$(OPENROAD_EXE) -no_init -exit flow/timing_model.tcl > $(HANDOFF)/timing_model_slow.log 2>&1 \
		|| { tail -n 20 $(HANDOFF)/timing_model_slow.log; exit 1; }

$(HANDOFF)/giglio_llc_fast.lib: $(FINAL)/giglio_llc.gds flow/timing_model.tcl
	@mkdir -p $(@D)
	VIEW_CORNER=fast VIEW_LIBS="$(FAST_LIBS)" VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SPEF=$(FINAL)/giglio_llc.fast.spef \
		VIEW_SDC=constraints/giglio_llc_func.sdc VIEW_DIR=$(HANDOFF) \
		$(OPENROAD_EXE) -no_init -exit flow/timing_model.tcl > $(HANDOFF)/timing_model_fast.log 2>&1 \
		|| { tail -n 20 $(HANDOFF)/timing_model_fast.log; exit 1; }

$(HANDOFF)/trunk_layers.rpt: $(FINAL)/giglio_llc.def
	$(MAKE) --no-print-directory $(OWN_DIR)/trunk_layers.status
	@test "$$(cat $(OWN_DIR)/trunk_layers.status)" = 0 || echo "note: the trunk share misses its target, see the report"
	@mkdir -p $(@D)
	cp $(OWN_DIR)/trunk_layers.rpt $@

# The utilization check reads the floorplan's DEF.
$(OWN_DIR)/vt_util.status: $(FLOORPLAN_DEF_OUT)

# Whole sign-off: the command, then the project's own scripts
signoff: handoff flow-reports
	signoff run $(CONFIG) -j $(THREADS)
	$(MAKE) own-checks
	$(MAKE) check-own-selftest

# Continuous integration, as .ci/run calls it
CI_STEPS := ci-lock ci-grade ci-function ci-place ci-equivalence ci-early ci-floorplan ci-selftest
.PHONY: ci $(CI_STEPS)

ci:
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then pass=$$((pass + 1)); \
		else fail=$$((fail + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

ci-lock:
	signoff lock

ci-grade: grade

ci-function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/ci/function -j $(THREADS)

ci-place: $(PLACED_NETLIST)

ci-equivalence: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(PLACED_NETLIST) EQ_DIR=build/equivalence/placed

ci-early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/ci/early -j $(THREADS)

ci-floorplan: flow-check

# The two clock cases need a routed layout, so CI runs the others; make signoff runs all.
ci-selftest:
	$(MAKE) --no-print-directory check-own-selftest \
		OWN_SELFTEST_CASES="$(filter-out slew_weak_buffer skew_weak_buffer,$(OWN_SELFTEST_CASES))"
