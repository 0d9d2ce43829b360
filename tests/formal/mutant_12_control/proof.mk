FORMAL_PROOFS += mutant_12_control
FOLDER_mutant_12_control := mutant_12_control
TASK_mutant_12_control := prove
EXPECT_mutant_12_control := PASS

FORMAL_PROOFS += mutant_12_control_reach
FOLDER_mutant_12_control_reach := mutant_12_control
TASK_mutant_12_control_reach := reach
EXPECT_mutant_12_control_reach := PASS

FORMAL_SELFTESTS += mutant_12_control_frame_rule_dropped
FOLDER_mutant_12_control_frame_rule_dropped := mutant_12_control
TASK_mutant_12_control_frame_rule_dropped := frame_rule_dropped
EXPECT_mutant_12_control_frame_rule_dropped := FAIL
