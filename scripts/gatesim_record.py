"""Gate-level run record.

Reads the folder that scripts/gatesim_record.sh fills (one log, exit status
and run time per make target, the record's own chain traces of both levels
with their tables, copies of the chain tables that the shift runs read, the
layout digests before and after the runs, and copies of the sign-off
reports) and prints runs/gatesim.rst in reStructuredText on standard
output. A target passes only with exit status 0 and its closing line in the
log; a missing log or an unparsed result line is written down as a failure,
never dropped.

Usage: python3 scripts/gatesim_record.py LOGS > runs/gatesim.rst
"""

import json
import re
import sys
from pathlib import Path

# Targets and the line that closes a passing log of each
TARGETS = {
    "shift-pole": r"^shift_pole: PASS$",
    "shift-top": r"^shift_top: PASS$",
    "tap-top": r"^7 passed, 0 failed$",
    "bist-top": r"^2 passed, 0 failed$",
    "bist-top-bad": r"^bist-top-bad: the run failed on the stuck bit, as it must$",
}

# What each target does, in one line
PURPOSE = {
    "shift-pole": "partition chains, shift at 100 MHz (two states)",
    "shift-top": "top and partition chains through the TAP, shift at 100 MHz (two states)",
    "tap-top": "TAP test controls, RTL then netlists (four states)",
    "bist-top": "memory BIST through the TAP, no fault and a planted fault (four states)",
    "bist-top-bad": "seen to fail: bank 5 bit 7 stuck at 1 while no fault is expected",
}

# Specification, section "Memory BIST": 10 x 128 x 7 operations a run
MARCH_CYCLES = 10 * 128 * 7

LEVELS = {"hce_pole": "partition", "hce_top": "top"}

# The record's own chain traces (make gatesim-trace) and the chain tables
# that the shift runs read, by level, as the record script names them
TRACE_LOGS = {"pole": "chains_pole.log", "top": "chains_top.log"}
TRACE_TABLES = {"pole": "chains_pole.txt", "top": "chains_top.txt"}
SHIFT_TABLES = {"pole": "shift_chains_pole.txt", "top": "shift_chains_top.txt"}

# shift_top_tb.sv: each instance select with the full load mask, then with
# one instance loading; every top chain is checked in each of these runs,
# and each instance's chains in two of them
TOP_RUNS = 12


def read(folder, name):
    """Text of one file of the run folder, or None."""
    path = folder / name
    if not path.is_file():
        return None
    return path.read_text(errors="replace")


def digests(text):
    """Map of path to (sha256, time) from a digest file."""
    table = {}
    for line in (text or "").splitlines():
        fields = line.split(" ", 2)
        if len(fields) == 3:
            table[fields[2]] = (fields[0], fields[1])
    return table


def table(header, rows):
    """A simple reStructuredText table."""
    widths = [len(h) for h in header]
    for row in rows:
        for i, cell in enumerate(row):
            widths[i] = max(widths[i], len(cell))
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def literal(lines):
    """A literal block, or a note that there is nothing to show."""
    if not lines:
        return ["(no such lines in the log)", ""]
    return ["::", ""] + ["  " + line for line in lines] + [""]


def verdict(folder, target):
    """(passed, exit status, seconds, reason) of one target."""
    log = read(folder, f"{target}.log")
    rc = (read(folder, f"{target}.rc") or "").strip()
    seconds = (read(folder, f"{target}.seconds") or "").strip() or "?"
    if log is None:
        return False, rc or "none", seconds, "no log"
    if rc != "0":
        return False, rc or "none", seconds, f"exit status {rc or 'missing'}"
    if not any(re.match(TARGETS[target], line) for line in log.splitlines()):
        return False, rc, seconds, "no closing line"
    return True, rc, seconds, ""


def short_paths(line):
    """A log line with every absolute path cut to its file name, since the
    build folders are the machine's, not the project's."""
    return re.sub(r"/[^\s]*/([^/\s]+)", r"\1", line)


def lines_matching(log, pattern):
    return [short_paths(line) for line in (log or "").splitlines() if re.search(pattern, line)]


def netlist_section(folder, out):
    """Layouts and netlists with their digests, and sign-off's inputs."""
    before = digests(read(folder, "digests_before"))
    after = digests(read(folder, "digests_after")) or before
    out += ["Netlists", "========", ""]
    out += [
        "Each run writes its netlists from the final DEF of each level with",
        "``def_to_verilog.tcl`` (``tests/gatesim/gatesim.mk``), into the",
        "gate-level build folder of the run. The flow's own netlist",
        "of the same layout (``6_final.v``, the hand-off netlist) is listed",
        "beside it. Digests are sha256.",
        "",
    ]
    for level, name in LEVELS.items():
        short = level.split("_")[1]
        def_path = next((p for p in after if p.endswith(f"build/{short}/{level}_final.def")), None)
        sim_path = next((p for p in after if p.endswith(f"/{level}_final.v")), None)
        flow_path = next((p for p in after if p.endswith(f"{level}/base/6_final.v")), None)
        out += [f"{name.capitalize()} ``{level}``:", ""]
        for label, path in (("final DEF", def_path), ("simulated netlist", sim_path),
                            ("flow netlist", flow_path)):
            if path is None or after[path][0] == "missing":
                out.append(f"* {label}: missing")
                continue
            digest, stamp = after[path]
            changed = path in before and before[path][0] not in (digest, "missing")
            note = ", CHANGED during the runs" if changed else ""
            out.append(f"* {label}: ``{repository_path(path)}``, {stamp}{note}")
            out.append(f"  ``{digest}``")
        out.append(signoff_note(folder, level, def_path, after))
        out.append("")
    return out


def repository_path(path):
    """A path under the repository as written from its root, else the file name."""
    root = str(Path(__file__).resolve().parents[1]) + "/"
    if path.startswith(root) and "/build/gatesim" not in path[len(root) - 1:]:
        return path[len(root):]
    return Path(path).name


def signoff_note(folder, level, def_path, after):
    """Whether the sign-off report of the level read the same DEF."""
    text = read(folder, f"signoff_{level}.json")
    if text is None or def_path is None:
        return "* sign-off: no report of this level was found"
    try:
        report = json.loads(text)
    except json.JSONDecodeError:
        return "* sign-off: the report could not be read"
    inputs = report.get("inputs", {})
    key = next((k for k in inputs if k.endswith(f"{level}_final.def")), None)
    if key is None:
        return f"* sign-off: the report (verdict {report.get('verdict', '?')}) lists no final DEF"
    same = inputs[key] == after[def_path][0]
    relation = "the same DEF" if same else "a DIFFERENT DEF"
    return (f"* sign-off: ``build/signoff/{level}/report.json`` (verdict "
            f"{report.get('verdict', '?')}) read {relation}")


def runs_section(folder, out):
    """One row per target."""
    out += ["Runs", "====", ""]
    out += [
        "Each target ran alone, as ``make TARGET GATESIM_BUILD=<folder>``.",
        "A run passes with exit status 0 and its closing line in the log.",
        "",
    ]
    rows = []
    for target in TARGETS:
        passed, rc, seconds, reason = verdict(folder, target)
        result = "PASS" if passed else f"FAIL ({reason})"
        rows.append([f"make {target}", PURPOSE[target], rc, seconds, result])
    out += table(["Command", "Content", "Exit", "Time (s)", "Result"], rows)
    out.append("")
    return out


def trace_rows(log):
    """Chain traces that chains.py printed: {chain: (length, inversions, lockups, order)}."""
    traces = {}
    for line in lines_matching(log, r"^chains: chain \d+ length"):
        m = re.match(r"^chains: chain (\d+) length (\d+) inversions (\d+) lockups (\d+), (.*)$", line)
        if m:
            traces[int(m.group(1))] = (m.group(2), m.group(3), m.group(4), m.group(5))
    return traces


def table_note(folder, level):
    """Lines that say where the record's trace and the shift run's chain
    table disagree, or that either is missing; none when they agree."""
    traced = read(folder, TRACE_TABLES[level])
    shifted = read(folder, SHIFT_TABLES[level])
    if traced is None:
        return ["FAIL: the record's trace wrote no chain table.", ""]
    if shifted is None:
        return ["FAIL: no chain table of the shift runs was found.", ""]
    if traced != shifted:
        return ["FAIL: the chain table that the shift runs read differs from",
                "the record's trace.", ""]
    return []


def shift_section(folder, out):
    """Chains traced and shifted, with their cycle counts."""
    pole = read(folder, "shift-pole.log")
    top = read(folder, "shift-top.log")
    out += ["Shift", "=====", ""]
    out += [
        "Shift cycles per chain are its flop count: the bit applied before",
        "shift edge ``i`` leaves ``scan_out`` before edge ``i + L``. Each",
        "chain is compared over the cycles after its length, and must differ",
        "at one cycle more and one less. Every run applies the longest",
        "chain plus 512 cycles at 10 ns.",
        "",
    ]

    # Partition alone
    out += ["Partition alone (``make shift-pole``):", ""]
    traces = trace_rows(read(folder, TRACE_LOGS["pole"]))
    results = {}
    for line in lines_matching(pole, r"^gatesim: pole chain \d+ length"):
        m = re.match(r"^gatesim: pole chain (\d+) length (\d+) (PASS|FAIL)(.*)$", line)
        if m:
            results[int(m.group(1))] = (m.group(3), m.group(4).strip(" :"))
    rows = []
    for k in range(8):
        length, inversions, lockups, order = traces.get(k, ("?", "?", "?", "not traced"))
        state, detail = results.get(k, ("FAIL", "no result line"))
        rows.append([str(k), length, lockups, inversions, order, f"{state} {detail}".strip()])
    out += table(["Chain", "Flops (shift cycles)", "Lockups", "Inversions", "Trace", "Result"], rows)
    out.append("")
    out += table_note(folder, "pole")
    out += literal(lines_matching(pole, r"^shift_pole: \d+ cycles|passed, .* failed$|^shift_pole: (PASS|FAIL)"))

    # Top, through the TAP
    out += ["Top through the TAP (``make shift-top``), top chains:", ""]
    traces = trace_rows(read(folder, TRACE_LOGS["top"]))
    runs = lines_matching(top, r"^shift_top: .*select \d")
    checks = {}
    for line in lines_matching(top, r"^gatesim: .* chain \d+ length"):
        m = re.match(r"^gatesim: (.*?) (top chain|instance \d+ chain) (\d+) length (\d+) (PASS|FAIL)", line)
        if m:
            key = (m.group(2), int(m.group(3)))
            checks.setdefault(key, []).append(m.group(5))
    rows = []
    for k in range(8):
        length, inversions, lockups, order = traces.get(k, ("?", "?", "?", "not traced"))
        states = checks.get(("top chain", k), [])
        rows.append([str(k), length, lockups, inversions, order, count_note(states, TOP_RUNS, "runs")])
    out += table(["Chain", "Flops (shift cycles)", "Lockups", "Inversions", "Trace", "Result"], rows)
    out.append("")
    out += table_note(folder, "top")
    out += ["Partition chains seen from the top (``scan_in[15:8]``, ``scan_out[15:8]``):", ""]
    rows = []
    for n in range(6):
        states = []
        for k in range(8):
            states += checks.get((f"instance {n} chain", k), [])
        rows.append([f"u_pole{n}", count_note(states, 2 * 8, "chain checks")])
    out += table(["Instance", "Result"], rows)
    out.append("")
    out += ["Shift runs and verdict, as printed:", ""]
    out += literal(runs + lines_matching(top, r"passed, .* failed$|^shift_top: (PASS|FAIL)"))
    failures = lines_matching(top, r"FAIL") + lines_matching(pole, r"FAIL")
    if failures:
        out += ["Failures, as printed:", ""]
        out += literal(failures[:20])
    return out


def count_note(states, expected, noun):
    """PASS count of a chain's checks; FAIL when any is missing or failed."""
    passed = states.count("PASS")
    text = f"{passed} of {len(states)} {noun} PASS"
    if passed != expected or len(states) != expected:
        return f"FAIL: {text}, {expected} expected"
    return text


def bist_rows(log, marker):
    """BIST select lines of one bench run of the bist-top log."""
    rows = []
    active = False
    for line in (log or "").splitlines():
        if line.startswith("bist-top: run"):
            active = line.startswith(marker)
        if active:
            m = re.match(r"^BIST select (\d): (\w+), status (0x[0-9a-f]+), fail flags (\d+) \(exp (\d+)\), "
                         r"at most (\d+) cycles \((\d+) status polls\)", line)
            if m:
                select = m.group(1)
                scope = "all six" if select == "7" else f"u_pole{select}"
                rows.append([select, scope, m.group(3), m.group(4), m.group(5),
                             m.group(6), m.group(7)])
    return rows


def bist_section(folder, out):
    """BIST runs with the cycle count of each select."""
    log = read(folder, "bist-top.log")
    bad = read(folder, "bist-top-bad.log")
    out += ["Memory BIST", "===========", ""]
    out += [
        "The bench (``tb/hce_tb.sv``, ``+test=bist``) starts a run through the",
        "TAP on each instance select, polls the MBIST register until",
        "``done``, and checks the fail flags. Its cycle count runs from the",
        "Update-DR that starts the run to the Capture-DR of the poll that",
        "first shows ``done``: an upper bound, within one poll of 21 ``tck``",
        f"cycles (420 ``clk`` cycles). The march itself is {MARCH_CYCLES:,}",
        "operations (specification, section \"Memory BIST\"). Select 7 runs all",
        "six instances at once.",
        "",
    ]
    header = ["Select", "Instances", "Status", "Fail flags", "Expected", "Cycles at most", "Polls"]
    for marker, label in (("bist-top: run 1", "No fault"), ("bist-top: run 2", "Planted fault")):
        out += [f"{label}:", ""]
        rows = bist_rows(log, marker)
        if len(rows) != 7:
            out += [f"FAIL: {len(rows)} of 7 selects reported.", ""]
        out += table(header, rows)
        out.append("")
    out += ["Lines of ``make bist-top``, as printed:", ""]
    out += literal(lines_matching(log, r"^fakeram7_128x64: |^BIST: |^FIGURE |^BENCH |^ERROR|^bist-top: "
                                       r"(no fault|planted fault)|passed, .* failed$"))
    out += ["Seen to fail, ``make bist-top-bad``, as printed:", ""]
    out += literal(lines_matching(bad, r"^break_netlist|^ERROR at .*BIST|^BIST select|^BENCH|^bist-top-bad: "))
    others = len(lines_matching(bad, r"^ERROR")) - len(lines_matching(bad, r"^ERROR at .*BIST"))
    out += ["The target shows the first 30 lines of the bench's log. Its other",
            f"{others} ERROR lines there are output shots after the BIST runs,",
            "whose memory reads meet the same stuck bit.", ""]
    return out


def tap_section(folder, out):
    """TAP control lines, RTL and netlists."""
    log = read(folder, "tap-top.log")
    out += ["TAP", "===", ""]
    out += ["``make tap-top``, as printed:", ""]
    out += literal(lines_matching(log, r"^tap-top: |^tap_top: |passed, .* failed$"))
    return out


def context_section(folder, out):
    """What the runs need besides the flow's outputs, and what they leave out."""
    out += ["Inputs beyond the flow's outputs", "================================", ""]
    out += [
        "1. The memory ``fakeram7_128x64`` is the project's behavioural model",
        "   (``tb/models/fakeram7_128x64.sv``), with the bench's fault plant.",
        "   The flow's netlists hold the macro as a black box.",
        "2. Cell models are made from the kit's slow-corner Liberty (two",
        "   states) and the kit's own Verilog models (four states).",
        "3. ``bist-top`` needs the top bench (``tb/``), the case",
        "   ``tests/cases/workload`` that it loads over AXI, and the planted",
        "   fault of ``design.json``.",
        "4. The chain tracer compares each chain with the flow's stitch report",
        "   (``scan_chains.txt`` in each level's results). The Trace columns",
        "   come from the record's own trace of both netlists after the runs",
        "   (``make gatesim-trace``), whatever make had built before; the",
        "   chain tables that the shift runs read must equal its tables.",
        "",
        "Not covered by these runs",
        "=========================",
        "",
        "1. Timing: the cell models run with no delays (no SDF).",
        "2. Capture: no capture pattern is applied; the runs shift, and",
        "   check the TAP's controls and the memory BIST.",
        "3. The shift runs in four states (``shift-pole-4s``, ``shift-top-4s``)",
        "   and the reset runs (``reset-x``) are not part of this record.",
        "4. BIST: one planted fault and one stuck bit; no sweep over banks,",
        "   addresses or instances.",
        "",
    ]
    return out


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gatesim_record.py LOGS")
    folder = Path(sys.argv[1])
    if not folder.is_dir():
        sys.exit(f"gatesim_record: no folder {folder}")
    name = (read(folder, "run_name") or "gatesim").strip()
    title = f"Run {name}: gate-level shift, TAP and BIST on the final netlists"
    out = ["=" * len(title), title, "=" * len(title), ""]
    out += [
        "This record is generated by ``scripts/gatesim_record.py`` from the logs",
        "that ``scripts/gatesim_record.sh`` keeps; do not edit it. After the",
        "final netlists change, run ``sh scripts/gatesim_record.sh RUN_NAME``",
        "again with a new run name.",
        "",
    ]
    commit = (read(folder, "commit") or "?").strip()
    changed = (read(folder, "changed") or "").strip("\n")
    out += [
        f"Runs of {(read(folder, 'started') or '?').strip()} to "
        f"{(read(folder, 'finished') or '?').strip()}, at commit {commit}"
        + (" with local changes to the benches or RTL:" if changed else "."),
        "",
    ]
    if changed:
        out += literal(changed.splitlines())
    versions = lines_matching(read(folder, "shift-pole.log"), r"Verilator \d")
    version = re.search(r"Verilator [0-9.]+", versions[0]).group(0) if versions else "Verilator, version not found"
    out += [f"Simulators: {version} with cell models made from the kit's Liberty",
            "(two states); the four-state simulator of ``tools/gatesim_fourstate.mk``",
            "with the kit's own cell models.", ""]
    passed = sum(1 for t in TARGETS if verdict(folder, t)[0])
    out += [f"{passed} of {len(TARGETS)} targets pass.", ""]
    for section in (netlist_section, runs_section, shift_section, tap_section, bist_section,
                    context_section):
        out = section(folder, out)
    print("\n".join(out).rstrip() + "\n", end="")


if __name__ == "__main__":
    main()
