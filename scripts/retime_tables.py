"""Re-timing tables of the run record (runs/grade_1.rst).

Reads the end point slacks of sign-off timing sessions (the 'slack' lines of
timing/MODE/CORNER/sta.tsv in a sign-off run folder: check, slack in ns, end
point, start point, one line per timed end point) and the path tables that
scripts/retime_paths.tcl wrote (paths.tsv). Writes reST tables to standard
output:
  1. each layout and mode: failing end points, worst slack, TNS;
  2. failing end points by unit, each mode, each layout;
  3. failing end points by stage (edge of the stage tables), each mode;
  4. the loop's stages, edges 4 to 26, with their worst slack and the
     registers counted at each;
  5. the three worst paths of each group, from paths.tsv;
  6. flat timing, func at the slow corner: failing end points by unit and
  7. by stage, from the endpoints.tsv of scripts/retime_flat.tcl
     (RETIME_FOLDER/flat_top, flat_eco).
Exits 1 when an input is missing or holds an unparsed slack line.

Usage: retime_tables.py RUNS_FOLDER RETIME_FOLDER
RUNS_FOLDER holds hce_pole, hce_top, hce_top_eco1 (sign-off --out folders);
RETIME_FOLDER holds NAME_func_SS/paths.tsv of each layout, and
flat_top/endpoints.tsv and flat_eco/endpoints.tsv.
"""
import os
import re
import sys

# Layouts: sign-off run folder name and the record's name for it
LAYOUTS = [
    ('hce_pole', 'partition'),
    ('hce_top', 'top'),
    ('hce_top_eco1', 'ECO top'),
]
# Specification, section Clocks and modes: the modes timed at 1.1 GHz.
# Setup at the slow corner, hold at the fast corner.
MODES = ['func', 'capture', 'bist']
SETUP_CORNER = 'SS'
HOLD_CORNER = 'FF'
PS_PER_NS = 1000.0

# Stage edges of each end point, from the specification's stage tables
# (sections "Stage table" and "Write-back merge in the partition") and the
# RTL. Keys are regular expressions on the end point's group and pin
# ("GROUP/PIN", bit indices and synthesis suffixes removed). A stream
# register that takes the four window rows on four edges is counted at the
# edge of row 1, as the stage table lists it; the write-back words and the
# merge registers are counted at each edge that the stage tables give them.
EDGE_MAP = [
    # Partition (rtl/hce_pole.sv, rtl/pole_*.sv)
    (r'^u_mem\.gen_bank\.u_collar\.u_ram/(addr_in|ce_in)$', [3, 26], 'macro address and enable (read, write)'),
    (r'^u_mem\.gen_bank\.u_collar\.u_ram/(wd_in|we_in)$', [26], 'macro write data and write enable'),
    (r'^u_mem\.read_data/D$', [4], 'read data register (capture = mark[3])'),
    (r'^u_decay\.index_(factor|cells|time|pos|valid)_q/D$', [5], 'decay index stage'),
    (r'^u_decay\.(gen_mult\.u_mult\.part_q|mult_(time|pos|valid)_q)/D$', [6], 'decay multiply, first stage'),
    (r'^u_decay\.out_(cells|time|pos|valid)/D$', [7], 'row decayed'),
    (r'^u_interp\.h0_q/D$', [8], 'h0'),
    (r'^u_interp\.(h1_q|p0_q|h1_done_q)/D$', [9], 'h1 and weighted h0'),
    (r'^u_interp\.heat/D$', [10], 'heat'),
    (r'^u_wrap\.heat_(value|valid)/D$', [11], 'heat output wrapper'),
    (r'^u_weights\.(u_row_mult\.part_q|row_mult_(pos|valid)_q)/D$', [16], 'weights: row multiply, first stage'),
    (r'^u_weights\.row_weight(_q|_pos_q|_valid_q)/D$', [17], 'weights: row weight'),
    (r'^u_weights\.(gen_col\.u_col_mult\.part_q|col_mult_(pos|valid)_q)/D$', [18], 'weights: column multiply, first stage'),
    (r'^u_weights\.(weight|out_pos|out_valid)/D$', [19], 'weights: cell weights'),
    (r'^u_wrap\.core_dose_(value|valid)/D$', [19], 'dose input wrapper'),
    (r'^u_deposit\.(gen_mult\.u_mult\.part_q|mult_(pos|valid)_q|dose_hold_q)/D$', [20], 'deposit multiply, first stage'),
    (r'^u_deposit\.inc(_q|_pos_q|_valid_q)/D$', [21], 'increment'),
    (r'^u_reread\.(reread_q|hit_q|late_q)/D$', [21, 22], 'reread data'),
    (r'^u_deposit\.write_data/D$', [22, 23, 24, 25], 'write-back words'),
    (r'^u_merge\.(factor_q|cell_q|index_q)/D$', [22, 23], 'merge index stage'),
    (r'^u_merge\.gen_unit\.gen_lane\.u_mult\.part_q/D$', [23, 24], 'merge multiply, first stage'),
    (r'^u_mem\.(addr_q|write_req_q)/D$', [25], 'macro address and write request'),
    # Top (rtl/hce_top.sv, rtl/hce_sum.sv, rtl/hce_pwl.sv)
    (r'^u_sum\.(heat_q|heat_valid_q)/D$', [12], 'six heats at the spine centre'),
    (r'^u_sum\.(sum_value|sum_valid)/D$', [13], 'six-input sum'),
    (r'^u_pwl\.(d14|sl14|of14|v14)/D$', [14], 'segment compare and select, d'),
    (r'^u_pwl\.(slope_lo15|slope_hi15|of15|v15)/D$', [15], 'slope multiply, first stage'),
    (r'^u_pwl\.(factor16|v16)/D$', [16], 'factor'),
    (r'^u_pwl\.(dose_lo17|dose_hi17|v17|limit_low|limit_high)/D$', [17], 'dose multiply, first stage; limit events'),
    (r'^u_pwl\.(dose_value|dose_valid)/D$', [18], 'corrected dose'),
    (r'^u_pole[0-5]/(dose_value|dose_valid)$', [19], 'partition dose input pins'),
]
EDGE_PATTERNS = [(re.compile(pattern), edges, note) for pattern, edges, note in EDGE_MAP]
# The loop: from the read edge to the write-back edge
LOOP_FIRST_EDGE = 4
LOOP_LAST_EDGE = 26
# Edges timed in the top rather than the partition
TOP_EDGES = range(12, 19)


def group_pin(endpoint):
    """Return 'GROUP/PIN' of an end point, without bits and suffixes."""
    if '/' in endpoint:
        cell, pin = endpoint.rsplit('/', 1)
    else:
        cell, pin = endpoint, ''
    cell = re.sub(r'\$_.*$', '', cell)
    cell = re.sub(r'\[[0-9]+\]', '', cell)
    pin = re.sub(r'\[[0-9]+\]', '', pin)
    return f'{cell}/{pin}' if pin else cell


def unit_of(endpoint):
    """Return the unit of an end point: the first name of its hierarchy."""
    name = re.sub(r'\$_.*$', '', endpoint)
    return re.split(r'[./\[]', name, maxsplit=1)[0]


def edges_of(endpoint):
    """Return the stage edges of an end point, or [] when it has none."""
    key = group_pin(endpoint)
    for pattern, edges, _note in EDGE_PATTERNS:
        if pattern.match(key):
            return edges
    return []


def read_slacks(path, check):
    """Return [(endpoint, startpoint, slack_ps)] of one session's check."""
    if not os.path.isfile(path):
        raise ValueError(f'missing {path}')
    side = 'max' if check == 'setup' else 'min'
    rows = []
    with open(path, encoding='utf-8') as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[1] != side:
                continue
            if len(fields) != 7:
                raise ValueError(f'{path}:{number}: unparsed slack line')
            try:
                slack = float(fields[4]) * PS_PER_NS
            except ValueError as error:
                raise ValueError(f'{path}:{number}: unparsed slack {fields[4]}') from error
            rows.append((fields[5], fields[6], slack))
    if not rows:
        raise ValueError(f'{path}: no {side} slack lines')
    return rows


def summarise(rows):
    """Return (failing count, worst ps, TNS ps) of rows."""
    failing = [slack for _end, _start, slack in rows if slack < 0]
    worst = min(slack for _end, _start, slack in rows)
    return len(failing), worst, sum(failing)


def table(header, body):
    """Return a reST simple table of header and body rows, as lines."""
    widths = [len(cell) for cell in header]
    for row in body:
        widths = [max(width, len(cell)) for width, cell in zip(widths, row)]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def figure(value):
    """Return a ps figure with one decimal."""
    return f'{value:.1f}'


def session_path(runs, name, mode, corner):
    """Return the sta.tsv of one sign-off session."""
    return os.path.join(runs, name, 'timing', mode, corner, 'sta.tsv')


def summary_table(runs):
    """Table 1: each layout and mode, setup at SS and hold at FF."""
    body = []
    for name, label in LAYOUTS:
        for mode in MODES:
            setup = read_slacks(session_path(runs, name, mode, SETUP_CORNER), 'setup')
            hold = read_slacks(session_path(runs, name, mode, HOLD_CORNER), 'hold')
            s_fail, s_worst, s_tns = summarise(setup)
            h_fail, h_worst, h_tns = summarise(hold)
            body.append([label, mode, f'{s_fail} of {len(setup)}', figure(s_worst), figure(s_tns),
                         str(h_fail), figure(h_worst), figure(h_tns)])
    header = ['Layout', 'Mode', 'Setup fails', 'WNS (ps)', 'TNS (ps)', 'Hold fails', 'Hold WNS (ps)',
              'Hold TNS (ps)']
    return table(header, body)


def grouped_table(runs, name, key_of, key_header):
    """Failing setup end points of one layout by a key, each mode."""
    figures = {}
    for mode in MODES:
        rows = read_slacks(session_path(runs, name, mode, SETUP_CORNER), 'setup')
        for end, _start, slack in rows:
            if slack >= 0:
                continue
            for key in key_of(end):
                count, worst, tns = figures.get((key, mode), (0, 0.0, 0.0))
                figures[(key, mode)] = (count + 1, min(worst, slack), tns + slack)
    keys = sorted({key for key, _mode in figures},
                  key=lambda key: min(figures[(key, mode)][1] for mode in MODES if (key, mode) in figures))
    body = []
    for key in keys:
        row = [str(key)]
        for mode in MODES:
            count, worst, tns = figures.get((key, mode), (0, 0.0, 0.0))
            row += [str(count), figure(worst) if count else '-', figure(tns) if count else '-']
        body.append(row)
    header = [key_header]
    for mode in MODES:
        header += [f'{mode} n', f'{mode} WNS', f'{mode} TNS']
    return table(header, body)


def stage_keys(end):
    """Stage key of an end point: its first edge, or 'none' off the tables.
    Each end point counts once, so that the counts and TNS add up."""
    edges = edges_of(end)
    return [f'{edges[0]}'] if edges else ['none']


def loop_table(runs):
    """Table 4: edges 4 to 26, worst func setup slack and the groups counted."""
    pole = read_slacks(session_path(runs, 'hce_pole', 'func', SETUP_CORNER), 'setup')
    top = read_slacks(session_path(runs, 'hce_top', 'func', SETUP_CORNER), 'setup')
    eco = read_slacks(session_path(runs, 'hce_top_eco1', 'func', SETUP_CORNER), 'setup')
    body = []
    for edge in range(LOOP_FIRST_EDGE, LOOP_LAST_EDGE + 1):
        # The top's edges are timed in both tops; the partition's weights
        # also load at edges 16 to 18, beside the loop
        sources = [('partition', pole)]
        if edge in TOP_EDGES:
            sources = [('top', top), ('ECO top', eco), ('partition', pole)]
        for label, rows in sources:
            groups = {}
            for end, start, slack in rows:
                if edge not in edges_of(end):
                    continue
                key = group_pin(end)
                if key not in groups or slack < groups[key][0]:
                    groups[key] = (slack, start)
            if not groups:
                if edge not in TOP_EDGES or label != 'partition':
                    body.append([str(edge), label, '-', 'no end point mapped'])
                continue
            worst_key = min(groups, key=lambda key: groups[key][0])
            counted = ', '.join(sorted(groups))
            body.append([str(edge), label, figure(groups[worst_key][0]), counted])
    header = ['Edge', 'Level', 'WNS (ps)', 'End points counted']
    return table(header, body)


def read_flat(retime, name):
    """Return [(endpoint, startpoint, slack_ps)] of a flat endpoints.tsv."""
    path = os.path.join(retime, f'flat_{name}', 'endpoints.tsv')
    if not os.path.isfile(path):
        raise ValueError(f'missing {path}')
    rows = []
    with open(path, encoding='utf-8') as handle:
        if handle.readline().rstrip('\n') != 'endpoint\tstartpoint\tslack_ns':
            raise ValueError(f'{path}: unexpected header')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 3:
                raise ValueError(f'{path}:{number}: unparsed line')
            try:
                rows.append((fields[0], fields[1], float(fields[2]) * PS_PER_NS))
            except ValueError as error:
                raise ValueError(f'{path}:{number}: unparsed slack') from error
    return rows


def flat_key(end, by_stage):
    """Flat key of an end point: unit or first edge; partition end points
    drop their instance name (u_pole0/ to u_pole5/) and count together."""
    inside = re.match(r'^u_pole[0-5]/(.*)$', end)
    name = inside.group(1) if inside else end
    level = 'partitions' if inside else 'top'
    if by_stage:
        edges = edges_of(name)
        return f'{level} {edges[0]}' if edges else f'{level} none'
    return f'{level} {unit_of(name)}'


def flat_table(retime, by_stage):
    """Tables 6 and 7: flat failing end points by unit or stage, func slow."""
    names = [('top', 'top'), ('eco', 'ECO top')]
    figures = {}
    totals = {}
    for name, _label in names:
        rows = read_flat(retime, name)
        totals[name] = summarise(rows) if rows else (0, 0.0, 0.0)
        for end, _start, slack in rows:
            key = flat_key(end, by_stage)
            count, worst, tns = figures.get((key, name), (0, 0.0, 0.0))
            figures[(key, name)] = (count + 1, min(worst, slack), tns + slack)
    keys = sorted({key for key, _name in figures},
                  key=lambda key: min(figures[(key, name)][1] for name, _l in names if (key, name) in figures))
    body = []
    for key in keys:
        row = [key]
        for name, _label in names:
            count, worst, tns = figures.get((key, name), (0, 0.0, 0.0))
            row += [str(count), figure(worst) if count else '-', figure(tns) if count else '-']
        body.append(row)
    total_row = ['all']
    for name, _label in names:
        count, worst, tns = totals[name]
        total_row += [str(count), figure(worst), figure(tns)]
    body.append(total_row)
    header = ['Edge' if by_stage else 'Unit']
    for _name, label in names:
        header += [f'{label} n', f'{label} WNS', f'{label} TNS']
    return table(header, body)


def paths_table(retime, name):
    """Table 5: the three worst paths of each group of one layout."""
    path = os.path.join(retime, f'{name}_func_SS', 'paths.tsv')
    if not os.path.isfile(path):
        raise ValueError(f'missing {path}')
    body = []
    with open(path, encoding='utf-8') as handle:
        header_line = handle.readline().rstrip('\n').split('\t')
        if header_line[0] != 'group' or len(header_line) != 10:
            raise ValueError(f'{path}: unexpected header')
        for number, line in enumerate(handle, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != 10:
                raise ValueError(f'{path}:{number}: unparsed line')
            _group, end, start, slack, depth, cell, wire, _launch, _capture, skew = fields
            body.append([re.sub(r'\$_[A-Z0-9_]*', '', start), re.sub(r'\$_[A-Z0-9_]*', '', end),
                         slack, depth, cell, wire, skew])
    header = ['Start', 'End', 'Slack (ps)', 'Cells', 'Cell (ps)', 'Wire (ps)', 'Skew (ps)']
    return table(header, body)


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 1
    runs, retime = sys.argv[1], sys.argv[2]
    out = []
    try:
        out += ['Table 1: setup at SS and hold at FF, each layout and mode', ''] + summary_table(runs) + ['']
        for name, label in LAYOUTS:
            out += [f'Table 2 ({label}): failing setup end points by unit, SS', '']
            out += grouped_table(runs, name, lambda end: [unit_of(end)], 'Unit') + ['']
            out += [f'Table 3 ({label}): failing setup end points by stage edge, SS', '']
            out += grouped_table(runs, name, stage_keys, 'Edge') + ['']
        out += ['Table 4: the loop, edges 4 to 26, func at SS', ''] + loop_table(runs) + ['']
        for name, label in LAYOUTS:
            out += [f'Table 5 ({label}): three worst paths of each group, func at SS', '']
            out += paths_table(retime, name) + ['']
        out += ['Table 6: flat, failing setup end points by unit, func at slow', '']
        out += flat_table(retime, False) + ['']
        out += ['Table 7: flat, failing setup end points by stage edge, func at slow', '']
        out += flat_table(retime, True) + ['']
    except ValueError as error:
        print(f'retime_tables: FAIL {error}', file=sys.stderr)
        return 1
    print('\n'.join(out))
    return 0


if __name__ == '__main__':
    sys.exit(main())
