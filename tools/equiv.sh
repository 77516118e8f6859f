#!/bin/sh
# Equivalence of a layout netlist against the RTL
#
# Reads from the environment: EQ_TOP, EQ_RTL (files), EQ_LIBS (cell and macro
# Liberty), EQ_SYNTH (synthesized netlist), EQ_HINTS (hints folder of that
# synthesis), EQ_NETLIST (layout netlist, scan chains stitched), EQ_CLOCKS,
# EQ_SCAN_EN, EQ_SCAN_OUT, EQ_DIR, EQ_THREADS.
# Writes under EQ_DIR: in/ (reference, netlist copies), the two job files,
# their reports and logs. Two proofs: the RTL against the synthesized netlist
# with the synthesis hints, then that netlist against the layout netlist,
# register by register. Both hold the scan enable at 0 and leave out the scan
# outputs. Exits 0 only if both pass.

set -u
budget=3600

# Real folder, inputs one folder below
mkdir -p "$EQ_DIR/in"
dir=$(realpath "$EQ_DIR")
cd "$dir" || exit 5
rm -f ref.v* in/*.v job_*.yaml report_*.json

# Reference without the scan outputs
echo "equiv: writing the reference"
lib_args=""
for lib in $EQ_LIBS; do
  lib_args="$lib_args --lib $lib"
done
gatesyn ref --top "$EQ_TOP" $lib_args --ignore-assertions --remove-port "$EQ_SCAN_OUT" \
  -o in/ref.v --findings in/findings.txt $EQ_RTL || exit 4

# Netlists with the scan outputs made inner wires
tools=$(dirname "$(realpath "$0")")
python3 "$tools/drop_port.py" "$EQ_TOP" "$EQ_SCAN_OUT" "$EQ_SYNTH" in/synth.v || exit 4
python3 "$tools/drop_port.py" "$EQ_TOP" "$EQ_SCAN_OUT" "$EQ_NETLIST" in/layout.v || exit 4
rm -rf in/hints
cp -r "$EQ_HINTS" in/hints

# Job files
libs=$(printf "'%s', " $EQ_LIBS | sed 's/, $//')
clocks=$(printf "'%s', " $EQ_CLOCKS | sed 's/, $//')
job() {
  cat > "$1" <<JOB
input_paths:
  - $2
  - $3
verilog_design1_top: '$EQ_TOP'
verilog_design2_top: '$EQ_TOP'
liberty_files: [$libs]
clock: [$clocks]
constants: {$EQ_SCAN_EN: 0}
report_json: $4
log_file: $5
threads: $EQ_THREADS
budget_wall_s: $budget
$6
JOB
}
job job_rtl.yaml "['in/ref.v', 'in/ref.v.boxes']" "['in/synth.v', 'in/ref.v.boxes']" \
  report_rtl.json eq_rtl.log "mode: replace
golden_x: free
coarse_cells: true
hints: ['in/hints']"
# The layout job runs without the control rule: a flop's output read by the
# scan input of a flop on another clock branch counts as a new crossing,
# though the scan enable held at 0 leaves that input unread.
job job_layout.yaml "['in/synth.v']" "['in/layout.v']" report_layout.json eq_layout.log "registers: paired
control_rule: off"

# Proofs
echo "equiv: RTL against the synthesized netlist"
eqcheck --config job_rtl.yaml
rtl=$?
echo "equiv: synthesized against the layout netlist"
eqcheck --config job_layout.yaml
layout=$?
echo "equiv: rtl exit $rtl, layout exit $layout (0 passes)"
if [ $rtl -ne 0 ]; then
  exit $rtl
fi
exit $layout
