#!/usr/bin/env python3
# Clock gates of the tck domain
# Lists the clock gates of a flat netlist whose CLK comes from the tck port
# (through buffers and inverters), with the root of their SE pin. With
# --tie-low OUT, writes a copy of the netlist with those gates' SE tied
# low: a diagnosis copy, never a layout.
# Exits 1 if any such gate has SE on anything but a constant, so that the
# check fails on a netlist where scan enable reaches the TAP's registers.
import argparse
import re
import sys

import chains

CLOCK_PORT = "tck"


def root_of(insts, drivers, net):
    # Walk back through buffers and inverters: (root, inversions)
    inversions = 0
    while net in drivers:
        name, _pin = drivers[net]
        master, pins = insts[name]
        if master.startswith(chains.BUFFER_PREFIXES):
            net = pins["A"]
        elif master.startswith(chains.INVERTER_PREFIXES):
            net = pins["A"]
            inversions ^= 1
        else:
            return f"{name}/{_pin}", inversions
    return net, inversions


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("netlist")
    ap.add_argument("--module", default="hce_top")
    ap.add_argument("--tie-low", metavar="OUT")
    args = ap.parse_args()

    insts, _body = chains.read_netlist(args.netlist, args.module)
    drivers = chains.drivers_of(insts)
    loads = chains.loads_of(insts)

    # Gates on tck, and what their SE carries
    gates = []
    for name, (master, pins) in sorted(insts.items()):
        if not master.startswith("ICG"):
            continue
        clock_root, _ = root_of(insts, drivers, pins["CLK"])
        if clock_root != CLOCK_PORT:
            continue
        se_root, se_inv = root_of(insts, drivers, pins["SE"])
        flops = [n for n, _p in loads.get(pins["GCLK"], [])]
        gates.append((name, pins["SE"], se_root, se_inv, flops))
    bad = 0
    for name, se_net, se_root, se_inv, flops in gates:
        constant = se_root.endswith(("/H", "/L")) or se_root in ("1'b0", "1'b1")
        verdict = "constant" if constant else "NOT CONSTANT"
        if not constant:
            bad += 1
        print(f"tck_gates: {name} SE {se_net} from {'~' if se_inv else ''}{se_root} ({verdict}); "
              f"clocks {len(flops)}: {' '.join(flops[:3])}{' ...' if len(flops) > 3 else ''}")
    print(f"tck_gates: {len(gates)} clock gates on {CLOCK_PORT}, {bad} with SE not constant")

    # Diagnosis copy
    if args.tie_low:
        text = open(args.netlist).read()
        count = 0
        for name, se_net, _r, _i, _f in gates:
            esc = re.escape(name)
            pattern = re.compile(r"(\\?" + esc + r"\s*\((?:[^;]*?))\.SE\(" + re.escape(se_net) + r"\)", re.S)
            text, n = pattern.subn(r"\1.SE(1'b0)", text, count=1)
            count += n
        if count != len(gates):
            sys.exit(f"tck_gates: tied {count} of {len(gates)} gates")
        open(args.tie_low, "w").write(text)
        print(f"tck_gates: wrote {args.tie_low} with {count} gates' SE tied low")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
