#!/usr/bin/env python3
# Scan chain tracer
# Reads a flat Verilog netlist (one module, as the router writes it) and
# traces each chain backwards from scan_out[k] to scan_in[k]. Counts the scan
# flops, the inversions and the lockup latches on the way. Optionally compares
# the order with the flow's chain report.
# Writes a chain table (one line a chain: "k length parity lockups") for the
# shift benches, and prints one line a chain. Exits 1 if a chain cannot be
# traced or differs from the report.
import argparse
import re
import sys

# Cell classes by master name prefix
FLOP_PREFIX = "SDFH"
LATCH_PREFIXES = ("DLL", "DHL")
BUFFER_PREFIXES = ("BUF", "HB")
INVERTER_PREFIXES = ("INV", "CKINV")
AND_PREFIX = "AND2"

# Output pins of the kit's cells and of the memory macro
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "SN", "CON", "H", "L"}
MACRO_OUTPUT_PREFIX = "rd_out"

# Port connection: .PIN(net), where net may be an escaped name
CONN_RE = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
INST_RE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)


def clean(name):
    # Names compare without escapes and spaces
    return name.replace("\\", "").strip()


def read_netlist(path, module):
    # Instances of one module: name -> (master, {pin: net})
    text = open(path).read()
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if start is None:
        sys.exit(f"chains: no module {module} in {path}")
    end = text.index("endmodule", start.start())
    body = text[start.start():end]
    # Statements end with ';'
    insts = {}
    for stmt in body.split(";")[1:]:
        stmt = stmt.strip()
        if not stmt or stmt.split()[0] in ("input", "output", "wire", "inout", "assign"):
            continue
        m = INST_RE.match(stmt + ";")
        if m is None:
            continue
        master, name, conns = m.group(1), clean(m.group(2)), m.group(3)
        pins = {pin: clean(net) for pin, net in CONN_RE.findall(conns)}
        insts[name] = (master, pins)
    return insts, body


def drivers_of(insts):
    # Net -> (instance, pin) of its driver
    drivers = {}
    for name, (master, pins) in insts.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.startswith(MACRO_OUTPUT_PREFIX):
                drivers[net] = (name, pin)
    return drivers


def loads_of(insts):
    # Net -> list of (instance, pin) it feeds
    loads = {}
    for name, (master, pins) in insts.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    return loads


def enable_nets(insts, loads, root):
    # Nets that carry the scan enable: the root net and every buffer or
    # inverter behind it
    found = {root}
    todo = [root]
    while todo:
        net = todo.pop()
        for name, pin in loads.get(net, []):
            master = insts[name][0]
            if master.startswith(BUFFER_PREFIXES + INVERTER_PREFIXES) and pin == "A":
                out = insts[name][1].get("Y")
                if out and out not in found:
                    found.add(out)
                    todo.append(out)
    return found


def trace(k, insts, drivers, enables, in_fmt, out_fmt):
    # Backward trace of chain k; returns (flops in shift order, inversions, lockups)
    net = out_fmt % k
    target = in_fmt % k
    flops = []
    inversions = 0
    lockups = 0
    steps = 0
    while net != target:
        steps += 1
        if steps > 100000:
            raise ValueError("loop")
        if net not in drivers:
            raise ValueError(f"net {net} has no driver")
        name, pin = drivers[net]
        master, pins = insts[name]
        if master.startswith(FLOP_PREFIX) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins.get("SI")
        elif master.startswith(LATCH_PREFIXES) and pin == "Q":
            lockups += 1
            net = pins.get("D")
        elif master.startswith(INVERTER_PREFIXES):
            inversions += 1
            net = pins.get("A")
        elif master.startswith(BUFFER_PREFIXES):
            net = pins.get("A")
        elif master.startswith(AND_PREFIX):
            # Scan output gate: follow the input that is not the enable
            others = [pins[p] for p in ("A", "B") if pins.get(p) not in enables]
            if len(others) != 1:
                raise ValueError(f"{name} ({master}) is not a scan output gate")
            net = others[0]
        else:
            raise ValueError(f"{name} ({master}) pin {pin} is not a scan cell")
        if net is None or net == "":
            raise ValueError(f"{name} ({master}) has an open scan input")
    flops.reverse()
    return flops, inversions, lockups


def read_report(path):
    # Flow chain report: "chain position instance clock"
    chains = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        chains.setdefault(int(fields[0]), []).append(clean(fields[2]))
    return chains


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("netlist")
    ap.add_argument("--module", required=True)
    ap.add_argument("--chains", type=int, default=8)
    ap.add_argument("--first", type=int, default=0, help="first chain index")
    ap.add_argument("--scan-in", default="scan_in[%d]")
    ap.add_argument("--scan-out", default="scan_out[%d]")
    ap.add_argument("--enable", required=True, help="enable net: a port, or INST/PIN")
    ap.add_argument("--report", help="the flow's chain report")
    ap.add_argument("--table", required=True, help="chain table to write")
    args = ap.parse_args()

    print(f"chains: reading {args.netlist}")
    insts, _ = read_netlist(args.netlist, args.module)
    drivers = drivers_of(insts)
    loads = loads_of(insts)
    if "/" in args.enable:
        inst, pin = args.enable.rsplit("/", 1)
        root = insts[inst][1][pin]
    else:
        root = args.enable
    enables = enable_nets(insts, loads, root)
    report = read_report(args.report) if args.report else None
    print(f"chains: {len(insts)} instances, {len(enables)} enable nets")

    bad = 0
    lines = []
    for k in range(args.first, args.first + args.chains):
        try:
            flops, inversions, lockups = trace(k, insts, drivers, enables, args.scan_in, args.scan_out)
        except ValueError as err:
            print(f"chains: chain {k} TRACE FAIL: {err}")
            bad += 1
            lines.append(f"{k} 0 0 0")
            continue
        note = ""
        if report is not None:
            listed = report.get(k - args.first, [])
            if listed != flops:
                first = next((i for i, (a, b) in enumerate(zip(listed, flops)) if a != b),
                             min(len(listed), len(flops)))
                note = f", REPORT MISMATCH at position {first} (report {len(listed)} flops)"
                bad += 1
            else:
                note = ", order as reported"
        print(f"chains: chain {k} length {len(flops)} inversions {inversions} lockups {lockups}{note}")
        lines.append(f"{k} {len(flops)} {inversions % 2} {lockups}")
    with open(args.table, "w") as table:
        table.write("\n".join(lines) + "\n")
    print(f"chains: wrote {args.table}")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
