#!/usr/bin/env python3
# Bad netlist for the seen-to-fail runs
# Reads a netlist and the flow's chain report; writes a copy with one scan
# fault planted in one flop of one chain:
#   se    the flop's scan enable tied low, so it captures D in shift
#         (the trace still passes; the shift simulation must fail);
#   skip  the next flop's scan input taken from this flop's scan input, so
#         the flop drops out of the chain (the trace must differ from the
#         report).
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


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("netlist")
    ap.add_argument("--report", required=True)
    ap.add_argument("--mode", choices=["se", "skip"], required=True)
    ap.add_argument("--chain", type=int, required=True)
    ap.add_argument("--position", type=int, required=True)
    ap.add_argument("--out", required=True)
    args = ap.parse_args()

    text = open(args.netlist).read()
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
