# Proofs of the mutants that no test can catch
# Survivors of the mutant check are settled on a copy of rtl/ under MUTANT_DIR. The unit is the
# way slice with its real drivers (way_slice_unit.v), with free inputs elsewhere.
MUTANT_DIR ?= build/mutants
MUTANT_RTL ?= rtl
MUTANT_UNIT_PARAMS ?=
MUTANT_THREADS ?= 3
MUTANT_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(LIB_DIR)/fakeram7_2048x39.lib
MUTANT_UNIT = tests/mutants/way_slice_unit.v
MUTANT_UNIT_RTL = init_sequencer.v issue_control.v request_pipe.v fill_buffer.v way_slice.v \
	tag_sram.v clock_gate.v

.PHONY: mutant-proofs mutant-proofs-2m

# Model checking with the mutant's blocker bits carried beside the design's own
# (tests/mutants/way_slice_shadow.patch). Each item is name:way:rule:free init:expected result.
# Rule 1 is mutants 104 and 107, rule 2 clears every bit when any fill issues, and rule 3 never
# clears one, which has to fail. It runs with a free end of initialization, so that its trace
# skips the 2,048 clocks.
MUTANT_PROOFS = 104:2:1:0:proved 107:7:1:0:proved all_heads:2:2:0:proved never_cleared:2:3:1:fails
MUTANT_PDR_S ?= 1800

mutant-proofs:
	rm -rf $(MUTANT_DIR)/shadow
	mkdir -p $(MUTANT_DIR)/shadow
	cp -r $(MUTANT_RTL) $(MUTANT_DIR)/shadow/rtl
	patch -s -p1 -d $(MUTANT_DIR)/shadow < tests/mutants/way_slice_shadow.patch
	@failed=0; for proof in $(MUTANT_PROOFS); do \
		IFS=: read name way rule free expected <<< "$$proof"; \
		out=$(MUTANT_DIR)/shadow/$$name; \
		yosys -q -l $$out.yosys.log -y tests/mutants/prove_unit.py -- $$out.aig \
			$(subst $(space),$(comma),$(strip $(MUTANT_LIBS))) $(MUTANT_DIR)/shadow/rtl $(MUTANT_UNIT) \
			way_slice_unit rst WAY=$$way,FREE_INIT=$$free,way_slice:SHADOW=$$rule$(if $(MUTANT_UNIT_PARAMS),$(comma)$(MUTANT_UNIT_PARAMS)) \
			$(MUTANT_UNIT_RTL) > /dev/null 2>&1 \
			|| { echo "$$name: the model was not built, see $$out.yosys.log"; failed=1; continue; }; \
		if grep -q 'Resizing cell port' $$out.yosys.log; then \
			echo "$$name: port widths differ in the unit, see $$out.yosys.log"; failed=1; continue; fi; \
		yosys-abc -c "read_aiger $$out.aig; print_stats; pdr -T $(MUTANT_PDR_S); print_status" > $$out.pdr.log 2>&1; \
		if grep -q '^Property proved' $$out.pdr.log; then result=proved; \
		elif grep -q 'was asserted in frame' $$out.pdr.log; then result=fails; \
		else result=undecided; fi; \
		echo "$$name: $$result, expected $$expected: $$(grep -E '^Property|was asserted' $$out.pdr.log | head -n 1)"; \
		test $$result = $$expected || failed=1; \
	done; test $$failed -eq 0

# The same proofs on the 2 MB derivative's patched copy, whose way slice is the block's and
# whose fill buffer carries 16 ways. The copy is made by d2m-sources and is not rebuilt here.
MUTANT_2M_DIR ?= $(D2M_DIR)/mutants

mutant-proofs-2m:
	@test -f $(D2M_DIR)/rtl/way_slice.v || { echo "mutant-proofs-2m: no copy in $(D2M_DIR)/rtl, run make d2m-sources"; exit 1; }
	$(MAKE) --no-print-directory mutant-proofs MUTANT_DIR=$(MUTANT_2M_DIR) MUTANT_RTL=$(D2M_DIR)/rtl \
		MUTANT_UNIT_PARAMS=WAYS=16,fill_buffer:WAYS=16
