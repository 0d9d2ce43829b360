FORMAL_PROOFS += mutant_108_slots
FOLDER_mutant_108_slots := mutant_108_slots
TASK_mutant_108_slots := slots
EXPECT_mutant_108_slots := PASS

FORMAL_SELFTESTS += mutant_108_slots_unruled
FOLDER_mutant_108_slots_unruled := mutant_108_slots
TASK_mutant_108_slots_unruled := slots_unruled
EXPECT_mutant_108_slots_unruled := FAIL

FORMAL_SELFTESTS += mutant_108_slots_reach
FOLDER_mutant_108_slots_reach := mutant_108_slots
TASK_mutant_108_slots_reach := slots_reach
EXPECT_mutant_108_slots_reach := FAIL
