FORMAL_PROOFS += mutant_12_frames
FOLDER_mutant_12_frames := mutant_12_frames
TASK_mutant_12_frames := prove
EXPECT_mutant_12_frames := PASS

FORMAL_PROOFS += mutant_12_frames_reach
FOLDER_mutant_12_frames_reach := mutant_12_frames
TASK_mutant_12_frames_reach := reach
EXPECT_mutant_12_frames_reach := PASS

FORMAL_SELFTESTS += mutant_12_frames_rules_dropped
FOLDER_mutant_12_frames_rules_dropped := mutant_12_frames
TASK_mutant_12_frames_rules_dropped := frame_rules_dropped
EXPECT_mutant_12_frames_rules_dropped := FAIL
