#!/usr/bin/env python3
"""Worst setup slack of each loop stage of one sign-off timing run.

Reads NAME/timing/MODE/SS/sta.tsv under a sign-off output folder (every
timed end point with its worst slack) and maps each end point to its stage
edges with the register map of scripts/retime_tables.py. Prints one line
for each edge from LOOP_FIRST_EDGE to LOOP_LAST_EDGE that holds an end
point: the edge, its end points, failing end points and worst slack (ps).
Used for the expected-against-measured table of the speed grade's trials.

Usage: retime_stages.py SIGNOFF_OUT [MODE]
Exits 1 when the file is missing or a line cannot be read.
"""
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import retime_tables  # noqa: E402


def stage_rows(path):
    """Return {edge: [slack_ps, ...]} of the setup end points in path."""
    stages = {}
    for end, _start, slack in retime_tables.read_slacks(path, 'setup'):
        for edge in retime_tables.edges_of(end):
            stages.setdefault(edge, []).append(slack)
    return stages


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        return 1
    mode = sys.argv[2] if len(sys.argv) == 3 else 'func'
    path = os.path.join(sys.argv[1], 'timing', mode, retime_tables.SETUP_CORNER, 'sta.tsv')
    try:
        stages = stage_rows(path)
    except ValueError as error:
        print(f'retime_stages: FAIL {error}')
        return 1
    print(f'retime_stages: {path}')
    for edge in range(retime_tables.LOOP_FIRST_EDGE, retime_tables.LOOP_LAST_EDGE + 1):
        if edge not in stages:
            continue
        slacks = stages[edge]
        failing = sum(1 for slack in slacks if slack < 0)
        print(f'edge {edge:2d}: {len(slacks):5d} end points, {failing:4d} failing, worst {min(slacks):7.1f} ps')
    return 0


if __name__ == '__main__':
    sys.exit(main())
