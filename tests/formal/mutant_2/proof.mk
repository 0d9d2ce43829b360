FORMAL_PROOFS += mutant_2_rows mutant_2

FOLDER_mutant_2_rows := mutant_2
PATCH_mutant_2_rows := tests/cases/mutant_2.patch
WRAP_mutant_2_rows := tests/cases/b_line_rule.sv
TASK_mutant_2_rows := rows
EXPECT_mutant_2_rows := PASS

FOLDER_mutant_2 := mutant_2
PATCH_mutant_2 := tests/cases/mutant_2.patch
WRAP_mutant_2 := tests/cases/b_line_rule.sv
TASK_mutant_2 := proof
EXPECT_mutant_2 := PASS

FORMAL_PROOFS += mutant_2_next_frame_rows mutant_2_next_frame_late mutant_2_next_frame

FOLDER_mutant_2_next_frame_rows := mutant_2
PATCH_mutant_2_next_frame_rows := tests/cases/mutant_2.patch
WRAP_mutant_2_next_frame_rows := tests/cases/b_line_rule.sv
TASK_mutant_2_next_frame_rows := next_rows
EXPECT_mutant_2_next_frame_rows := PASS

FOLDER_mutant_2_next_frame_late := mutant_2
PATCH_mutant_2_next_frame_late := tests/cases/mutant_2.patch
WRAP_mutant_2_next_frame_late := tests/cases/b_line_rule.sv
TASK_mutant_2_next_frame_late := next_late
EXPECT_mutant_2_next_frame_late := PASS

FOLDER_mutant_2_next_frame := mutant_2
PATCH_mutant_2_next_frame := tests/cases/mutant_2.patch
WRAP_mutant_2_next_frame := tests/cases/b_line_rule.sv
TASK_mutant_2_next_frame := next_proof
EXPECT_mutant_2_next_frame := PASS

FORMAL_SELFTESTS += mutant_2_early mutant_2_no_late_rule mutant_2_needed_ignored

FOLDER_mutant_2_early := mutant_2
PATCH_mutant_2_early := tests/cases/mutant_tap_source_early.patch
WRAP_mutant_2_early := tests/cases/b_line_rule.sv
TASK_mutant_2_early := early
EXPECT_mutant_2_early := FAIL

FOLDER_mutant_2_no_late_rule := mutant_2
PATCH_mutant_2_no_late_rule := tests/cases/mutant_2.patch
WRAP_mutant_2_no_late_rule := tests/cases/b_line_rule.sv
TASK_mutant_2_no_late_rule := no_late_rule
EXPECT_mutant_2_no_late_rule := FAIL

FOLDER_mutant_2_needed_ignored := mutant_2
PATCH_mutant_2_needed_ignored := tests/cases/mutant_2.patch
WRAP_mutant_2_needed_ignored := tests/cases/b_line_rule.sv
TASK_mutant_2_needed_ignored := next_needed_ignored
EXPECT_mutant_2_needed_ignored := FAIL

# the early choice seen at v_word through the real filter multipliers, by hand (about 15 minutes)
FOLDER_mutant_2_early_ports := mutant_2
PATCH_mutant_2_early_ports := tests/cases/mutant_tap_source_early.patch
WRAP_mutant_2_early_ports := tests/cases/b_line_rule.sv
TASK_mutant_2_early_ports := early_ports
EXPECT_mutant_2_early_ports := FAIL

FORMAL_PROOFS += mutant_2_window

FOLDER_mutant_2_window := mutant_2
PATCH_mutant_2_window := tests/cases/mutant_2.patch
WRAP_mutant_2_window := tests/cases/b_line_rule.sv
TASK_mutant_2_window := window
EXPECT_mutant_2_window := PASS

FORMAL_SELFTESTS += mutant_2_window_gaps

FOLDER_mutant_2_window_gaps := mutant_2
PATCH_mutant_2_window_gaps := tests/cases/mutant_2.patch
WRAP_mutant_2_window_gaps := tests/cases/b_line_rule.sv
TASK_mutant_2_window_gaps := window_gaps
EXPECT_mutant_2_window_gaps := FAIL
