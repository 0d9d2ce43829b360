FORMAL_PROOFS += mutant_12_cone
FOLDER_mutant_12_cone := mutant_12_cone
TASK_mutant_12_cone := prove
EXPECT_mutant_12_cone := PASS

# the same check with reg_rdata left out of the registers that the tables may reach must stop
FORMAL_SELFTESTS += mutant_12_cone_narrow
FOLDER_mutant_12_cone_narrow := mutant_12_cone
TASK_mutant_12_cone_narrow := narrow
EXPECT_mutant_12_cone_narrow := ERROR
SAYS_mutant_12_cone_narrow := Assertion failed: selection is not empty
