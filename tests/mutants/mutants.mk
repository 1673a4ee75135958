# Proofs of the mutants that no test can catch
# Survivors of the mutant check are settled on a copy of rtl/ under MUTANT_DIR. The unit is the
# way slice with its real drivers (way_slice_unit.v), with free inputs elsewhere.
MUTANT_DIR ?= build/mutants
MUTANT_THREADS ?= 3
MUTANT_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(LIB_DIR)/fakeram7_2048x39.lib
MUTANT_UNIT = tests/mutants/way_slice_unit.v
MUTANT_UNIT_RTL = init_sequencer.v issue_control.v request_pipe.v fill_buffer.v way_slice.v \
	tag_sram.v clock_gate.v

.PHONY: mutant-proofs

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
	cp -r rtl $(MUTANT_DIR)/shadow/
	patch -s -p1 -d $(MUTANT_DIR)/shadow < tests/mutants/way_slice_shadow.patch
	@failed=0; for proof in $(MUTANT_PROOFS); do \
		IFS=: read name way rule free expected <<< "$$proof"; \
		out=$(MUTANT_DIR)/shadow/$$name; \
		yosys -q -l $$out.yosys.log -y tests/mutants/prove_unit.py -- $$out.aig \
			$(subst $(space),$(comma),$(strip $(MUTANT_LIBS))) $(MUTANT_DIR)/shadow/rtl $(MUTANT_UNIT) \
			way_slice_unit rst WAY=$$way,FREE_INIT=$$free,way_slice:SHADOW=$$rule $(MUTANT_UNIT_RTL) > /dev/null 2>&1 \
			|| { echo "$$name: the model was not built, see $$out.yosys.log"; failed=1; continue; }; \
		yosys-abc -c "read_aiger $$out.aig; print_stats; pdr -T $(MUTANT_PDR_S); print_status" > $$out.pdr.log 2>&1; \
		if grep -q '^Property proved' $$out.pdr.log; then result=proved; \
		elif grep -q 'was asserted in frame' $$out.pdr.log; then result=fails; \
		else result=undecided; fi; \
		echo "$$name: $$result, expected $$expected: $$(grep -E '^Property|was asserted' $$out.pdr.log | head -n 1)"; \
		test $$result = $$expected || failed=1; \
	done; test $$failed -eq 0

