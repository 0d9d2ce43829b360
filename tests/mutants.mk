# proofs about mutants of the RTL that the bench leaves alive: each patch in tests/cases is applied
# to a copy of rtl/, and the copy is compared with the RTL at the ports of the module named here
MUTANT_DIR := $(BUILD)/mutants
MUTANT_PROOFS := mutant_105
MUTANT_SELFTESTS := mutant_unmasked_b_word mutant_table_never_read mutant_window_choice_early

# module, its clocks, its resets, inputs held at 0, and the exit code that the check must give;
# MODELS names macros that are read as the kit's behavioural model instead of being compared at
# their pins, and SOURCES adds files to both designs
UNIT_mutant_105 := input_stage
CLOCKS_mutant_105 := clk
RESETS_mutant_105 := rst_n
EXIT_mutant_105 := 0

# self-tests: mutations that show at the ports of the unit and must be refuted
UNIT_mutant_unmasked_b_word := input_stage
CLOCKS_mutant_unmasked_b_word := clk
RESETS_mutant_unmasked_b_word := rst_n
EXIT_mutant_unmasked_b_word := 1

UNIT_mutant_table_never_read := lane
CLOCKS_mutant_table_never_read := clk
RESETS_mutant_table_never_read := rst_n sync_rst_n
HELD_mutant_table_never_read := test_mode
MODELS_mutant_table_never_read := RM_IHPSG13_1P_256x16_c2_bm_bist
EXIT_mutant_table_never_read := 1

B_LINE_RULE := tests/cases/b_line_rule.sv

UNIT_mutant_window_choice_early := b_line_rule
CLOCKS_mutant_window_choice_early := clk
RESETS_mutant_window_choice_early := rst_n sync_rst_n
HELD_mutant_window_choice_early := test_mode
SOURCES_mutant_window_choice_early := $(B_LINE_RULE)
EXIT_mutant_window_choice_early := 1

# survivors that no proof settles yet, for runs by hand: 2 under the B line rule of
# b_line_rule.sv, 12 and 108 at the top with the decision tables read as logic
UNIT_mutant_2 := b_line_rule
CLOCKS_mutant_2 := clk
RESETS_mutant_2 := rst_n sync_rst_n
HELD_mutant_2 := test_mode
SOURCES_mutant_2 := $(B_LINE_RULE)
EXIT_mutant_2 := 0

define top_mutant
UNIT_$(1) := fusion_engine
CLOCKS_$(1) := pix_clk fab_clk
RESETS_$(1) := pix_rst_n fab_rst_n
HELD_$(1) := scan_en test_mode
MODELS_$(1) := RM_IHPSG13_1P_256x16_c2_bm_bist
EXIT_$(1) := 0
endef
$(foreach mutant,mutant_12 mutant_108,$(eval $(call top_mutant,$(mutant))))

.PHONY: mutant-proofs mutant-proofs-selftest

mutant-proofs: $(addprefix $(MUTANT_DIR)/,$(addsuffix /result.txt,$(MUTANT_PROOFS)))

$(MUTANT_DIR)/%/result.txt: tests/cases/%.patch $(RTL_FILES) $(B_LINE_RULE) tools/mutant.tcl
	rm -rf $(MUTANT_DIR)/$*
	mkdir -p $(MUTANT_DIR)/$*/in $(MUTANT_DIR)/$*/mutant
	cp -r rtl $(MUTANT_DIR)/$*/mutant/
	patch -s -p1 -d $(MUTANT_DIR)/$*/mutant < $<
	$(call mutant_equivalence,$(MUTANT_DIR)/$*,$(UNIT_$*),$(CLOCKS_$*),$(RESETS_$*),$(HELD_$*),$(EXIT_$*),$(MODELS_$*),$(SOURCES_$*))

mutant-proofs-selftest: $(addprefix $(MUTANT_DIR)/,$(addsuffix /result.txt,$(MUTANT_SELFTESTS)))
