FORMAL_PROOFS += reset_request
FOLDER_reset_request := reset_request
TASK_reset_request := prove
EXPECT_reset_request := PASS

FORMAL_PROOFS += reset_request_reach
FOLDER_reset_request_reach := reset_request
TASK_reset_request_reach := reach
EXPECT_reset_request_reach := PASS

FORMAL_SELFTESTS += reset_request_without_permit
FOLDER_reset_request_without_permit := reset_request
TASK_reset_request_without_permit := without_permit
EXPECT_reset_request_without_permit := FAIL
