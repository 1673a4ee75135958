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
include flow/leakage.mk
include tools/pnr.mk
include model/model.mk
include signoff/scripts/own_checks.mk
include tests/mutants/mutants.mk
include eco/eco.mk
include eco/eco2.mk
include flow/grade_1ghz.mk
include derivative/derivative.mk
include eco/eco3.mk
include eco/eco4.mk

# Scripts read the kit's place from the environment, which need not hold it.
export FLOW_HOME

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
# each corner, the resolved constraints of both modes at each corner, the pin order and the
# trunk-layer report.
HANDOFF := build/handoff
# The layout that the views come from: the release's by default, ECO 1's from eco/eco.mk
VIEW_FINAL ?= $(FINAL)
VIEW_ODB ?= $(RESULTS)/6_final.odb
FAST_LIBS := $(subst _SS_,_FF_,$(filter-out %fakeram7_2048x39.lib %fakeram7_256x256.lib,$(SLOW_LIBS))) \
	$(foreach macro,$(SYN_MACROS),$(LIB_DIR)/$(macro).lib)
HANDOFF_MODES := func shift
# The constraints that the views are resolved from: the block's, or a grade's
HANDOFF_CONSTRAINTS ?= constraints/giglio_llc
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,$(FLOW_DESIGN).gds $(FLOW_DESIGN).def $(FLOW_DESIGN).v \
	$(FLOW_DESIGN).slow.spef $(FLOW_DESIGN).fast.spef \
	$(foreach mode,$(HANDOFF_MODES),$(FLOW_DESIGN)_$(mode).sdc $(FLOW_DESIGN)_$(mode)_fast.sdc) \
	$(FLOW_DESIGN).pins $(FLOW_DESIGN)_slow.lib $(FLOW_DESIGN)_fast.lib $(FLOW_DESIGN).lef trunk_layers.rpt)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/$(FLOW_DESIGN).%: $(VIEW_FINAL)/$(FLOW_DESIGN).%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(FLOW_DESIGN).pins: flow/$(FLOW_DESIGN).pins
	@mkdir -p $(@D)
	cp $< $@

# Parasitics, extracted from the final DEF as sign-off extracts them. The kit has one set
# of extraction rules, so both corners get the same file.
$(HANDOFF)/$(FLOW_DESIGN).slow.spef: $(VIEW_FINAL)/$(FLOW_DESIGN).def flow/handoff_spef.tcl flow/layer_rc.tcl
	@mkdir -p $(@D)
	SPEF_LIB=$(firstword $(SLOW_LIBS)) SPEF_LEFS="$(SYN_LEFS)" SPEF_DEF=$< SPEF_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
		SPEF_OUT=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
		$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/handoff_spef.tcl > $(HANDOFF)/handoff_spef.log 2>&1 \
		|| { tail -n 20 $(HANDOFF)/handoff_spef.log; exit 1; }

$(HANDOFF)/$(FLOW_DESIGN).fast.spef: $(HANDOFF)/$(FLOW_DESIGN).slow.spef
	cp $< $@

# Constraints of each mode, resolved on the final layout into plain SDC
# The port delays hold the clock arrivals of one corner, so each corner has its own file:
# NAME_MODE.sdc is the slow corner's and NAME_MODE_fast.sdc the fast one's.
# handoff_sdc: mode, corner, libraries
define handoff_sdc
	@mkdir -p $(@D)
	HANDOFF_LIBS="$(3)" HANDOFF_LEFS="$(SYN_LEFS)" HANDOFF_DEF=$(VIEW_FINAL)/$(FLOW_DESIGN).def \
		HANDOFF_SPEF=$(HANDOFF)/$(FLOW_DESIGN).$(2).spef HANDOFF_SDC=$(HANDOFF_CONSTRAINTS)_$(1).sdc \
		HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_OUT=$@ \
		$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/handoff_sdc.tcl > $(HANDOFF)/sdc_$(1)_$(2).log 2>&1 \
		|| { grep -E '^FAIL' $(HANDOFF)/sdc_$(1)_$(2).log || tail -n 20 $(HANDOFF)/sdc_$(1)_$(2).log; exit 1; }
endef
HANDOFF_SDC_INPUTS := constraints/grade.sdc flow/handoff_sdc.tcl $(VIEW_FINAL)/$(FLOW_DESIGN).def

$(HANDOFF)/$(FLOW_DESIGN)_%_fast.sdc: $(HANDOFF_CONSTRAINTS)_%.sdc $(HANDOFF_SDC_INPUTS) $(HANDOFF)/$(FLOW_DESIGN).fast.spef
	$(call handoff_sdc,$*,fast,$(FAST_LIBS))

$(HANDOFF)/$(FLOW_DESIGN)_%.sdc: $(HANDOFF_CONSTRAINTS)_%.sdc $(HANDOFF_SDC_INPUTS) $(HANDOFF)/$(FLOW_DESIGN).slow.spef
	$(call handoff_sdc,$*,slow,$(SLOW_LIBS))

$(HANDOFF)/$(FLOW_DESIGN)_slow.lib $(HANDOFF)/$(FLOW_DESIGN).lef &: $(VIEW_FINAL)/$(FLOW_DESIGN).gds $(HANDOFF)/$(FLOW_DESIGN).slow.spef flow/timing_model.tcl
	@mkdir -p $(@D)
	VIEW_TOP=$(FLOW_DESIGN) VIEW_CORNER=slow VIEW_LIBS="$(SLOW_LIBS)" VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(HANDOFF)/$(FLOW_DESIGN).slow.spef \
		VIEW_SDC=$(HANDOFF_CONSTRAINTS)_func.sdc VIEW_DIR=$(HANDOFF) \
		$(OPENROAD_EXE) -no_init -exit flow/timing_model.tcl > $(HANDOFF)/timing_model_slow.log 2>&1 \
		|| { tail -n 20 $(HANDOFF)/timing_model_slow.log; exit 1; }

$(HANDOFF)/$(FLOW_DESIGN)_fast.lib: $(VIEW_FINAL)/$(FLOW_DESIGN).gds $(HANDOFF)/$(FLOW_DESIGN).fast.spef flow/timing_model.tcl
	@mkdir -p $(@D)
	VIEW_TOP=$(FLOW_DESIGN) VIEW_CORNER=fast VIEW_LIBS="$(FAST_LIBS)" VIEW_ODB=$(VIEW_ODB) VIEW_SPEF=$(HANDOFF)/$(FLOW_DESIGN).fast.spef \
		VIEW_SDC=$(HANDOFF_CONSTRAINTS)_func.sdc VIEW_DIR=$(HANDOFF) \
		$(OPENROAD_EXE) -no_init -exit flow/timing_model.tcl > $(HANDOFF)/timing_model_fast.log 2>&1 \
		|| { tail -n 20 $(HANDOFF)/timing_model_fast.log; exit 1; }

$(HANDOFF)/trunk_layers.rpt: $(VIEW_FINAL)/$(FLOW_DESIGN).def
	$(MAKE) --no-print-directory $(OWN_DIR)/trunk_layers.status
	@test "$$(cat $(OWN_DIR)/trunk_layers.status)" = 0 || echo "note: the trunk share misses its target, see the report"
	@mkdir -p $(@D)
	cp $(OWN_DIR)/trunk_layers.rpt $@

# Agreement of the hand-off views with the final layout
# Each corner and mode: the delivered netlist, SPEF and hand-off SDC against sign-off's
# worst slacks, then the timing model's port slacks against that flat run. The LEF
# abstract is checked against the pin order and the layout. Run it after make signoff.
AGREEMENT := $(HANDOFF)/agreement
SIGNOFF_REPORT ?= build/signoff/giglio_llc/report.json
AGREEMENT_CORNERS := slow fast
AGREEMENT_CHECKS := $(foreach corner,$(AGREEMENT_CORNERS),$(foreach mode,$(HANDOFF_MODES),flat_$(corner)_$(mode) model_$(corner)_$(mode))) lef
signoff_corner_slow := SS
signoff_corner_fast := FF
corner_libs_slow = $(SLOW_LIBS)
corner_libs_fast = $(FAST_LIBS)
corner_sdc_slow = $(HANDOFF)/$(FLOW_DESIGN)_$(1).sdc
corner_sdc_fast = $(HANDOFF)/$(FLOW_DESIGN)_$(1)_fast.sdc

.PHONY: handoff-agreement handoff-agreement-selftest agreement-always
agreement-always:

# agreement_run: folder, name, check, settings. The exit status goes to FOLDER/NAME.status.
define agreement_run
	@mkdir -p $(1)
	@{ VIEW_CHECK=$(3) VIEW_NAME=$(2) VIEW_TOP=$(FLOW_DESIGN) $(4) \
		$(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/view_agreement.tcl ; } \
		> $(1)/$(2).log 2>&1; echo $$? > $(1)/$(2).status
	@grep -E '^(FAIL|note)' $(1)/$(2).log || true
endef

# flat_settings: corner, mode, SDC, results
flat_settings = VIEW_LIBS="$(corner_libs_$(1))" VIEW_LEFS="$(SYN_LEFS)" VIEW_NETLIST=$(HANDOFF)/$(FLOW_DESIGN).v \
	VIEW_SPEF=$(HANDOFF)/$(FLOW_DESIGN).$(1).spef VIEW_SDC=$(3) VIEW_MODE=$(2) \
	VIEW_SIGNOFF_REPORT=$(SIGNOFF_REPORT) VIEW_SIGNOFF_CORNER=$(signoff_corner_$(1)) VIEW_RESULTS=$(4)

# model_settings: corner, SDC, model, flat results, results
model_settings = VIEW_LIBS="$(corner_libs_$(1))" VIEW_MODEL=$(3) \
	VIEW_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(HANDOFF)/$(FLOW_DESIGN).lef" \
	VIEW_NETLIST=$(HANDOFF)/$(FLOW_DESIGN).v VIEW_SDC=$(2) VIEW_FLAT_RESULTS=$(4) VIEW_RESULTS=$(5)

# lef_settings: abstract, report
lef_settings = VIEW_LEFS="$(SYN_LEFS)" VIEW_DEF=$(VIEW_FINAL)/$(FLOW_DESIGN).def VIEW_ABSTRACT_LEF=$(1) \
	VIEW_PINS=flow/$(FLOW_DESIGN).pins VIEW_RESULTS=$(2)

define agreement_rules
$(AGREEMENT)/flat_$(1)_$(2).status: $(HANDOFF)/$(FLOW_DESIGN).v $(HANDOFF)/$(FLOW_DESIGN).$(1).spef $(call corner_sdc_$(1),$(2)) \
		flow/view_agreement.tcl agreement-always
	$$(call agreement_run,$(AGREEMENT),flat_$(1)_$(2),flat,$$(call flat_settings,$(1),$(2),$$(call corner_sdc_$(1),$(2)),$(AGREEMENT)/flat_$(1)_$(2).tsv))

$(AGREEMENT)/model_$(1)_$(2).status: $(AGREEMENT)/flat_$(1)_$(2).status $(HANDOFF)/$(FLOW_DESIGN)_$(1).lib $(HANDOFF)/$(FLOW_DESIGN).lef \
		agreement-always
	$$(call agreement_run,$(AGREEMENT),model_$(1)_$(2),model,$$(call model_settings,$(1),$$(call corner_sdc_$(1),$(2)),$(HANDOFF)/$(FLOW_DESIGN)_$(1).lib,$(AGREEMENT)/flat_$(1)_$(2).tsv,$(AGREEMENT)/model_$(1)_$(2).tsv))
endef
$(foreach corner,$(AGREEMENT_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call agreement_rules,$(corner),$(mode)))))

$(AGREEMENT)/lef.status: $(HANDOFF)/$(FLOW_DESIGN).lef $(VIEW_FINAL)/$(FLOW_DESIGN).def flow/$(FLOW_DESIGN).pins flow/view_agreement.tcl \
		agreement-always
	$(call agreement_run,$(AGREEMENT),lef,lef,$(call lef_settings,$(HANDOFF)/$(FLOW_DESIGN).lef,$(AGREEMENT)/lef.rpt))

# Every check runs, and the summary fails if any failed.
handoff-agreement: $(AGREEMENT_CHECKS:%=$(AGREEMENT)/%.status)
	@pass=0; fail=0; \
	for check in $(AGREEMENT_CHECKS); do \
		if [ "$$(cat $(AGREEMENT)/$$check.status)" = 0 ] && grep -q '^PASS' $(AGREEMENT)/$$check.log; then \
			echo "pass  $$check"; pass=$$((pass + 1)); \
		else \
			echo "FAIL  $$check ($(AGREEMENT)/$$check.log)"; fail=$$((fail + 1)); \
		fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

# Bad inputs, each of which must fail: the slow functional SDC with the clk inputs' -max
# delay 100 ps later, the fast corner's model in place of the slow one, and an abstract
# without its M8 and M9 obstructions
SELFTEST := $(AGREEMENT)/selftest
SELFTEST_CASES := late_inputs wrong_corner_model open_top_layers

# agreement_expect_failure: case, FAIL line pattern
define agreement_expect_failure
	@if [ "$$(cat $(SELFTEST)/$(1).status)" = 0 ]; then \
		echo "bad   $(1): passed on its bad input"; exit 1; \
	elif grep -q -E '$(2)' $(SELFTEST)/$(1).log; then \
		echo "ok    $(1): $$(grep -m1 -E '$(2)' $(SELFTEST)/$(1).log)"; \
	else \
		echo "bad   $(1): failed without '$(2)'"; tail -n 3 $(SELFTEST)/$(1).log; exit 1; \
	fi
endef

handoff-agreement-selftest: $(SELFTEST_CASES:%=$(SELFTEST)/%.status)
	$(call agreement_expect_failure,late_inputs,^FAIL late_inputs: setup)
	$(call agreement_expect_failure,wrong_corner_model,^FAIL wrong_corner_model: .* apart)
	$(call agreement_expect_failure,open_top_layers,^FAIL open_top_layers: no obstruction)
	@echo "agreement checks: every bad input failed as it should"

$(SELFTEST)/late_inputs.sdc: $(HANDOFF)/$(FLOW_DESIGN)_func.sdc
	@mkdir -p $(@D)
	awk '!done && /^set_input_delay -clock clk -max/ { $$5 += 100; done = 1 } { print }' $< > $@

$(SELFTEST)/late_inputs.status: $(SELFTEST)/late_inputs.sdc agreement-always
	$(call agreement_run,$(SELFTEST),late_inputs,flat,$(call flat_settings,slow,func,$<,$(SELFTEST)/late_inputs.tsv))

$(SELFTEST)/wrong_corner_model.status: $(AGREEMENT)/flat_slow_func.status $(HANDOFF)/$(FLOW_DESIGN)_fast.lib agreement-always
	$(call agreement_run,$(SELFTEST),wrong_corner_model,model,$(call model_settings,slow,$(HANDOFF)/$(FLOW_DESIGN)_func.sdc,$(HANDOFF)/$(FLOW_DESIGN)_fast.lib,$(AGREEMENT)/flat_slow_func.tsv,$(SELFTEST)/wrong_corner_model.tsv))

$(SELFTEST)/open_top_layers.lef: $(HANDOFF)/$(FLOW_DESIGN).lef
	@mkdir -p $(@D)
	awk '/^  OBS/ { inside = 1 } inside && /^ *LAYER M[89] ;/ { skip = 2 } skip { skip--; next } { print }' $< > $@

$(SELFTEST)/open_top_layers.status: $(SELFTEST)/open_top_layers.lef agreement-always
	$(call agreement_run,$(SELFTEST),open_top_layers,lef,$(call lef_settings,$<,$(SELFTEST)/open_top_layers.rpt))

# The utilization check reads the floorplan's DEF.
$(OWN_DIR)/vt_util.status: $(FLOORPLAN_DEF_OUT)

# Whole sign-off
# Every layout is built, in order: releases 1.0 to 1.4 and their views, then ECO 3 on
# release 1.2, on the 1.0 GHz grade and on the 2 MB derivative, then ECO 4 on the grade's
# ECO 3 layout. The released layouts must equal their release runs byte for byte; each of
# those runs was signed off, and make signoff-released signs releases 1.0 to 1.4 off
# again. The delivered layouts, ECO 3 on release 1.2 and on the derivative and ECO 4 on
# the grade, are signed off by the command and the project's own checks: the block's
# beside the grade's, since each takes up to 23 GB, and the derivative's last and alone
# (eco/eco3.mk, eco/eco4.mk). The grade's ECO 3 layout, release 1.5's, is built as ECO
# 4's start and compared with its checksum, but not signed off again. The mutant proofs
# of the block and the derivative follow. The views' agreement runs come
# after make signoff, since some of their checks are listed misses.
# SIGNOFF_FLAGS=--record adds the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
RELEASE_SIGNOFF_THREADS := 4
.PHONY: signoff-release signoff-ecos signoff-main signoff-others signoff-released released-layouts \
	released-layouts-selftest
signoff: handoff flow-reports
	$(MAKE) eco-handoff
	$(MAKE) eco2-handoff eco2-timing
	$(MAKE) grade-handoff
	$(MAKE) d2m-handoff
	$(MAKE) eco3-handoff grade-eco3-handoff d2m-eco3-handoff
	$(MAKE) grade-eco4-handoff
	$(MAKE) released-layouts
	$(MAKE) -j2 eco3-signoff grade-eco4-signoff
	$(MAKE) d2m-eco3-signoff
	$(MAKE) -j1 mutant-proofs
	$(MAKE) -j1 mutant-proofs-2m

# The five earlier configurations, signed off again as at release 1.4: release 1.0 and
# then ECO 2 beside ECO 1 and then the 1.0 GHz grade, and last and alone the derivative.
# The ECO 3 and ECO 4 layouts are built too, since the checksums cover them.
signoff-released: handoff flow-reports
	$(MAKE) eco-handoff
	$(MAKE) eco2-handoff eco2-timing
	$(MAKE) grade-handoff
	$(MAKE) d2m-handoff
	$(MAKE) eco3-layout grade-eco3-layout d2m-eco3-layout
	$(MAKE) grade-eco4-layout
	$(MAKE) released-layouts
	$(MAKE) -j2 signoff-main signoff-others
	$(MAKE) d2m-signoff

# Two runs at a time, since each takes up to 23 GB
signoff-main:
	$(MAKE) -j1 signoff-release
	$(MAKE) -j1 eco2-signoff

signoff-others:
	$(MAKE) -j1 eco-signoff
	$(MAKE) -j1 grade-signoff

# The released layouts must come out byte for byte as in their release runs.
RELEASED_SUMS := runs/released_layouts.sha256
released-layouts:
	grep -v '^#' $(RELEASED_SUMS) | sha256sum --check --strict
	$(MAKE) --no-print-directory released-layouts-selftest

# Bad input: the sums with one digit of the release 1.2 DEF's changed must fail.
released-layouts-selftest:
	@mkdir -p build/released
	@grep -v '^#' $(RELEASED_SUMS) | sed '/eco2.flow.final.giglio_llc.def/ s/^\(.\)/\1\1/; /eco2.flow.final.giglio_llc.def/ s/^\(.\{64\}\)./\1/' \
		> build/released/bad.sha256
	@if sha256sum --check --strict --quiet build/released/bad.sha256 > build/released/bad.log 2>&1; then \
		echo "bad   released_changed_digit: passed on its bad input"; exit 1; \
	elif grep -q 'eco2/flow/final/giglio_llc.def: FAILED' build/released/bad.log; then \
		echo "ok    released_changed_digit: $$(grep -m1 FAILED build/released/bad.log)"; \
	else \
		echo "bad   released_changed_digit: failed otherwise"; cat build/released/bad.log; exit 1; \
	fi

signoff-release:
	signoff run $(CONFIG) -j $(RELEASE_SIGNOFF_THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) -j1 own-checks
	$(MAKE) -j1 check-own-selftest
	$(MAKE) -j1 mutant-proofs

signoff-ecos:
	$(MAKE) -j1 eco-signoff
	$(MAKE) -j1 eco2-signoff

# Continuous integration, as .ci/run calls it
CI_STEPS := ci-lock ci-grade ci-function ci-eco ci-eco2 ci-1ghz ci-2m ci-eco3 ci-1ghz-eco3 ci-2m-eco3 ci-1ghz-eco4 ci-place ci-equivalence ci-early ci-floorplan ci-selftest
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

# ECO 1: the patched copy's description and testbench
ci-eco: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/ci/eco1 -j $(THREADS)

# ECO 2: the patched copy's description and testbench
ci-eco2: eco2-sources
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out build/ci/eco2 -j $(THREADS)

# The 1.0 GHz grade: its locked limits and its copy's description. It has no bench of
# its own, since its function is release 1.2's.
ci-1ghz: grade-sources
	signoff run $(GRADE_CONFIG) --only lock,design --out build/ci/1ghz -j $(THREADS)

# The 2 MB derivative: the patched copy's description and its 16-way testbench. Its
# layout is not built here, since placing it from scratch takes too long for CI.
ci-2m: d2m-sources
	signoff run $(D2M_CONFIG) --only lock,design,bench --out build/ci/2m -j $(THREADS)

# ECO 3 on the three delivered layouts: each copy's description and locked limits, and
# the testbench of the block's and the derivative's copies
ci-eco3: eco3-sources
	signoff run $(ECO3_BLOCK_CONFIG) --only lock,design,bench --out build/ci/eco3 -j $(THREADS)

ci-1ghz-eco3: grade-eco3-sources
	signoff run $(ECO3_GRADE_CONFIG) --only lock,design --out build/ci/1ghz_eco3 -j $(THREADS)

ci-2m-eco3: d2m-eco3-sources
	signoff run $(ECO3_D2M_CONFIG) --only lock,design,bench --out build/ci/2m_eco3 -j $(THREADS)

# ECO 4 on the grade's ECO 3 layout: its locked limits and the ECO 3 copy's description,
# whose function it keeps
ci-1ghz-eco4: grade-eco3-sources
	signoff run $(ECO4_CONFIG) --only lock,design --out build/ci/1ghz_eco4 -j $(THREADS)

ci-place: $(PLACED_NETLIST)

ci-equivalence: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(PLACED_NETLIST) EQ_DIR=build/equivalence/placed

ci-early: $(PLACED_DEF)
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/ci/early -j $(THREADS)

ci-floorplan: flow-check

# The three clock cases and the bus pin case need a routed layout, so CI runs the others;
# make signoff runs all.
ci-selftest:
	$(MAKE) --no-print-directory check-own-selftest \
		OWN_SELFTEST_CASES="$(filter-out slew_weak_buffer skew_weak_buffer skew_macro_count bus_pin_moved,$(OWN_SELFTEST_CASES))"
