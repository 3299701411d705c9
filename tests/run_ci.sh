#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_ci.sh    runs each CI step and counts the results
# ----------------------------------------------------------------------
set -u

steps=("$@")
passed=0
failed=0
failures=()

for step in "${steps[@]}"; do
  echo "==== $step"
  start=$(date +%s)
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
    echo "==== $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "==== $step FAILED in $(( $(date +%s) - start )) s"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
