#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_ci.sh    runs the CI steps by stage and counts the results
# ----------------------------------------------------------------------
set -u

# Steps are make targets. A lone "--" closes a stage: the steps of one
# stage run side by side, each into a log of its own, and a stage starts
# once the one before it has ended. Steps of one stage must not build
# the same files.
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0
failures=()

run_stage() {
  local step pids=() names=() starts=()
  for step in "$@"; do
    names+=("$step")
    starts+=("$(date +%s)")
    { make --no-print-directory "$step" > "$logs/$step.log" 2>&1; status=$?; date +%s > "$logs/$step.end"; exit $status; } &
    pids+=($!)
  done
  local index status
  for index in "${!pids[@]}"; do
    step=${names[$index]}
    if wait "${pids[$index]}"; then status=0; else status=$?; fi
    echo "==== $step"
    cat "$logs/$step.log"
    if [ "$status" -eq 0 ]; then
      passed=$((passed + 1))
      echo "==== $step passed in $(( $(cat "$logs/$step.end") - ${starts[$index]} )) s"
    else
      failed=$((failed + 1))
      failures+=("$step")
      echo "==== $step FAILED (exit $status) in $(( $(cat "$logs/$step.end") - ${starts[$index]} )) s"
    fi
  done
}

stage=()
for argument in "$@" --; do
  if [ "$argument" = "--" ]; then
    if [ ${#stage[@]} -gt 0 ]; then
      run_stage "${stage[@]}"
    fi
    stage=()
  else
    stage+=("$argument")
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
