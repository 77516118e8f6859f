#!/usr/bin/env python3
"""The partition's abstract against the partition itself: the comparison.

Reads the sessions of scripts/abstract_check.tcl (one TSV per mode,
corner and side: abstract or flat), the partition's parasitics and its
timing views, and judges, for each mode, corner, path class, check and
pair of launch and capture clocks, that the worst slack of the top timed
with the abstract equals that of the top timed flat within a tolerance.

Tolerance of a class, derived from what the abstract leaves out:
  boundary net   the view holds a partition input as one lumped
                 capacitance (its pin capacitance: the wire and the cells
                 on it); the flat design sees them behind the wire's
                 resistance. The first moments (Elmore) of the two agree,
                 so what differs is bounded by the wire's own Elmore
                 delay, here bounded by R_total x C of the pin's net in the
                 partition's SPEF, C the larger of the net's total and the
                 view's pin capacitance: the largest over the class's pins,
                 once per crossing of the edge. An output's tables are
                 indexed by the load at the port behind the same wire, as
                 in the flat design, so its bound is R_total x C_total.
  clock net      the same bound for the partition's clk net, once per
                 partition clock pin on the path (launch or capture).
  table          the view's arcs are tables; the bilinear interpolation
                 error between index points, h^2/8 |f''| per axis from
                 second differences, the largest over the class's arcs
                 within the operating region: the index intervals up to
                 the largest clock slew, input slew and output load that
                 the abstract sessions of the corner saw at the
                 partition's pins.
  clock spread   none: each arc of the view carries its own register's
                 clock latency, not a mean (the sessions record the spread
                 of the wrapper registers' latency to show the size of the
                 term that a mean-latency view would need).
Port classes are compared after the shift of the port budgets' reference
register: the budgets count from the register nearest the mean clock
arrival, which the flat design takes over the partitions' registers too.

Rules: a class with no path on either side passes; paths on the flat side
only fail (the view misses them); paths on the abstract side only pass as
pessimistic where the mode holds partition pins constant (the view cannot
see constants inside), and fail otherwise; paths on both sides pass where
|abstract - flat| <= tolerance.

Writes a table (--table) and prints one line per judged item and a
closing count; exit 1 on a miss, a missing session or an unparsed line.
"""

import argparse
import os
import re
import sys

# Path classes of scripts/abstract_check.tcl and the partition pin groups
# whose boundary nets and arcs they cross: (inputs, outputs, clock pins)
CLASS_CROSSINGS = {
    "in_wrapper": (["in_wrapper"], [], 1),
    "in_scan": (["in_scan"], [], 1),
    "in_test": (["in_test"], [], 1),
    "in_port": (["in_wrapper", "in_scan", "in_test"], [], 1),
    "out_wrapper": ([], ["out_wrapper"], 1),
    "out_scan": ([], ["out_scan"], 1),
    "out_port": ([], ["out_wrapper", "out_scan"], 1),
    "pole_to_pole": (["in_wrapper", "in_scan", "in_test"], ["out_wrapper", "out_scan"], 2),
    "feedthrough": (["in_wrapper", "in_scan", "in_test"], ["out_wrapper", "out_scan"], 0),
}
CHECKS = ("setup", "hold")
SIDES = ("abstract", "flat")
# Partition pin groups by port name (the specification, Partition ports)
TEST_PINS = ("scan_en", "test_mode", "wrap_hold")
CLOCK_PINS = ("clk",)
# Printed digits
DIGITS = 2


class Fault(Exception):
    """An input that can't be read or parsed."""


# ---------------------------------------------------------------------
# Partition pins and parasitics
# ---------------------------------------------------------------------

def pin_group(name, direction):
    """Group of a partition port, as scripts/abstract_check.tcl names it."""
    base = name.split("[")[0]
    if base in CLOCK_PINS:
        return "clock"
    if direction == "I":
        if base == "scan_in":
            return "in_scan"
        if base in TEST_PINS:
            return "in_test"
        return "in_wrapper"
    if base == "scan_out":
        return "out_scan"
    return "out_wrapper"


def view_pin_caps(path):
    """{pin: capacitance_ff} of the view's pins."""
    with open(path) as handle:
        text = handle.read()
    caps = {}
    header = r'\n    pin\("([^"]+)"\) \{\s*(?:\w+ : [^;{}]+;\s*){0,4}?capacitance : ([0-9.eE+-]+);'
    for found in re.finditer(header, text):
        caps[found.group(1)] = float(found.group(2))
    if not caps:
        raise Fault(f"{path}: no pin capacitance")
    return caps


def boundary_nets(spef, pin_caps):
    """{group: (tau_ps, net)} the largest boundary-net bound of each group's
    port nets, the per-net list and the ports with no net. The bound is
    R_total x C of the net inside the partition, with C for an input the
    larger of the SPEF's total and the view's pin capacitance (which holds
    the wire and the cells it feeds as one lump)."""
    with open(spef) as handle:
        text = handle.read()
    units = {}
    for key in ("C_UNIT", "R_UNIT"):
        found = re.search(rf"^\*{key} (\S+) (\w+)$", text, re.M)
        if not found:
            raise Fault(f"{spef}: no *{key}")
        units[key] = (float(found.group(1)), found.group(2))
    scale_c = {"PF": 1e3, "FF": 1.0}.get(units["C_UNIT"][1].upper())
    scale_r = {"OHM": 1e-3, "KOHM": 1.0}.get(units["R_UNIT"][1].upper())
    if scale_c is None or scale_r is None:
        raise Fault(f"{spef}: unparsed units {units}")
    scale_c *= units["C_UNIT"][0]
    scale_r *= units["R_UNIT"][0]
    head, _, rest = text.partition("*PORTS")
    if not rest:
        raise Fault(f"{spef}: no *PORTS")
    names = dict(re.findall(r"^\*(\d+) (\S+)$", head.split("*NAME_MAP", 1)[-1], re.M))
    ports_text = rest.split("*D_NET", 1)[0]
    ports = dict(re.findall(r"^(\S+) ([IOB])\b", ports_text, re.M))
    if not ports:
        raise Fault(f"{spef}: no ports listed")
    groups = {}
    nets = []
    for found in re.finditer(r"^\*D_NET (\S+) (\S+)\n(.*?)^\*END", rest, re.M | re.S):
        key = found.group(1)
        name = names.get(key[1:], key) if key.startswith("*") else key
        if name not in ports:
            continue
        capacitance = float(found.group(2)) * scale_c
        body = found.group(3)
        resistance = 0.0
        if "*RES" in body:
            for line in body.split("*RES", 1)[1].splitlines():
                fields = line.split()
                if len(fields) == 4 and fields[0].isdigit():
                    resistance += float(fields[3]) * scale_r
        group = pin_group(name, ports[name])
        if ports[name] == "I" and name in pin_caps:
            capacitance = max(capacitance, pin_caps[name])
        tau = resistance * capacitance
        nets.append((tau, name, resistance, capacitance))
        if group not in groups or tau > groups[group][0]:
            groups[group] = (tau, name)
    # A port with no net drives or loads nothing inside (an unread input)
    unconnected = sorted(name for name in ports if name not in {net[1] for net in nets})
    return groups, nets, unconnected


# ---------------------------------------------------------------------
# View tables
# ---------------------------------------------------------------------

def numbers(text):
    """Floats of a Liberty value list."""
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def lib_tables(path):
    """[(pin, timing_type, table, axes, rows)] of a view; axes are
    [(variable, index)] in the order of the table's rows and columns."""
    with open(path) as handle:
        text = handle.read()
    templates = {}
    for found in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\n  \}", text, re.S):
        body = found.group(2)
        axes = []
        for number in ("1", "2"):
            variable = re.search(rf"variable_{number} : (\w+);", body)
            index = re.search(rf'index_{number}\("([^"]*)"\)', body)
            if variable and index:
                axes.append((variable.group(1), numbers(index.group(1))))
        templates[found.group(1)] = axes
    tables = []
    for pin in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        name = pin.group(1)
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", pin.group(2), re.S):
            body = timing.group(1)
            kind = re.search(r"timing_type : (\w+)", body)
            kind = kind.group(1) if kind else "combinational"
            for table in re.finditer(r"(\w+)\((\w+)\) \{(.*?)\}", body, re.S):
                # A scalar table has one value and nothing to interpolate
                if table.group(2) == "scalar":
                    continue
                if table.group(2) not in templates:
                    raise Fault(f"{path}: pin {name}: unknown template {table.group(2)}")
                values = re.search(r"values\((.*?)\);", table.group(3), re.S)
                if not values:
                    raise Fault(f"{path}: pin {name}: table {table.group(1)} has no values")
                rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values.group(1))]
                axes = templates[table.group(2)]
                shape = [len(axes[0][1])] + ([len(axes[1][1])] if len(axes) > 1 else [])
                found_shape = [len(rows)] + ([len(rows[0])] if len(axes) > 1 else [])
                if len(axes) == 1:
                    found_shape = [len(rows[0])]
                if shape != found_shape:
                    raise Fault(f"{path}: pin {name}: table {table.group(1)} is {found_shape}, template {shape}")
                tables.append((name, kind, table.group(1), axes, rows))
    if not tables:
        raise Fault(f"{path}: no timing tables")
    return tables


def axis_error(points, values, limit):
    """Largest h^2/8 |f''| over the intervals of one axis that hold values
    up to the limit."""
    worst = 0.0
    for start in range(len(points) - 1):
        if points[start] >= limit:
            break
        step = points[start + 1] - points[start]
        curvatures = []
        for middle in (start, start + 1):
            if 1 <= middle <= len(points) - 2:
                left = (values[middle] - values[middle - 1]) / (points[middle] - points[middle - 1])
                right = (values[middle + 1] - values[middle]) / (points[middle + 1] - points[middle])
                curvatures.append(abs(2 * (right - left) / (points[middle + 1] - points[middle - 1])))
        if curvatures:
            worst = max(worst, step * step / 8 * max(curvatures))
    return worst


def in_region(points, limit):
    """Indices of an axis up to the first point at or above the limit."""
    chosen = []
    for index, point in enumerate(points):
        chosen.append(index)
        if point >= limit:
            break
    return chosen


def table_error(axes, rows, limits):
    """Interpolation error bound of one table within the operating region:
    the sum of the two axes' bounds."""
    first_variable, first = axes[0]
    if len(axes) == 1:
        return axis_error(first, rows[0], limits[first_variable])
    second_variable, second = axes[1]
    rows_used = in_region(first, limits[first_variable])
    columns_used = in_region(second, limits[second_variable])
    along_second = max(axis_error(second, rows[row], limits[second_variable]) for row in rows_used)
    along_first = max(axis_error(first, [row[column] for row in rows], limits[first_variable])
                      for column in columns_used)
    return along_first + along_second


# Template variables of the view and the operating figure that bounds each
AXIS_FIGURES = {
    "related_pin_transition": "clock_slew",
    "input_net_transition": "clock_slew",
    "constrained_pin_transition": "input_slew",
    "total_output_net_capacitance": "output_load",
}
# Arcs whose tables a class crosses, and the table names judged
DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TABLES = ("rise_constraint", "fall_constraint")
SKIPPED_ARCS = ("min_pulse_width", "minimum_period")


def group_table_errors(path, region):
    """{group: (error_ps, arc)} the largest interpolation bound of the arcs
    that each pin group's classes cross: checks of inputs, delays of
    outputs, combinational arcs for feedthrough."""
    limits = {variable: region[figure] for variable, figure in AXIS_FIGURES.items()}
    worst = {}
    for pin, kind, table, axes, rows in lib_tables(path):
        if kind in SKIPPED_ARCS or table not in DELAY_TABLES + CHECK_TABLES:
            continue
        for variable, _ in axes:
            if variable not in limits:
                raise Fault(f"{path}: pin {pin}: table variable {variable} has no operating figure")
        if kind == "combinational":
            group = "feedthrough"
        elif table in CHECK_TABLES:
            group = pin_group(pin, "I")
        else:
            group = pin_group(pin, "O")
        error = table_error(axes, rows, limits)
        if group not in worst or error > worst[group][0]:
            worst[group] = (error, f"{pin} {kind} {table}")
    return worst


# ---------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------

def read_session(path, mode, corner, side):
    """Class lines, references, latencies and tied pins of one session."""
    if not os.path.isfile(path):
        raise Fault(f"session output missing: {path}")
    session = {"classes": {}, "references": {}, "latency": {}, "tied": None, "region": None}
    widths = {"class": 12, "reference": 8, "latency": 9, "tied": 5, "region": 7}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in widths or len(fields) != widths[kind] or fields[1:4] != [mode, corner, side]:
                raise Fault(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            if kind == "class":
                _, _, _, _, name, check, slack, count, start, end, start_clock, end_clock = fields
                if name not in CLASS_CROSSINGS or check not in CHECKS:
                    raise Fault(f"{path}:{number}: unknown class or check {name} {check}")
                if slack == "none":
                    session["classes"].setdefault((name, check), {})
                    continue
                session["classes"].setdefault((name, check), {})[(start_clock, end_clock)] = {
                    "slack": float(slack), "count": int(count), "start": start, "end": end}
            elif kind == "reference":
                session["references"][fields[4]] = (float(fields[6]), float(fields[7]), fields[5])
            elif kind == "latency":
                if fields[5] != "0":
                    session["latency"][fields[4]] = tuple(float(value) for value in fields[6:9]) + (int(fields[5]),)
            elif kind == "region":
                session["region"] = {"clock_slew": float(fields[4]), "input_slew": float(fields[5]),
                                     "output_load": float(fields[6])}
            else:
                session["tied"] = [] if fields[4] == "-" else fields[4].split(",")
    if not session["classes"]:
        raise Fault(f"{path}: no class lines")
    return session


def reference_shift(abstract, flat, clock, name, check):
    """The abstract side's reference arrival less the flat side's, in the
    direction that moves a port class's slack: (shift, detail)."""
    if clock not in abstract["references"] or clock not in flat["references"]:
        return 0.0, f"no reference for {clock}"
    early_a, late_a, pin_a = abstract["references"][clock]
    early_f, late_f, pin_f = flat["references"][clock]
    late = late_a - late_f
    early = early_a - early_f
    # Input budgets launch at the reference (late for setup, early for hold);
    # output budgets capture at it (early for setup, late for hold)
    if name == "in_port":
        shift = late if check == "setup" else -early
    elif name == "out_port":
        shift = -early if check == "setup" else late
    else:
        return 0.0, ""
    return shift, f"reference {clock}: {pin_a} against {pin_f}, shift {shift:+.{DIGITS}f} ps"


# ---------------------------------------------------------------------
# Judgement
# ---------------------------------------------------------------------

class Judge:
    """Prints one line per judged item and counts them."""

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"abstract_check: {'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


def tolerance(name, taus, errors):
    """Tolerance of a class (ps) and its terms."""
    inputs, outputs, clocks = CLASS_CROSSINGS[name]
    crossings = [inputs, outputs] if name in ("pole_to_pole", "feedthrough") else [inputs or outputs]
    terms = []
    total = 0.0
    for groups in crossings:
        tau, net = max((taus.get(group, (0.0, "-")) for group in groups), key=lambda item: item[0])
        terms.append(f"net {net} {tau:.{DIGITS}f}")
        total += tau
    clock_tau = taus.get("clock", (0.0, "-"))[0]
    if clocks:
        terms.append(f"clk net {clocks} x {clock_tau:.{DIGITS}f}")
        total += clocks * clock_tau
    groups = ["feedthrough"] if name == "feedthrough" else inputs + outputs
    error, arc = max((errors.get(group, (0.0, "-")) for group in groups), key=lambda item: item[0])
    terms.append(f"table {error:.{DIGITS}f} ({arc})")
    total += error
    return total, "; ".join(terms)


def judge_pair(judge, key, abstract, flat, tied, limit, shift_of, rows):
    """One mode, corner, class, check and clock pair; shift_of gives the
    port budgets' reference shift of a class, check and clock pair."""
    mode, corner, name, check, clocks = key
    label = f"{mode} {corner} {name} {check} {clocks[0]}>{clocks[1]}"
    a = abstract.get(clocks)
    f = flat.get(clocks)
    if a is None and f is None:
        return
    if a is None:
        judge.item(False, label, f"flat {f['slack']:.{DIGITS}f} ps ({f['start']} -> {f['end']}), the view times no such path")
        rows.append((mode, corner, name, check, clocks, None, f["slack"], None, limit, "FAIL"))
        return
    if f is None:
        ok = bool(tied)
        why = (f"pessimistic: the mode holds {', '.join(tied)} at the partition's pins, which blocks these paths "
               "inside it; the view cannot see constants") if ok else "the flat design has no such path"
        judge.item(ok, label, f"abstract {a['slack']:.{DIGITS}f} ps ({a['start']} -> {a['end']}), flat none; {why}")
        rows.append((mode, corner, name, check, clocks, a["slack"], None, None, limit, "pessimistic" if ok else "FAIL"))
        return
    shift, shift_detail = shift_of(name, check, clocks)
    difference = a["slack"] + shift - f["slack"]
    ok = abs(difference) <= limit
    detail = (f"abstract {a['slack']:.{DIGITS}f}, flat {f['slack']:.{DIGITS}f}, difference {difference:+.{DIGITS}f} ps"
              f"{' after ' + shift_detail if shift_detail else ''}; tolerance {limit:.{DIGITS}f} ps")
    judge.item(ok, label, detail)
    rows.append((mode, corner, name, check, clocks, a["slack"], f["slack"], difference, limit, "PASS" if ok else "FAIL"))


def write_table(path, rows, notes):
    """The comparison as a tab-separated table with notes."""
    with open(path, "w") as handle:
        handle.write("# Written by scripts/abstract_check.py from the sessions of scripts/abstract_check.tcl\n")
        for note in notes:
            handle.write(f"# {note}\n")
        handle.write("mode\tcorner\tclass\tcheck\tlaunch\tcapture\tabstract_ps\tflat_ps\tdifference_ps\ttolerance_ps\tresult\n")
        for mode, corner, name, check, clocks, a, f, d, limit, result in rows:
            cells = [mode, corner, name, check, clocks[0], clocks[1]]
            for value in (a, f, d, limit):
                cells.append("-" if value is None else f"{value:.{DIGITS}f}")
            cells.append(result)
            handle.write("\t".join(cells) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, help="folder of the sessions' TSV files")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--spef", action="append", required=True, help="CORNER=PATH of the partition's SPEF")
    parser.add_argument("--lib", action="append", required=True, help="CORNER=PATH of the partition's view")
    parser.add_argument("--table", required=True, help="table to write")
    args = parser.parse_args()
    judge = Judge()
    rows = []
    notes = []
    try:
        spefs = dict(pair.split("=", 1) for pair in args.spef)
        libs = dict(pair.split("=", 1) for pair in args.lib)
        for corner in args.corners:
            if corner not in spefs or corner not in libs:
                raise Fault(f"corner {corner} needs --spef and --lib")
            taus, _, unconnected = boundary_nets(spefs[corner], view_pin_caps(libs[corner]))
            if unconnected:
                print(f"abstract_check: note: {corner}: ports with no net in the partition's SPEF (no boundary wire): "
                      f"{', '.join(unconnected)}")
            sessions_of = {(mode, side): read_session(os.path.join(args.dir, f"{mode}_{corner}_{side}.tsv"),
                                                      mode, corner, side)
                           for mode in args.modes for side in SIDES}
            regions = [sessions_of[(mode, "abstract")]["region"] for mode in args.modes]
            if any(region is None for region in regions):
                raise Fault(f"{corner}: an abstract session has no operating region")
            region = {figure: max(region[figure] for region in regions) for figure in regions[0]}
            errors = group_table_errors(libs[corner], region)
            line = (f"{corner}: boundary nets (R x C, ps): "
                    + ", ".join(f"{group} {tau:.{DIGITS}f} ({net})" for group, (tau, net) in sorted(taus.items()))
                    + "; operating region: clock slew {clock_slew:.1f} ps, input slew {input_slew:.1f} ps, output load {output_load:.2f} fF".format(**region)
                    + "; view tables (ps): "
                    + ", ".join(f"{group} {error:.{DIGITS}f}" for group, (error, _) in sorted(errors.items())))
            print(f"abstract_check: note: {line}")
            notes.append(line)
            for mode in args.modes:
                abstract, flat = sessions_of[(mode, "abstract")], sessions_of[(mode, "flat")]
                for spread, values in sorted(flat["latency"].items()):
                    low, mean, high, count = values
                    text = (f"{mode} {corner}: clock latency inside the partition, {spread}: {count} registers, "
                            f"{low:.1f} to {high:.1f} ps, mean {mean:.1f} ps")
                    notes.append(text)
                def shift_of(name, check, clocks, abstract=abstract, flat=flat):
                    port_clock = clocks[0] if name == "in_port" else clocks[1]
                    return reference_shift(abstract, flat, port_clock, name, check)
                tied = abstract["tied"] or []
                for name in CLASS_CROSSINGS:
                    limit, terms = tolerance(name, taus, errors)
                    for check in CHECKS:
                        a = abstract["classes"].get((name, check))
                        f = flat["classes"].get((name, check))
                        if a is None or f is None:
                            raise Fault(f"{mode} {corner}: class {name} {check} missing on a side")
                        for clocks in sorted(set(a) | set(f)):
                            judge_pair(judge, (mode, corner, name, check, clocks), a, f, tied, limit,
                                       shift_of, rows)
                        if not a and not f:
                            rows.append((mode, corner, name, check, ("-", "-"), None, None, None, limit, "none"))
                    notes_key = f"{corner}: tolerance {name}: {limit:.{DIGITS}f} ps ({terms})"
                    if notes_key not in notes:
                        notes.append(notes_key)
        write_table(args.table, rows, notes)
    except (Fault, OSError, ValueError) as fault:
        judge.item(False, "input", str(fault))
    print(f"{judge.passed} passed, {judge.failed} failed")
    return 1 if judge.failed else 0


if __name__ == "__main__":
    sys.exit(main())
