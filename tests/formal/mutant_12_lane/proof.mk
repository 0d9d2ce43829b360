FORMAL_PROOFS += mutant_12_lane
FOLDER_mutant_12_lane := mutant_12_lane
PATCH_mutant_12_lane := tests/cases/mutant_12.patch
TASK_mutant_12_lane := prove
EXPECT_mutant_12_lane := PASS

FORMAL_PROOFS += mutant_12_lane_reach
FOLDER_mutant_12_lane_reach := mutant_12_lane
PATCH_mutant_12_lane_reach := tests/cases/mutant_12.patch
TASK_mutant_12_lane_reach := reach
EXPECT_mutant_12_lane_reach := PASS

FORMAL_SELFTESTS += mutant_12_lane_rule_dropped
FOLDER_mutant_12_lane_rule_dropped := mutant_12_lane
PATCH_mutant_12_lane_rule_dropped := tests/cases/mutant_12.patch
TASK_mutant_12_lane_rule_dropped := rule_dropped
EXPECT_mutant_12_lane_rule_dropped := FAIL
