FORMAL_PROOFS += mutant_108_output mutant_108_lane
FORMAL_SELFTESTS += mutant_108_output_any_b mutant_108_lane_any_b

$(foreach name,output lane output_any_b lane_any_b, \
  $(eval FOLDER_mutant_108_$(name) := mutant_108_consumers) \
  $(eval TASK_mutant_108_$(name) := $(name)))

EXPECT_mutant_108_output := PASS
EXPECT_mutant_108_lane := PASS
EXPECT_mutant_108_output_any_b := FAIL
EXPECT_mutant_108_lane_any_b := FAIL
