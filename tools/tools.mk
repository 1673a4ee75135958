# Synthesis (gatesyn) and equivalence check (eqcheck), included by the top Makefile
#
# Each stage runs again only when the content of its inputs changes. Its stamp file holds
# their SHA-256 sums and the settings, and is rewritten only when those differ.

SYN_TOP ?= giglio_llc
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOOL_THREADS ?= 4
RTL_FILES ?= $(sort $(wildcard rtl/*.v rtl/*.sv))

SYN_DIR ?= build/syn
SYN_SDC ?= constraints/giglio_llc_func.sdc
SYN_NETLIST = $(SYN_DIR)/$(SYN_TOP).v

EQ_DIR ?= build/eqcheck
EQ_NETLIST ?= $(SYN_NETLIST)
EQ_WALL_S ?= 3600
SCAN_OUTPUTS = scan_out

# Slow-corner Liberty, as the synthesis script reads it
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SYN_MACROS = fakeram7_2048x39 fakeram7_256x256
SYN_LIBS = $(foreach vt,RVT LVT SLVT, \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(foreach macro,$(SYN_MACROS),$(LIB_DIR)/$(macro).lib)
SYN_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(foreach macro,$(SYN_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# content_stamp: files, settings. Rewrites $@ only when the sums or the settings change.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && printf '%s\n' $(2); } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "changed: $@"; fi
endef

.PHONY: synth eqcheck content-stamps-always

content-stamps-always:

# Synthesis
SYN_INPUTS = tools/synth.tcl $(RTL_FILES) $(SYN_SDC) constraints/grade.sdc /opt/signoff/sdc.tcl \
	$(SYN_LIBS) $(SYN_LEFS) $(PLATFORM_DIR)/setRC.tcl

synth: $(SYN_NETLIST)

$(SYN_DIR)/inputs.sha256: content-stamps-always
	$(call content_stamp,$(SYN_INPUTS),"$$(gatesyn --version)" "top=$(SYN_TOP)" "sdc=$(SYN_SDC)")

$(SYN_NETLIST): $(SYN_DIR)/inputs.sha256
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	rm -rf $(SYN_DIR)/stages $(SYN_DIR)/reports
	PLATFORM_DIR=$(PLATFORM_DIR) SYN_TOP=$(SYN_TOP) gatesyn tools/synth.tcl $(SYN_DIR) $(SYN_SDC) $(TOOL_THREADS) $(RTL_FILES) > $(SYN_DIR)/synth.log 2>&1 \
		|| { tail -n 30 $(SYN_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -E '^(Warning|ERROR)|FLOW-04[0-2]|PROOF-001' $(SYN_DIR)/synth.log || true
	@cat $(SYN_DIR)/reports/summary.txt

# Equivalence of the last netlist with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs in in/. Scan outputs are removed from both sides, and scan_en is held
# low, so the check covers functional mode.
define EQ_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $(SYN_TOP)
verilog_design2_top: $(SYN_TOP)
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SYN_LIBS),'$(lib)')))]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, bus_clk]
control_rule: off
constants: {scan_en: 0}
ignored_cells: [TAPCELL*, FILLER*, DECAP*]
hints: ['in/stages']
budget_wall_s: $(EQ_WALL_S)
threads: $(TOOL_THREADS)
report_json: report.json
log_file: eqcheck.log
endef
export EQ_JOB
empty :=
space := $(empty) $(empty)
comma := ,

EQ_INPUTS = $(RTL_FILES) $(EQ_NETLIST) $(SYN_NETLIST) tools/drop_outputs.tcl $(SYN_LIBS)

eqcheck: $(EQ_DIR)/pass

$(EQ_DIR)/inputs.sha256: content-stamps-always | $(SYN_NETLIST) $(EQ_NETLIST)
	$(call content_stamp,$(EQ_INPUTS),"$$(gatesyn --version)" "$$(eqcheck --version)" "$$EQ_JOB")

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha256
	rm -rf $(EQ_DIR)/in $(EQ_DIR)/job.yaml $(EQ_DIR)/report.json $(EQ_DIR)/eqcheck.log $@
	mkdir -p $(EQ_DIR)/in
	@echo "gatesyn ref: $(SYN_TOP) from $(words $(RTL_FILES)) RTL files, $(SCAN_OUTPUTS) removed"
	@gatesyn ref --top $(SYN_TOP) $(foreach lib,$(SYN_LIBS),--lib $(lib)) $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) \
		--findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 \
		|| { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	tclsh tools/drop_outputs.tcl $(EQ_NETLIST) $(EQ_DIR)/in/net.v $(SYN_TOP) $(SCAN_OUTPUTS)
	cp -r $(SYN_DIR)/stages $(EQ_DIR)/in/stages
	printf '%s\n' "$$EQ_JOB" > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -h 'Verdict' eqcheck.out; \
		test $$status -eq 0 || { echo "eqcheck: exit $$status, so not proved equal"; exit 1; }; }
	touch $@

# Simulator for the project's own checks: $(call simulate,TOP,INCLUDE_FOLDER,FILE_LIST)
simulate = poppy sim -nospecify --seed 1 --threads $(TOOL_THREADS) --top $(1) +incdir+$(2) -f $(3)

# The rest of the build names the check by what it does
.PHONY: equivalence
equivalence: eqcheck

.PHONY: mutant-eqcheck

# Equivalence check of one mutant against the RTL from reset, in the unit or the whole block.
# Only exit 0 passes, and 2 (no answer) fails.
MUTANT ?= 104_way_slice_issue_fill
MUTANT_SCOPE ?= unit
MUTANT_WAY ?= 2
MUTANT_WALL_S ?= 1200
MUTANT_EQ = $(MUTANT_DIR)/$(MUTANT)_$(MUTANT_SCOPE)

ifeq ($(MUTANT_SCOPE),block)
MUTANT_TOP = $(SYN_TOP)
MUTANT_SOURCES = $(notdir $(RTL_FILES))
MUTANT_EQ_LIBS = $(SYN_LIBS)
MUTANT_PARAM =
MUTANT_RESET = rst_n: 0
MUTANT_CLOCKS = clk, bus_clk
MUTANT_CONTROL = control_rule: off
else
MUTANT_TOP = way_slice_unit
MUTANT_SOURCES = $(MUTANT_UNIT_RTL) $(notdir $(MUTANT_UNIT))
MUTANT_EQ_LIBS = $(MUTANT_LIBS)
MUTANT_PARAM = WAY $(MUTANT_WAY)
MUTANT_RESET = rst: 1
MUTANT_CLOCKS = clk
MUTANT_CONTROL =
endif

define MUTANT_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $(MUTANT_TOP)
verilog_design2_top: $(MUTANT_TOP)
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(MUTANT_EQ_LIBS),'$(lib)')))]
mode: reset
reset: {$(MUTANT_RESET)}
reset_cycles: 4
unset_registers: coupled
golden_x: free
coarse_cells: true
fine_cells: both
clock: [$(MUTANT_CLOCKS)]
$(MUTANT_CONTROL)
constants: {scan_en: 0}
budget_wall_s: $(MUTANT_WALL_S)
threads: $(MUTANT_THREADS)
report_json: report.json
log_file: eqcheck.log
endef
export MUTANT_JOB

mutant-eqcheck:
	rm -rf $(MUTANT_EQ)
	mkdir -p $(MUTANT_EQ)/golden $(MUTANT_EQ)/mutant $(MUTANT_EQ)/run/in
	cp rtl/*.v $(MUTANT_UNIT) $(MUTANT_EQ)/golden/
	cp -r rtl $(MUTANT_EQ)/mutant/
	cp $(MUTANT_UNIT) $(MUTANT_EQ)/mutant/rtl/
	patch -s -p1 -d $(MUTANT_EQ)/mutant < tests/mutants/$(MUTANT).patch
	cd $(MUTANT_EQ)/golden && gatesyn ref --top $(MUTANT_TOP) $(if $(MUTANT_PARAM),-G $(subst $(space),=,$(MUTANT_PARAM))) \
		$(foreach lib,$(MUTANT_EQ_LIBS),--lib $(lib)) -o ../run/in/ref.v $(MUTANT_SOURCES) > ../ref.log 2>&1 \
		|| { tail -n 20 ../ref.log; exit 1; }
	cd $(MUTANT_EQ)/mutant/rtl && yosys -q -l ../../mutant.log -p "$(foreach lib,$(MUTANT_EQ_LIBS),read_liberty -lib $(lib);) \
		read_verilog $(MUTANT_SOURCES); hierarchy -check -top $(MUTANT_TOP) $(if $(MUTANT_PARAM),-chparam $(MUTANT_PARAM)); \
		proc; flatten; techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr ../../run/in/net.v"
	printf '%s\n' "$$MUTANT_JOB" > $(MUTANT_EQ)/run/job.yaml
	cd "$$(realpath $(MUTANT_EQ)/run)" && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -h 'Verdict' eqcheck.log; \
		test $$status -eq 0 || { echo "eqcheck: exit $$status, so not proved equal"; exit 1; }; }
