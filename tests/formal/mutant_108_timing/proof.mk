FORMAL_PROOFS += mutant_108_timing
FOLDER_mutant_108_timing := mutant_108_timing
WRAP_mutant_108_timing := tests/formal/mutant_108_slots/slot_spacing.sv
TASK_mutant_108_timing := ruled
EXPECT_mutant_108_timing := PASS

FORMAL_SELFTESTS += mutant_108_timing_unruled
FOLDER_mutant_108_timing_unruled := mutant_108_timing
WRAP_mutant_108_timing_unruled := tests/formal/mutant_108_slots/slot_spacing.sv
TASK_mutant_108_timing_unruled := unruled
EXPECT_mutant_108_timing_unruled := FAIL
