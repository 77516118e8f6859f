#!/bin/sh
# Step runner: runs each make target given, goes on after a failure, and
# prints one line per step and a closing count.
# Reads the targets from its arguments; writes build/steps/TARGET.log.
mkdir -p build/steps
passed=0
failed=0
failed_steps=""
for step in "$@"; do
  echo "steps: $step started $(date -u +%H:%M:%S)"
  if make --no-print-directory "$step" > build/steps/$step.log 2>&1; then
    passed=$((passed + 1))
    echo "steps: $step PASS"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $step"
    echo "steps: $step FAIL (build/steps/$step.log)"
    tail -25 build/steps/$step.log
  fi
done
[ -n "$failed_steps" ] && echo "steps: failed:$failed_steps"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
