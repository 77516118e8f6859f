#!/usr/bin/env python3
"""The partition's abstract against the partition itself: the comparison.

Reads the sessions of scripts/abstract_check.tcl (one TSV per mode,
corner and side: abstract, datapath or flat), the partition's parasitics,
its timing views (normal and data-path) and the kit's Liberty of its
registers, and judges, for each mode, corner, path class, check and pair of
launch and capture clocks, that the worst slack of the top timed with a
view of the partition equals that of the top timed flat within a tolerance.

Which view: the constraints bound some clock pairs with set_max_delay
-ignore_clock_latency (TAP to core, tck to clk, and core to TAP, clk to
tck). The sessions read these pairs back from the constraints (bound
lines). Such a bound leaves every clock latency out, but the normal view's
check and clock-to-output arcs hold the partition's own clock latency, so
the normal view credits that latency to the bound. The setup check of a
latency-free pair is therefore judged with the data-path view (written
with an ideal clock: its arcs are data path only); every other pair and
check with the normal view. The normal view's slack of a latency-free pair
is printed and tabled, not judged.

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
A latency-free pair, timed with the data-path view, takes the boundary net
and table terms (the table term from the data-path view's tables) and,
in place of the clock net term, the ideal clock slew term:
  clock net      none: the bound leaves the clock's latency out on both
                 sides, so the clock net's delay is on neither path.
  ideal clock    the data-path view was written with an ideal clock, so its
  slew           registers saw a clock slew of 0 ps; in the top they see
                 the tree's slew. A register's setup (and clock-to-output)
                 depends on that slew. The bound is the largest change
                 |T(s) - T(0)| of the kit's tables of the registers at the
                 class's crossing (the flat session names their cells and
                 pins), for clock slews s from 0 up to the largest clock
                 slew at those registers, over the data slews up to the
                 largest at their constrained pins (setup) or every load
                 (clock-to-output); T(0) is extrapolated linearly from the
                 first two index points, as the timer does.
Port classes are compared after the shift of the port budgets' reference
register: the budgets count from the register nearest the mean clock
arrival, which the flat design takes over the partitions' registers too.

Rules: a class with no path on either side passes; paths on the flat side
only fail (the view misses them); paths on the view's side only pass as
pessimistic where the mode holds partition pins constant (the view cannot
see constants inside), and fail otherwise; paths on both sides pass where
|view - flat| <= tolerance. The sessions' latency-free pairs must agree.

Writes a table (--table) and prints one line per judged item and a
closing count; exit 1 on a miss, a missing session or an unparsed line.
"""

import argparse
import gzip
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
SIDES = ("abstract", "datapath", "flat")
# The check that a set_max_delay bounds: setup (max) only
LATENCY_FREE_CHECK = "setup"
# The clock slew that an ideal clock gives the data-path view's registers
# (the partition's constraints set no clock transition), ps
IDEAL_CLOCK_SLEW_PS = 0.0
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
# Kit Liberty: how the partition's registers depend on their clock slew
# ---------------------------------------------------------------------

# Liberty time units, in ps
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}
# Timing types of a register's checks and of its clock-to-output arcs
CHECK_TYPES = ("setup_rising", "setup_falling")
EDGE_TYPES = ("rising_edge", "falling_edge")
# The table variable that is the clock's slew, per kind of arc
CLOCK_AXES = {"check": "related_pin_transition", "edge": "input_net_transition"}


def read_liberty_text(path):
    """A Liberty file's text without comments; .gz read as gzip."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


BRACES = re.compile(r"[{}]")


def group_body(text, brace):
    """The text between the brace at index brace and its match."""
    depth = 0
    for found in BRACES.finditer(text, brace):
        depth += 1 if found.group(0) == "{" else -1
        if depth == 0:
            return text[brace + 1:found.start()]
    raise Fault("unbalanced braces in a Liberty group")


def groups(text, kind):
    """[(name, body)] of the groups of a kind in a text (nested ones too)."""
    found = []
    for head in re.finditer(rf'\b{kind}\s*\(\s*"?([^")]*?)"?\s*\)\s*\{{', text):
        found.append((head.group(1), group_body(text, head.end() - 1)))
    return found


def attribute(body, name):
    """A simple attribute's value, or None."""
    found = re.search(rf'\b{name}\s*:\s*"?([^";]+?)"?\s*;', body)
    return found.group(1).strip() if found else None


def index_values(body, number):
    """An index's values, or None."""
    found = re.search(rf'\bindex_{number}\s*\(\s*"([^"]*)"\s*\)', body)
    return numbers(found.group(1)) if found else None


def clock_rows(variables, axes, matrix, clock_variable):
    """(clock_index, other_index, rows) of a table: each row holds the
    values along the clock slew axis for one point of the other axis."""
    clock = variables.index(clock_variable)
    if len(variables) == 1:
        return axes[0], [0.0], [matrix[0]]
    if clock == 1:
        return axes[1], axes[0], matrix
    return axes[0], axes[1], [list(column) for column in zip(*matrix)]


def kit_table(table, template, templates, clock_variable, scale, where):
    """One table of a timing group as (clock_index_ps, other_index, rows),
    values in ps; None for a scalar table, which no slew changes."""
    if template == "scalar":
        return None
    if template not in templates:
        raise Fault(f"{where}: unknown template {template}")
    variables, defaults = templates[template]
    if clock_variable not in variables:
        raise Fault(f"{where}: template {template} has no {clock_variable} axis")
    axes = [index_values(table, 1) or defaults[0], index_values(table, 2) or defaults[1]]
    values = re.search(r"\bvalues\s*\((.*?)\)\s*;", table, re.S)
    if not values:
        raise Fault(f"{where}: a table of template {template} has no values")
    matrix = [[value * scale for value in numbers(row)] for row in re.findall(r'"([^"]*)"', values.group(1))]
    index, other, rows = clock_rows(variables, axes, matrix, clock_variable)
    index = [value * scale for value in index]
    if any(len(row) != len(index) for row in rows):
        raise Fault(f"{where}: a table of template {template} does not match its index")
    return index, other, rows


def kit_tables(body, kinds, templates, scale, where):
    """[(kind, clock_index_ps, other_index, rows)] of the tables of a pin's
    timing groups of the given timing types: constraints of a check,
    delays of a clock-to-output arc."""
    tables = []
    for _, timing in groups(body, "timing"):
        kind = attribute(timing, "timing_type")
        if kind not in kinds:
            continue
        arc = "check" if kind in CHECK_TYPES else "edge"
        names = ("rise_constraint", "fall_constraint") if arc == "check" else ("cell_rise", "cell_fall")
        for table_name in names:
            for template, table in groups(timing, table_name):
                found = kit_table(table, template, templates, CLOCK_AXES[arc], scale, f"{where} {table_name}")
                if found:
                    tables.append((kind, *found))
    return tables


def kit_registers(paths, wanted):
    """{cell: (pins, templates, scale, path)} of the wanted cells: pins
    {name: Liberty group body}, the file's table templates and time scale
    to ps, and the file. Files without compression are read first; reading
    stops once every cell is found; a cell found in no file is a Fault."""
    found = {}
    for path in sorted(paths, key=lambda name: (name.endswith(".gz"), name)):
        if not set(wanted) - set(found):
            break
        text = read_liberty_text(path)
        heads = {}
        for cell in wanted:
            head = None if cell in found else re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', text)
            if head:
                heads[cell] = head
        if not heads:
            continue
        unit = attribute(text, "time_unit")
        if unit not in TIME_UNITS:
            raise Fault(f"{path}: time unit {unit} unknown")
        templates = {}
        for name, body in groups(text, "lu_table_template"):
            variables = [attribute(body, f"variable_{number}") for number in (1, 2)]
            templates[name] = ([variable for variable in variables if variable],
                               (index_values(body, 1), index_values(body, 2)))
        for cell, head in heads.items():
            body = group_body(text, head.end() - 1)
            pins = {}
            for kind in ("pin", "bus"):
                for pin, pin_body in groups(body, kind):
                    pins.setdefault(pin, pin_body)
            found[cell] = (pins, templates, TIME_UNITS[unit], path)
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise Fault(f"registers not in the kit's Liberty: {', '.join(missing)}")
    return found


def along(index, row, slew):
    """A row's value at a clock slew: linear between index points and
    beyond them, as the timer reads a table."""
    if len(index) == 1:
        return row[0]
    segment = 0
    while segment < len(index) - 2 and slew > index[segment + 1]:
        segment += 1
    left, right = index[segment], index[segment + 1]
    return row[segment] + (row[segment + 1] - row[segment]) * (slew - left) / (right - left)


def slew_change(index, rows, limit):
    """Largest |T(s) - T(ideal)| over the rows, for s from the ideal clock
    slew up to the limit: at the index points in between and at the limit,
    since T is piecewise linear."""
    points = [point for point in index if IDEAL_CLOCK_SLEW_PS < point < limit] + [limit]
    worst = 0.0
    for row in rows:
        base = along(index, row, IDEAL_CLOCK_SLEW_PS)
        worst = max(worst, max(abs(along(index, row, point) - base) for point in points))
    return worst


def pin_body(pins, pin, where):
    """A pin's Liberty group, by name or by its bus."""
    for name in (pin, pin.split("[")[0]):
        if name in pins:
            return pins[name]
    raise Fault(f"{where}: no pin {pin}")


def ideal_slew_term(registers, kit):
    """The ideal clock slew term of one class and clock pair: (ps, detail),
    from the flat session's registers at the crossing."""
    worst = (0.0, "no partition register")
    jobs = [("check", CHECK_TYPES, registers["ends"], registers["end_clock"], registers["end_data"]),
            ("edge", EDGE_TYPES, registers["starts"], registers["start_clock"], None)]
    for arc, kinds, members, clock_slew, data_slew in jobs:
        for member in members:
            cell, pin = member.split(":", 1)
            pins, templates, scale, path = kit[cell]
            where = f"{os.path.basename(path)} {cell}"
            tables = kit_tables(pin_body(pins, pin, where), kinds, templates, scale, where)
            if not tables:
                raise Fault(f"{where}: pin {pin} has no {' or '.join(kinds)} table")
            for kind, index, other, rows in tables:
                if data_slew is not None:
                    other_ps = [value * scale for value in other]
                    rows = [rows[number] for number in in_region(other_ps, data_slew)]
                change = slew_change(index, rows, clock_slew)
                if change > worst[0]:
                    worst = (change, f"{cell} {pin} {kind}, clock slew 0 to {clock_slew:.1f} ps")
    return worst


# ---------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------

def read_session(path, mode, corner, side):
    """Class lines, references, latencies and tied pins of one session."""
    if not os.path.isfile(path):
        raise Fault(f"session output missing: {path}")
    session = {"classes": {}, "references": {}, "latency": {}, "tied": None, "region": None,
               "bounds": set(), "registers": {}}
    widths = {"class": 12, "reference": 8, "latency": 9, "tied": 5, "region": 7, "bound": 7, "registers": 13}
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
            elif kind == "bound":
                session["bounds"].add((fields[4], fields[5]))
            elif kind == "registers":
                _, _, _, _, name, check, launch, capture, end_clock, end_data, ends, start_clock, starts = fields
                session["registers"][(name, check, (launch, capture))] = {
                    "end_clock": float(end_clock), "end_data": float(end_data),
                    "ends": [] if ends == "-" else ends.split(","),
                    "start_clock": float(start_clock), "starts": [] if starts == "-" else starts.split(",")}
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


def tolerance(name, taus, errors, slew=None):
    """Tolerance of a class (ps) and its terms. With slew, the ideal clock
    slew term (ps, detail) of a latency-free pair replaces the clock net
    term."""
    inputs, outputs, clocks = CLASS_CROSSINGS[name]
    crossings = [inputs, outputs] if name in ("pole_to_pole", "feedthrough") else [inputs or outputs]
    terms = []
    total = 0.0
    for groups in crossings:
        tau, net = max((taus.get(group, (0.0, "-")) for group in groups), key=lambda item: item[0])
        terms.append(f"net {net} {tau:.{DIGITS}f}")
        total += tau
    clock_tau = taus.get("clock", (0.0, "-"))[0]
    if slew is not None:
        terms.append(f"ideal clock slew {slew[0]:.{DIGITS}f} ({slew[1]})")
        total += slew[0]
    elif clocks:
        terms.append(f"clk net {clocks} x {clock_tau:.{DIGITS}f}")
        total += clocks * clock_tau
    groups = ["feedthrough"] if name == "feedthrough" else inputs + outputs
    error, arc = max((errors.get(group, (0.0, "-")) for group in groups), key=lambda item: item[0])
    terms.append(f"table {error:.{DIGITS}f} ({arc})")
    total += error
    return total, "; ".join(terms)


class Row:
    """One judged pair as the table holds it."""

    def __init__(self, key, view, timed, flat, difference, limit, result, normal=None):
        self.key = key
        self.view = view
        self.timed = timed
        self.flat = flat
        self.difference = difference
        self.limit = limit
        self.result = result
        self.normal = normal


def judge_pair(judge, key, view, timed, flat, tied, limit, shift_of, rows, normal=None):
    """One mode, corner, class, check and clock pair, timed with one view
    (abstract: the normal view; datapath: the data-path view); shift_of
    gives the port budgets' reference shift of a class, check and clock
    pair; normal is the normal view's path of a latency-free pair, printed
    and tabled, not judged."""
    mode, corner, name, check, clocks = key
    label = f"{mode} {corner} {name} {check} {clocks[0]}>{clocks[1]}"
    a = timed.get(clocks)
    f = flat.get(clocks)
    n = normal["slack"] if normal else None
    aside = (f"; normal view {n:.{DIGITS}f} ps, not judged: it credits the partition's clock latency "
             "to a latency-free bound") if normal else ""
    if a is None and f is None:
        return
    if a is None:
        judge.item(False, label, f"flat {f['slack']:.{DIGITS}f} ps ({f['start']} -> {f['end']}), "
                   f"the {view} view times no such path{aside}")
        rows.append(Row(key, view, None, f["slack"], None, limit, "FAIL", n))
        return
    if f is None:
        ok = bool(tied)
        why = (f"pessimistic: the mode holds {', '.join(tied)} at the partition's pins, which blocks these paths "
               "inside it; the view cannot see constants") if ok else "the flat design has no such path"
        judge.item(ok, label, f"{view} {a['slack']:.{DIGITS}f} ps ({a['start']} -> {a['end']}), flat none; {why}{aside}")
        rows.append(Row(key, view, a["slack"], None, None, limit, "pessimistic" if ok else "FAIL", n))
        return
    shift, shift_detail = shift_of(name, check, clocks)
    difference = a["slack"] + shift - f["slack"]
    ok = abs(difference) <= limit
    detail = (f"{view} {a['slack']:.{DIGITS}f}, flat {f['slack']:.{DIGITS}f}, difference {difference:+.{DIGITS}f} ps"
              f"{' after ' + shift_detail if shift_detail else ''}; tolerance {limit:.{DIGITS}f} ps{aside}")
    judge.item(ok, label, detail)
    rows.append(Row(key, view, a["slack"], f["slack"], difference, limit, "PASS" if ok else "FAIL", n))


def write_table(path, rows, notes):
    """The comparison as a tab-separated table with notes."""
    with open(path, "w") as handle:
        handle.write("# Written by scripts/abstract_check.py from the sessions of scripts/abstract_check.tcl\n")
        handle.write("# view: the partition view judged (abstract: the normal view; datapath: the data-path view,\n")
        handle.write("# for the setup of latency-free pairs); normal_ps: the normal view's slack of such a pair, not judged\n")
        for note in notes:
            handle.write(f"# {note}\n")
        handle.write("mode\tcorner\tclass\tcheck\tlaunch\tcapture\tview\tview_ps\tflat_ps\tdifference_ps\t"
                     "tolerance_ps\tresult\tnormal_ps\n")
        for row in rows:
            mode, corner, name, check, clocks = row.key
            cells = [mode, corner, name, check, clocks[0], clocks[1], row.view]
            for value in (row.timed, row.flat, row.difference, row.limit):
                cells.append("-" if value is None else f"{value:.{DIGITS}f}")
            cells.append(row.result)
            cells.append("-" if row.normal is None else f"{row.normal:.{DIGITS}f}")
            handle.write("\t".join(cells) + "\n")


def pairs_of(option, values, corners):
    """{corner: value} of a CORNER=VALUE option; every corner needs one."""
    found = {}
    for pair in values:
        if "=" not in pair:
            raise Fault(f"{option} {pair}: expected CORNER=PATH")
        corner, value = pair.split("=", 1)
        found.setdefault(corner, []).append(value)
    for corner in corners:
        if corner not in found:
            raise Fault(f"corner {corner} needs {option}")
    return found


def view_figures(corner, side, spef, lib, sessions_of, modes, notes):
    """Boundary-net bounds and table errors of one view at one corner."""
    taus, _, unconnected = boundary_nets(spef, view_pin_caps(lib))
    regions = [sessions_of[(mode, side)]["region"] for mode in modes]
    if any(region is None for region in regions):
        raise Fault(f"{corner}: a {side} session has no operating region")
    region = {figure: max(region[figure] for region in regions) for figure in regions[0]}
    errors = group_table_errors(lib, region)
    line = (f"{corner} {side} view: boundary nets (R x C, ps): "
            + ", ".join(f"{group} {tau:.{DIGITS}f} ({net})" for group, (tau, net) in sorted(taus.items()))
            + "; operating region: clock slew {clock_slew:.1f} ps, input slew {input_slew:.1f} ps, output load {output_load:.2f} fF".format(**region)
            + "; view tables (ps): "
            + ", ".join(f"{group} {error:.{DIGITS}f}" for group, (error, _) in sorted(errors.items())))
    print(f"abstract_check: note: {line}")
    notes.append(line)
    return taus, errors, unconnected


def latency_free_pairs(sessions):
    """The clock pairs that every session read as latency-free bounds."""
    bounds = [session["bounds"] for session in sessions]
    if any(other != bounds[0] for other in bounds[1:]):
        raise Fault(f"the sessions read different latency-free bounds: {bounds}")
    return bounds[0]


def crossing_cells(flat_sessions):
    """Cells of the registers at the crossings of the latency-free pairs."""
    cells = set()
    for session in flat_sessions:
        for (name, check, clocks), registers in session["registers"].items():
            if check == LATENCY_FREE_CHECK and clocks in session["bounds"]:
                cells.update(member.split(":", 1)[0] for member in registers["ends"] + registers["starts"])
    return sorted(cells)


def judge_mode(judge, mode, corner, sessions, figures, kit, rows, notes):
    """Every class, check and clock pair of one mode and corner."""
    abstract, datapath, flat = (sessions[side] for side in SIDES)
    free = latency_free_pairs([abstract, datapath, flat])
    for spread, values in sorted(flat["latency"].items()):
        low, mean, high, count = values
        notes.append(f"{mode} {corner}: clock latency inside the partition, {spread}: {count} registers, "
                     f"{low:.1f} to {high:.1f} ps, mean {mean:.1f} ps")

    def shift_of(side):
        def shift(name, check, clocks):
            port_clock = clocks[0] if name == "in_port" else clocks[1]
            return reference_shift(sessions[side], flat, port_clock, name, check)
        return shift

    for name in CLASS_CROSSINGS:
        limit, terms = tolerance(name, *figures["abstract"])
        for check in CHECKS:
            timed = {side: sessions[side]["classes"].get((name, check)) for side in SIDES}
            if any(classes is None for classes in timed.values()):
                raise Fault(f"{mode} {corner}: class {name} {check} missing on a side")
            a, d, f = timed["abstract"], timed["datapath"], timed["flat"]
            chosen = set(free) if check == LATENCY_FREE_CHECK else set()
            for clocks in sorted(set(a) | set(f) | (set(d) & chosen)):
                key = (mode, corner, name, check, clocks)
                if clocks not in chosen:
                    judge_pair(judge, key, "abstract", a, f, abstract["tied"] or [], limit, shift_of("abstract"), rows)
                    continue
                registers = flat["registers"].get((name, check, clocks))
                if clocks in f and registers is None:
                    raise Fault(f"{mode} {corner}: {name} {check} {clocks[0]}>{clocks[1]}: the flat session names no registers")
                slew = ideal_slew_term(registers, kit) if registers else (0.0, "no flat path")
                free_limit, free_terms = tolerance(name, *figures["datapath"], slew=slew)
                judge_pair(judge, key, "datapath", d, f, datapath["tied"] or [], free_limit, shift_of("datapath"),
                           rows, normal=a.get(clocks))
                note = (f"{mode} {corner}: tolerance {name} {check} {clocks[0]}>{clocks[1]} (latency-free, data-path view): "
                        f"{free_limit:.{DIGITS}f} ps ({free_terms})")
                notes.append(note)
            if not a and not f and not (set(d) & chosen):
                rows.append(Row((mode, corner, name, check, ("-", "-")), "abstract", None, None, None, limit, "none"))
        note = f"{corner}: tolerance {name}: {limit:.{DIGITS}f} ps ({terms})"
        if note not in notes:
            notes.append(note)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, help="folder of the sessions' TSV files")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--spef", action="append", required=True, help="CORNER=PATH of the partition's SPEF")
    parser.add_argument("--lib", action="append", required=True, help="CORNER=PATH of the partition's normal view")
    parser.add_argument("--datapath-lib", action="append", required=True,
                        help="CORNER=PATH of the partition's data-path view")
    parser.add_argument("--kit-lib", action="append", required=True,
                        help="CORNER=PATH of a kit Liberty file of the corner, once a file")
    parser.add_argument("--table", required=True, help="table to write")
    args = parser.parse_args()
    judge = Judge()
    rows = []
    notes = []
    try:
        spefs = pairs_of("--spef", args.spef, args.corners)
        libs = {"abstract": pairs_of("--lib", args.lib, args.corners),
                "datapath": pairs_of("--datapath-lib", args.datapath_lib, args.corners)}
        kit_libs = pairs_of("--kit-lib", args.kit_lib, args.corners)
        for corner in args.corners:
            sessions_of = {(mode, side): read_session(os.path.join(args.dir, f"{mode}_{corner}_{side}.tsv"),
                                                      mode, corner, side)
                           for mode in args.modes for side in SIDES}
            figures = {}
            for side in ("abstract", "datapath"):
                taus, errors, unconnected = view_figures(corner, side, spefs[corner][0], libs[side][corner][0],
                                                         sessions_of, args.modes, notes)
                figures[side] = (taus, errors)
            if unconnected:
                print(f"abstract_check: note: {corner}: ports with no net in the partition's SPEF (no boundary wire): "
                      f"{', '.join(unconnected)}")
            cells = crossing_cells([sessions_of[(mode, "flat")] for mode in args.modes])
            kit = kit_registers(kit_libs[corner], cells) if cells else {}
            for mode in args.modes:
                sessions = {side: sessions_of[(mode, side)] for side in SIDES}
                free = sorted(latency_free_pairs(list(sessions.values())))
                print(f"abstract_check: note: {mode} {corner}: latency-free pairs from the constraints: "
                      f"{', '.join(f'{launch}>{capture}' for launch, capture in free) or 'none'}")
                judge_mode(judge, mode, corner, sessions, figures, kit, rows, notes)
        write_table(args.table, rows, notes)
    except (Fault, OSError, ValueError) as fault:
        judge.item(False, "input", str(fault))
    print(f"{judge.passed} passed, {judge.failed} failed")
    return 1 if judge.failed else 0


if __name__ == "__main__":
    sys.exit(main())
