# Leakage of the released layouts at the typical and the slow corner
#
# The layouts are not prerequisites, so that this never starts a layout run. The script
# fails on a missing view.

LEAKAGE_DIR ?= build/leakage
LEAKAGE_OPENROAD ?= openroad -threads 1 -no_init
LEAKAGE_LAYOUTS ?= release_1_2 release_1_3 release_1_4
LEAKAGE_DEF_release_1_2 ?= build/eco2/flow/final/giglio_llc.def
LEAKAGE_DEF_release_1_3 ?= build/1ghz/flow/final/giglio_llc.def
LEAKAGE_DEF_release_1_4 ?= build/2m/flow/final/giglio_llc_2m.def
LEAKAGE_CORNERS := TT SS

# The slow corner is synthesis's Liberty, and the typical one the same libraries at TT.
# The SRAMs have one view, which serves both.
LEAKAGE_LIBS_SS = $(SYN_LIBS)
LEAKAGE_LIBS_TT = $(subst _SS_,_TT_,$(SYN_LIBS))
LEAKAGE_LEFS = $(SYN_LEFS)

.PHONY: leakage leakage-selftest leakage-always
leakage-always:

leakage: $(foreach layout,$(LEAKAGE_LAYOUTS),$(LEAKAGE_CORNERS:%=$(LEAKAGE_DIR)/$(layout)_%.rpt))
	@for layout in $(LEAKAGE_LAYOUTS); do \
		for corner in $(LEAKAGE_CORNERS); do \
			printf '%-12s %s  %s mW\n' $$layout $$corner \
				"$$(grep -o '^FIGURE leakage_mw_[A-Z]* .*' $(LEAKAGE_DIR)/$${layout}_$$corner.log | sed 's/.* //')"; \
		done; \
	done

# leakage_run: log, report, corner, DEF, Liberty files
leakage_run = LEAKAGE_CORNER=$(3) LEAKAGE_DEF=$(4) LEAKAGE_LEFS="$(LEAKAGE_LEFS)" LEAKAGE_LIBS="$(5)" \
	LEAKAGE_REPORT=$(2) $(LEAKAGE_OPENROAD) -exit flow/leakage.tcl > $(1) 2>&1

define leakage_rule
$(LEAKAGE_DIR)/$(1)_$(2).rpt: flow/leakage.tcl leakage-always
	@mkdir -p $$(@D)
	@$(call leakage_run,$(LEAKAGE_DIR)/$(1)_$(2).log,$$@.new,$(2),$(LEAKAGE_DEF_$(1)),$(LEAKAGE_LIBS_$(2))) \
		&& grep -q '^PASS leakage' $(LEAKAGE_DIR)/$(1)_$(2).log \
		|| { grep '^FAIL' $(LEAKAGE_DIR)/$(1)_$(2).log || tail -n 5 $(LEAKAGE_DIR)/$(1)_$(2).log; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
endef
$(foreach layout,$(LEAKAGE_LAYOUTS),$(foreach corner,$(LEAKAGE_CORNERS),$(eval $(call leakage_rule,$(layout),$(corner)))))

# Bad inputs: a Liberty file that is not there, one with a line that does not parse, a DEF
# cut off inside its components, and a DEF short of one component line, which the reader
# takes without a word. Each must fail with the FAIL line given.
LEAKAGE_SELFTEST = $(LEAKAGE_DIR)/selftest
LEAKAGE_SELFTEST_DEF = $(LEAKAGE_DEF_$(firstword $(LEAKAGE_LAYOUTS)))

# leakage_expect_failure: case, FAIL line pattern, DEF, Liberty files
define leakage_expect_failure
	@$(call leakage_run,$(LEAKAGE_SELFTEST)/$(1).log,$(LEAKAGE_SELFTEST)/$(1).rpt,TT,$(3),$(4)); status=$$?; \
	if [ $$status = 0 ]; then \
		echo "bad   leakage_$(1): passed on its bad input"; exit 1; \
	elif grep -q -E '$(2)' $(LEAKAGE_SELFTEST)/$(1).log; then \
		echo "ok    leakage_$(1): $$(grep -m1 -o -E '$(2).*' $(LEAKAGE_SELFTEST)/$(1).log)"; \
	else \
		echo "bad   leakage_$(1): failed without '$(2)'"; tail -n 3 $(LEAKAGE_SELFTEST)/$(1).log; exit 1; \
	fi
endef

leakage-selftest:
	@mkdir -p $(LEAKAGE_SELFTEST)
	$(call leakage_expect_failure,missing_lib,FAIL leakage: missing file .*none_TT.lib,$(LEAKAGE_SELFTEST_DEF), \
		$(LEAKAGE_LIBS_TT) $(LEAKAGE_SELFTEST)/none_TT.lib)
	@sed '/^ *cell_leakage_power/ a\    leakage_current : ;' $(LIB_DIR)/fakeram7_256x256.lib \
		> $(LEAKAGE_SELFTEST)/garbled.lib
	$(call leakage_expect_failure,garbled_lib,FAIL leakage: read_liberty .*garbled.lib,$(LEAKAGE_SELFTEST_DEF), \
		$(LEAKAGE_SELFTEST)/garbled.lib $(LEAKAGE_LIBS_TT))
	@awk '{ print } /^COMPONENTS / { start = NR } start && NR > start + 1000 { exit }' \
		$(LEAKAGE_SELFTEST_DEF) > $(LEAKAGE_SELFTEST)/truncated.def
	$(call leakage_expect_failure,truncated_def,FAIL leakage: .*truncated.def,$(LEAKAGE_SELFTEST)/truncated.def, \
		$(LEAKAGE_LIBS_TT))
	@awk '{ print } /^COMPONENTS / { start = NR } start && NR == start + 5 { getline }' \
		$(LEAKAGE_SELFTEST_DEF) > $(LEAKAGE_SELFTEST)/dropped.def
	$(call leakage_expect_failure,dropped_component,FAIL leakage: .*declares [0-9]+ components,$(LEAKAGE_SELFTEST)/dropped.def, \
		$(LEAKAGE_LIBS_TT))
	@echo "leakage: every bad input failed as it should"
