FORMAL_PROOFS += mutant_12_cone
FOLDER_mutant_12_cone := mutant_12_cone
TASK_mutant_12_cone := prove
EXPECT_mutant_12_cone := PASS
