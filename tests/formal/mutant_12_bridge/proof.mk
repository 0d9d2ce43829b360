FORMAL_PROOFS += mutant_12_bridge
FOLDER_mutant_12_bridge := mutant_12_bridge
TASK_mutant_12_bridge := prove
EXPECT_mutant_12_bridge := PASS

FORMAL_PROOFS += mutant_12_bridge_reach
FOLDER_mutant_12_bridge_reach := mutant_12_bridge
TASK_mutant_12_bridge_reach := reach
EXPECT_mutant_12_bridge_reach := PASS

FORMAL_SELFTESTS += mutant_12_bridge_fast_fabric
FOLDER_mutant_12_bridge_fast_fabric := mutant_12_bridge
TASK_mutant_12_bridge_fast_fabric := fast_fabric
EXPECT_mutant_12_bridge_fast_fabric := FAIL
