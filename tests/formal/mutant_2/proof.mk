FORMAL_PROOFS += mutant_2_rows mutant_2

FOLDER_mutant_2_rows := mutant_2
PATCH_mutant_2_rows := tests/cases/mutant_2.patch
WRAP_mutant_2_rows := tests/cases/b_line_rule.sv
TASK_mutant_2_rows := rows
EXPECT_mutant_2_rows := PASS

FOLDER_mutant_2 := mutant_2
PATCH_mutant_2 := tests/cases/mutant_2.patch
WRAP_mutant_2 := tests/cases/b_line_rule.sv
TASK_mutant_2 := proof
EXPECT_mutant_2 := PASS

FORMAL_SELFTESTS += mutant_2_early mutant_2_no_late_rule

FOLDER_mutant_2_early := mutant_2
PATCH_mutant_2_early := tests/cases/mutant_tap_source_early.patch
WRAP_mutant_2_early := tests/cases/b_line_rule.sv
TASK_mutant_2_early := early
EXPECT_mutant_2_early := FAIL

FOLDER_mutant_2_no_late_rule := mutant_2
PATCH_mutant_2_no_late_rule := tests/cases/mutant_2.patch
WRAP_mutant_2_no_late_rule := tests/cases/b_line_rule.sv
TASK_mutant_2_no_late_rule := no_late_rule
EXPECT_mutant_2_no_late_rule := FAIL

# the early choice seen at v_word through the real filter multipliers, by hand (about 15 minutes)
FOLDER_mutant_2_early_ports := mutant_2
PATCH_mutant_2_early_ports := tests/cases/mutant_tap_source_early.patch
WRAP_mutant_2_early_ports := tests/cases/b_line_rule.sv
TASK_mutant_2_early_ports := early_ports
EXPECT_mutant_2_early_ports := FAIL
