#!/bin/sh
# One bench run beside the design description's runs
# Runs the bench that tb/run_bench.sh built, from SRC (the repository, or
# the ECO's patched copy with its cases), with the plusargs given and
# +period_ns=1, as run_bench.sh runs each run. Prints the verdict and the run's wall-clock time; fails unless
# the run's last verdict is BENCH PASS and it printed no BENCH FAIL.
# Reads: OUT/obj/vhce_tb, SRC/tests/cases. Writes: OUT/<run name>.log.
# Usage: sh eco/bench_run.sh SRC OUT PLUSARGS...
set -eu

SRC=$1
OUT=$2
shift 2
ARGS="$*"
NAME=$(echo "$ARGS" | tr -d '+' | tr '=' '-' | tr ' /' '__')
LOG="$OUT/$NAME.log"

# Wall-clock time in milliseconds
now_ms() {
  echo $(( $(date +%s%N) / 1000000 ))
}

test -x "$OUT/obj/vhce_tb" || { echo "bench_run: no bench in $OUT/obj" >&2; exit 1; }
start=$(now_ms)
# Run from the copy; a crash leaves no verdict and fails below
(cd "$SRC" && "$OUT/obj/vhce_tb" $ARGS +period_ns=1 +verilator+quiet) > "$LOG" 2>&1 || true
ms=$(( $(now_ms) - start ))
last=$(grep -E "^BENCH (PASS|FAIL)" "$LOG" | tail -1 || true)
if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$LOG"; then
  echo "bench_run: $ARGS PASS $(( ms / 1000 )).$(( (ms % 1000) / 100 )) s"
else
  echo "bench_run: $ARGS FAIL $(( ms / 1000 )).$(( (ms % 1000) / 100 )) s (see $LOG)"
  grep -m3 -E "ERROR|Error" "$LOG" || true
  exit 1
fi
