#!/usr/bin/env bash
# the steps of continuous integration, each a make target; a step that can't run fails
set -u
mkdir -p build/ci

steps=(signoff-bench signoff-respin-bench signoff-grade-design bench-extra bench-extra-selftest respin-bench-extra mutant-proofs mutant-proofs-selftest formal-all respin-formal-proofs ci-flow ci-flow-selftest signoff-slack early check-floorplan check-floorplan-selftest equivalence scan-flush scan-flush-selftest reset-x reset-x-selftest check-targets check-targets-selftest status-stages macro-lef-selftest compare-pins-selftest)
passed=0
failed=0
for step in "${steps[@]}"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  echo "$result  $step  $(( $(date +%s) - start )) s"
  if [ "$result" = FAIL ]; then
    tail -n 40 "build/ci/$step.log"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
