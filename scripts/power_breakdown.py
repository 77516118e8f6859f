#!/usr/bin/env python3
"""Power breakdown of a partition on the workload's activity.

What it does: sums sign-off's power of each instance by unit (the pole_*
modules, by their instance names u_*) and by cell class, and reports the
clock gating that the workload sees: register clock pins behind a gate,
each gate's enable duty, and the ungated registers with the share of
cycles in which they load the value they hold.

Reads (all from one sign-off run of the partition, and its layout):
  --run DIR        the run's folder (build/signoff/hce_pole): power/instances.tsv,
                   activity/activity.tcl, report.json
  --netlist FILE   the final Verilog netlist that the run judged (6_final.v)
Writes: reStructuredText tables to stdout (--out FILE to a file).

Attribution of flat cells: synthesis flattens the partition, so only
registers, macros and the cells named after them keep a unit prefix.
A cell without one is charged to the unit whose registers, macros or
ports its output reaches first through logic (the most end points); a
clock-tree cell to the unit of the sinks it clocks.

A missing file, an unparsed netlist line or an instance of the table
that the netlist lacks stops the script with an error.
"""

import argparse
import collections
import json
import re
import sys

# Clock of the workload: the partition's one clock (specification,
# Clocks and modes: clk at 1.0 GHz)
CLOCK_PORT = "clk"
# Hold repair names its buffers hold<N> (the flow's repair step)
HOLD_NAME = re.compile(r"^hold[0-9]+$")
# Output pins of the ASAP7 cells and the memory macro
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
MACRO_OUTPUT = re.compile(r"^rd_out")
# Clock pins of registers, gates and the memory
CLOCK_PINS = {"CLK", "clk"}
# Physical-only cells: no signal pins
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
# Unit of an instance name: its first level, as the RTL names it
UNIT_NAME = re.compile(r"^(u_[A-Za-z0-9_]+)")

INSTANCE_LINE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
PIN_CONN = re.compile(r"\.(\w+)\(([^()]*)\)")


def cell_class(master, name):
    """Cell class of an instance by its master and name."""
    if master.startswith("fakeram"):
        return "memories"
    if master.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "registers"
    if master.startswith("ICG"):
        return "clock gates"
    if HOLD_NAME.match(name):
        return "hold buffers"
    if PHYSICAL.match(master):
        return "physical"
    return "combinational"


def unescape(name):
    """Instance or net name without Verilog escapes."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    """Instances of a flat netlist: name -> (master, {pin: net})."""
    insts = {}
    with open(path) as handle:
        text = handle.read()
    body = text.split(";")
    for statement in body:
        statement = " ".join(statement.split())
        if not statement or statement.startswith(("module", "endmodule", "input", "output",
                                                  "wire", "inout", "assign", "//")):
            if statement.startswith("endmodule"):
                tail = statement[len("endmodule"):].strip()
                if tail and not tail.startswith("module"):
                    raise SystemExit(f"power_breakdown: unparsed netlist text: {tail[:80]}")
            continue
        match = INSTANCE_LINE.match(statement)
        if not match:
            raise SystemExit(f"power_breakdown: unparsed netlist statement: {statement[:80]}")
        master, name, rest = match.groups()
        pins = {}
        for pin, net in PIN_CONN.findall(rest):
            pins[pin] = unescape(net)
        insts[unescape(name)] = (master, pins)
    if not insts:
        raise SystemExit(f"power_breakdown: no instances in {path}")
    return insts


def read_activity(path):
    """Pin activity of the run: pin -> (toggles per second, duty)."""
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                pin = match.group(1).replace("\\", "")
                activity[pin] = (float(match.group(2)), float(match.group(3)))
    if CLOCK_PORT not in activity:
        raise SystemExit(f"power_breakdown: no activity of {CLOCK_PORT} in {path}")
    return activity


def read_power(path):
    """Power of each instance: name -> (master, internal, switching, leakage, total) in W."""
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"power_breakdown: unexpected header in {path}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                raise SystemExit(f"power_breakdown: short line in {path}: {line[:80]}")
            table[fields[0]] = (fields[1], *map(float, fields[2:6]))
    return table


def driver_map(insts):
    """Net -> driving instance, and net -> loads [(instance, pin)]."""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in insts.items():
        for pin, net in pins.items():
            if not net or net.startswith("1'b"):
                continue
            if pin in OUTPUT_PINS or MACRO_OUTPUT.match(pin):
                drivers[net] = name
            else:
                loads[net].append((name, pin))
    return drivers, loads


def clock_cells(insts, loads):
    """Instances of the clock network: buffers, inverters and gates fed from the clock port."""
    tree = set()
    frontier = [CLOCK_PORT]
    seen = {CLOCK_PORT}
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            master, pins = insts[name]
            passes = (master.startswith(("BUF", "INV", "HB")) and pin == "A") or \
                (master.startswith("ICG") and pin == "CLK")
            if not passes:
                continue
            tree.add(name)
            for out_pin in ("Y", "GCLK"):
                out = pins.get(out_pin)
                if out and out not in seen:
                    seen.add(out)
                    frontier.append(out)
    return tree


def unit_of_name(name):
    match = UNIT_NAME.match(name)
    return match.group(1) if match else None


def attribute_units(insts, loads, tree):
    """Unit of every instance: its own prefix, else the units its output reaches."""
    units = {}
    for name in insts:
        unit = unit_of_name(name)
        if unit:
            units[name] = unit
    memo = {}

    def reach(name, depth=0):
        """Counts of units at the first end points downstream of an instance."""
        if name in memo:
            return memo[name]
        memo[name] = collections.Counter()
        master, pins = insts[name]
        found = collections.Counter()
        for pin, net in pins.items():
            if not (pin in OUTPUT_PINS or MACRO_OUTPUT.match(pin)):
                continue
            for load, _ in loads.get(net, []):
                if load in units:
                    found[units[load]] += 1
                elif depth < 200:
                    found.update(reach(load, depth + 1))
            if not loads.get(net):
                found["ports"] += 1
        memo[name] = found
        return found

    for name in insts:
        if name in units or PHYSICAL.match(insts[name][0]):
            continue
        counts = reach(name)
        units[name] = counts.most_common(1)[0][0] if counts else "unloaded"
    return units


def fmt_mw(watts):
    return f"{watts * 1e3:.3f}"


def rst_table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--run", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out")
    args = parser.parse_args()

    power = read_power(f"{args.run}/power/instances.tsv")
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    with open(f"{args.run}/report.json") as handle:
        report = json.load(handle)
    insts = read_netlist(args.netlist)
    drivers, loads = driver_map(insts)
    tree = clock_cells(insts, loads)
    units = attribute_units(insts, loads, tree)

    # The netlist leaves out physical-only cells (fill, decap, taps)
    missing = [name for name, row in power.items() if name not in insts and not PHYSICAL.match(row[0])]
    if missing:
        raise SystemExit(f"power_breakdown: {len(missing)} instances of the power table are not "
                         f"in the netlist, such as {missing[0]}")

    clock_rate = activity[CLOCK_PORT][0]
    cycles_rate = clock_rate / 2.0
    out = []

    # Sign-off's figures
    figures = report.get("figures", {})
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
             "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
             "macro_power_mw", "workload_ns", "workload_energy_nj"]
    rows = []
    for key in names:
        if key not in figures:
            raise SystemExit(f"power_breakdown: report.json has no figure {key}")
        rows.append([key, f"{figures[key]:.3f}" if isinstance(figures[key], float) else figures[key]])
    out.append("Sign-off figures\n\n" + rst_table(["Figure", "Value"], rows))

    # By class and by unit
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (master, internal, switching, leakage, total) in power.items():
        klass = cell_class(master, name)
        if klass == "combinational" and name in tree:
            klass = "clock buffers and inverters"
        if klass == "physical":
            continue
        unit = units.get(name, "unloaded")
        for table, key in ((by_class, klass), (by_unit, unit)):
            entry = table[key]
            entry[0] += 1
            entry[1] += internal
            entry[2] += switching
            entry[3] += leakage
            entry[4] += total
    listed = sum(entry[4] for entry in by_class.values())
    # Unit by class: total power of each unit's registers, clock network
    # (buffers, inverters and gates) and other cells
    unit_class = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (master, internal, switching, leakage, total) in power.items():
        klass = cell_class(master, name)
        if klass == "physical":
            continue
        if klass == "clock gates" or name in tree:
            klass = "clock network"
        elif klass not in ("registers", "memories"):
            klass = "other"
        unit_class[units.get(name, "unloaded")][klass] += total
    header = ["Group", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW"]
    for title, table in (("By cell class", by_class), ("By unit", by_unit)):
        rows = [[key, entry[0], fmt_mw(entry[1]), fmt_mw(entry[2]), fmt_mw(entry[3]), fmt_mw(entry[4])]
                for key, entry in sorted(table.items(), key=lambda item: -item[1][4])]
        rows.append(["sum", sum(e[0] for e in table.values()), "", "", "", fmt_mw(listed)])
        out.append(f"{title} (Liberty power of the instances, without power.macro_mw)\n\n"
                   + rst_table(header, rows))

    rows = []
    for unit, classes in sorted(unit_class.items(), key=lambda item: -sum(item[1].values())):
        rows.append([unit, fmt_mw(classes["memories"]), fmt_mw(classes["registers"]),
                     fmt_mw(classes["clock network"]), fmt_mw(classes["other"])])
    out.append("By unit and class (mW)\n\n"
               + rst_table(["Unit", "Memories", "Registers", "Clock network", "Other"], rows))

    # Clock gating
    gates = {name for name, (master, _) in insts.items() if master.startswith("ICG")}
    gate_rows = []
    regs_behind = collections.Counter()
    for gate in sorted(gates):
        master, pins = insts[gate]
        gclk = pins.get("GCLK")
        sinks = [load for load, pin in loads.get(gclk, []) if pin in CLOCK_PINS]
        rate = activity.get(f"{gate}.GCLK", (None, None))[0]
        if rate is None:
            raise SystemExit(f"power_breakdown: no activity of {gate}.GCLK")
        duty = rate / clock_rate
        gate_rows.append((gate, master, len(sinks), duty, units.get(gate, "")))
    register_names = [name for name, (master, _) in insts.items() if cell_class(master, name) == "registers"]
    ungated = collections.defaultdict(lambda: [0, 0.0])
    behind = 0
    for reg in register_names:
        master, pins = insts[reg]
        clk_net = pins.get("CLK")
        clk_rate = activity.get(f"{reg}.CLK", (None,))[0]
        if clk_rate is None:
            raise SystemExit(f"power_breakdown: no activity of {reg}.CLK")
        driver = drivers.get(clk_net)
        gated = False
        # Walk up the clock net to a gate, through buffers and inverters
        hops = 0
        while driver and hops < 64:
            if insts[driver][0].startswith("ICG"):
                gated = True
                break
            driver = drivers.get(insts[driver][1].get("A"))
            hops += 1
        if gated:
            behind += 1
            continue
        q_rate = max(activity.get(f"{reg}.Q", (0.0,))[0], activity.get(f"{reg}.QN", (0.0,))[0])
        hold_share = 1.0 - min(1.0, q_rate / cycles_rate)
        entry = ungated[units.get(reg, "unloaded")]
        entry[0] += 1
        entry[1] += hold_share
    total_regs = len(register_names)
    out.append(
        "Clock gating on the workload\n\n"
        f"- Register clock pins: {total_regs}; behind a clock gate: {behind} "
        f"({100.0 * behind / total_regs:.1f}%); on the ungated tree: {total_regs - behind}.\n"
        f"- Clock gates: {len(gates)}; the enable duty is the gated clock's edges "
        "over the clock's.")
    duty_bins = [(0.0, 0.05), (0.05, 0.25), (0.25, 0.5), (0.5, 0.75), (0.75, 1.01)]
    rows = []
    for low, high in duty_bins:
        chosen = [row for row in gate_rows if low <= row[3] < high]
        rows.append([f"{low:.2f} to {min(high, 1.0):.2f}", len(chosen), sum(row[2] for row in chosen)])
    out.append("Clock gates by enable duty\n\n" + rst_table(["Duty", "Gates", "Clock pins behind them"], rows))
    rows = []
    for gate, master, sinks, duty, unit in sorted(gate_rows, key=lambda row: -row[2] * row[3])[:15]:
        rows.append([gate, master, unit, sinks, f"{duty:.3f}"])
    out.append("Clock gates with the most gated clock edges\n\n"
               + rst_table(["Gate", "Cell", "Unit", "Clock pins", "Duty"], rows))
    rows = []
    for unit, (count, hold_sum) in sorted(ungated.items(), key=lambda item: -item[1][0]):
        rows.append([unit, count, f"{hold_sum / count:.3f}"])
    out.append("Registers on the ungated tree, by unit, with the mean share of cycles in "
               "which they load the value they hold\n\n"
               + rst_table(["Unit", "Registers", "Hold share"], rows))

    # Memories' clock pins
    rows = []
    for name, (master, pins) in sorted(insts.items()):
        if not master.startswith("fakeram"):
            continue
        clk_rate = activity.get(f"{name}.clk", (None,))[0]
        ce = activity.get(f"{name}.ce_in", (None, None))
        if clk_rate is None or ce[1] is None:
            raise SystemExit(f"power_breakdown: no activity of {name}.clk or .ce_in")
        rows.append([name, f"{clk_rate / clock_rate:.3f}", f"{ce[1]:.3f}", fmt_mw(power[name][1])])
    out.append("Memory clock pins: clock edges over the clock's, chip-enable duty, Liberty internal power\n\n"
               + rst_table(["Memory", "Clock edges", "ce_in duty", "Internal mW"], rows))

    text = "\n\n".join(out) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
