# The project's own checks on the final views, beside the sign-off command

OWN_DIR ?= build/own_checks
OWN_SCRIPTS := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
OWN_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3

# Final views
OWN_TOP ?= giglio_llc
OWN_DEF ?= build/flow/final/$(OWN_TOP).def
OWN_NETLIST ?= build/flow/final/$(OWN_TOP).v
OWN_FLOORPLAN_DEF ?= $(or $(FLOORPLAN_DEF_OUT),build/flow/$(OWN_TOP)_floorplan.def)
OWN_SPEF ?= $(OWN_DIR)/$(OWN_TOP).spef
OWN_SPEF_slow ?= $(OWN_SPEF)
OWN_SPEF_fast ?= $(OWN_SPEF)
# The clock-slew check reads an extraction with the kit's via resistances, as the
# sign-off command's has them: its limit is within a few ps of the tree's slews, and
# without them a far pin read 5 ps low. The other clock checks keep the extraction
# without them, which the arrival check's references were measured on.
OWN_SLEW_SPEF ?= $(OWN_DIR)/$(OWN_TOP)_vias.spef
OWN_SLEW_SPEF_slow ?= $(OWN_SLEW_SPEF)
OWN_SLEW_SPEF_fast ?= $(OWN_SLEW_SPEF)
OWN_SDC_func ?= constraints/giglio_llc_func.sdc
OWN_SDC_shift ?= constraints/giglio_llc_shift.sdc
OWN_MODES ?= func shift
OWN_CORNERS ?= slow fast
OWN_CLOCK ?= clk
OWN_CLOCK_PORTS ?= clk bus_clk

# Kit views
OWN_MACROS ?= fakeram7_2048x39 fakeram7_256x256
OWN_FLAVORS = RVT LVT SLVT
OWN_LEFS ?= $(OWN_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(OWN_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(foreach macro,$(OWN_MACROS),$(OWN_PLATFORM)/lef/$(macro).lef)
own_libs = $(foreach flavor,$(OWN_FLAVORS), \
	$(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(flavor)_$(1)_nldm_211120.lib.gz \
	$(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavor)_$(1)_nldm_220122.lib.gz \
	$(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(flavor)_$(1)_nldm_211120.lib.gz \
	$(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(flavor)_$(1)_nldm_220123.lib \
	$(OWN_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavor)_$(1)_nldm_211120.lib.gz) \
	$(foreach macro,$(OWN_MACROS),$(OWN_PLATFORM)/lib/NLDM/$(macro).lib)
OWN_LIBS_slow ?= $(call own_libs,SS)
OWN_LIBS_fast ?= $(call own_libs,FF)
OWN_RC_RULES ?= $(OWN_PLATFORM)/rcx_patterns.rules
OWN_VIA_RC ?= $(OWN_PLATFORM)/setRC.tcl
OWN_CELL_MODELS ?= $(OWN_PLATFORM)/verilog/stdcell
OWN_SIM_MODELS ?= $(wildcard tb/models/*.v)

OWN_CHECKS = extract_spef extract_spef_vias \
	$(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),clock_slew_$(mode)_$(corner))) \
	$(foreach corner,$(OWN_CORNERS),clock_skew_$(corner)) \
	trunk_layers vt_util bus_pins scan_chains scan_shift xprop \
	$(foreach clock,$(OWN_CLOCK_PORTS),$(foreach corner,$(OWN_CORNERS),clock_levels_$(clock)_$(corner)))

# Mean arrival of the main clock against the released layout's, for a grade whose chip
# keeps its clock tree. It runs only at the corners named in OWN_ARRIVAL_CORNERS, and a
# check without its references or tolerance fails. The references must come from the same
# extraction as OWN_SPEF, because the mean shifts with the parasitics.
OWN_ARRIVAL_CORNERS ?=
OWN_ARRIVAL_PORTS ?= req_* rsp_* bank_*
OWN_ARRIVAL_TOLERANCE_PS ?=
OWN_ARRIVAL_MEAN_PS_slow ?=
OWN_ARRIVAL_MEAN_PS_fast ?=
OWN_ARRIVAL_PORT_MEAN_PS_slow ?=
OWN_ARRIVAL_PORT_MEAN_PS_fast ?=
ifneq ($(strip $(OWN_ARRIVAL_CORNERS)),)
OWN_CHECKS += $(OWN_ARRIVAL_CORNERS:%=clock_arrival_%)
endif

.PHONY: own-checks check-own-selftest own-always
own-always:

# own_run: name, command
# The command's exit status is kept in NAME.status, so that every check runs and the
# summary judges them together.
define own_run
	@mkdir -p $(OWN_DIR)
	@echo "own check: $(1)"
	@{ $(2) ; } > $(OWN_DIR)/$(1).log 2>&1; echo $$? > $(OWN_DIR)/$(1).status
	@grep -E '^(FIGURE|FAIL|PASS)' $(OWN_DIR)/$(1).log || true
endef

# Every check runs, and the summary fails if any failed. A check passes with exit
# status 0 and a PASS line in its log.
own-checks: $(OWN_CHECKS:%=$(OWN_DIR)/%.status)
	@grep -h '^FIGURE' $(OWN_CHECKS:%=$(OWN_DIR)/%.log) > $(OWN_DIR)/figures.txt || true
	@failed=0; \
	for check in $(OWN_CHECKS); do \
		if [ "$$(cat $(OWN_DIR)/$$check.status)" = 0 ] && grep -q '^PASS' $(OWN_DIR)/$$check.log; then \
			echo "pass  $$check"; \
		else \
			echo "FAIL  $$check ($(OWN_DIR)/$$check.log)"; failed=1; \
		fi; \
	done; \
	exit $$failed

# Parasitics
$(OWN_DIR)/extract_spef.status: own-always
	$(call own_run,extract_spef,CHECK_DEF=$(OWN_DEF) CHECK_LEFS="$(OWN_LEFS)" \
		CHECK_RC_RULES=$(OWN_RC_RULES) CHECK_SPEF=$(OWN_SPEF) \
		$(OPENROAD) -exit $(OWN_SCRIPTS)/extract_spef.tcl)

$(OWN_DIR)/extract_spef_vias.status: own-always
	$(call own_run,extract_spef_vias,CHECK_NAME=extract_spef_vias CHECK_DEF=$(OWN_DEF) CHECK_LEFS="$(OWN_LEFS)" \
		CHECK_RC_RULES=$(OWN_RC_RULES) CHECK_VIA_RC=$(OWN_VIA_RC) CHECK_SPEF=$(OWN_SLEW_SPEF) \
		$(OPENROAD) -exit $(OWN_SCRIPTS)/extract_spef.tcl)

# Clock-tree slew, each mode at each corner
# own_clock_env: corner, mode
own_clock_env = CHECK_DEF=$(OWN_DEF) CHECK_LEFS="$(OWN_LEFS)" CHECK_LIBS="$(OWN_LIBS_$(1))" \
	CHECK_SPEF=$(OWN_SPEF_$(1)) CHECK_SDC=$(OWN_SDC_$(2)) CHECK_CORNER=$(1) CHECK_MODE=$(2) \
	CHECK_CLOCK=$(OWN_CLOCK)

# own_slew_env: corner, mode
own_slew_env = $(call own_clock_env,$(1),$(2)) CHECK_SPEF=$(OWN_SLEW_SPEF_$(1))

define own_slew_rule
$(OWN_DIR)/clock_slew_$(1)_$(2).status: $(OWN_DIR)/extract_spef_vias.status own-always
	$$(call own_run,clock_slew_$(1)_$(2),$(call own_slew_env,$(2),$(1)) \
		CHECK_REPORT=$(OWN_DIR)/clock_slew_$(1)_$(2).rpt \
		$(OPENROAD) -exit $(OWN_SCRIPTS)/clock_slew.tcl)
endef
$(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(eval $(call own_slew_rule,$(mode),$(corner)))))

# Insertion delay of each clock by tree level, at each corner
define own_levels_rule
$(OWN_DIR)/clock_levels_$(1)_$(2).status: $(OWN_DIR)/extract_spef.status own-always
	$$(call own_run,clock_levels_$(1)_$(2),$(call own_clock_env,$(2),func) CHECK_CLOCK=$(1) \
		CHECK_REPORT=$(OWN_DIR)/clock_levels_$(1)_$(2).rpt \
		$(OPENROAD) -exit $(OWN_SCRIPTS)/clock_levels.tcl)
endef
$(foreach clock,$(OWN_CLOCK_PORTS),$(foreach corner,$(OWN_CORNERS),$(eval $(call own_levels_rule,$(clock),$(corner)))))

# Skew and insertion delay of the main clock, at each corner, and the number of macros
# that it clocks (12 tag SRAMs and the monitor SRAM)
OWN_MACRO_SINKS ?= 13
# own_skew_env: corner
own_skew_env = $(call own_clock_env,$(1),func) CHECK_MACRO_SINKS=$(OWN_MACRO_SINKS)

define own_skew_rule
$(OWN_DIR)/clock_skew_$(1).status: $(OWN_DIR)/extract_spef.status own-always
	$$(call own_run,clock_skew_$(1),$(call own_skew_env,$(1)) \
		CHECK_REPORT=$(OWN_DIR)/clock_skew_$(1).rpt \
		$(OPENROAD) -exit $(OWN_SCRIPTS)/clock_skew.tcl)
endef
$(foreach corner,$(OWN_CORNERS),$(eval $(call own_skew_rule,$(corner))))

# Mean arrival of the main clock, at each corner
# own_arrival_env: corner
own_arrival_env = $(call own_clock_env,$(1),func) CHECK_PORTS="$(OWN_ARRIVAL_PORTS)" \
	CHECK_REFERENCE_PS=$(OWN_ARRIVAL_MEAN_PS_$(1)) CHECK_PORT_REFERENCE_PS=$(OWN_ARRIVAL_PORT_MEAN_PS_$(1)) \
	CHECK_TOLERANCE_PS=$(OWN_ARRIVAL_TOLERANCE_PS)

define own_arrival_rule
$(OWN_DIR)/clock_arrival_$(1).status: $(OWN_DIR)/extract_spef.status own-always
	$$(call own_run,clock_arrival_$(1),$(call own_arrival_env,$(1)) \
		CHECK_REPORT=$(OWN_DIR)/clock_arrival_$(1).rpt \
		$(OPENROAD) -exit $(OWN_SCRIPTS)/clock_arrival.tcl)
endef
$(foreach corner,$(OWN_CORNERS),$(eval $(call own_arrival_rule,$(corner))))

# Trunk layers, the hand-off report
# West and east pins at the block's place, so the I/O fabric's neighbours take any layout
OWN_BLOCK_PINS ?= flow/giglio_llc.pins
$(OWN_DIR)/bus_pins.status: own-always
	$(call own_run,bus_pins,$(PYTHON) -B $(OWN_SCRIPTS)/bus_pins.py --def $(OWN_DEF) --pins $(OWN_BLOCK_PINS))

$(OWN_DIR)/trunk_layers.status: own-always
	$(call own_run,trunk_layers,$(PYTHON) -B $(OWN_SCRIPTS)/trunk_layers.py --def $(OWN_DEF) \
		--lef $(OWN_LEFS) --clock $(OWN_CLOCK_PORTS) --report $(OWN_DIR)/trunk_layers.rpt)

# Threshold flavors and starting utilization
$(OWN_DIR)/vt_util.status: own-always
	$(call own_run,vt_util,$(PYTHON) -B $(OWN_SCRIPTS)/vt_util.py --final $(OWN_DEF) \
		--floorplan $(OWN_FLOORPLAN_DEF) --lef $(OWN_LEFS))

# Cell models for the simulations
# The kit ships models of its RVT cells alone. The LVT and SLVT cells have the same
# function, so their models are copies under the other names.
$(OWN_DIR)/cells/models.f: $(wildcard $(OWN_CELL_MODELS)/*.v)
	@mkdir -p $(@D)
	@for file in $(OWN_CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v $(OWN_CELL_MODELS)/empty.v; do \
		for flavor in R L SL; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$file > $(@D)/$${flavor}_$$(basename $$file); \
		done; \
	done
	@ls $(@D)/*.v > $@

# A top of another name joins the two gate-level benches under the block's name, through an
# alias module given here.
OWN_SIM_ALIAS ?=

# own_simulate: name, top, include folder, files
# The simulator's command line stands in tools/ as the make function simulate, whose
# arguments are the top, an include folder and a file list.
define own_simulate
$(if $(value simulate),printf '%s\n' $$(cat $(OWN_DIR)/cells/models.f) $(4) > $(OWN_DIR)/$(1).f && \
	$(call simulate,$(2),$(3),$(OWN_DIR)/$(1).f),echo "FAIL $(1): no simulate function from tools/"; false)
endef

# Scan chains, and a shift through each of them
$(OWN_DIR)/scan_chains.status: own-always
	$(call own_run,scan_chains,$(PYTHON) -B $(OWN_SCRIPTS)/scan_chains.py --netlist $(OWN_NETLIST) \
		--top $(OWN_TOP) --lef $(OWN_LEFS) --include $(OWN_DIR)/scan_chains.svh \
		--report $(OWN_DIR)/scan_chains.rpt)

$(OWN_DIR)/scan_shift.status: $(OWN_DIR)/scan_chains.status $(OWN_DIR)/cells/models.f own-always
	$(call own_run,scan_shift,{ [ "$$(cat $(OWN_DIR)/scan_chains.status)" = 0 ] \
		|| { echo "FAIL scan_shift: no chain list"; false; }; } && \
		$(call own_simulate,scan_shift,scan_shift_tb,$(OWN_DIR),$(OWN_SIM_MODELS) $(OWN_NETLIST) $(OWN_SIM_ALIAS) tb/scan_shift_tb.sv))

# Control outputs after reset, in four states
$(OWN_DIR)/xprop.status: $(OWN_DIR)/cells/models.f own-always
	$(call own_run,xprop,$(call own_simulate,xprop,xprop_tb,$(OWN_DIR), \
		$(OWN_SIM_MODELS) $(OWN_NETLIST) $(OWN_SIM_ALIAS) $(OWN_SCRIPTS)/xprop_tb.sv))

# Self-test on bad inputs
# Each case runs one check on a bad input from tests/cases/, or on a copy of a final view
# with one small edit made in build/, and must fail with the FAIL line given.
OWN_SELFTEST = $(OWN_DIR)/selftest
OWN_CASES = tests/cases
OWN_SELFTEST_CASES = slew_weak_buffer slew_missing_spef vias_missing skew_weak_buffer trunk_on_m3 trunk_truncated \
	vt_slvt_heavy vt_truncated chains_open_end shift_enable_open xprop_unreset_valid floorplan_moved_die \
	levels_missing_spef breakdown_truncated skew_macro_count bus_pin_moved

# The arrival case needs the slow references, so it joins the list only when
# OWN_ARRIVAL_SELFTEST is set.
OWN_ARRIVAL_SELFTEST ?=
ifneq ($(strip $(OWN_ARRIVAL_SELFTEST)),)
OWN_SELFTEST_CASES += arrival_loaded_root
endif

# own_expect_failure: case, FAIL line pattern, command
define own_expect_failure
	@mkdir -p $(OWN_SELFTEST)
	@{ $(3) ; } > $(OWN_SELFTEST)/$(1).log 2>&1; status=$$?; \
	if [ $$status = 0 ]; then \
		echo "bad   $(1): passed on its bad input"; echo 1 > $(OWN_SELFTEST)/$(1).status; \
	elif grep -q -E '$(2)' $(OWN_SELFTEST)/$(1).log; then \
		echo "ok    $(1): $$(grep -m1 -o -E '$(2).*' $(OWN_SELFTEST)/$(1).log)"; echo 0 > $(OWN_SELFTEST)/$(1).status; \
	else \
		echo "bad   $(1): failed without '$(2)'"; tail -n 3 $(OWN_SELFTEST)/$(1).log; echo 1 > $(OWN_SELFTEST)/$(1).status; \
	fi
endef

check-own-selftest: $(OWN_SELFTEST_CASES:%=$(OWN_SELFTEST)/%.status)
	@failed=0; \
	for case in $(OWN_SELFTEST_CASES); do \
		[ "$$(cat $(OWN_SELFTEST)/$$case.status)" = 0 ] || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "own checks: every bad input failed as it should"; fi; \
	exit $$failed

# The busiest clock buffer swapped for the weakest, and for the skew case 100 fF more on
# the net that it drives, so that its registers are clocked late on any size of block
$(OWN_SELFTEST)/weak_clock.status: $(OWN_DIR)/extract_spef.status own-always
	@mkdir -p $(@D)
	@{ CHECK_DEF=$(OWN_DEF) CHECK_LEFS="$(OWN_LEFS)" CHECK_CLOCK_PORT=$(firstword $(OWN_CLOCK_PORTS)) \
		CHECK_OUTPUT_DEF=$(@D)/weak_clock.def CHECK_OUTPUT_NET=$(@D)/weak_clock.net \
		$(OPENROAD) -exit $(OWN_SCRIPTS)/weak_clock_buffer.tcl && \
		$(PYTHON) -B $(OWN_SCRIPTS)/load_spef_net.py --spef $(OWN_SPEF_slow) --net "$$(cat $(@D)/weak_clock.net)" \
		--add-ff 100 --output $(@D)/weak_clock.spef ; } > $(@D)/weak_clock.log 2>&1; echo $$? > $@
	@grep -E '^(weak_clock_buffer|load_spef_net|FAIL)' $(@D)/weak_clock.log || true

# own_weak_clock: the check's command, run once the weak clock views are made
own_weak_clock = { [ "$$(cat $(OWN_SELFTEST)/weak_clock.status)" = 0 ] || { echo "no weak clock views"; false; }; } && $(1)

$(OWN_SELFTEST)/slew_weak_buffer.status: $(OWN_SELFTEST)/weak_clock.status $(OWN_DIR)/extract_spef_vias.status own-always
	$(call own_expect_failure,slew_weak_buffer,FAIL clock_slew: [0-9]+ clock pins over, \
		$(call own_weak_clock,$(call own_slew_env,slow,func) CHECK_DEF=$(OWN_SELFTEST)/weak_clock.def \
		CHECK_REPORT=$(OWN_SELFTEST)/slew_weak_buffer.rpt $(OPENROAD) -exit $(OWN_SCRIPTS)/clock_slew.tcl))

$(OWN_SELFTEST)/slew_missing_spef.status: own-always
	$(call own_expect_failure,slew_missing_spef,FAIL clock_slew: missing file, \
		$(call own_slew_env,slow,func) CHECK_SPEF=$(OWN_SELFTEST)/none.spef \
		CHECK_REPORT=$(OWN_SELFTEST)/slew_missing_spef.rpt $(OPENROAD) -exit $(OWN_SCRIPTS)/clock_slew.tcl)

# The kit's parasitics file without its via lines
$(OWN_SELFTEST)/vias_missing.status: own-always
	@mkdir -p $(OWN_SELFTEST)
	@grep -v -e '-via' $(OWN_VIA_RC) > $(OWN_SELFTEST)/vias_missing.tcl
	$(call own_expect_failure,vias_missing,FAIL extract_spef_vias: no via resistance, \
		CHECK_NAME=extract_spef_vias CHECK_DEF=$(OWN_DEF) CHECK_LEFS="$(OWN_LEFS)" CHECK_RC_RULES=$(OWN_RC_RULES) \
		CHECK_VIA_RC=$(OWN_SELFTEST)/vias_missing.tcl CHECK_SPEF=$(OWN_SELFTEST)/vias_missing.spef \
		$(OPENROAD) -exit $(OWN_SCRIPTS)/extract_spef.tcl)

$(OWN_SELFTEST)/levels_missing_spef.status: own-always
	$(call own_expect_failure,levels_missing_spef,FAIL clock_levels: missing file, \
		$(call own_clock_env,slow,func) CHECK_SPEF=$(OWN_SELFTEST)/none.spef \
		CHECK_REPORT=$(OWN_SELFTEST)/levels_missing_spef.rpt $(OPENROAD) -exit $(OWN_SCRIPTS)/clock_levels.tcl)

$(OWN_SELFTEST)/skew_weak_buffer.status: $(OWN_SELFTEST)/weak_clock.status own-always
	$(call own_expect_failure,skew_weak_buffer,FAIL clock_skew: skew, \
		$(call own_weak_clock,$(call own_skew_env,slow) CHECK_DEF=$(OWN_SELFTEST)/weak_clock.def \
		CHECK_SPEF=$(OWN_SELFTEST)/weak_clock.spef CHECK_REPORT=$(OWN_SELFTEST)/skew_weak_buffer.rpt \
		$(OPENROAD) -exit $(OWN_SCRIPTS)/clock_skew.tcl))

# The layout as it is, against a pin order with one bus pin 1 um off
$(OWN_SELFTEST)/bus_pin_moved.status: own-always
	@mkdir -p $(OWN_SELFTEST)
	@awk '$$1 == "bus_we_in[7]" { $$4 = sprintf("%.3f", $$4 + 1) } { print }' $(OWN_BLOCK_PINS) > $(OWN_SELFTEST)/bus_pin_moved.pins
	$(call own_expect_failure,bus_pin_moved,FAIL bus_pins: 1 of, \
		$(PYTHON) -B $(OWN_SCRIPTS)/bus_pins.py --def $(OWN_DEF) --pins $(OWN_SELFTEST)/bus_pin_moved.pins)

# The layout as it is, against one macro more than it has
$(OWN_SELFTEST)/skew_macro_count.status: $(OWN_DIR)/extract_spef.status own-always
	$(call own_expect_failure,skew_macro_count,FAIL clock_skew: $(OWN_CLOCK) reaches [0-9]+ macros, \
		$(call own_clock_env,slow,func) CHECK_MACRO_SINKS=$(shell echo $$(($(OWN_MACRO_SINKS) + 1))) \
		CHECK_REPORT=$(OWN_SELFTEST)/skew_macro_count.rpt $(OPENROAD) -exit $(OWN_SCRIPTS)/clock_skew.tcl)

# 20 fF more on the clock port's net, which delays every register alike
$(OWN_SELFTEST)/arrival_loaded_root.status: $(OWN_DIR)/extract_spef.status own-always
	$(call own_expect_failure,arrival_loaded_root,FAIL clock_arrival: mean arrival of $(OWN_CLOCK) at the registers, \
		$(PYTHON) -B $(OWN_SCRIPTS)/load_spef_net.py --spef $(OWN_SPEF_slow) --net $(OWN_CLOCK) --add-ff 20 \
		--output $(@D)/arrival_loaded_root.spef && \
		$(call own_arrival_env,slow) CHECK_SPEF=$(@D)/arrival_loaded_root.spef \
		CHECK_REPORT=$(@D)/arrival_loaded_root.rpt $(OPENROAD) -exit $(OWN_SCRIPTS)/clock_arrival.tcl)

$(OWN_SELFTEST)/trunk_on_m3.status: own-always
	$(call own_expect_failure,trunk_on_m3,FAIL trunk_layers: .* under 95%, \
		$(PYTHON) -B $(OWN_SCRIPTS)/trunk_layers.py --def $(OWN_CASES)/trunk_on_m3.def --lef $(OWN_LEFS) \
		--clock clk --report $(OWN_SELFTEST)/trunk_on_m3.rpt)

$(OWN_SELFTEST)/trunk_truncated.status: own-always
	@mkdir -p $(OWN_SELFTEST)
	@head -n 30 $(OWN_CASES)/trunk_on_m3.def > $(OWN_SELFTEST)/trunk_truncated.def
	$(call own_expect_failure,trunk_truncated,FAIL trunk_layers: .*never ends, \
		$(PYTHON) -B $(OWN_SCRIPTS)/trunk_layers.py --def $(OWN_SELFTEST)/trunk_truncated.def --lef $(OWN_LEFS) \
		--clock clk --report $(OWN_SELFTEST)/trunk_truncated.rpt)

$(OWN_SELFTEST)/vt_slvt_heavy.status: own-always
	$(call own_expect_failure,vt_slvt_heavy,FAIL vt_util: SLVT is, \
		$(PYTHON) -B $(OWN_SCRIPTS)/vt_util.py --final $(OWN_CASES)/vt_slvt_heavy.def \
		--floorplan $(OWN_CASES)/vt_slvt_heavy.def --lef $(OWN_LEFS))

$(OWN_SELFTEST)/vt_truncated.status: own-always
	@mkdir -p $(OWN_SELFTEST)
	@grep -v 'END COMPONENTS' $(OWN_CASES)/vt_slvt_heavy.def > $(OWN_SELFTEST)/vt_truncated.def
	$(call own_expect_failure,vt_truncated,FAIL vt_util: .*never ends, \
		$(PYTHON) -B $(OWN_SCRIPTS)/vt_util.py --final $(OWN_SELFTEST)/vt_truncated.def \
		--floorplan $(OWN_SELFTEST)/vt_truncated.def --lef $(OWN_LEFS))

$(OWN_SELFTEST)/chains_open_end.status: own-always
	@mkdir -p $(OWN_SELFTEST)
	@grep -v 'assign scan_out\[5\]' $(OWN_CASES)/scan_enable_open.v > $(OWN_SELFTEST)/chains_open_end.v
	$(call own_expect_failure,chains_open_end,FAIL scan_chains: chain 5 , \
		$(PYTHON) -B $(OWN_SCRIPTS)/scan_chains.py --netlist $(OWN_SELFTEST)/chains_open_end.v --top giglio_llc \
		--lef $(OWN_LEFS) --include $(OWN_SELFTEST)/chains_open_end.svh --report $(OWN_SELFTEST)/chains_open_end.rpt)

$(OWN_SELFTEST)/shift_enable_open.status: $(OWN_DIR)/cells/models.f own-always
	@mkdir -p $(OWN_SELFTEST)/shift
	$(call own_expect_failure,shift_enable_open,FAIL scan_shift:, \
		$(PYTHON) -B $(OWN_SCRIPTS)/scan_chains.py --netlist $(OWN_CASES)/scan_enable_open.v --top giglio_llc \
		--lef $(OWN_LEFS) --include $(OWN_SELFTEST)/shift/scan_chains.svh \
		--report $(OWN_SELFTEST)/shift/scan_chains.rpt && \
		$(call own_simulate,selftest/shift_enable_open,scan_shift_tb,$(OWN_SELFTEST)/shift, \
		$(OWN_CASES)/scan_enable_open.v tb/scan_shift_tb.sv))

$(OWN_SELFTEST)/xprop_unreset_valid.status: $(OWN_DIR)/cells/models.f own-always
	$(call own_expect_failure,xprop_unreset_valid,FAIL xprop:, \
		$(call own_simulate,selftest/xprop_unreset_valid,xprop_tb,$(OWN_SELFTEST), \
		$(OWN_CASES)/xprop_unreset_valid.v $(OWN_SCRIPTS)/xprop_tb.sv))

# The floorplan check on the placed design, with settings whose die is one row pair
# taller than the one placed
$(OWN_SELFTEST)/floorplan_moved_die.status: $(PLACED_DEF) $(FLOW_BUILD)/settings.txt own-always
	@mkdir -p $(OWN_SELFTEST)
	@sed -e 's/^DIE_AREA: 0 0 \([0-9.]*\) \([0-9.]*\)$$/DIE_AREA: 0 0 \1 261.36/' $(FLOW_BUILD)/settings.txt \
		> $(OWN_SELFTEST)/floorplan_moved_die.settings
	$(call own_expect_failure,floorplan_moved_die,FAIL die_fixed:, \
		CHECK_DEF=$(PLACED_DEF) CHECK_REPORTS=$(REPORTS) CHECK_SETTINGS=$(OWN_SELFTEST)/floorplan_moved_die.settings \
		CHECK_PIN_ORDER=$(FLOW_DIR)/$(FLOW_DESIGN).pins CHECK_OUT=$(OWN_SELFTEST)/floorplan_moved_die.rpt \
		$(OPENROAD_VIEW_EXE) -no_init -no_splash -exit $(FLOW_DIR)/check_floorplan.tcl)

# The cell report on a netlist cut off before its end
$(OWN_SELFTEST)/breakdown_truncated.status: own-always
	@mkdir -p $(OWN_SELFTEST)
	@head -n 20 $(OWN_CASES)/scan_enable_open.v > $(OWN_SELFTEST)/breakdown_truncated.v
	$(call own_expect_failure,breakdown_truncated,FAIL cell_breakdown: no module, \
		$(PYTHON) -B flow/cell_breakdown.py --netlist $(OWN_SELFTEST)/breakdown_truncated.v \
		--def $(OWN_CASES)/vt_slvt_heavy.def --report $(OWN_SELFTEST)/breakdown_truncated.rpt)
