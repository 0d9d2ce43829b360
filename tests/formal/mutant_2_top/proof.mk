FORMAL_PROOFS += mutant_2_top
FOLDER_mutant_2_top := mutant_2_top
WRAP_mutant_2_top := tests/cases/b_line_rule.sv
TASK_mutant_2_top := prove
EXPECT_mutant_2_top := PASS

FORMAL_PROOFS += mutant_2_top_reach
FOLDER_mutant_2_top_reach := mutant_2_top
WRAP_mutant_2_top_reach := tests/cases/b_line_rule.sv
TASK_mutant_2_top_reach := reach
EXPECT_mutant_2_top_reach := PASS

FORMAL_SELFTESTS += mutant_2_top_blanking_rule_dropped
FOLDER_mutant_2_top_blanking_rule_dropped := mutant_2_top
WRAP_mutant_2_top_blanking_rule_dropped := tests/cases/b_line_rule.sv
TASK_mutant_2_top_blanking_rule_dropped := blanking_rule_dropped
EXPECT_mutant_2_top_blanking_rule_dropped := FAIL

FORMAL_SELFTESTS += mutant_2_top_height_rule_dropped
FOLDER_mutant_2_top_height_rule_dropped := mutant_2_top
WRAP_mutant_2_top_height_rule_dropped := tests/cases/b_line_rule.sv
TASK_mutant_2_top_height_rule_dropped := height_rule_dropped
EXPECT_mutant_2_top_height_rule_dropped := FAIL

FORMAL_SELFTESTS += mutant_2_top_word_timing_dropped
FOLDER_mutant_2_top_word_timing_dropped := mutant_2_top
WRAP_mutant_2_top_word_timing_dropped := tests/cases/b_line_rule.sv
TASK_mutant_2_top_word_timing_dropped := word_timing_dropped
EXPECT_mutant_2_top_word_timing_dropped := FAIL
