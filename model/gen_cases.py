# Bench case generator
#
# Writes the bench's stimulus and expected results from the reference
# model hce_model.py. Deterministic: fixed seeds, no input files.
# Writes <out>/<case>/cfg.hex, shots.hex, expect.hex (and for the case
# "regs": cfg.hex, rdback.hex, wresp.hex, rresp.hex).
# Usage: python3 model/gen_cases.py [--out DIR] [--quiet]

import argparse
import math
import os
import random
import sys

sys.path.insert(1, os.path.dirname(os.path.abspath(__file__)))
import hce_model as hm  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUT = os.path.join(REPO, "tests", "cases")

# Hex line widths
CFG_DIGITS = 12
SHOT_DIGITS = 24

# Shots closer than this many slots may be in flight together
INFLIGHT_SHOTS = 6


# Table construction
class PoleParams:
    """Physical parameters of one pole."""

    def __init__(self, tau, shift, sigma, amp):
        self.tau = tau
        self.shift = shift
        self.sigma = sigma
        self.amp = amp


def decay_table(tau, shift):
    """E[i] = 4096 * exp(-(i << shift) / tau); entry 0 is fixed."""
    table = [hm.DECAY_ONE]
    for i in range(1, hm.DECAY_ENTRIES):
        value = round(hm.DECAY_ONE * math.exp(-(i << shift) / tau))
        table.append(min(value, hm.DECAY_MASK))
    return table


def gauss_table(sigma):
    """16 phases x 4 taps of a sampled Gaussian, each phase summing to 1.0."""
    table = []
    for p in range(hm.GAUSS_PHASES):
        # Phase p stands for fx = 4p .. 4p+3; its centre offset
        f = (4 * p + 1.5) / 64.0
        raw = []
        for j in range(hm.GAUSS_TAPS):
            d = (j - 1) - f
            raw.append(math.exp(-d * d / (2.0 * sigma * sigma)))
        total = sum(raw)
        taps = [min(round(4096.0 * v / total), hm.GAUSS_MASK) for v in raw]
        table.append(taps)
    return table


def amp_code(amp):
    return min(round(amp * 65536.0), hm.AMP_MASK)


def corrector_curve(points):
    """Segments (bp, sl, of) interpolating factor(s) through (s, factor)."""
    segs = []
    for m in range(hm.SEGMENTS):
        s0, f0 = points[min(m, len(points) - 1)]
        if m + 1 < len(points):
            s1, f1 = points[m + 1]
            slope = round((f1 - f0) * 4096.0 / (s1 - s0))
        else:
            slope = 0
        slope = max(min(slope, 32767), -32768)
        segs.append((s0, slope & hm.U16_MASK, round(f0)))
    return segs


def smooth_corrector(s_scale, floor):
    """Decreasing factor: 1.0 at s = 0 falling towards floor."""
    bps = [0, 250, 500, 1000, 1500, 2000, 3000, 4000,
           5000, 6500, 8000, 10000, 12500, 15000, 19000, 24000]
    points = []
    for s in bps:
        factor = 32768.0 * (floor + (1.0 - floor) * math.exp(-s / s_scale))
        points.append((s, factor))
    return corrector_curve(points)


# Configuration writes
def cfg_writes(segs, poles):
    """AXI writes loading the corrector and all pole tables, in order."""
    writes = []
    for m, (bp, sl, of) in enumerate(segs):
        base = hm.CORR_BASE + hm.CORR_STRIDE * m
        writes.append((base + hm.CORR_BP, bp))
        writes.append((base + hm.CORR_SL, sl))
        writes.append((base + hm.CORR_OF, of))
    for p, pole in enumerate(poles):
        base = hm.POLE_BASE + hm.POLE_STRIDE * p
        decay = pole["decay"]
        for i in range(1, hm.DECAY_ENTRIES):
            writes.append((base + 4 * i, decay[i]))
        gauss = pole["gauss"]
        for ph in range(hm.GAUSS_PHASES):
            for j in range(hm.GAUSS_TAPS):
                a = hm.CFG_GAUSS_FIRST + hm.GAUSS_TAPS * ph + j
                writes.append((base + 4 * a, gauss[ph][j]))
        writes.append((base + 4 * hm.CFG_AMP, pole["amp"]))
        writes.append((base + 4 * hm.CFG_SHIFT, pole["shift"]))
    return writes


def pole_tables(params):
    poles = []
    for pp in params:
        poles.append({"decay": decay_table(pp.tau, pp.shift),
                      "gauss": gauss_table(pp.sigma),
                      "amp": amp_code(pp.amp),
                      "shift": pp.shift})
    return poles


# Workload poles: 63 bins cover about four time constants
WORKLOAD_POLES = [
    PoleParams(tau=16.0, shift=0, sigma=0.45, amp=0.40),
    PoleParams(tau=63.0, shift=2, sigma=0.60, amp=0.30),
    PoleParams(tau=250.0, shift=4, sigma=0.80, amp=0.22),
    PoleParams(tau=1000.0, shift=6, sigma=1.00, amp=0.15),
    PoleParams(tau=4000.0, shift=8, sigma=1.30, amp=0.10),
    PoleParams(tau=16000.0, shift=10, sigma=1.70, amp=0.06),
]


# Shot construction
def shot(rng, cx, cy, fx, fy, dose, t, start=0):
    """Shot word with random pass-through fields."""
    return hm.make_shot(cx, cy, fx, fy, dose, t, start,
                        w=rng.randrange(256), h=rng.randrange(256),
                        tag=rng.randrange(1 << 23))


def overlaps_recent(pos, recent):
    return any(hm.overlaps(pos[0], pos[1], q[0], q[1]) for q in recent)


def clamp_cell(v):
    return max(0, min(hm.GRID - 1, v))


# Case: workload
def gen_workload(rng):
    """1,200 sparse-rate shots over moving hot spots, one subfield."""
    n_shots = 1200
    n_spots = 10
    spots = []
    positions = []
    words = []
    t = 50
    for i in range(n_shots):
        if i % 150 == 0:
            spots = [(rng.randrange(2, 62), rng.randrange(2, 62))
                     for _ in range(n_spots)]
        recent = positions[-INFLIGHT_SHOTS:]
        pos = None
        for _ in range(40):
            if rng.random() < 0.15:
                cand = (rng.randrange(64), rng.randrange(64))
            else:
                sx, sy = spots[rng.randrange(n_spots)]
                cand = (clamp_cell(sx + rng.randrange(-2, 3)),
                        clamp_cell(sy + rng.randrange(-2, 3)))
            if not overlaps_recent(cand, recent):
                pos = cand
                break
        if pos is None:
            raise RuntimeError("workload: no free position at shot %d" % i)
        positions.append(pos)
        dose = rng.randrange(6000, 30000)
        words.append(shot(rng, pos[0], pos[1], rng.randrange(64),
                          rng.randrange(64), dose, t, start=int(i == 0)))
        t += rng.randrange(0, 4)
    return words


# Case: dense
def gen_dense(rng):
    """300 shots, each sharing words with the one before: a slow raster."""
    words = []
    x = 20 * 64
    y = 30 * 64
    step = 16
    direction = 1
    t = 1000
    for i in range(300):
        cx = x >> 6
        cy = y >> 6
        dose = rng.randrange(30000, 50000)
        words.append(shot(rng, cx, cy, x & 63, y & 63, dose, t,
                          start=int(i == 0)))
        t += 1
        nx = x + direction * step
        if nx < 20 * 64 or nx >= 36 * 64:
            direction = -direction
            y += 24
        else:
            x = nx
    return words


# Case: wordgap
def gen_wordgap(rng):
    """Windows one word apart in common banks, plus overlaps 5 and 6 back."""
    positions = []
    words = []
    t = 200
    row_base = 8
    col = 2
    i = 0
    while len(positions) < 240:
        recent = positions[-INFLIGHT_SHOTS:]
        kind = i % 8
        pos = None
        if kind == 5 and len(positions) >= 6:
            pos = boundary_position(rng, positions, 5)
        elif kind == 7 and len(positions) >= 6:
            pos = boundary_position(rng, positions, 6)
        if pos is None:
            pos = (col, row_base)
            col += 8
            if col > 62:
                col = 2 + 4 * rng.randrange(2)
                row_base = 4 + (row_base + 4 * rng.randrange(1, 4)) % 56
            if overlaps_recent(pos, recent):
                i += 1
                continue
        positions.append(pos)
        dose = rng.randrange(8000, 24000)
        words.append(shot(rng, pos[0], pos[1], rng.randrange(64),
                          rng.randrange(64), dose, t,
                          start=int(len(words) == 0)))
        t += rng.randrange(0, 3)
        i += 1
    return words


def boundary_position(rng, positions, back):
    """A position that overlaps only the shot `back` places earlier."""
    target = positions[-back]
    between = positions[-(back - 1):]
    for _ in range(40):
        if rng.random() < 0.5:
            cand = target
        else:
            cand = (clamp_cell(target[0] + rng.randrange(-4, 5)),
                    clamp_cell(target[1] + rng.randrange(-3, 4)))
        if not hm.overlaps(cand[0], cand[1], target[0], target[1]):
            continue
        if overlaps_recent(cand, between):
            continue
        return cand
    return None


# Case: edges
def gen_edges(rng):
    """Shots at every edge and corner, fx and fy at 0 and 63, two passes."""
    words = []
    t = 300
    for _ in range(2):
        for cy in (0, 1, 62, 63):
            for cx in (0, 1, 62, 63):
                for fy in (0, 63):
                    for fx in (0, 63):
                        words.append(shot(rng, cx, cy, fx, fy, 40000, t,
                                          start=int(len(words) == 0)))
                        t += 2
    return words


# Case: saturate
SATURATE_POLES = [
    PoleParams(tau=40.0, shift=0, sigma=0.40, amp=0.99),
    PoleParams(tau=200.0, shift=2, sigma=0.50, amp=0.80),
    PoleParams(tau=800.0, shift=4, sigma=0.60, amp=0.90),
    PoleParams(tau=3000.0, shift=6, sigma=0.70, amp=0.70),
    PoleParams(tau=12000.0, shift=8, sigma=0.90, amp=0.60),
    PoleParams(tau=50000.0, shift=10, sigma=1.00, amp=0.99),
]

# Corrector with clamps: (bp, slope, offset); segments 6 to 15 never hit
SATURATE_SEGMENTS = [
    (3000, (-32768) & 0xFFFF, 60000),
    (5000, 20000, 30000),
    (7000, (-32768) & 0xFFFF, 2000),
    (12000, 32767, 65535),
    (16000, (-32768) & 0xFFFF, 20000),
    (20000, (-8000) & 0xFFFF, 50000),
] + [(32767, 0, 32768)] * 10


def saturate_poles():
    poles = pole_tables(SATURATE_POLES)
    # Pole 5 decay grows above 1.0 in bins 1 to 3, to saturate a decay
    poles[5]["decay"][1] = 8191
    poles[5]["decay"][2] = 6000
    poles[5]["decay"][3] = 4500
    # Pole 0 decay entry 2 above 1.0, met by cells near 4095
    poles[0]["decay"][2] = 4600
    return poles


def gen_saturate(rng):
    """High doses over a small area; clamps, saturated doses and cells."""
    words = []
    t = 0
    for i in range(160):
        cx = rng.randrange(28, 36)
        cy = rng.randrange(28, 36)
        if i % 40 < 8:
            # Cold area: low heat, factor above 1.0, dose saturates
            cx = rng.randrange(2, 60)
            cy = 2 + (i % 8) * 7
            dose = 65535
        else:
            dose = rng.choice([0, 65535, rng.randrange(65536)])
        words.append(shot(rng, cx, cy, rng.randrange(64), rng.randrange(64),
                          dose, t, start=int(i == 0)))
        t += rng.randrange(0, 3)
        if i % 40 == 39:
            t += 300
    # Sweep of the hot area, 2 apart in time: pole 0's entry 2 above 1.0
    # meets hot central cells in every column slot
    for j in range(36):
        t += 2
        words.append(shot(rng, 26 + j % 12, 31, rng.randrange(64),
                          rng.randrange(64), rng.randrange(20000, 65536), t))
    return words


# Case: subfield
# Own poles: shifts up to 15, tau = 16 << shift
SUBFIELD_SHIFTS = [10, 15, 6, 13, 0, 8]
SUBFIELD_POLES = [
    PoleParams(tau=16.0 * (1 << k), shift=k, sigma=0.45 + 0.2 * p,
               amp=0.40 - 0.05 * p)
    for p, k in enumerate(SUBFIELD_SHIFTS)
]

# Long-gap subfield: start time
GAP_SHOTS_T0 = 1000


def long_gaps():
    """Elapsed times that set every bit of n << k for every k, n < 63."""
    gaps = set()
    for k in range(hm.SHIFT_MASK + 1):
        gaps.add(1 << k)
        gaps.add(min(62 << k, (0xFFFF >> k) << k))
    return sorted(gaps)


def gen_long_gaps(rng, words, t0):
    """A start at t0; per gap, the first touch of untouched words and a
    second touch one time unit later, which reads the advanced time."""
    gaps = [0] + long_gaps()
    for j, gap in enumerate(gaps):
        # Window words apart: 8 columns and 6 rows between positions
        cx = 2 + 8 * (j % 8)
        cy = 2 + 6 * (j // 8)
        touches = [gap] if j == 0 else [gap, min(gap + 1, 0xFFFF)]
        for n, elapsed in enumerate(touches):
            words.append(shot(rng, cx, cy, rng.randrange(64),
                              rng.randrange(64), rng.randrange(8000, 40000),
                              t0 + elapsed, start=int(j == 0 and n == 0)))


def gen_subfield(rng):
    """Sparse stream with subfield starts in mid-stream, t jumps and a wrap;
    then a subfield of long gaps between touches."""
    starts = {0: 100, 40: 90, 80: 30000, 120: 65470, 170: 5}
    words = []
    positions = []
    t = 0
    for i in range(220):
        if i in starts:
            t = starts[i]
        recent = positions[-INFLIGHT_SHOTS:]
        for _ in range(200):
            if i % 4 == 0:
                cand = (rng.randrange(24, 40), rng.randrange(24, 40))
            else:
                cand = (rng.randrange(64), rng.randrange(64))
            if not overlaps_recent(cand, recent):
                break
        else:
            raise RuntimeError("subfield: no free position at shot %d" % i)
        positions.append(cand)
        dose = rng.randrange(8000, 40000)
        words.append(shot(rng, cand[0], cand[1], rng.randrange(64),
                          rng.randrange(64), dose, t, start=int(i in starts)))
        t += rng.randrange(1, 4)
    gen_long_gaps(rng, words, GAP_SHOTS_T0)
    return words


# Case: wordshare
def gen_wordshare(rng):
    """A row of shots 4 cells apart: common words, no common cells."""
    words = []
    t = 500
    for i in range(80):
        cx = 2 + 4 * (i % 16)
        words.append(shot(rng, cx, 20, 32, 32, 20000, t, start=int(i == 0)))
        t += 1
    return words


# Case: regs
def regs_writes():
    """Register test writes: (addr, data); some are refused by the slave."""
    writes = [
        (hm.REG_ID, 0xFFFFFFFF),
        (hm.REG_CONTROL, 0xFFFFFFFF),
        (hm.REG_STATUS, 0x12345678),
        (0x000C, 0xFFFFFFFF),
        (0x010C, 0xFFFFFFFF),
        (0x0200, 0xFFFFFFFF),
        (0x0FFC, 0xFFFFFFFF),
        (0x2800, 0xFFFFFFFF),
    ]
    for m in (0, 7, 15):
        base = hm.CORR_BASE + hm.CORR_STRIDE * m
        writes.append((base + hm.CORR_BP, 0xFFFF0000 | (0x5A5A + m)))
        writes.append((base + hm.CORR_SL, 0xABCD0000 | (0x8001 + m)))
        writes.append((base + hm.CORR_OF, 0x00010000 | (0x7FFE - m)))
    for p in range(hm.POLES):
        base = hm.POLE_BASE + hm.POLE_STRIDE * p
        writes.append((base + 4 * 0, 0x00000123))
        writes.append((base + 4 * 1, 0xFFFF0000 | (0x1F00 + p)))
        writes.append((base + 4 * 0x3F, 0x00002000 | (0x0100 + p)))
        writes.append((base + 4 * 0x40, 0x0000F000 | (0x0ABC + p)))
        writes.append((base + 4 * 0x7F, 0x00000FFF - p))
        writes.append((base + 4 * hm.CFG_AMP, 0xDEAD0000 | (0x1000 * p + 0x234)))
        writes.append((base + 4 * hm.CFG_SHIFT, 0x000000F0 | (p + 3)))
        writes.append((base + 4 * 0x82, 0xFFFFFFFF))
        writes.append((base + 4 * 0xFF, 0xFFFFFFFF))
    return writes


def regs_reads():
    """Addresses read back after the writes."""
    reads = [hm.REG_ID, hm.REG_CONTROL, hm.REG_STATUS,
             0x000C, 0x010C, 0x0200, 0x0FFC, 0x2800]
    for m in (0, 7, 15):
        base = hm.CORR_BASE + hm.CORR_STRIDE * m
        reads += [base + hm.CORR_BP, base + hm.CORR_SL, base + hm.CORR_OF]
    for p in range(hm.POLES):
        base = hm.POLE_BASE + hm.POLE_STRIDE * p
        for a in (0, 1, 0x3F, 0x40, 0x7F, hm.CFG_AMP, hm.CFG_SHIFT,
                  0x82, 0xFF):
            reads.append(base + 4 * a)
    return reads


# Decay coverage
def decay_coverage(writes, words):
    """Per pole: bits of n << k (n < 63) that a later touch of the word
    reads back with cells not all 0, and the (word parity, lane) slots
    whose decay saturates in a cell that the heat reads."""
    engine = hm.Engine()
    for addr, data in writes:
        engine.write(addr, data)
    advance = [0] * hm.POLES
    saturated = [set() for _ in range(hm.POLES)]
    pending = {}
    for word in words:
        s = hm.Shot(word)
        if s.start:
            pending = {}
        else:
            for p in range(hm.POLES):
                decay, _, _, k = engine.regs.pole_tables(p)
                pole = engine.poles[p]
                lo, hi = hm.word_range(s.cx)
                for r in hm.window_rows(s.cy):
                    for w in range(lo, hi + 1):
                        e = (s.t - pole.time[r][w]) % hm.TIME_MOD
                        n = e >> k
                        index = min(n, hm.DECAY_LAST)
                        if any(pole.cells[r][w]):
                            advance[p] |= pending.get((p, r, w), 0)
                        pending[(p, r, w)] = 0
                        if n < hm.DECAY_LAST:
                            pending[(p, r, w)] = n << k
                        for lane, c in enumerate(pole.cells[r][w]):
                            # Heat inputs: rows cy, cy+1, columns cx, cx+1
                            central = (r - s.cy in (0, 1)
                                       and 4 * w + lane - s.cx in (0, 1))
                            if (central and hm.rnd(c * decay[index], 12)
                                    > hm.CELL_MAX):
                                saturated[p].add((w % 2, lane))
        engine.process(word)
    return advance, saturated


def shift_bits(k):
    """Bits of n << k that some n < 63 can set."""
    return sum(1 << b for b in range(k, min(k + 6, 16)))


def check_subfield(writes, words):
    advance, _ = decay_coverage(writes, words)
    for p, k in enumerate(SUBFIELD_SHIFTS):
        if advance[p] != shift_bits(k):
            raise RuntimeError("subfield: pole %d shift %d advance bits "
                               "0x%04x, want 0x%04x"
                               % (p, k, advance[p], shift_bits(k)))
    return advance


def check_saturate(writes, words):
    _, saturated = decay_coverage(writes, words)
    if len(saturated[0]) != 2 * hm.CELLS_PER_WORD:
        raise RuntimeError("saturate: pole 0 decay saturates in slots "
                           "%s only" % sorted(saturated[0]))
    if not saturated[5]:
        raise RuntimeError("saturate: pole 5 decay never saturates")
    return [len(v) for v in saturated]


# File writers
def write_lines(path, count_digits, lines):
    with open(path, "w") as f:
        f.write("%0*x\n" % (count_digits, len(lines)))
        for line in lines:
            f.write(line + "\n")


def write_cfg(path, writes):
    lines = ["%04x%08x" % (a, d) for a, d in writes]
    write_lines(path, CFG_DIGITS, lines)


def write_shots(path, words):
    lines = ["%0*x" % (SHOT_DIGITS, w) for w in words]
    write_lines(path, SHOT_DIGITS, lines)


# Case assembly
def shot_case(out, name, writes, words, log):
    outputs, engine = hm.run_case(writes, words)
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    write_cfg(os.path.join(folder, "cfg.hex"), writes)
    write_shots(os.path.join(folder, "shots.hex"), words)
    write_shots(os.path.join(folder, "expect.hex"), outputs)
    log("%-9s %5d writes %5d shots  %s" % (name, len(writes), len(words),
                                             format_stats(engine.stats)))
    return engine


def format_stats(stats):
    keys = sorted(k for k in stats if k != "shots")
    return " ".join("%s=%d" % (k, stats[k]) for k in keys)


def regs_case(out, log):
    engine = hm.Engine()
    writes = regs_writes()
    wresp = [engine.write(a, d) for a, d in writes]
    reads = regs_reads()
    results = [engine.read(a) for a in reads]
    folder = os.path.join(out, "regs")
    os.makedirs(folder, exist_ok=True)
    write_cfg(os.path.join(folder, "cfg.hex"), writes)
    rd_lines = ["%04x%08x" % (a, r[0]) for a, r in zip(reads, results)]
    write_lines(os.path.join(folder, "rdback.hex"), CFG_DIGITS, rd_lines)
    wr_lines = ["%04x%08x" % (a, r) for (a, _), r in zip(writes, wresp)]
    write_lines(os.path.join(folder, "wresp.hex"), CFG_DIGITS, wr_lines)
    rr_lines = ["%04x%08x" % (a, r[1]) for a, r in zip(reads, results)]
    write_lines(os.path.join(folder, "rresp.hex"), CFG_DIGITS, rr_lines)
    log("%-9s %5d writes %5d reads" % ("regs", len(writes), len(reads)))


# Stated properties checked before writing
CASE_CHECKS = {"subfield": check_subfield, "saturate": check_saturate}


def generate(out, log):
    """Write every case under out; return {name: engine}."""
    workload_writes = cfg_writes(smooth_corrector(6000.0, 0.45),
                                 pole_tables(WORKLOAD_POLES))
    saturate_writes = cfg_writes(SATURATE_SEGMENTS, saturate_poles())
    subfield_writes = cfg_writes(smooth_corrector(6000.0, 0.45),
                                 pole_tables(SUBFIELD_POLES))
    cases = [
        ("workload", workload_writes, gen_workload, 11),
        ("dense", workload_writes, gen_dense, 12),
        ("wordgap", workload_writes, gen_wordgap, 13),
        ("edges", workload_writes, gen_edges, 14),
        ("saturate", saturate_writes, gen_saturate, 15),
        ("subfield", subfield_writes, gen_subfield, 16),
        ("wordshare", workload_writes, gen_wordshare, 17),
    ]
    engines = {}
    for name, writes, gen, seed in cases:
        words = gen(random.Random(seed))
        if name in CASE_CHECKS:
            found = CASE_CHECKS[name](writes, words)
            log("%-9s checked: %s" % (name, " ".join("%04x" % v
                                                      for v in found)))
        engines[name] = shot_case(out, name, writes, words, log)
    regs_case(out, log)
    return engines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--quiet", action="store_true")
    args = parser.parse_args()

    def log(msg):
        if not args.quiet:
            print(msg, flush=True)

    log("generating cases in %s" % args.out)
    generate(args.out, log)
    log("done")


if __name__ == "__main__":
    main()
