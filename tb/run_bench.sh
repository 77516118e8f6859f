#!/bin/sh
# Bench runner: builds the bench in the simulator and runs every run
# Reads design.json (files, bench files, runs); writes build/sim/, or the
# folder that HCE_BENCH_OUT names. Prints each run's verdict, figures and
# wall-clock time without the build, then the total time of the runs.
# Usage: tb/run_bench.sh [random-seed]   (a seed starts every run from random state)
set -e

# Wall-clock time in milliseconds
now_ms() {
  echo $(( $(date +%s%N) / 1000000 ))
}

# Milliseconds as seconds with one decimal
seconds() {
  printf "%d.%d" $(( $1 / 1000 )) $(( ($1 % 1000) / 100 ))
}

SEED=${1:-}
OUT=${HCE_BENCH_OUT:-build/sim}
mkdir -p $OUT

# File lists from the design description
RTL=$(python3 -c "import json; d=json.load(open('design.json')); print(' '.join(d['files']))")
BENCH=$(python3 -c "import json; d=json.load(open('design.json')); print(' '.join(d['bench']['files']))")
RUNS=$(python3 -c "import json; d=json.load(open('design.json')); print('\n'.join(a.replace(' ', ',') for a in d['bench']['plusargs']))")
MODELS="tb/models/fakeram7_128x64.sv tb/models/asap7_cells.sv"

# Build
echo "run_bench: building"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique \
  --top-module hce_tb --Mdir $OUT/obj -o vhce_tb \
  $RTL $MODELS $BENCH > $OUT/build.log 2>&1 || { tail -20 $OUT/build.log; exit 1; }

# Runs
passed=0
failed=0
total_ms=0
for run in $RUNS; do
  args=$(echo "$run" | tr ',' ' ')
  name=$(echo "$run" | tr -d '+' | tr '=' '-' | tr ',/' '__')
  extra="+period_ns=1"
  if [ -n "$SEED" ]; then
    extra="$extra +verilator+rand+reset+2 +verilator+seed+$SEED"
  fi
  start_ms=$(now_ms)
  $OUT/obj/vhce_tb $args $extra +verilator+quiet > $OUT/$name.log 2>&1 || true
  run_ms=$(( $(now_ms) - start_ms ))
  total_ms=$(( total_ms + run_ms ))
  last=$(grep -E "^BENCH (PASS|FAIL)" $OUT/$name.log | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $OUT/$name.log; then
    passed=$((passed + 1))
    echo "run_bench: $run PASS $(seconds $run_ms) s $(grep '^FIGURE' $OUT/$name.log | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "run_bench: $run FAIL $(seconds $run_ms) s (see $OUT/$name.log)"
    grep -m3 -E "Error|FAIL|error" $OUT/$name.log || true
  fi
done

echo "$passed passed, $failed failed; runs took $(seconds $total_ms) s without the build"
[ $failed -eq 0 ]
