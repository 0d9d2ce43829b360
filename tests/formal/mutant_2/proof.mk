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
