# proofs about mutants of the RTL that the bench leaves alive: each patch in tests/cases is applied
# to a copy of rtl/, and the copy is compared with the RTL at the ports of the module named here
MUTANT_DIR := $(BUILD)/mutants
MUTANT_PROOFS := mutant_105

# module, its clocks, its resets, inputs held at 0, and the exit code that the check must give
UNIT_mutant_105 := input_stage
CLOCKS_mutant_105 := clk
RESETS_mutant_105 := rst_n
EXIT_mutant_105 := 0

UNIT_mutant_unmasked_b_word := input_stage
CLOCKS_mutant_unmasked_b_word := clk
RESETS_mutant_unmasked_b_word := rst_n
EXIT_mutant_unmasked_b_word := 1

# survivors that no proof settles, compared at the top for runs by hand
define top_mutant
UNIT_$(1) := fusion_engine
CLOCKS_$(1) := pix_clk fab_clk
RESETS_$(1) := pix_rst_n fab_rst_n
HELD_$(1) := scan_en test_mode
EXIT_$(1) := 0
endef
$(foreach mutant,mutant_2 mutant_12 mutant_108,$(eval $(call top_mutant,$(mutant))))

.PHONY: mutant-proofs mutant-proofs-selftest

mutant-proofs: $(addprefix $(MUTANT_DIR)/,$(addsuffix /result.txt,$(MUTANT_PROOFS)))

$(MUTANT_DIR)/%/result.txt: tests/cases/%.patch $(RTL_FILES) tools/mutant.tcl
	rm -rf $(MUTANT_DIR)/$*
	mkdir -p $(MUTANT_DIR)/$*/in $(MUTANT_DIR)/$*/mutant
	cp -r rtl $(MUTANT_DIR)/$*/mutant/
	patch -s -p1 -d $(MUTANT_DIR)/$*/mutant < $<
	$(call mutant_equivalence,$(MUTANT_DIR)/$*,$(UNIT_$*),$(CLOCKS_$*),$(RESETS_$*),$(HELD_$*),$(EXIT_$*))

# a mutation that the input stage shows at its ports must be refuted
mutant-proofs-selftest: $(MUTANT_DIR)/mutant_unmasked_b_word/result.txt
