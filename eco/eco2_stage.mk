# ECO 2 stage: the mapped edits on the routed release 1.1 layout, in metal only

ECO2_STAGE_DIR = $(ECO2_DIR)/stage
ECO2_STAGE_INPUTS = flow/eco2_stage.tcl flow/eco2_route.tcl flow/eco2_edits.tcl flow/eco2_check.py
ECO2_START_ODB = $(ECO_RESULTS)/6_final.odb
ECO2_START_DEF = $(ECO_FINAL)/giglio_llc.def

# The router's result can depend on the thread count, so the stage keeps to four threads
# whatever THREADS is.
ECO2_THREADS := 4

ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ECO2_FLOW) FLOW_VARIANT=$(ECO2_VARIANT) \
	OPENROAD_EXE=$(OPENROAD_EXE) FLOW_THREADS=$(ECO2_THREADS) \
	SYNTH_NETLIST_FILES=$(PROJECT_DIR)/$(ECO2_DIR)/syn/giglio_llc.v SDC_FILE=$(FLOW_SDC)

# LEFs as the flow reads them, and the check's arguments
ECO2_LEFS = export TECH_LEF="$$($(ORFS) print-TECH_LEF | sed 's/^TECH_LEF: //')" \
	SC_LEF="$$($(ORFS) print-SC_LEF | sed 's/^SC_LEF: //')" \
	ADDITIONAL_LEFS="$$($(ORFS) print-ADDITIONAL_LEFS | sed 's/^ADDITIONAL_LEFS: //')"
ECO2_CHECK = python3 -B flow/eco2_check.py --release $(ECO2_START_DEF) --edits $(ECO2_EDITS) \
	--changed $(ECO2_STAGE_DIR)/changed_nets.txt --lef $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS

.PHONY: eco2-stage eco2-layout eco2-stage-selftest

eco2-stage: $(ECO2_RESULTS)/6_1_fill.odb

eco2-layout: $(ECO2_FINAL)/giglio_llc.gds

$(ECO2_STAGE_DIR)/stage.sha256: content-stamps-always $(ECO2_EDITS) $(ECO_FINAL)/giglio_llc.gds
	$(call content_stamp,$(ECO2_STAGE_INPUTS) $(ECO2_EDITS) $(ECO2_START_ODB) $(ECO2_START_DEF),"threads=$(ECO2_THREADS)")

# Routing session, then the patched database and its check
# The database is moved into place only once the check has passed.
$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_STAGE_DIR)/stage.sha256
	mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_FLOW)/reports/asap7/giglio_llc/$(ECO2_VARIANT) $(ECO2_STAGE_DIR)/route
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc
	$(ECO2_LEFS); \
	ECO2_START_DEF=$(ECO2_START_DEF) ECO2_EDITS=$(ECO2_EDITS) ECO2_WORK=$(ECO2_STAGE_DIR)/route \
		$(OPENROAD_EXE) -threads $(ECO2_THREADS) -exit flow/eco2_route.tcl > $(ECO2_LOGS)/eco2_route.log 2>&1 \
		|| { tail -n 20 $(ECO2_LOGS)/eco2_route.log; exit 1; }; \
	ECO2_START=$(ECO2_START_ODB) ECO2_EDITS=$(ECO2_EDITS) ECO2_WIRING=$(ECO2_STAGE_DIR)/route/wiring.txt \
		ECO2_REPORTS=$(ECO2_STAGE_DIR) ECO2_OUT=$@.new \
		$(OPENROAD_EXE) -threads $(ECO2_THREADS) -exit flow/eco2_stage.tcl > $(ECO2_LOGS)/eco2_stage.log 2>&1 \
		|| { tail -n 20 $(ECO2_LOGS)/eco2_stage.log; exit 1; }; \
	$(ECO2_CHECK) --patched $(ECO2_STAGE_DIR)/giglio_llc_eco2.def --report $(ECO2_STAGE_DIR)/eco2.rpt \
		| tee $(ECO2_LOGS)/eco2_check.log; test $${PIPESTATUS[0]} = 0 || { rm -f $@.new; exit 1; }
	mv $@.new $@

# The flow's final report and GDS
$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_1_fill.odb
	$(ECO2_ORFS) do-6_report
	$(ECO2_ORFS) do-gds

# Final views, with the check run again on the final DEF
$(ECO2_FINAL)/giglio_llc.gds: $(ECO2_RESULTS)/6_final.gds $(VIEWS_INPUTS)
	mkdir -p $(ECO2_FINAL)
	cp $(ECO2_RESULTS)/6_final.gds $@.new
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL)/giglio_llc.def
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_FINAL)/giglio_llc.v
	$(ECO2_LEFS); \
	$(ECO2_CHECK) --patched $(ECO2_FINAL)/giglio_llc.def --report $(ECO2_STAGE_DIR)/eco2_final.rpt \
		| tee $(ECO2_LOGS)/eco2_final_check.log; test $${PIPESTATUS[0]} = 0
	FINAL_ODB=$(ECO2_RESULTS)/6_final.odb FINAL_DIR=$(ECO2_FINAL) FINAL_SDC=$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
		SLOW_LIB_FILES="$$($(ORFS) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" \
		FAST_LIB_FILES="$$($(ORFS) print-FAST_LIB_FILES | sed 's/^FAST_LIB_FILES: //')" \
		$(OPENROAD_EXE) -threads $(ECO2_THREADS) -exit $(FLOW_DIR)/final_views.tcl > $(ECO2_LOGS)/final_views.log 2>&1 \
		|| { tail -n 20 $(ECO2_LOGS)/final_views.log; exit 1; }
	mv $@.new $@

# Bad inputs for the stage's check: the patched DEF with one M6 wire of a net that the
# edits leave alone moved by one track, and with one V1 via of a changed net left out.
# Each must fail, naming the net.
ECO2_STAGE_SELFTEST = $(ECO2_STAGE_DIR)/selftest
eco2-stage-selftest: $(ECO2_RESULTS)/6_1_fill.odb
	@mkdir -p $(ECO2_STAGE_SELFTEST)
	@$(ECO2_LEFS); \
	for fault in moved open; do \
		case $$fault in \
			moved) expected='^FAIL eco2_check: net .* is not touched by the edits and differs on M6$$' ;; \
			open) expected='^FAIL eco2_check: changed net .* is open at ' ;; \
		esac; \
		log=$(ECO2_STAGE_SELFTEST)/$$fault.log; \
		$(ECO2_CHECK) --patched $(ECO2_STAGE_DIR)/giglio_llc_eco2.def --report $(ECO2_STAGE_SELFTEST)/$$fault.rpt \
			--write-bad-copy $$fault $(ECO2_STAGE_SELFTEST)/$$fault.def > $$log 2>&1 || { cat $$log; exit 1; }; \
		$(ECO2_CHECK) --patched $(ECO2_STAGE_SELFTEST)/$$fault.def --report $(ECO2_STAGE_SELFTEST)/$$fault.rpt \
			>> $$log 2>&1; status=$$?; \
		rm -f $(ECO2_STAGE_SELFTEST)/$$fault.def; \
		if [ $$status = 0 ]; then \
			echo "bad   eco2_check_$$fault: passed on its bad input"; exit 1; \
		elif grep -q -E "$$expected" $$log; then \
			echo "ok    eco2_check_$$fault: $$(grep -m1 -E "$$expected" $$log)"; \
		else \
			echo "bad   eco2_check_$$fault: failed otherwise"; tail -n 3 $$log; exit 1; \
		fi; \
	done
