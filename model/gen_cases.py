# Bench case generator
#
# Writes the bench's stimulus and expected results from the reference
# model hce_model.py. Deterministic: fixed seeds, no input files.
# Writes <out>/<case>/cfg.hex, shots.hex, expect.hex, gaps.hex, stalls.hex,
# issue.hex, in.hex and out.hex (for the case "regs": cfg.hex, rdback.hex,
# wresp.hex, rresp.hex; for the case "bist_left": cfg.hex, shots.hex,
# expect.hex). The issue, input-handshake and
# output-handshake edges come from the model's issue timing, the expected
# outputs from the model run at the issue edges. The bench checks in.hex
# and out.hex at the ports; issue.hex serves the model's own tests.
# Usage: python3 model/gen_cases.py [--out DIR] [--quiet] [--overlap word]
# --overlap word times the cases with the scheduler's check before design
# review DR-11 (windows sharing a memory word wait), to compare the timing
# model with an RTL that still has it; the default is the specification's.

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
CYCLE_DIGITS = 8
WINDOW_DIGITS = 16

# Stream start: the cycle after this edge, counted from the first edge that
# samples rst_n high, is stream cycle 0 (the bench's STREAM_START)
STREAM_START = 16000

# Shots closer than this many slots may be in flight together
INFLIGHT_SHOTS = 6

# The bench's rate figures skip the first 8 shots of the measured run
RATE_WARMUP = 8
# Wordshare run: shots measured that share a word with a shot in flight
WORDSHARE_MIN = 1000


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
    return any(hm.shares_word(pos[0], pos[1], q[0], q[1]) for q in recent)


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


# Case: bist_left
# Word that a BIST run leaves in every word of each instance that it tests:
# the last march background 0x0000_0000_FFFF_FFFF, cells 0 and 1 at 4095,
# cell 2 at 255, cell 3 at 0, time 0 (specification, section Memory BIST)
BIST_LEFT_CELLS = [4095, 4095, 255, 0]
BIST_LEFT_TIME = 0
BIST_LEFT_SHOTS = 24
# Word of the bench's planted memory fault: bank 3 address 42 of instance 0
# is row 21, word 5 (the bench's notes, "Memory fault"); no shot reads it
FAULT_ROW = 21
FAULT_WORD = 5


def reads_fault_word(pos):
    lo, hi = hm.word_range(pos[0])
    return FAULT_ROW in hm.window_rows(pos[1]) and lo <= FAULT_WORD <= hi


def gen_bist_left(rng):
    """Shots without a subfield start, none sharing a memory word with any
    of the six before it, none reading the planted fault's word."""
    positions = []
    words = []
    t = 0
    for i in range(BIST_LEFT_SHOTS):
        recent = positions[-INFLIGHT_SHOTS:]
        pos = None
        for _ in range(100):
            cand = (rng.randrange(64), rng.randrange(64))
            if not overlaps_recent(cand, recent) and not reads_fault_word(cand):
                pos = cand
                break
        if pos is None:
            raise RuntimeError("bist_left: no free position at shot %d" % i)
        positions.append(pos)
        words.append(shot(rng, pos[0], pos[1], rng.randrange(64),
                          rng.randrange(64), rng.randrange(6000, 30000), t))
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
    """A position that overlaps (shares a cell with) the shot `back` places
    earlier and shares no word with the shots between."""
    target = positions[-back]
    between = positions[-(back - 1):]
    for _ in range(40):
        if rng.random() < 0.5:
            cand = target
        else:
            cand = (clamp_cell(target[0] + rng.randrange(-4, 5)),
                    clamp_cell(target[1] + rng.randrange(-3, 4)))
        if not hm.shares_cell(cand[0], cand[1], target[0], target[1]):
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
WORDSHARE_SHOTS = 1100


def wordshare_moves():
    """Steps (dx, dy) after which two windows can share a word but no cell."""
    moves = []
    for dx in range(-6, 7):
        for dy in range(-3, 4):
            if abs(dx) > hm.WINDOW_REACH:
                moves.append((dx, dy))
    return moves


# Margin from the grid edge inside which the wordshare walk turns inward
WALK_MARGIN = 10


def inward(cands, pos):
    """Candidates that keep the walk off the edges: near an edge, those
    that do not move further out, where there are any."""
    keep = []
    for cand in cands:
        ok = True
        for axis in (0, 1):
            if pos[axis] < WALK_MARGIN and cand[axis] < pos[axis]:
                ok = False
            far = hm.GRID - 1 - WALK_MARGIN
            if pos[axis] > far and cand[axis] > pos[axis]:
                ok = False
        if ok:
            keep.append(cand)
    return keep or cands


def free_position(rng, recent):
    """A position away from the edges sharing no cell with recent ones."""
    for _ in range(200):
        cand = (rng.randrange(WALK_MARGIN, hm.GRID - WALK_MARGIN),
                rng.randrange(WALK_MARGIN, hm.GRID - WALK_MARGIN))
        if not any(hm.shares_cell(cand[0], cand[1], q[0], q[1])
                   for q in recent):
            return cand
    raise RuntimeError("wordshare: no free position")


def gen_wordshare(rng):
    """1,100 shots in one subfield, each sharing no cell with the six
    before it, so that every shot issues on the next slot; a walk in which
    each shot shares a memory word but no cell with the shot before it,
    restarted at a free position where it meets a dead end (design review
    DR-11)."""
    words = []
    positions = []
    moves = wordshare_moves()
    pos = (30, 30)
    t = 500
    for i in range(WORDSHARE_SHOTS):
        if i > 0:
            recent = positions[-INFLIGHT_SHOTS:]
            cands = []
            for dx, dy in moves:
                cand = (pos[0] + dx, pos[1] + dy)
                if not (0 <= cand[0] < hm.GRID and 0 <= cand[1] < hm.GRID):
                    continue
                if not hm.shares_word(cand[0], cand[1], pos[0], pos[1]):
                    continue
                if any(hm.shares_cell(cand[0], cand[1], q[0], q[1])
                       for q in recent):
                    continue
                cands.append(cand)
            if cands:
                pos = rng.choice(inward(cands, pos))
            else:
                # Dead end: restart the walk where no recent window is
                pos = free_position(rng, recent)
        positions.append(pos)
        words.append(shot(rng, pos[0], pos[1], rng.randrange(64),
                          rng.randrange(64), rng.randrange(8000, 30000), t,
                          start=int(i == 0)))
        t += rng.randrange(0, 4)
    return words


# Case: merge (section "Shared words", design review DR-11)
# Shots far from every scene, pairwise sharing no word: rows 51 to 62
FILLER_CELLS = [(5, 52), (21, 52), (37, 52), (53, 52),
                (13, 60), (29, 60), (45, 60), (61, 60)]
# Scene rows stay at or below this centre row, clear of the fillers
SCENE_CY_MAX = 44
# Separator between scenes: more shots than can be in flight together
SEPARATOR = INFLIGHT_SHOTS
# Jump in t that saturates the decay index of poles 0 to 2 (shifts 0, 2,
# 4 of the workload poles: 63 << 4 = 1008 time units)
SATURATING_JUMP = 1100
# Subfield length limit (section "Shot word")
SUBFIELD_SPAN = 65535


class SceneWriter:
    """Builds a stream of scenes: shots placed by hand, filler shots
    between them, t advancing by 1 to 3 units a shot unless told."""

    def __init__(self, rng, t0):
        self.rng = rng
        self.words = []
        self.t = t0
        self.span_start = t0
        self.filler = 0

    def shot(self, cx, cy, start=0, jump=0):
        if not (0 <= cx < hm.GRID and 0 <= cy <= SCENE_CY_MAX):
            raise ValueError("scene shot at (%d, %d)" % (cx, cy))
        self.place(cx, cy, start, jump)

    def place(self, cx, cy, start=0, jump=0):
        self.t += jump
        if start or not self.words:
            self.span_start = self.t
            start = 1
        if self.t - self.span_start > SUBFIELD_SPAN:
            raise RuntimeError("merge: subfield longer than 65,535 units")
        self.words.append(shot(self.rng, cx, cy, self.rng.randrange(64),
                               self.rng.randrange(64),
                               self.rng.randrange(8000, 40000), self.t,
                               start=start))
        self.t += self.rng.randrange(1, 4)

    def fillers(self, n):
        for _ in range(n):
            cx, cy = FILLER_CELLS[self.filler % len(FILLER_CELLS)]
            self.filler += 1
            self.place(cx, cy)

    def separate(self):
        self.fillers(SEPARATOR)


def sharing_column(rng, low, high):
    """A centre column whose window spans two words (cx mod 4 in 0, 2, 3),
    so that a window 4 columns away can share a word with it."""
    while True:
        cx = rng.randrange(low, high + 1)
        if cx % 4 != 1:
            return cx


def scene_back(sw, rng, k):
    """The sharer k slots back: A, k - 1 fillers, B 4 columns beside A."""
    side = rng.choice((-1, 1))
    cx = sharing_column(rng, 6, 57)
    cy = rng.randrange(4, SCENE_CY_MAX - 3)
    dy = rng.randrange(-3, 4)
    for _ in range(2):
        sw.shot(cx, cy)
        sw.fillers(k - 1)
        sw.shot(cx + 4 * side, cy + dy)
        sw.separate()


def scene_both_sides(sw, rng):
    """Both sides of B's window shared with two different shots."""
    cx = sharing_column(rng, 6, 57)
    cy = rng.randrange(4, SCENE_CY_MAX - 3)
    left = (cx - 4, cy + rng.randrange(-3, 4))
    right = (cx + 4, cy + rng.randrange(-3, 4))
    first, second = (left, right) if rng.random() < 0.5 else (right, left)
    for _ in range(2):
        sw.shot(*first)
        sw.fillers(rng.randrange(0, 2))
        sw.shot(*second)
        sw.fillers(rng.randrange(0, 2))
        sw.shot(cx, cy)
        sw.separate()


def scene_rows_one_side(sw, rng, cx=None, cy=None, offsets=None):
    """Different rows of one side of B's window shared with different
    shots: A1 above, A2 below, both 4 columns to one side."""
    side = rng.choice((-1, 1))
    if cx is None:
        cx = sharing_column(rng, 6, 57)
        cy = rng.randrange(6, SCENE_CY_MAX - 3)
        offsets = rng.choice(((2, 2), (2, 3), (3, 2), (3, 3)))
        side = rng.choice((-1, 1))
    else:
        side = -1
    up, down = offsets
    a1 = (cx + 4 * side, cy - up)
    a2 = (cx + 4 * side, cy + down)
    for _ in range(2):
        sw.shot(*a1)
        sw.shot(*a2)
        sw.shot(cx, cy)
        sw.separate()


def scene_chain(sw, rng):
    """A1 and A2 fill a word; B overlaps A1 by cell, waits for it, and
    shares the word with A2, still in flight."""
    m = rng.randrange(2, 14)
    cy = rng.randrange(4, SCENE_CY_MAX - 3)
    if rng.random() < 0.5:
        # A1 covers cells 0, 1 of word m; A2 cells 2, 3
        a1 = (4 * m - 1, cy)
        a2 = (4 * m + 3, cy + rng.randrange(-2, 3))
        b = (4 * m - rng.randrange(1, 3), cy + rng.randrange(-2, 3))
    else:
        # A1 covers cells 2, 3 of word m; A2 cells 0, 1
        a1 = (4 * m + 3, cy)
        a2 = (4 * m - 1, cy + rng.randrange(-2, 3))
        b = (4 * m + rng.randrange(3, 5), cy + rng.randrange(-2, 3))
    for _ in range(2):
        sw.shot(*a1)
        sw.shot(*a2)
        sw.shot(*b)
        sw.separate()


def scene_edge(sw, rng, first, second, k):
    """Grid edge: cx first, then cx second k slots later, in one word."""
    cy = rng.randrange(4, SCENE_CY_MAX - 3)
    dy = rng.randrange(-3, 4)
    for _ in range(2):
        sw.shot(first, cy)
        sw.fillers(k - 1)
        sw.shot(second, cy + dy)
        sw.separate()


def scene_start(sw, rng):
    """A subfield start that shares a word with the shot before it (it
    waits for the clear), and a shot that shares a word with the start
    while it is in flight (its read returns the cleared word)."""
    cx = sharing_column(rng, 6, 53)
    cy = rng.randrange(4, SCENE_CY_MAX - 3)
    sw.shot(cx - 4, cy + rng.randrange(-3, 4))
    sw.shot(cx, cy, start=1)
    sw.shot(cx + 4, cy + rng.randrange(-3, 4))
    sw.separate()


def scene_saturated(sw, rng, earlier, later):
    """A pair sharing a word, the earlier sharer one slot back, with a jump
    in t before A (its decay index saturates) or before B (B's index for
    the latest content saturates), or both."""
    cx = sharing_column(rng, 6, 57)
    cy = rng.randrange(4, SCENE_CY_MAX - 3)
    side = rng.choice((-1, 1))
    dy = rng.randrange(-3, 4)
    for _ in range(3):
        sw.shot(cx, cy, jump=SATURATING_JUMP if earlier else 0)
        sw.shot(cx + 4 * side, cy + dy, jump=SATURATING_JUMP if later else 0)
        sw.separate()


def gen_merge(rng):
    """Scenes of windows that share a word but no cell with a shot in
    flight, separated by filler shots."""
    sw = SceneWriter(rng, 100)
    sw.fillers(1)
    for rep in range(2):
        for k in range(1, INFLIGHT_SHOTS + 1):
            scene_back(sw, rng, k)
    scene_start(sw, rng)
    for rep in range(3):
        scene_both_sides(sw, rng)
        scene_rows_one_side(sw, rng)
    # Design review SW-4: B at (6, 10), A2 at (2, 13) one slot earlier
    scene_rows_one_side(sw, rng, cx=6, cy=10, offsets=(3, 3))
    for rep in range(4):
        scene_chain(sw, rng)
    scene_start(sw, rng)
    for k in (1, 2, 5):
        scene_edge(sw, rng, 59, 63, k)
        scene_edge(sw, rng, 63, 59, k)
        scene_edge(sw, rng, 0, 4, k)
        scene_edge(sw, rng, 4, 0, k)
    scene_start(sw, rng)
    for rep in range(2):
        scene_saturated(sw, rng, True, False)
        scene_saturated(sw, rng, False, True)
        scene_saturated(sw, rng, True, True)
    return sw.words


# Input gaps and output stalls of the merge_gaps case
def merge_gaps(rng, n):
    """Idle cycles before each shot: mostly none, some within a slot, a
    few of several slots."""
    gaps = []
    for _ in range(n):
        r = rng.random()
        if r < 0.70:
            gaps.append(0)
        elif r < 0.88:
            gaps.append(rng.randrange(1, 4))
        elif r < 0.97:
            gaps.append(rng.randrange(4, 24))
        else:
            gaps.append(rng.randrange(24, 120))
    return gaps


def merge_stalls(rng, cycles):
    """shot_out_ready low windows (first, length) over the stream: short
    ones, and long ones that use up the 16 output credits."""
    windows = []
    c = rng.randrange(20, 200)
    while c < cycles:
        length = rng.choice((1, 2, 3, rng.randrange(4, 40),
                             rng.randrange(80, 260)))
        windows.append((c, length))
        c += length + rng.randrange(20, 400)
    return windows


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
def decay_coverage(writes, words, issues=None):
    """Per pole: bits of n << k (n < 63) that a later touch of the word
    reads back with cells not all 0, and the (word parity, lane) slots
    whose decay saturates in a cell that the heat reads. The shots issue
    at issues (sequential reading without them)."""
    engine = hm.Engine()
    for addr, data in writes:
        engine.write(addr, data)
    if issues is None:
        issues = [None] * len(words)
    advance = [0] * hm.POLES
    saturated = [set() for _ in range(hm.POLES)]
    pending = {}
    for word, issue in zip(words, issues):
        s = hm.Shot(word)
        read_at = engine.next_issue(issue, s.start)
        if s.start:
            pending = {}
        else:
            for p in range(hm.POLES):
                decay, _, _, k = engine.regs.pole_tables(p)
                pole = engine.poles[p]
                lo, hi = hm.word_range(s.cx)
                for r in hm.window_rows(s.cy):
                    for w in range(lo, hi + 1):
                        cells, time = pole.read(r, w, read_at)
                        e = (s.t - time) % hm.TIME_MOD
                        n = e >> k
                        index = min(n, hm.DECAY_LAST)
                        if any(cells):
                            advance[p] |= pending.get((p, r, w), 0)
                        pending[(p, r, w)] = 0
                        if n < hm.DECAY_LAST:
                            pending[(p, r, w)] = n << k
                        for lane, c in enumerate(cells):
                            # Heat inputs: rows cy, cy+1, columns cx, cx+1
                            central = (r - s.cy in (0, 1)
                                       and 4 * w + lane - s.cx in (0, 1))
                            if (central and hm.rnd(c * decay[index], 12)
                                    > hm.CELL_MAX):
                                saturated[p].add((w % 2, lane))
        engine.process(word, issue)
    return advance, saturated


def shift_bits(k):
    """Bits of n << k that some n < 63 can set."""
    return sum(1 << b for b in range(k, min(k + 6, 16)))


def check_subfield(writes, words, issues):
    advance, _ = decay_coverage(writes, words, issues)
    for p, k in enumerate(SUBFIELD_SHIFTS):
        if advance[p] != shift_bits(k):
            raise RuntimeError("subfield: pole %d shift %d advance bits "
                               "0x%04x, want 0x%04x"
                               % (p, k, advance[p], shift_bits(k)))
    return advance


def check_saturate(writes, words, issues):
    _, saturated = decay_coverage(writes, words, issues)
    if len(saturated[0]) != 2 * hm.CELLS_PER_WORD:
        raise RuntimeError("saturate: pole 0 decay saturates in slots "
                           "%s only" % sorted(saturated[0]))
    if not saturated[5]:
        raise RuntimeError("saturate: pole 5 decay never saturates")
    return [len(v) for v in saturated]


# Sharing checks (section "Shared words")
def window_cells(pos):
    cx, cy = pos
    return {(r, c) for r in hm.window_rows(cy) for c in hm.window_columns(cx)}


def fill_a_word(a, b):
    """Windows a and b together cover all four cells of a word in a row
    that both cover."""
    cells = window_cells(a) | window_cells(b)
    rows = set(hm.window_rows(a[1])) & set(hm.window_rows(b[1]))
    for r in rows:
        for w in range(hm.WORDS_PER_ROW):
            if all((r, 4 * w + lane) in cells
                   for lane in range(hm.CELLS_PER_WORD)):
                return True
    return False


def sharing_report(words, issues, engine, sequential):
    """Counts of the sharing situations of a timed case, from its issue
    cycles and the engine's merge records; sequential holds the outputs of
    the sequential reading."""
    pos = [(hm.Shot(w).cx, hm.Shot(w).cy) for w in words]
    starts = [hm.Shot(w).start for w in words]
    n = len(words)
    rep = {"back%d" % k: 0 for k in range(1, INFLIGHT_SHOTS + 1)}
    for j in range(n):
        for i in range(max(0, j - 2 * INFLIGHT_SHOTS), j):
            if not hm.shares_word_only(*pos[i], *pos[j]):
                continue
            k, rest = divmod(issues[j] - issues[i], hm.SLOT)
            if rest == 0 and 1 <= k <= INFLIGHT_SHOTS:
                rep["back%d" % k] += 1
    writers = {}
    for m in engine.merges:
        writers.setdefault(m["shot"], set()).add(m["writer"])
    keys = ("both_sides", "rows_one_side", "chain", "right_edge",
            "left_edge", "start_writer", "start_after_sharer", "sw4",
            "sat_earlier", "sat_later", "sat_both")
    for key in keys:
        rep[key] = 0
    for j, ws in writers.items():
        left = [i for i in ws if pos[i][0] < pos[j][0]]
        right = [i for i in ws if pos[i][0] > pos[j][0]]
        if left and right:
            rep["both_sides"] += 1
        for side in (left, right):
            if len({pos[i][1] for i in side}) >= 2:
                rep["rows_one_side"] += 1
        for i in ws:
            if {pos[i][0], pos[j][0]} == {59, 63}:
                rep["right_edge"] += 1
            if {pos[i][0], pos[j][0]} == {0, 4}:
                rep["left_edge"] += 1
            if starts[i]:
                rep["start_writer"] += 1
            if is_chain(pos, issues, i, j):
                rep["chain"] += 1
    for m in engine.merges:
        j = m["shot"]
        # Design review SW-4: window row 3 merged from one slot earlier
        if (m["row"] == pos[j][1] + 2
                and issues[j] - issues[m["writer"]] == hm.SLOT):
            rep["sw4"] += 1
        early = m["writer_index"] == hm.DECAY_LAST
        late = m["merge_index"] == hm.DECAY_LAST
        if early and not late:
            rep["sat_earlier"] += 1
        if late and not early:
            rep["sat_later"] += 1
        if early and late:
            rep["sat_both"] += 1
    for j in range(n):
        if starts[j] and any(hm.shares_word_only(*pos[i], *pos[j])
                             for i in range(max(0, j - INFLIGHT_SHOTS), j)):
            rep["start_after_sharer"] += 1
    rep["merged_shots"] = len(writers)
    rep["differs"] = sum(1 for a, b in zip(engine.outputs, sequential)
                         if a != b)
    return rep


def is_chain(pos, issues, a2, b):
    """B merges A2's write, waited for A1 (shares a cell, issued 24 cycles
    before B), and A1 and A2 share a word but no cell and fill a word."""
    for a1 in range(max(0, b - INFLIGHT_SHOTS), b):
        if (issues[b] - issues[a1] == hm.READ_AGE
                and hm.shares_cell(*pos[a1], *pos[b])
                and hm.shares_word_only(*pos[a1], *pos[a2])
                and fill_a_word(pos[a1], pos[a2])):
            return True
    return False


# Situations that each merge case must hold at least once
MERGE_NEEDS = ["back1", "back2", "back3", "back4", "back5", "back6",
               "both_sides", "rows_one_side", "chain", "right_edge",
               "left_edge", "start_writer", "start_after_sharer", "sw4",
               "sat_earlier", "sat_later", "sat_both", "differs"]


def check_merge(name, report):
    missing = [k for k in MERGE_NEEDS if report.get(k, 0) < 1]
    if missing:
        raise RuntimeError("%s: no %s" % (name, ", ".join(missing)))


def wordshare_measured(words, issues):
    """Shots of the measured range (the longest run without a subfield
    start, after its first RATE_WARMUP) that share a word but no cell with
    a shot in flight at their issue."""
    pos = [(hm.Shot(w).cx, hm.Shot(w).cy) for w in words]
    first = RATE_WARMUP
    count = 0
    for j in range(first, len(words)):
        for i in range(max(0, j - INFLIGHT_SHOTS), j):
            if (issues[j] - issues[i] < hm.READ_AGE
                    and hm.shares_word_only(*pos[i], *pos[j])):
                count += 1
                break
    return count


def check_wordshare(words, issues):
    count = wordshare_measured(words, issues)
    if count < WORDSHARE_MIN:
        raise RuntimeError("wordshare: %d measured shots share a word with "
                           "a shot in flight, %d needed"
                           % (count, WORDSHARE_MIN))
    return count


def check_timing_independent(name, words):
    """No shot shares a word but no cell with any of the six before it:
    the result does not depend on the issue cycles (rule 5)."""
    pos = [(hm.Shot(w).cx, hm.Shot(w).cy) for w in words]
    for j in range(len(pos)):
        for i in range(max(0, j - INFLIGHT_SHOTS), j):
            if hm.shares_word_only(*pos[i], *pos[j]):
                raise RuntimeError("%s: shot %d shares a word but no cell "
                                   "with shot %d" % (name, j, i))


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


def write_cycles(path, values):
    lines = ["%0*x" % (CYCLE_DIGITS, v) for v in values]
    write_lines(path, CYCLE_DIGITS, lines)


def write_windows(path, windows):
    lines = ["%0*x%0*x" % (CYCLE_DIGITS, first, CYCLE_DIGITS, length)
             for first, length in windows]
    write_lines(path, WINDOW_DIGITS, lines)


# Case assembly
class ShotCase:
    """One shot case: its name, writes, shots and timing (input gaps,
    output stalls), and the stated properties that the generator checks."""

    def __init__(self, name, writes, words, gaps=None, stalls=(),
                 check=None):
        self.name = name
        self.writes = writes
        self.words = words
        self.gaps = gaps if gaps is not None else [0] * len(words)
        self.stalls = list(stalls)
        self.check = check


def case_timing(words, gaps, stalls, overlap):
    """Issue timing of a case's stream, from the bench's stream start."""
    timing = hm.IssueTiming(overlap)
    return timing.run(words, STREAM_START, gaps, stalls)


def shot_case(out, case, log, overlap=hm.OVERLAP_FINAL):
    """Time a case, run the model at its issue cycles, check its stated
    properties and write its files; return the engine."""
    timing = case_timing(case.words, case.gaps, case.stalls, overlap)
    outputs, engine = hm.run_case(case.writes, case.words, timing.issue)
    engine.outputs = outputs
    sequential, _ = hm.run_case(case.writes, case.words)
    if case.check is not None:
        if overlap == hm.OVERLAP_FINAL:
            found = case.check(case, timing.issue, engine, sequential)
            log("%-11s checked: %s" % (case.name, found))
        else:
            log("%-11s properties not checked (overlap %s)"
                % (case.name, overlap))
    folder = os.path.join(out, case.name)
    os.makedirs(folder, exist_ok=True)
    write_cfg(os.path.join(folder, "cfg.hex"), case.writes)
    write_shots(os.path.join(folder, "shots.hex"), case.words)
    write_shots(os.path.join(folder, "expect.hex"), outputs)
    write_cycles(os.path.join(folder, "gaps.hex"), case.gaps)
    write_windows(os.path.join(folder, "stalls.hex"), case.stalls)
    write_cycles(os.path.join(folder, "issue.hex"), timing.issue)
    write_cycles(os.path.join(folder, "in.hex"), timing.accept)
    write_cycles(os.path.join(folder, "out.hex"), timing.out)
    differs = sum(1 for a, b in zip(outputs, sequential) if a != b)
    log("%-11s %4d writes %5d shots, last issue %d, %d outputs differ "
        "from the sequential reading  %s"
        % (case.name, len(case.writes), len(case.words), timing.issue[-1],
           differs, format_stats(engine.stats)))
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


def bist_left_writes():
    """The workload's corrector and pole tables, which the bench's bist run
    loads before its BIST runs."""
    return cfg_writes(smooth_corrector(6000.0, 0.45),
                      pole_tables(WORKLOAD_POLES))


def bist_left_engine(writes, cells, time):
    """Engine with the tables loaded and every word of every pole set."""
    engine = hm.Engine()
    for addr, data in writes:
        if engine.write(addr, data) != hm.RESP_OKAY:
            raise ValueError("write to 0x%04x refused" % addr)
    for pole in engine.poles:
        for r in range(hm.GRID):
            for w in range(hm.WORDS_PER_ROW):
                pole.cells[r][w] = list(cells)
                pole.time[r][w] = time
    return engine


def bist_left_case(out, log):
    """Shots after a BIST run on all six instances (select 7), without a
    subfield start: every word starts as the run left it. The bench runs
    them with timing it does not model, so the result must not depend on
    timing. At least one output must differ from the same shots on words
    cleared to state 0 and time 0, or the case shows nothing."""
    writes = bist_left_writes()
    words = gen_bist_left(random.Random(SEEDS["bist_left"]))
    check_timing_independent("bist_left", words)
    engine = bist_left_engine(writes, BIST_LEFT_CELLS, BIST_LEFT_TIME)
    outputs = [engine.process(word) for word in words]
    cleared = bist_left_engine(writes, [0] * hm.CELLS_PER_WORD, 0)
    differs = sum(1 for word, o in zip(words, outputs)
                  if cleared.process(word) != o)
    if differs == 0:
        raise RuntimeError("bist_left: no output differs from cleared words")
    folder = os.path.join(out, "bist_left")
    os.makedirs(folder, exist_ok=True)
    write_cfg(os.path.join(folder, "cfg.hex"), writes)
    write_shots(os.path.join(folder, "shots.hex"), words)
    write_shots(os.path.join(folder, "expect.hex"), outputs)
    log("%-11s %4d writes %5d shots, %d outputs differ from cleared words"
        % ("bist_left", len(writes), len(words), differs))


# Stated properties, checked before the files are written
def subfield_props(case, issues, engine, sequential):
    found = check_subfield(case.writes, case.words, issues)
    return " ".join("%04x" % v for v in found)


def saturate_props(case, issues, engine, sequential):
    found = check_saturate(case.writes, case.words, issues)
    return " ".join("%d" % v for v in found)


def workload_props(case, issues, engine, sequential):
    check_timing_independent(case.name, case.words)
    return "timing-independent"


def wordshare_props(case, issues, engine, sequential):
    count = check_wordshare(case.words, issues)
    return "%d measured shots share a word with a shot in flight" % count


def merge_props(case, issues, engine, sequential):
    report = sharing_report(case.words, issues, engine, sequential)
    check_merge(case.name, report)
    return " ".join("%s=%d" % (k, report[k]) for k in sorted(report))


# Seeds of the cases
SEEDS = {"workload": 11, "dense": 12, "wordgap": 13, "edges": 14,
         "saturate": 15, "subfield": 16, "wordshare": 17, "merge": 18,
         "merge_gaps": 19, "bist_left": 20}
# Cycles of output stalls generated for merge_gaps, from the stream start
MERGE_STALL_CYCLES = 12000

# Cases that the bench runs only with timing it does not model (halt,
# resets, TAP traffic, BIST): their result must not depend on timing
TIMING_INDEPENDENT = ["workload"]


def shot_cases():
    """Every shot case, in generation order."""
    workload_writes = cfg_writes(smooth_corrector(6000.0, 0.45),
                                 pole_tables(WORKLOAD_POLES))
    saturate_writes = cfg_writes(SATURATE_SEGMENTS, saturate_poles())
    subfield_writes = cfg_writes(smooth_corrector(6000.0, 0.45),
                                 pole_tables(SUBFIELD_POLES))

    def words(name, gen):
        return gen(random.Random(SEEDS[name]))

    merge_words = words("merge", gen_merge)
    rng = random.Random(SEEDS["merge_gaps"])
    gaps = merge_gaps(rng, len(merge_words))
    stalls = merge_stalls(rng, MERGE_STALL_CYCLES)
    return [
        ShotCase("workload", workload_writes, words("workload", gen_workload),
                 check=workload_props),
        ShotCase("dense", workload_writes, words("dense", gen_dense)),
        ShotCase("wordgap", workload_writes, words("wordgap", gen_wordgap)),
        ShotCase("edges", workload_writes, words("edges", gen_edges)),
        ShotCase("saturate", saturate_writes, words("saturate", gen_saturate),
                 check=saturate_props),
        ShotCase("subfield", subfield_writes, words("subfield", gen_subfield),
                 check=subfield_props),
        ShotCase("wordshare", workload_writes,
                 words("wordshare", gen_wordshare), check=wordshare_props),
        ShotCase("merge", workload_writes, merge_words, check=merge_props),
        ShotCase("merge_gaps", workload_writes, merge_words, gaps, stalls,
                 check=merge_props),
    ]


# Folders that the generator writes
CASE_NAMES = list(SEEDS) + ["regs"]


def generate(out, log, overlap=hm.OVERLAP_FINAL):
    """Write every case under out; return {name: engine}."""
    engines = {}
    for case in shot_cases():
        engines[case.name] = shot_case(out, case, log, overlap)
    bist_left_case(out, log)
    regs_case(out, log)
    return engines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=DEFAULT_OUT)
    parser.add_argument("--quiet", action="store_true")
    parser.add_argument("--overlap", default=hm.OVERLAP_FINAL,
                        choices=sorted(hm.OVERLAP_PREDICATES))
    args = parser.parse_args()

    def log(msg):
        if not args.quiet:
            print(msg, flush=True)

    log("generating cases in %s" % args.out)
    generate(args.out, log, args.overlap)
    log("done")


if __name__ == "__main__":
    main()
