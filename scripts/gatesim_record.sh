#!/bin/sh
# Gate-level run record
#
# Runs the gate-level targets that the test description cites, on the
# final layouts, one simulation at a time, then traces both levels' scan
# chains itself (make gatesim-trace), whatever make built before, and
# writes runs/gatesim.rst from the logs with scripts/gatesim_record.py.
# Reads: the final DEFs of both levels and what the targets of
# tests/gatesim/gatesim.mk read; build/signoff/<level>/report.json, where
# present, to name the layouts that sign-off read.
# Writes: one log, exit status and run time per target, the chain traces
# and tables, copies of the chain tables that the shift runs read, and the
# layout digests, in LOGS; the gate-level build in GATESIM_BUILD;
# runs/gatesim.rst.
# Usage: sh scripts/gatesim_record.sh RUN_NAME [LOGS [GATESIM_BUILD]]

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
run_name=${1:?usage: sh scripts/gatesim_record.sh RUN_NAME [LOGS [GATESIM_BUILD]]}
logs=${2:-$root/build/gatesim_record}
gatesim_build=${3:-$root/build/gatesim}
python=${PYTHON:-python3}

# Targets, in the order the test description cites them
targets="shift-pole shift-top tap-top bist-top bist-top-bad"

# Final layouts and the flow's own netlists of them
pole_def=$root/build/pole/hce_pole_final.def
top_def=$root/build/top/hce_top_final.def
pole_flow_v=$root/build/pole/orfs/results/asap7/hce_pole/base/6_final.v
top_flow_v=$root/build/top/orfs/results/asap7/hce_top/base/6_final.v

# Write the digests of the layouts and netlists to a file
write_digests() {
  out=$1
  : > "$out"
  for file in "$pole_def" "$top_def" "$pole_flow_v" "$top_flow_v" \
      "$gatesim_build/hce_pole_final.v" "$gatesim_build/hce_top_final.v"; do
    if [ -f "$file" ]; then
      echo "$(sha256sum "$file" | cut -d' ' -f1) $(date -u -r "$file" '+%Y-%m-%dT%H:%M:%SZ') $file" >> "$out"
    else
      echo "missing - $file" >> "$out"
    fi
  done
}

# Name the chain tables that the shift runs read, after the final DEFs
pole_chains=$gatesim_build/hce_pole_final_chains.txt
top_chains=$gatesim_build/hce_top_final_chains.txt

# Record the run's context
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.rc "$logs"/*.seconds "$logs"/*.txt
test -s "$pole_def" || { echo "gatesim_record: no final partition layout $pole_def"; exit 1; }
test -s "$top_def" || { echo "gatesim_record: no final top layout $top_def"; exit 1; }
echo "$run_name" > "$logs/run_name"
git -C "$root" rev-parse --short HEAD > "$logs/commit"
git -C "$root" status --short -- tests/gatesim tb rtl design.json > "$logs/changed"
date -u '+%Y-%m-%d %H:%M UTC' > "$logs/started"
echo "$gatesim_build" > "$logs/gatesim_build"
for level in hce_pole hce_top; do
  report=$root/build/signoff/$level/report.json
  if [ -f "$report" ]; then
    cp "$report" "$logs/signoff_$level.json"
  fi
done
write_digests "$logs/digests_before"

# Run each target alone
for target in $targets; do
  echo "gatesim_record: make $target"
  start=$(date +%s)
  make -C "$root" --no-print-directory "$target" GATESIM_BUILD="$gatesim_build" \
    > "$logs/$target.log" 2>&1
  echo $? > "$logs/$target.rc"
  echo $(( $(date +%s) - start )) > "$logs/$target.seconds"
  echo "gatesim_record: make $target exit $(cat "$logs/$target.rc"), $(cat "$logs/$target.seconds") s"
done

# Trace both levels' chains into LOGS, whatever make built before
echo "gatesim_record: make gatesim-trace"
make -C "$root" --no-print-directory gatesim-trace GATESIM_BUILD="$gatesim_build" \
  GATESIM_TRACE_DIR="$logs" > "$logs/gatesim-trace.log" 2>&1
echo $? > "$logs/gatesim-trace.rc"
echo "gatesim_record: make gatesim-trace exit $(cat "$logs/gatesim-trace.rc")"

# Keep the chain tables that the shift runs read, to compare with the trace
if [ -f "$pole_chains" ]; then
  cp "$pole_chains" "$logs/shift_chains_pole.txt"
fi
if [ -f "$top_chains" ]; then
  cp "$top_chains" "$logs/shift_chains_top.txt"
fi
write_digests "$logs/digests_after"
date -u '+%Y-%m-%d %H:%M UTC' > "$logs/finished"

# Record
"$python" "$root/scripts/gatesim_record.py" "$logs" > "$logs/gatesim.rst" || {
  echo "gatesim_record: the record could not be written"
  exit 1
}
cp "$logs/gatesim.rst" "$root/runs/gatesim.rst"
echo "gatesim_record: wrote $root/runs/gatesim.rst"

# A failed target or trace fails the record run, after the record is written
failed=0
for target in $targets; do
  test "$(cat "$logs/$target.rc")" = 0 || failed=$((failed + 1))
done
echo "gatesim_record: $failed of $(echo $targets | wc -w) targets failed"
traced=$(cat "$logs/gatesim-trace.rc")
test "$traced" = 0 || echo "gatesim_record: the chain trace failed, exit $traced"

# Fail also on a chain table of the shift runs that differs from the trace
differ=0
for level in pole top; do
  if ! cmp -s "$logs/chains_$level.txt" "$logs/shift_chains_$level.txt"; then
    echo "gatesim_record: the $level chain table of the shift runs differs from the trace, or is missing"
    differ=1
  fi
done
test $failed -eq 0 && test "$traced" = 0 && test $differ -eq 0
