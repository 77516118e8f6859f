#!/bin/sh
# Step runner
#
# Runs make targets as steps, each into a log of its own, goes on after a
# failure, and prints one line when a step starts, one with its result, and
# a closing count.
# Usage:
#   sh scripts/steps.sh STEP...
#       every step in turn, then the closing count (make test)
#   sh scripts/steps.sh --clear STEP...
#       forget the results of these steps, before a make-driven run
#   sh scripts/steps.sh --run STEP [NEEDED...]
#       one step of a make-driven run (make signoff); the step runs only if
#       every NEEDED step passed, and is a failure otherwise. Exits 0, so
#       that make goes on; the result is in the result file.
#   sh scripts/steps.sh --wait STEP...
#       wait until each step has a result (PASS or FAIL), as one lane of a
#       run waits for a step of the other lane (make signoff)
#   sh scripts/steps.sh --count STEP...
#       the log tails of the failed steps, then the closing count
# Reads: the results of the needed steps.
# Writes: build/steps/STEP.log and build/steps/STEP.result (PASS or FAIL).

STEPS_DIR=build/steps
TAIL_LINES=25
# Seconds between looks at a result file that a step of the other lane
# writes
WAIT_SECONDS=10

mkdir -p $STEPS_DIR

# Make the step's target, its output into its log; exit status of make
make_step() {
  make --no-print-directory "$1" > $STEPS_DIR/$1.log 2>&1
}

# Keep only the variables set on make's command line in MAKEFLAGS, so that
# a step started by a parallel make runs as if started alone: no job slots,
# no -k
serial_makeflags() {
  case " $MAKEFLAGS" in
    *" -- "*) MAKEFLAGS="-- ${MAKEFLAGS#*-- }" ;;
    *) MAKEFLAGS= ;;
  esac
  export MAKEFLAGS
}

# Print the start line of a step
say_started() {
  echo "steps: $1 started $(date -u +%H:%M:%S)"
}

# Write and print the result of a step: STEP PASS|FAIL [REASON]
say_result() {
  echo "$2" > $STEPS_DIR/$1.result
  if [ "$2" = PASS ]; then
    echo "steps: $1 PASS"
  else
    echo "steps: $1 FAIL (${3:-$STEPS_DIR/$1.log})"
  fi
}

# Name the first needed step that has no PASS result, if any
first_unmet() {
  for needed in "$@"; do
    if [ "$(cat $STEPS_DIR/$needed.result 2>/dev/null)" != PASS ]; then
      echo "$needed"
      return
    fi
  done
}

# Print the closing lines of STEP...: the failed steps with their log
# tails, and the count; a step without a result has failed. Exit status 1
# if any failed.
count_steps() {
  passed=0
  failed=0
  failed_steps=""
  for step in "$@"; do
    if [ "$(cat $STEPS_DIR/$step.result 2>/dev/null)" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failed_steps="$failed_steps $step"
    fi
  done
  for step in $failed_steps; do
    echo "steps: $step FAIL, last lines of $STEPS_DIR/$step.log:"
    tail -$TAIL_LINES $STEPS_DIR/$step.log 2>/dev/null || echo "steps: $step has no log"
  done
  [ -n "$failed_steps" ] && echo "steps: failed:$failed_steps"
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
}

# Run every step in turn, each log tail right after its failure
run_in_turn() {
  passed=0
  failed=0
  failed_steps=""
  for step in "$@"; do
    say_started "$step"
    if make_step "$step"; then
      passed=$((passed + 1))
      say_result "$step" PASS
    else
      failed=$((failed + 1))
      failed_steps="$failed_steps $step"
      say_result "$step" FAIL
      tail -$TAIL_LINES $STEPS_DIR/$step.log
    fi
  done
  [ -n "$failed_steps" ] && echo "steps: failed:$failed_steps"
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
}

# Run one step of a make-driven run, if every needed step passed
run_one() {
  step=$1
  shift
  rm -f $STEPS_DIR/$step.result
  unmet=$(first_unmet "$@")
  if [ -n "$unmet" ]; then
    echo "steps: $step not run: $unmet did not pass" > $STEPS_DIR/$step.log
    say_result "$step" FAIL "not run: $unmet did not pass"
    return 0
  fi
  serial_makeflags
  say_started "$step"
  if make_step "$step"; then
    say_result "$step" PASS
  else
    say_result "$step" FAIL
  fi
  return 0
}

# Wait until every named step has a result file
wait_steps() {
  for step in "$@"; do
    while [ ! -f $STEPS_DIR/$step.result ]; do
      sleep $WAIT_SECONDS
    done
  done
}

# Choose the mode from the first argument
case "${1:-}" in
  --clear)
    shift
    for step in "$@"; do
      rm -f $STEPS_DIR/$step.result $STEPS_DIR/$step.log
    done
    ;;
  --run)
    shift
    run_one "$@"
    ;;
  --wait)
    shift
    wait_steps "$@"
    ;;
  --count)
    shift
    count_steps "$@"
    ;;
  *)
    run_in_turn "$@"
    ;;
esac
