#!/usr/bin/env python3
# Bad netlist for the seen-to-fail runs
# Reads a netlist and the flow's chain report; writes a copy with one scan
# fault planted in one flop of one chain:
#   se    the flop's scan enable tied low, so it captures D in shift
#         (the trace still passes; the shift simulation must fail);
#   skip  the next flop's scan input taken from this flop's scan input, so
#         the flop drops out of the chain (the trace must differ from the
#         report);
#   ram   every memory whose name contains --ram reads bit --bit as 1: the
#         macro's output bit drives a loose wire and its net is tied high
#         (memory BIST must report a fault);
#   xreg  the register that drives output --port (through buffers and
#         inverters) takes its D from an undriven wire, so it holds X after
#         reset (the reset X simulation must fail).
import argparse
import re
import sys


def clean(name):
    # Names compare without escapes and spaces
    return name.replace("\\", "").strip()


def chain_flop(report, chain, position):
    # Instance name at a chain position of the flow's report
    for line in open(report):
        fields = line.split()
        if line.startswith("#") or len(fields) < 3:
            continue
        if int(fields[0]) == chain and int(fields[1]) == position:
            return clean(fields[2])
    sys.exit(f"break_netlist: no position {position} in chain {chain}")


def inst_span(text, name):
    # Start and end of an instance statement
    m = re.search(r"\s(\\?%s)\s*\(" % re.escape(name), text)
    if m is None:
        sys.exit(f"break_netlist: no instance {name}")
    return m.start(), text.index(";", m.end())


def pin_net(text, name, pin):
    # Net on a pin of an instance
    start, end = inst_span(text, name)
    m = re.search(r"\.%s\(([^)]*)\)" % pin, text[start:end])
    return m.group(1)


def set_pin(text, name, pin, net):
    # Reconnect a pin of an instance
    start, end = inst_span(text, name)
    stmt = re.sub(r"\.%s\([^)]*\)" % pin, ".%s(%s)" % (pin, net), text[start:end])
    return text[:start] + stmt + text[end:]


def stick_ram_bit(text, part, bit):
    # Tie one read bit of every matching memory high
    words = 64
    names = [clean(m.group(1)) for m in re.finditer(r"^\s*fakeram7_128x64\s+(\\\S+|\w+)\s*\(", text, re.M)]
    names = [n for n in names if part in n]
    if not names:
        sys.exit(f"break_netlist: no memory named like {part}")
    ties = []
    for k, name in enumerate(names):
        start, end = inst_span(text, name)
        stmt = text[start:end]
        m = re.search(r"\.rd_out\(\{([^}]*)\}\)", stmt)
        nets = [n.strip() for n in m.group(1).split(",")]
        if len(nets) != words:
            sys.exit(f"break_netlist: {name} rd_out has {len(nets)} nets")
        net = nets[words - 1 - bit]
        loose = f"gatesim_loose_{k}"
        nets[words - 1 - bit] = loose
        stmt = stmt[:m.start(1)] + ",\n    ".join(nets) + stmt[m.end(1):]
        text = text[:start] + stmt + text[end:]
        ties.append((loose, net))
        print(f"break_netlist: {name} rd_out[{bit}] ({net}) tied high")
    # Declarations after the port list, ties before endmodule
    header_end = text.index(");", text.index("module ")) + 2
    decls = "".join(f"\n wire {loose};" for loose, _net in ties)
    text = text[:header_end] + decls + text[header_end:]
    tail = text.rindex("endmodule")
    assigns = "".join(f" assign {net} = 1'b1;\n" for _loose, net in ties)
    return text[:tail] + assigns + text[tail:]


# Output pins of the kit's cells, and the cells passed through by xreg
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN")
PASS_CELL = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_(R|L|SL)$")
FLOP_CELL = re.compile(r"^\w*(DFF|SDF)\w*_ASAP7_75t_(R|L|SL)$")
INST_STMT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN_CONN = re.compile(r"\.(\w+)\(([^()]*)\)")


def drivers(text):
    # Net to (cell, instance, pins) of the instance whose output drives it
    found = {}
    for m in INST_STMT.finditer(text):
        cell, name = m.group(1), clean(m.group(2))
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: clean(net) for pin, net in PIN_CONN.findall(m.group(3))}
        for pin in OUTPUT_PINS:
            if pin in pins and pins[pin]:
                found[pins[pin]] = (cell, name, pins)
    return found


def driving_register(text, port):
    # Register behind an output port, through buffers and inverters
    found = drivers(text)
    net = port
    path = []
    while True:
        if net not in found:
            sys.exit(f"break_netlist: nothing drives {net} (from port {port})")
        cell, name, pins = found[net]
        path.append(f"{name} ({cell})")
        if FLOP_CELL.match(cell):
            return name, path
        if not PASS_CELL.match(cell) or "A" not in pins:
            sys.exit(f"break_netlist: {port} is driven through {name} ({cell}), not a register")
        net = pins["A"]


def detach_d(text, port):
    # The register behind port takes D from a new, undriven wire
    flop, path = driving_register(text, port)
    loose = "gatesim_x_d"
    text = set_pin(text, flop, "D", loose)
    header_end = text.index(");", text.index("module ")) + 2
    text = text[:header_end] + f"\n wire {loose};" + text[header_end:]
    print(f"break_netlist: {port} <- " + " <- ".join(path))
    print(f"break_netlist: {flop} D from undriven wire {loose}")
    return text


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("netlist")
    ap.add_argument("--report")
    ap.add_argument("--mode", choices=["se", "skip", "ram", "xreg"], required=True)
    ap.add_argument("--chain", type=int)
    ap.add_argument("--position", type=int)
    ap.add_argument("--ram", help="part of the memories' instance names (mode ram)")
    ap.add_argument("--bit", type=int, help="read bit (mode ram)")
    ap.add_argument("--port", help="output port whose register is made unknown (mode xreg)")
    ap.add_argument("--out", required=True)
    args = ap.parse_args()

    text = open(args.netlist).read()
    if args.mode == "ram":
        if args.ram is None or args.bit is None or not 0 <= args.bit < 64:
            sys.exit("break_netlist: mode ram needs --ram and --bit (0-63)")
        text = stick_ram_bit(text, args.ram, args.bit)
        with open(args.out, "w") as out:
            out.write(text)
        print(f"break_netlist: wrote {args.out}")
        return
    if args.mode == "xreg":
        if args.port is None:
            sys.exit("break_netlist: mode xreg needs --port")
        text = detach_d(text, args.port)
        with open(args.out, "w") as out:
            out.write(text)
        print(f"break_netlist: wrote {args.out}")
        return
    if args.report is None or args.chain is None or args.position is None:
        sys.exit("break_netlist: modes se and skip need --report, --chain and --position")
    flop = chain_flop(args.report, args.chain, args.position)
    if args.mode == "se":
        text = set_pin(text, flop, "SE", "1'b0")
        print(f"break_netlist: {flop} scan enable tied low")
    else:
        after = chain_flop(args.report, args.chain, args.position + 1)
        text = set_pin(text, after, "SI", pin_net(text, flop, "SI"))
        print(f"break_netlist: {after} scan input taken from {flop}'s, which drops out")
    with open(args.out, "w") as out:
        out.write(text)
    print(f"break_netlist: wrote {args.out}")


if __name__ == "__main__":
    main()
