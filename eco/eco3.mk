# ECO 3 on the three delivered layouts: release 1.2, the 1.0 GHz grade and the 2 MB
# derivative
#
# The delivered layouts' RTL, patches, scripts and settings stay as they are, so make
# still builds each of them. Each ECO copy takes the patches of its layout and then ECO
# 3's, and is synthesized as its layout was. The changed register's cone is patched into
# the routed database on fill (flow/eco3_patch.py, flow/eco3.tcl), and the flow's final
# report, GDS and views follow.

ECO3_PATCHES := eco/epoch_restart_rtl.patch eco/epoch_restart_bench.patch
ECO3_PATCHES_2M := derivative/giglio_llc_2m_epoch_rtl.patch derivative/giglio_llc_2m_epoch_bench.patch
ECO3_VARIANT := eco3
# The router's result can depend on the thread count, so the stage and the flow's last
# steps keep to eight threads whatever THREADS is.
ECO3_THREADS := 8
ECO3_STAGE_INPUTS := flow/eco3.tcl flow/eco_cells.tcl flow/layer_rc.tcl
ECO3_PATCH_LIBS = $(filter-out %fakeram7_2048x39.lib %fakeram7_256x256.lib,$(SYN_LIBS))
# Four threads for a sign-off that runs beside another, and eight for one that runs alone
ECO3_SIGNOFF_THREADS := 4

# Each ECO, by the key that its rules take
# Folder, top, patches, design description with its path change and RTL files,
# constraints, flow settings, the make call of its layout, that layout's results and final
# views, the sign-off configuration, and settings of the own checks
ECO3_BLOCK_DIR := build/eco3
ECO3_BLOCK_TOP := giglio_llc
ECO3_BLOCK_PATCHES = $(ECO_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES)
ECO3_BLOCK_DESCRIPTION := design.json
ECO3_BLOCK_PATHS := -e 's\#"rtl/\#"$(ECO3_BLOCK_DIR)/rtl/\#' -e 's\#"tb/\#"$(ECO3_BLOCK_DIR)/tb/\#'
ECO3_BLOCK_RTL = $(addprefix $(ECO3_BLOCK_DIR)/,$(call eco3_listed,design.json,files))
ECO3_BLOCK_SDC := constraints/giglio_llc
ECO3_BLOCK_SETTINGS = $(FLOW_DIR)/config.mk
ECO3_BLOCK_MAKE = $(MAKE) --no-print-directory
ECO3_BLOCK_START = $(ECO2_RESULTS)
ECO3_BLOCK_START_FINAL = $(ECO2_FINAL)
ECO3_BLOCK_CONFIG := signoff/giglio_llc_eco3.toml
ECO3_BLOCK_REGISTERS = $(ECO3_BLOCK_DIR)/patch/layout_registers.txt
ECO3_BLOCK_OWN_SETTINGS =

ECO3_GRADE_DIR := build/1ghz_eco3
ECO3_GRADE_TOP := giglio_llc
ECO3_GRADE_PATCHES = $(GRADE_PATCHES) $(ECO3_PATCHES)
ECO3_GRADE_DESCRIPTION := design.json
ECO3_GRADE_PATHS := -e 's\#"rtl/\#"$(ECO3_GRADE_DIR)/rtl/\#' -e 's\#"tb/\#"$(ECO3_GRADE_DIR)/tb/\#'
ECO3_GRADE_RTL = $(addprefix $(ECO3_GRADE_DIR)/,$(call eco3_listed,design.json,files))
ECO3_GRADE_SDC := constraints/giglio_llc_1ghz
ECO3_GRADE_SETTINGS = $(GRADE_SETTINGS)
ECO3_GRADE_MAKE = $(GRADE_MAKE)
ECO3_GRADE_START = $(GRADE_RESULTS)
ECO3_GRADE_START_FINAL = $(GRADE_FINAL)
ECO3_GRADE_CONFIG := signoff/giglio_llc_1ghz_eco3.toml
ECO3_GRADE_OWN_SETTINGS = $(GRADE_ARRIVAL) OWN_ARRIVAL_SELFTEST=1 OWN_FLOORPLAN_DEF=$(GRADE_FLOW)/giglio_llc_floorplan.def

ECO3_D2M_DIR := build/2m_eco3
ECO3_D2M_TOP := $(D2M_TOP)
ECO3_D2M_PATCHES = $(D2M_PATCHES) $(ECO3_PATCHES_2M)
ECO3_D2M_DESCRIPTION := $(D2M_DESCRIPTION)
ECO3_D2M_PATHS := -e 's\#"$(D2M_DIR)/\#"$(ECO3_D2M_DIR)/\#'
ECO3_D2M_RTL = $(patsubst $(D2M_DIR)/%,$(ECO3_D2M_DIR)/%,$(D2M_RTL))
ECO3_D2M_SDC := constraints/giglio_llc_2m
ECO3_D2M_SETTINGS = $(D2M_SETTINGS)
ECO3_D2M_MAKE = $(D2M_MAKE)
ECO3_D2M_START = $(D2M_RESULTS)
ECO3_D2M_START_FINAL = $(D2M_FINAL)
ECO3_D2M_CONFIG := signoff/giglio_llc_2m_eco3.toml
ECO3_D2M_SIGNOFF_THREADS := 8
ECO3_D2M_OWN_SETTINGS = OWN_FLOORPLAN_DEF=$(D2M_FLOW)/$(D2M_TOP)_floorplan.def OWN_MACRO_SINKS=17 \
	OWN_SIM_ALIAS=derivative/giglio_llc_alias.sv

# Registers of release 1.2 that ECO 2 put into spare flops, from its mapping report: the
# spare flop and the register that it holds
$(ECO3_BLOCK_REGISTERS): $(ECO2_EDITS)
	@mkdir -p $(@D)
	awk '$$2 ~ /^SDFH/ && $$5 ~ /^u_/ { print $$1, $$5 }' $(ECO2_DIR)/map/map.rpt > $@.new
	@test -s $@.new || { echo "no register in $(ECO2_DIR)/map/map.rpt"; exit 1; }
	mv $@.new $@

# ECO 2's mapping reads the parasitics of ECO 1's views, which make signoff builds before
# it. This rule lets make eco3-layout start from an empty build as well.
ifneq ($(HANDOFF),$(ECO_DIR)/handoff)
$(ECO_DIR)/handoff/giglio_llc.slow.spef: $(ECO_FINAL)/giglio_llc.gds
	$(MAKE) --no-print-directory eco-handoff
endif

# Files of a copy as its description lists them: eco3_listed, description, key
eco3_listed = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	print(" ".join(d["files"] if sys.argv[2] == "files" else d["bench"]["files"]))' $(1) $(2))

# eco3_rules: key, target prefix
define eco3_rules
ECO3_$(1)_WORK := $$(PROJECT_DIR)/$$(ECO3_$(1)_DIR)/flow
ECO3_$(1)_RESULTS = $$(ECO3_$(1)_WORK)/results/asap7/$$(ECO3_$(1)_TOP)/$$(ECO3_VARIANT)
ECO3_$(1)_LOGS = $$(ECO3_$(1)_WORK)/logs/asap7/$$(ECO3_$(1)_TOP)/$$(ECO3_VARIANT)
ECO3_$(1)_FINAL = $$(ECO3_$(1)_WORK)/final
ECO3_$(1)_NETLIST = $$(ECO3_$(1)_DIR)/syn/$$(ECO3_$(1)_TOP).v
ECO3_$(1)_ORFS = $$(MAKE) --no-print-directory -f $$(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$$(ECO3_$(1)_SETTINGS) WORK_HOME=$$(ECO3_$(1)_WORK) FLOW_VARIANT=$$(ECO3_VARIANT) \
	OPENROAD_EXE=$$(OPENROAD_EXE) FLOW_THREADS=$$(ECO3_THREADS) \
	SYNTH_NETLIST_FILES=$$(PROJECT_DIR)/$$(ECO3_$(1)_NETLIST) SDC_FILE=$$(PROJECT_DIR)/$$(ECO3_$(1)_SDC)_func.sdc
ECO3_$(1)_LIBS = SLOW_LIB_FILES="$$$$($$(ORFS) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')" \
	FAST_LIB_FILES="$$$$($$(ORFS) print-FAST_LIB_FILES | sed 's/^FAST_LIB_FILES: //')"

.PHONY: $(2)-sources $(2)-synth $(2)-patch $(2)-patch-selftest $(2)-layout $(2)-handoff $(2)-own-all \
	$(2)-signoff $(2)-handoff-agreement $(2)-handoff-agreement-selftest

# Patched copy of the RTL, testbench and model, with its design description
# Every file that the description lists must be in the copy, and every RTL file of the
# copy must be listed.
$(2)-sources: $$(ECO3_$(1)_DIR)/design.json

$$(ECO3_$(1)_DIR)/sources.sha256: content-stamps-always
	$$(call content_stamp,$$(filter-out design.json,$$(ECO_SOURCES)) $$(ECO3_$(1)_DESCRIPTION) $$(ECO3_$(1)_PATCHES),)

$$(ECO3_$(1)_DIR)/design.json: $$(ECO3_$(1)_DIR)/sources.sha256
	rm -rf $$(ECO3_$(1)_DIR)/rtl $$(ECO3_$(1)_DIR)/tb $$@
	cp -r rtl tb $$(ECO3_$(1)_DIR)/
	for patch in $$(ECO3_$(1)_PATCHES); do patch -s -p1 -d $$(ECO3_$(1)_DIR) < $$$$patch || exit 1; done
	test $$(ECO3_$(1)_TOP) = giglio_llc || mv $$(ECO3_$(1)_DIR)/rtl/giglio_llc.v $$(ECO3_$(1)_DIR)/rtl/$$(ECO3_$(1)_TOP).v
	sed $$(ECO3_$(1)_PATHS) $$(ECO3_$(1)_DESCRIPTION) > $$@.new
	@listed="$$$$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $$@.new)"; \
	for file in $$$$listed; do \
		test -f $$$$file || { echo "$(2)-sources: $$$$file is listed but not in the copy"; exit 1; }; \
	done; \
	for file in $$(ECO3_$(1)_DIR)/rtl/*.v; do \
		case " $$$$listed " in *" $$$$file "*) ;; *) echo "$(2)-sources: $$$$file is not listed"; exit 1 ;; esac; \
	done
	mv $$@.new $$@

# Synthesis of the copy as its layout's synthesis ran
$(2)-synth: $$(ECO3_$(1)_NETLIST)

ifneq ($$(SYN_DIR),$$(ECO3_$(1)_DIR)/syn)
$$(ECO3_$(1)_NETLIST): $$(ECO3_$(1)_DIR)/design.json
	$$(MAKE) --no-print-directory SYN_DIR=$$(ECO3_$(1)_DIR)/syn SYN_TOP=$$(ECO3_$(1)_TOP) \
		SYN_SDC=$$(ECO3_$(1)_SDC)_func.sdc RTL_FILES="$$(ECO3_$(1)_RTL)" $$@
endif

# Functional patch: the changed register's cone, proved against the new netlist
$(2)-patch: $$(ECO3_$(1)_DIR)/patch/patch.tcl

$$(ECO3_$(1)_DIR)/patch/patch.tcl: $$(ECO3_$(1)_NETLIST) $$(ECO3_$(1)_START_FINAL)/$$(ECO3_$(1)_TOP).v \
		flow/eco3_patch.py flow/eco_patch.py $$(ECO3_$(1)_REGISTERS)
	@mkdir -p $$(@D)
	python3 -B flow/eco3_patch.py --new $$(ECO3_$(1)_NETLIST) --layout $$(ECO3_$(1)_START_FINAL)/$$(ECO3_$(1)_TOP).v \
		--top $$(ECO3_$(1)_TOP) --lef $$(SYN_LEFS) --lib $$(ECO3_PATCH_LIBS) \
		$$(addprefix --layout-registers ,$$(ECO3_$(1)_REGISTERS)) \
		--tcl $$@.new --report $$(@D)/patch.rpt --work $$(@D) > $$(@D)/patch.log 2>&1 \
		|| { tail -n 5 $$(@D)/patch.log; exit 1; }
	@tail -n 1 $$(@D)/patch.log
	mv $$@.new $$@

# Bad inputs for the patch: the proved patch without the reconnection of the changed
# register's input must fail its proof with a counterexample, and on release 1.2 a
# spare flop that the layout does not hold must fail the register names.
$(2)-patch-selftest: $$(ECO3_$(1)_NETLIST) $$(ECO3_$(1)_START_FINAL)/$$(ECO3_$(1)_TOP).v $$(ECO3_$(1)_REGISTERS)
	@mkdir -p $$(ECO3_$(1)_DIR)/patch_selftest
	@python3 -B flow/eco3_patch.py --new $$(ECO3_$(1)_NETLIST) --layout $$(ECO3_$(1)_START_FINAL)/$$(ECO3_$(1)_TOP).v \
		--top $$(ECO3_$(1)_TOP) --lef $$(SYN_LEFS) --lib $$(ECO3_PATCH_LIBS) \
		$$(addprefix --layout-registers ,$$(ECO3_$(1)_REGISTERS)) \
		--tcl $$(ECO3_$(1)_DIR)/patch_selftest/patch.tcl --report $$(ECO3_$(1)_DIR)/patch_selftest/patch.rpt \
		--work $$(ECO3_$(1)_DIR)/patch_selftest --break-sink > $$(ECO3_$(1)_DIR)/patch_selftest/patch.log 2>&1; \
		echo $$$$? > $$(ECO3_$(1)_DIR)/patch_selftest/status
	@if [ "$$$$(cat $$(ECO3_$(1)_DIR)/patch_selftest/status)" = 0 ]; then \
		echo "bad   $(2)_patch_break_sink: passed on its bad input"; exit 1; \
	elif grep -q -E '^FAIL eco_patch: the patch without .* differs' $$(ECO3_$(1)_DIR)/patch_selftest/patch.log; then \
		echo "ok    $(2)_patch_break_sink: $$$$(grep -m1 '^FAIL' $$(ECO3_$(1)_DIR)/patch_selftest/patch.log)"; \
	else \
		echo "bad   $(2)_patch_break_sink: failed otherwise"; tail -n 3 $$(ECO3_$(1)_DIR)/patch_selftest/patch.log; exit 1; \
	fi
ifneq ($$(ECO3_$(1)_REGISTERS),)
	@sed 's/^spare_[0-9]*/spare_999/' $$(ECO3_$(1)_REGISTERS) > $$(ECO3_$(1)_DIR)/patch_selftest/registers.txt
	@python3 -B flow/eco3_patch.py --new $$(ECO3_$(1)_NETLIST) --layout $$(ECO3_$(1)_START_FINAL)/$$(ECO3_$(1)_TOP).v \
		--top $$(ECO3_$(1)_TOP) --lef $$(SYN_LEFS) --lib $$(ECO3_PATCH_LIBS) \
		--layout-registers $$(ECO3_$(1)_DIR)/patch_selftest/registers.txt \
		--tcl $$(ECO3_$(1)_DIR)/patch_selftest/registers.tcl --report $$(ECO3_$(1)_DIR)/patch_selftest/registers.rpt \
		--work $$(ECO3_$(1)_DIR)/patch_selftest > $$(ECO3_$(1)_DIR)/patch_selftest/registers.log 2>&1; \
		echo $$$$? > $$(ECO3_$(1)_DIR)/patch_selftest/registers.status
	@if [ "$$$$(cat $$(ECO3_$(1)_DIR)/patch_selftest/registers.status)" = 0 ]; then \
		echo "bad   $(2)_patch_unknown_spare: passed on its bad input"; exit 1; \
	elif grep -q -E '^FAIL eco_patch: .* found 0 times' $$(ECO3_$(1)_DIR)/patch_selftest/registers.log; then \
		echo "ok    $(2)_patch_unknown_spare: $$$$(grep -m1 '^FAIL' $$(ECO3_$(1)_DIR)/patch_selftest/registers.log)"; \
	else \
		echo "bad   $(2)_patch_unknown_spare: failed otherwise"; tail -n 3 $$(ECO3_$(1)_DIR)/patch_selftest/registers.log; exit 1; \
	fi
endif

# ECO stage on the routed database, then the flow's final report and GDS
$(2)-layout: $$(ECO3_$(1)_FINAL)/$$(ECO3_$(1)_TOP).gds

$$(ECO3_$(1)_DIR)/stage.sha256: content-stamps-always $$(ECO3_$(1)_DIR)/patch/patch.tcl
	$$(call content_stamp,$$(ECO3_STAGE_INPUTS) $$(ECO3_$(1)_DIR)/patch/patch.tcl $$(ECO3_$(1)_START)/6_final.odb,"threads=$$(ECO3_THREADS)")

$$(ECO3_$(1)_RESULTS)/6_1_fill.odb: $$(ECO3_$(1)_DIR)/stage.sha256
	mkdir -p $$(ECO3_$(1)_RESULTS) $$(ECO3_$(1)_LOGS) $$(ECO3_$(1)_WORK)/reports/asap7/$$(ECO3_$(1)_TOP)/$$(ECO3_VARIANT)
	cp $$(ECO3_$(1)_START)/6_final.sdc $$(ECO3_$(1)_RESULTS)/6_1_fill.sdc
	cp $$(ECO3_$(1)_START)/6_final.sdc $$(ECO3_$(1)_RESULTS)/6_final.sdc
	ECO_START=$$(ECO3_$(1)_START)/6_final.odb ECO_PATCH=$$(ECO3_$(1)_DIR)/patch/patch.tcl ECO_OUT=$$@.new \
		ECO_REPORTS=$$(PROJECT_DIR)/$$(ECO3_$(1)_DIR)/stage ECO_SDC=$$(ECO3_$(1)_START)/6_final.sdc \
		PLATFORM_DIR=$$(PLATFORM_DIR) $$(ECO3_$(1)_LIBS) \
		$$(OPENROAD_EXE) -threads $$(ECO3_THREADS) -exit flow/eco3.tcl > $$(ECO3_$(1)_LOGS)/eco3.log 2>&1 \
		|| { tail -n 30 $$(ECO3_$(1)_LOGS)/eco3.log; exit 1; }
	mv $$@.new $$@

$$(ECO3_$(1)_RESULTS)/6_final.gds: $$(ECO3_$(1)_RESULTS)/6_1_fill.odb
	$$(ECO3_$(1)_ORFS) do-6_report
	$$(ECO3_$(1)_ORFS) do-gds

$$(ECO3_$(1)_FINAL)/$$(ECO3_$(1)_TOP).gds: $$(ECO3_$(1)_RESULTS)/6_final.gds $$(VIEWS_INPUTS)
	mkdir -p $$(ECO3_$(1)_FINAL)
	cp $$(ECO3_$(1)_RESULTS)/6_final.def $$(ECO3_$(1)_FINAL)/$$(ECO3_$(1)_TOP).def
	cp $$(ECO3_$(1)_RESULTS)/6_final.v $$(ECO3_$(1)_FINAL)/$$(ECO3_$(1)_TOP).v
	FINAL_ODB=$$(ECO3_$(1)_RESULTS)/6_final.odb FINAL_DIR=$$(ECO3_$(1)_FINAL) FINAL_TOP=$$(ECO3_$(1)_TOP) \
		FINAL_SDC=$$(PROJECT_DIR)/$$(ECO3_$(1)_SDC)_func.sdc PLATFORM_DIR=$$(PLATFORM_DIR) $$(ECO3_$(1)_LIBS) \
		$$(OPENROAD_EXE) -threads $$(ECO3_THREADS) -exit $$(FLOW_DIR)/final_views.tcl > $$(ECO3_$(1)_LOGS)/final_views.log 2>&1 \
		|| { tail -n 20 $$(ECO3_$(1)_LOGS)/final_views.log; exit 1; }
	cp $$(ECO3_$(1)_RESULTS)/6_final.gds $$@

# The project's own checks and hand-off views, by the rules of the layout that the ECO
# edits, on the ECO's layout
ECO3_$(1)_OWN = OWN_TOP=$$(ECO3_$(1)_TOP) OWN_DIR=$$(ECO3_$(1)_DIR)/own_checks OWN_DEF=$$(ECO3_$(1)_FINAL)/$$(ECO3_$(1)_TOP).def \
	OWN_NETLIST=$$(ECO3_$(1)_FINAL)/$$(ECO3_$(1)_TOP).v OWN_SIM_MODELS="$$(wildcard $$(ECO3_$(1)_DIR)/tb/models/*.v)" \
	OWN_SDC_func=$$(ECO3_$(1)_SDC)_func.sdc OWN_SDC_shift=$$(ECO3_$(1)_SDC)_shift.sdc $$(ECO3_$(1)_OWN_SETTINGS)
ECO3_$(1)_VIEWS = HANDOFF=$$(ECO3_$(1)_DIR)/handoff VIEW_FINAL=$$(ECO3_$(1)_FINAL) VIEW_ODB=$$(ECO3_$(1)_RESULTS)/6_final.odb \
	HANDOFF_CONSTRAINTS=$$(ECO3_$(1)_SDC) \
	SIGNOFF_REPORT=build/signoff/$$(basename $$(notdir $$(ECO3_$(1)_CONFIG)))/report.json $$(ECO3_$(1)_OWN)

$(2)-handoff: $$(ECO3_$(1)_FINAL)/$$(ECO3_$(1)_TOP).gds
	$$(ECO3_$(1)_MAKE) $$(ECO3_$(1)_VIEWS) handoff

$(2)-handoff-agreement: $(2)-handoff
	$$(ECO3_$(1)_MAKE) $$(ECO3_$(1)_VIEWS) handoff-agreement

$(2)-handoff-agreement-selftest: $(2)-handoff
	$$(ECO3_$(1)_MAKE) $$(ECO3_$(1)_VIEWS) handoff-agreement-selftest

# The own checks and their bad inputs in one call, four at a time, so the layout is
# extracted once
$(2)-own-all: $$(ECO3_$(1)_FINAL)/$$(ECO3_$(1)_TOP).gds
	$$(ECO3_$(1)_MAKE) -j4 $$(ECO3_$(1)_OWN) own-checks check-own-selftest

# Sign-off, then the own checks, their bad inputs and the patch proof's bad input
$(2)-signoff: $(2)-handoff
	signoff run $$(ECO3_$(1)_CONFIG) -j $$(or $$(ECO3_$(1)_SIGNOFF_THREADS),$$(ECO3_SIGNOFF_THREADS)) $$(SIGNOFF_FLAGS)
	$$(MAKE) --no-print-directory $(2)-own-all
	$$(MAKE) --no-print-directory $(2)-patch-selftest
endef

$(eval $(call eco3_rules,BLOCK,eco3))
$(eval $(call eco3_rules,GRADE,grade-eco3))
$(eval $(call eco3_rules,D2M,d2m-eco3))
