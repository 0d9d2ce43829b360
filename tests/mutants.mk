# proofs about mutants of the RTL that the bench leaves alive: each patch in tests/cases is applied
# to a copy of rtl/, and the copy is compared with the RTL at the ports of the module named here
MUTANT_DIR := $(BUILD)/mutants
MUTANT_PROOFS := mutant_105

UNIT_JOB := "reset: {rst_n: 0}"
TOP_JOB := "reset: {pix_rst_n: 0, fab_rst_n: 0}" "constants: {scan_en: 0, test_mode: 0}" "control_rule: off"

# module, its clocks, job lines for its resets and held inputs, and the exit code that the check must give
TOP_mutant_105 := input_stage
CLOCKS_mutant_105 := clk
JOB_mutant_105 := $(UNIT_JOB)
EXIT_mutant_105 := 0

TOP_mutant_unmasked_b_word := input_stage
CLOCKS_mutant_unmasked_b_word := clk
JOB_mutant_unmasked_b_word := $(UNIT_JOB)
EXIT_mutant_unmasked_b_word := 1

# survivors that no proof settles, for runs by hand
TOP_mutant_2 := fusion_engine
TOP_mutant_12 := fusion_engine
TOP_mutant_108 := fusion_engine
CLOCKS_mutant_2 := pix_clk fab_clk
CLOCKS_mutant_12 := pix_clk fab_clk
CLOCKS_mutant_108 := pix_clk fab_clk
JOB_mutant_2 := $(TOP_JOB)
JOB_mutant_12 := $(TOP_JOB)
JOB_mutant_108 := $(TOP_JOB)
EXIT_mutant_2 := 0
EXIT_mutant_12 := 0
EXIT_mutant_108 := 0

.PHONY: mutant-proofs mutant-proofs-selftest

mutant-proofs: $(addprefix $(MUTANT_DIR)/,$(addsuffix /result.txt,$(MUTANT_PROOFS)))

$(MUTANT_DIR)/%/result.txt: tests/cases/%.patch $(RTL_FILES) tools/mutant.tcl
	rm -rf $(MUTANT_DIR)/$*
	mkdir -p $(MUTANT_DIR)/$*/in $(MUTANT_DIR)/$*/mutant
	cp -r rtl $(MUTANT_DIR)/$*/mutant/
	patch -s -p1 -d $(MUTANT_DIR)/$*/mutant < $<
	$(call mutant_equivalence,$(MUTANT_DIR)/$*,$(TOP_$*),$(CLOCKS_$*),$(JOB_$*),$(EXIT_$*))

# a mutation that the input stage shows at its ports must be refuted
mutant-proofs-selftest: $(MUTANT_DIR)/mutant_unmasked_b_word/result.txt
