FORMAL_PROOFS += mutant_108_data_lane0 mutant_108_data_lane1 mutant_108_data_lane2 mutant_108_data_lane3
FORMAL_SELFTESTS += mutant_108_data_every_cycle

$(foreach name,data_lane0 data_lane1 data_lane2 data_lane3 data_every_cycle, \
  $(eval FOLDER_mutant_108_$(name) := mutant_108_resampler) \
  $(eval PATCH_mutant_108_$(name) := tests/cases/mutant_108.patch) \
  $(eval WRAP_mutant_108_$(name) := tests/formal/mutant_108_resampler/tap_filter_stages.sv))

TASK_mutant_108_data_lane0 := lane0
TASK_mutant_108_data_lane1 := lane1
TASK_mutant_108_data_lane2 := lane2
TASK_mutant_108_data_lane3 := lane3
TASK_mutant_108_data_every_cycle := every_cycle

EXPECT_mutant_108_data_lane0 := PASS
EXPECT_mutant_108_data_lane1 := PASS
EXPECT_mutant_108_data_lane2 := PASS
EXPECT_mutant_108_data_lane3 := PASS
EXPECT_mutant_108_data_every_cycle := FAIL
