#!/usr/bin/env bash
# The steps of continuous integration, each a make target; a step that can't run fails.
# The inputs that several steps share are made first. Then three lanes run side by side, each
# step of a lane in order: the front end (bench, mutants), the model checker's proofs, and the
# layout. No two lanes make the same file. Every step is reported, in the order below, with its time.
set -u
mkdir -p build/ci
rm -f build/ci/*.result

steps=(ci-prepare signoff-bench signoff-respin-bench signoff-grade-design bench-extra bench-extra-selftest
  respin-bench-extra mutant-proofs mutant-proofs-selftest macro-lef-selftest ci-formal ci-flow ci-flow-selftest
  final signoff-slack early check-floorplan check-floorplan-selftest equivalence scan-flush scan-flush-selftest
  reset-x reset-x-selftest check-targets check-targets-selftest status-stages compare-pins-selftest)

prepare=(ci-prepare)
front=(signoff-bench signoff-respin-bench signoff-grade-design bench-extra bench-extra-selftest
  respin-bench-extra mutant-proofs mutant-proofs-selftest macro-lef-selftest)
formal=(ci-formal)

# layout lane
# the checks that need only the placed or routed database run beside final, which only reads them.
# once the layout is final, the sign-off slack, the equivalence and the other checks run side by
# side, so the lane takes about as long as the flow, final and the slack.
layout=(ci-flow)
routed=(ci-flow-selftest early check-floorplan check-floorplan-selftest status-stages)
final=(final)
slack=(signoff-slack)
equivalence=(equivalence)
checks=(scan-flush scan-flush-selftest reset-x reset-x-selftest check-targets check-targets-selftest
  compare-pins-selftest)

# a step that runs must also be in the list above, or it would go unreported
for step in "${prepare[@]}" "${front[@]}" "${formal[@]}" "${layout[@]}" "${routed[@]}" "${final[@]}" "${slack[@]}" \
  "${equivalence[@]}" "${checks[@]}"; do
  [[ " ${steps[*]} " == *" $step "* ]] || { echo "$step is not in the list of steps"; exit 1; }
done

# runs the steps in order; each leaves build/ci/STEP.result with its verdict and time
run_steps() {
  local step start result
  for step in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
      result=PASS
    else
      result=FAIL
    fi
    echo "$result  $step  $(( $(date +%s) - start )) s" > "build/ci/$step.result"
  done
}

begin=$(date +%s)
run_steps "${prepare[@]}"
run_steps "${front[@]}" &
front_pid=$!
run_steps "${formal[@]}" &
formal_pid=$!
{
  run_steps "${layout[@]}"
  run_steps "${routed[@]}" &
  run_steps "${final[@]}"
  run_steps "${slack[@]}" &
  run_steps "${equivalence[@]}" &
  run_steps "${checks[@]}"
  wait
} &
layout_pid=$!
wait $front_pid $formal_pid $layout_pid

passed=0
failed=0
for step in "${steps[@]}"; do
  if [ -f "build/ci/$step.result" ]; then
    line=$(cat "build/ci/$step.result")
  else
    line="FAIL  $step  not run"
  fi
  echo "$line"
  case "$line" in
    PASS*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)); tail -n 40 "build/ci/$step.log" 2>/dev/null ;;
  esac
done

echo "wall time $(( $(date +%s) - begin )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
