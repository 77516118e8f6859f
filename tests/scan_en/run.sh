#!/bin/sh
# Scan enable test runner
#
# Builds the scan enable bench (tests/scan_en/scan_en_tb.sv) around hce_top
# in Verilator and runs it, on the design or on a mutated copy of rtl/,
# and judges the result against the expected one.
#
# Usage: tests/scan_en/run.sh NAME PATCH EXPECT
#   NAME    run name; the run folder is build/scan_en/NAME
#   PATCH   none: the bench runs on rtl/ as it is
#           FILE: a unified diff of rtl/ (paths a/rtl/..., b/rtl/...), applied
#           with --fuzz=0 to a copy of rtl/ in the run folder; it must change
#           exactly one line of one file
#   EXPECT  pass: the bench must print TEST PASS and exit 0
#           fail: the bench must print TEST FAIL and exit non-zero
#
# Reads: design.json (the top's file list), rtl/*.sv, tb/hce_tb_pkg.sv,
#   tb/hce_tb_axi.sv, tb/hce_tb_tap.sv, tb/models/fakeram7_128x64.sv,
#   tb/models/asap7_cells.sv, tests/scan_en/scan_en_tb.sv and PATCH.
# Writes: build/scan_en/NAME/ (rtl/ copy if patched, patch.log, obj/,
#   build.log, sim.log). Exit 0 only if the result is the expected one. A
#   missing tool or file, a patch that does not apply or changes more than
#   one line, a failed build, a time-out or a run with no verdict fails,
#   whatever EXPECT is.
# Runs from the project root. Builds on four threads.
set -u

NAME=$1
PATCH=$2
EXPECT=$3

# Build threads and the run's time limit in seconds
THREADS=4
SIM_TIMEOUT=${SCAN_EN_TIMEOUT:-300}
BUILD_TIMEOUT=${SCAN_EN_BUILD_TIMEOUT:-1200}

OUT=build/scan_en/$NAME
ROOT=$(pwd)
BENCH="tb/hce_tb_pkg.sv tb/hce_tb_axi.sv tb/hce_tb_tap.sv tests/scan_en/scan_en_tb.sv"
MODELS="tb/models/fakeram7_128x64.sv tb/models/asap7_cells.sv"

# Wall-clock time in seconds since the epoch
now_s() {
  date +%s
}

# Fail with a message
fail() {
  echo "scan_en $NAME: FAIL: $1"
  exit 1
}

# Check the tools, the inputs and the arguments
check_inputs() {
  for tool in verilator python3 patch diff timeout; do
    command -v $tool > /dev/null || fail "tool $tool not found"
  done
  for f in design.json $BENCH $MODELS; do
    [ -f $f ] || fail "no file $f"
  done
  if [ "$PATCH" != none ]; then
    [ -f "$PATCH" ] || fail "no file $PATCH"
  fi
  case $EXPECT in
    pass|fail) ;;
    *) fail "EXPECT must be pass or fail, not $EXPECT" ;;
  esac
}

# Copy rtl/ into the run folder and apply the patch; exactly one line of
# one file must change. patch runs inside the run folder, since build/ may
# be a symbolic link.
make_mutant() {
  mkdir -p $OUT/rtl
  cp rtl/*.sv $OUT/rtl/ || fail "cannot copy rtl/"
  (cd $OUT && patch --fuzz=0 -p1 < $ROOT/$PATCH > patch.log 2>&1) \
    || fail "patch $PATCH does not apply to rtl/ (see $OUT/patch.log)"
  diff rtl $OUT/rtl > $OUT/mutant.diff
  removed=$(grep -c '^<' $OUT/mutant.diff)
  added=$(grep -c '^>' $OUT/mutant.diff)
  [ "$removed" -eq 1 ] && [ "$added" -eq 1 ] \
    || fail "patch $PATCH changes $removed lines into $added, not one line"
  echo "scan_en $NAME: mutant: $(grep '^[<>]' $OUT/mutant.diff | tr -s ' ' | tr '\n' ' ')"
}

# The top's RTL files from design.json, under the folder given
rtl_files() {
  python3 - "$1" <<'EOF'
import json
import sys
folder = sys.argv[1]
files = json.load(open("design.json"))["files"]
print(" ".join(f.replace("rtl/", folder + "/", 1) for f in files))
EOF
}

# Build the bench in Verilator
build_bench() {
  src=$1
  RTL=$(rtl_files $src) || fail "cannot read the file list from design.json"
  start=$(now_s)
  timeout $BUILD_TIMEOUT verilator --binary --timing -j $THREADS \
    -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module scan_en_tb --Mdir $OUT/obj -o vscan_en_tb \
    $RTL $MODELS $BENCH > $OUT/build.log 2>&1 \
    || { tail -20 $OUT/build.log; fail "build failed (see $OUT/build.log)"; }
  echo "scan_en $NAME: built in $(( $(now_s) - start )) s"
}

# Run the bench and judge the verdict against EXPECT
run_bench() {
  start=$(now_s)
  timeout $SIM_TIMEOUT $OUT/obj/vscan_en_tb +verilator+quiet > $OUT/sim.log 2>&1
  rc=$?
  took=$(( $(now_s) - start ))
  grep -E '^(write|read|TAP|checks|ERROR)' $OUT/sim.log | sed "s/^/scan_en $NAME: /"
  pass_line=$(grep -c '^TEST PASS' $OUT/sim.log)
  fail_line=$(grep -c '^TEST FAIL' $OUT/sim.log)
  echo "scan_en $NAME: bench exit $rc after $took s"
  [ $rc -eq 124 ] && fail "time-out after $SIM_TIMEOUT s (see $OUT/sim.log)"
  if [ "$EXPECT" = pass ]; then
    [ $rc -eq 0 ] && [ $pass_line -eq 1 ] && [ $fail_line -eq 0 ] \
      || fail "expected TEST PASS (see $OUT/sim.log)"
  else
    [ $rc -ne 0 ] && [ $fail_line -eq 1 ] && [ $pass_line -eq 0 ] \
      || fail "expected TEST FAIL (see $OUT/sim.log)"
    # The failure must be a read after the scan, and nothing else
    after=$(grep -c '^ERROR.*after scan' $OUT/sim.log)
    other=$(grep '^ERROR' $OUT/sim.log | grep -vc 'after scan')
    [ $after -ge 1 ] && [ $other -eq 0 ] \
      || fail "TEST FAIL, but not on a read after the scan alone (see $OUT/sim.log)"
  fi
  echo "scan_en $NAME: PASS (expected $EXPECT)"
}

check_inputs
rm -rf $OUT
mkdir -p $OUT
if [ "$PATCH" = none ]; then
  build_bench rtl
else
  make_mutant
  build_bench $OUT/rtl
fi
run_bench
