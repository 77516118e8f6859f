#!/usr/bin/env python3
"""Three worst setup and hold paths of each mode of a sign-off run.

Reads OUT/timing/MODE/SS/sta.tsv (slow corner, setup) and OUT/timing/MODE/
FF/sta.tsv (fast corner, hold) of a sign-off output folder, which hold every
timed end point with the start point and slack of its worst path (read by
scripts/retime_tables.py), and prints a reStructuredText table of the three
worst end points of each mode and check: mode, check, start point, end
point and slack in ps. The release records list these (release 1.5
onwards).

Usage: worst_paths.py OUT [MODE ...]   (default modes: func shift capture bist)
Exits 1 on a missing file, a file without slack lines, or an unread line.
"""
import os
import sys

PATHS_PER_CHECK = 3
DEFAULT_MODES = ['func', 'shift', 'capture', 'bist']
CHECKS = [('setup', 'SS'), ('hold', 'FF')]

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import retime_tables  # noqa: E402


def rows(out, modes):
    """Return the table's rows: mode, check, start, end, slack."""
    body = []
    for mode in modes:
        for check, corner in CHECKS:
            facts = os.path.join(out, 'timing', mode, corner, 'sta.tsv')
            ends = sorted(retime_tables.read_slacks(facts, check), key=lambda row: row[2])
            for end, start, slack in ends[:PATHS_PER_CHECK]:
                body.append([mode, f'{check} ({corner})', start, end, f'{slack:+.1f}'])
    return body


def table(header, body):
    """Return a reST simple table as lines."""
    widths = [max(len(row[i]) for row in [header] + body) for i in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        return 1
    modes = sys.argv[2:] or DEFAULT_MODES
    try:
        body = rows(sys.argv[1], modes)
    except ValueError as error:
        print(f'worst_paths: FAIL {error}', file=sys.stderr)
        return 1
    header = ['Mode', 'Check', 'Start point', 'End point', 'Slack ps']
    print('\n'.join(table(header, body)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
