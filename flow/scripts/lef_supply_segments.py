#!/usr/bin/env python3
"""Split the supply pin straps of a partition abstract into segments.

Sign-off's static drop analysis at the top draws each hardened partition's
current at the centre of each shape of its supply pins. The abstract that
OpenROAD writes gives each supply net of hce_pole as 22 M6 straps across the
whole partition, so each strap's share entered at its midpoint and a
partition's whole current entered in one column at its centre. The cells
draw their current all along the straps. This script rewrites each strap
of the named supply pins as abutting segments of about SEGMENT_UM, so the
analysis draws the current at points spread over the partition as its cells
are. The union of the shapes, and so the layout, is unchanged.

Reads:  the abstract LEF (argument 1)
Writes: the same LEF with segmented supply pins (argument 2)
Usage:  lef_supply_segments.py IN.lef OUT.lef
"""

import re
import sys

# Supply pins whose shapes are split
SUPPLY_PINS = ("VDD", "VSS")
# Segment length, the partition's M6 strap pitch (flow/scripts/pole_pdn.tcl)
SEGMENT_UM = 5.4

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
PIN_START = re.compile(r"^\s*PIN\s+(\S+)\s*$")
PIN_END = re.compile(r"^\s*END\s+(\S+)\s*$")


def split_rect(indent, x0, y0, x1, y1):
    """Return the LEF lines of one strap cut into abutting segments along its length."""
    horizontal = (x1 - x0) >= (y1 - y0)
    length = (x1 - x0) if horizontal else (y1 - y0)
    count = max(1, round(length / SEGMENT_UM))
    step = length / count
    lines = []
    for i in range(count):
        low = i * step
        high = length if i == count - 1 else (i + 1) * step
        if horizontal:
            box = (x0 + low, y0, x0 + high, y1)
        else:
            box = (x0, y0 + low, x1, y0 + high)
        lines.append("%sRECT  %.4f %.4f %.4f %.4f ;" % ((indent,) + box))
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_supply_segments.py IN.lef OUT.lef")
    text = open(sys.argv[1]).read().split("\n")
    out = []
    pin = None
    split = 0
    for line in text:
        start = PIN_START.match(line)
        end = PIN_END.match(line)
        if start:
            pin = start.group(1)
        elif end and end.group(1) == pin:
            pin = None
        match = RECT.match(line)
        if pin in SUPPLY_PINS and match:
            coords = [float(v) for v in match.groups()[1:]]
            out.extend(split_rect(match.group(1), *coords))
            split += 1
        else:
            out.append(line)
    if split == 0:
        sys.exit("lef_supply_segments: no supply pin shape found in %s" % sys.argv[1])
    open(sys.argv[2], "w").write("\n".join(out))
    print("lef_supply_segments: %d supply shapes split into segments of about %.1f um" % (split, SEGMENT_UM))


if __name__ == "__main__":
    main()
