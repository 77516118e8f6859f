#!/bin/sh
# Gate-level run record
#
# Runs the gate-level targets that the test description cites, on the
# final layouts, one simulation at a time, and writes runs/gatesim.rst from
# their logs with scripts/gatesim_record.py.
# Reads: the final DEFs of both levels and what the targets of
# tests/gatesim/gatesim.mk read; build/signoff/<level>/report.json, where
# present, to name the layouts that sign-off read.
# Writes: one log, exit status and run time per target, and the layout
# digests, in LOGS; the gate-level build in GATESIM_BUILD; runs/gatesim.rst.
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

# Record the run's context
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.rc "$logs"/*.seconds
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
write_digests "$logs/digests_after"
date -u '+%Y-%m-%d %H:%M UTC' > "$logs/finished"

# Record
"$python" "$root/scripts/gatesim_record.py" "$logs" > "$logs/gatesim.rst" || {
  echo "gatesim_record: the record could not be written"
  exit 1
}
cp "$logs/gatesim.rst" "$root/runs/gatesim.rst"
echo "gatesim_record: wrote $root/runs/gatesim.rst"

# A failed target fails the record run, after the record is written
failed=0
for target in $targets; do
  test "$(cat "$logs/$target.rc")" = 0 || failed=$((failed + 1))
done
echo "gatesim_record: $failed of $(echo $targets | wc -w) targets failed"
test $failed -eq 0
