#!/bin/sh
# Mutant equivalence proof of hce_sched
#
# Builds a mutated copy of rtl/hce_sched.sv from a patch, proves it against
# the original at the unit's outputs with SymbiYosys (k-induction, Yices),
# and judges the result against the expected one.
#
# Usage: tests/formal/run_proof.sh NAME TOP PATCH EXPECT
#   NAME    case name; the run folder is build/formal/NAME
#   TOP     proof top in tests/formal/TOP.sv (sched_slot_proof, ...)
#   PATCH   mutation, a unified diff of rtl/hce_sched.sv (tests/cases/mutants/)
#   EXPECT  pass: the proof must pass (the mutant changes no output)
#           fail: the proof must fail with a counterexample from reset
#
# Reads: rtl/hce_pkg.sv, rtl/hce_clkgate.sv, rtl/hce_sched.sv,
#   tb/models/asap7_cells.sv (the clock gate cell), tests/formal/sched_pair.sv,
#   tests/formal/TOP.sv and PATCH.
# Writes: build/formal/NAME/ (the mutated copy, the .sby file, SymbiYosys's
#   folder and log). Exit 0 only if the result is the expected one. A time-out,
#   an undecided proof, a missing tool or file, or a failed patch fails.
# Runs from the project root. Uses two threads: SymbiYosys runs the base case
# and the induction step side by side.
set -u

NAME=$1
TOP=$2
PATCH=$3
EXPECT=$4

# Proof depth in time steps (two a clk cycle), and time limits in seconds
DEPTH=${FORMAL_DEPTH:-8}
SBY_TIMEOUT=${FORMAL_TIMEOUT:-300}
GUARD_TIMEOUT=$((SBY_TIMEOUT + 60))

OUT=build/formal/$NAME
ROOT=$(pwd)

# Fail with a message
fail() {
  echo "formal $NAME: FAIL: $1"
  exit 1
}

# Check the tools and inputs
for tool in sby yosys yices-smt2 patch python3 timeout; do
  command -v $tool > /dev/null || fail "tool $tool not found"
done
for f in rtl/hce_pkg.sv rtl/hce_clkgate.sv rtl/hce_sched.sv tb/models/asap7_cells.sv \
         tests/formal/sched_pair.sv tests/formal/$TOP.sv $PATCH; do
  [ -f $f ] || fail "no file $f"
done
case $EXPECT in
  pass|fail) ;;
  *) fail "EXPECT must be pass or fail, not $EXPECT" ;;
esac

# Start from an empty run folder
rm -rf $OUT
mkdir -p $OUT

# Apply the mutation to a copy of the unit; any fuzz or offset mismatch
# fails. patch writes from inside the run folder, since it refuses an output
# path through a symbolic link (build/ may be one).
(cd $OUT && patch --quiet --fuzz=0 -p1 -o hce_sched_patched.sv $ROOT/rtl/hce_sched.sv < $ROOT/$PATCH \
  > patch.log 2>&1) || fail "patch $PATCH does not apply to rtl/hce_sched.sv (see $OUT/patch.log)"

# Rename the copy's module, so that both copies elaborate side by side
python3 - $OUT/hce_sched_patched.sv $OUT/hce_sched_mutant.sv <<'EOF' || fail "module hce_sched not found once in the patched copy"
import sys
src = open(sys.argv[1]).read()
head = "module hce_sched\n"
if src.count(head) != 1:
    sys.exit(1)
open(sys.argv[2], "w").write(src.replace(head, "module hce_sched_mutant\n"))
EOF

# Write the SymbiYosys job: multiclock, since the table entries sit behind
# clock gates; memories mapped to registers for the SMT solver
cat > $OUT/$NAME.sby <<EOF
[options]
mode prove
depth $DEPTH
multiclock on
timeout $SBY_TIMEOUT

[engines]
smtbmc yices

[script]
read_slang --top $TOP $ROOT/rtl/hce_pkg.sv $ROOT/tb/models/asap7_cells.sv $ROOT/rtl/hce_clkgate.sv $ROOT/rtl/hce_sched.sv $ROOT/$OUT/hce_sched_mutant.sv $ROOT/tests/formal/sched_pair.sv $ROOT/tests/formal/$TOP.sv
prep -top $TOP
memory_map
opt_clean
EOF

# Run the proof; Yosys's ABC needs a short TMPDIR
start=$(date +%s)
(cd $OUT && TMPDIR=/tmp timeout $GUARD_TIMEOUT sby -f $NAME.sby > sby.log 2>&1)
rc=$?
took=$(( $(date +%s) - start ))
last=$(grep "DONE (" $OUT/sby.log | tail -1)
echo "formal $NAME: sby exit $rc after $took s: ${last:-no verdict}"

# Name the assertions that a counterexample breaks
grep "failed assertion" $OUT/sby.log | sed 's/.*summary: */formal '"$NAME"': /'

# Judge against the expected result
if [ "$EXPECT" = pass ]; then
  case "$last" in
    *"DONE (PASS, rc=0)"*) ;;
    *) fail "expected the proof to pass (see $OUT/sby.log)" ;;
  esac
  grep -q "successful proof by k-induction" $OUT/sby.log || fail "no k-induction proof in $OUT/sby.log"
else
  case "$last" in
    *"DONE (FAIL, rc=2)"*) ;;
    *) fail "expected a counterexample (see $OUT/sby.log)" ;;
  esac
  grep -q "returned FAIL for basecase" $OUT/sby.log || fail "no counterexample from reset in $OUT/sby.log"
fi
echo "formal $NAME: PASS (expected $EXPECT)"
