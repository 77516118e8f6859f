# Reference model tests
#
# Tests the model hce_model.py against floating-point references and the
# specification's arithmetic corners, checks the generated cases' stated
# properties, and checks that tests/cases equals a fresh generation.
# Reads model/*.py and tests/cases/; writes only a temporary folder.
# Usage: python3 model/test_model.py
# HCE_MODEL_DIR=<dir> runs the tests on the hce_model.py and gen_cases.py
# found in <dir> first (used to see the tests fail on a wrong model).

import filecmp
import math
import os
import random
import sys
import tempfile
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.dirname(HERE)
CASES = os.path.join(REPO, "tests", "cases")
sys.path.insert(0, HERE)
if os.environ.get("HCE_MODEL_DIR"):
    sys.path.insert(0, os.path.abspath(os.environ["HCE_MODEL_DIR"]))
import hce_model as hm  # noqa: E402
import gen_cases as gc  # noqa: E402

TESTS = []


# Test runner
class CheckFailed(Exception):
    pass


def check(cond, msg):
    if not cond:
        raise CheckFailed(msg)


def test(fn):
    TESTS.append(fn)
    return fn


# Engine set-up
UNIT_GAUSS = [[0, 4095, 0, 0] for _ in range(hm.GAUSS_PHASES)]
UNIT_FACTOR = 32768


def flat_corrector(offset=UNIT_FACTOR):
    """All breakpoints 0, slope 0: factor = offset for every sum."""
    return [(0, 0, offset)] * hm.SEGMENTS


def pole_entry(decay, gauss, amp, shift):
    return {"decay": decay, "gauss": gauss, "amp": amp, "shift": shift}


def make_engine(poles, segs):
    engine = hm.Engine()
    for addr, data in gc.cfg_writes(segs, poles):
        check(engine.write(addr, data) == hm.RESP_OKAY,
              "set-up write 0x%04x refused" % addr)
    return engine


def single_pole_engine(decay, shift, gauss=UNIT_GAUSS, amp=32768):
    """Pole 0 under test; poles 1 to 5 deposit nothing."""
    poles = [pole_entry(decay, gauss, amp, shift)]
    for _ in range(hm.POLES - 1):
        poles.append(pole_entry(decay, gauss, 0, shift))
    return make_engine(poles, flat_corrector())


def exp_table(tau, shift):
    return gc.decay_table(tau, shift)


# Test 1: decay against floating point (design review DR-4)
UNIT_WT = 32752  # rnd(rnd(32768 * 4095, 12) * 4095, 12), by hand


def unit_inc(dose):
    return (dose * UNIT_WT + 32768) >> 16


def run_decay_pattern(name, tau, shift, gaps, doses, start_state):
    """Touch one cell at the given gaps; return the list of (err, bound)."""
    table = exp_table(tau, shift)
    engine = single_pole_engine(table, shift)
    pole = engine.poles[0]
    cx, cy = 10, 10
    pole.cells[cy][cx >> 2][cx & 3] = start_state
    exact = float(start_state)
    bin_units = 1 << shift
    e1 = table[1] / 4096.0
    t = 0
    results = []
    for gap, dose in zip(gaps, doses):
        t += gap
        check(t < hm.TIME_MOD, "%s: pattern longer than a subfield" % name)
        engine.process(hm.make_shot(cx, cy, 0, 0, dose, t))
        exact = exact * math.exp(-gap / tau) + unit_inc(dose)
        model = pole.cell(cy, cx)
        check(model < hm.CELL_MAX, "%s: state saturated, test invalid" % name)
        # One bin of decay, plus rounding summed over geometric decay
        lag = exact * (math.exp(bin_units / tau) - 1.0)
        rounding = (0.5 + exact * 0.5 / 4096.0) / (1.0 - e1)
        results.append((model - exact, lag + rounding, exact))
    return results


def mean_relative_error(results):
    return sum(abs(e) / max(x, 1.0) for e, _, x in results) / len(results)


def check_decay_results(name, results):
    worst = max(abs(e) / b for e, b, _ in results)
    n = len(results)
    quarter = n // 4
    first = mean_relative_error(results[:quarter])
    last = mean_relative_error(results[-quarter:])
    print("    %-14s %4d touches, worst error/bound %.3f, "
          "mean relative error first quarter %.4f, last quarter %.4f"
          % (name, n, worst, first, last))
    for k, (e, b, x) in enumerate(results):
        check(abs(e) <= b, "%s: touch %d error %.2f above bound %.2f "
              "(exact %.1f)" % (name, k + 1, e, b, x))
    # Error must not grow with the touch count
    check(last <= 1.25 * first + 0.002,
          "%s: relative error grows from %.4f to %.4f" % (name, first, last))


@test
def test_decay_dense_no_deposit():
    """Touches every 10 units, shift 10, tau 10,000: pure decay."""
    n = 1000
    results = run_decay_pattern("dense-decay", 10000.0, 10, [10] * n,
                                [0] * n, 4000)
    check_decay_results("dense-decay", results)


@test
def test_decay_dense_deposit():
    """Touches every 10 units, shift 10, with a small deposit each."""
    rng = random.Random(1)
    n = 1000
    doses = [rng.randrange(0, 9) for _ in range(n)]
    results = run_decay_pattern("dense-deposit", 10000.0, 10, [10] * n,
                                doses, 3000)
    check_decay_results("dense-deposit", results)


@test
def test_decay_sparse():
    """Gaps of 0.5 to 2.3 bins, and every 100th gap past the last bin."""
    rng = random.Random(2)
    n = 1000
    gaps = []
    for k in range(n):
        if k % 100 == 99:
            gaps.append(2100)
        else:
            gaps.append(rng.randrange(16, 73))
    doses = [rng.randrange(0, 400) for _ in range(n)]
    results = run_decay_pattern("sparse", 500.0, 5, gaps, doses, 3000)
    check_decay_results("sparse", results)


@test
def test_decay_mixed():
    """Gaps of 0 to 2 bins, shift 6, tau 1,000."""
    rng = random.Random(3)
    n = 1000
    gaps = [rng.randrange(0, 121) for _ in range(n)]
    doses = [rng.randrange(0, 200) for _ in range(n)]
    results = run_decay_pattern("mixed", 1000.0, 6, gaps, doses, 3500)
    check_decay_results("mixed", results)


# Test 2: unequal amplitudes (design review DR-5)
DR5_AMPS = [65535, 32768, 16384, 8192, 19661, 3277]
DR5_SIGMAS = [0.45, 0.6, 0.8, 1.0, 1.3, 1.7]


def amp_engine(sigmas):
    poles = []
    for p in range(hm.POLES):
        table = exp_table(1000.0, 6)
        poles.append(pole_entry(table, gc.gauss_table(sigmas[p]),
                                DR5_AMPS[p], 6))
    return make_engine(poles, flat_corrector())


def float_gauss(sigma, f):
    raw = [math.exp(-((j - 1) - f) ** 2 / (2 * sigma * sigma))
           for j in range(hm.GAUSS_TAPS)]
    total = sum(raw)
    return [v / total for v in raw]


@test
def test_amplitude_once_against_float():
    """Each pole's deposit equals dose * a * gy * gx within rounding."""
    rng = random.Random(4)
    worst_table = 0.0
    worst_exact = 0.0
    for trial in range(40):
        engine = amp_engine(DR5_SIGMAS)
        cx, cy = rng.randrange(1, 62), rng.randrange(1, 62)
        fx, fy = rng.randrange(64), rng.randrange(64)
        # Doses low enough that no cell saturates
        dose = rng.randrange(1000, 4500)
        engine.process(hm.make_shot(cx, cy, fx, fy, dose, 7, start=1))
        check(engine.last["dose_c"] == dose, "unit corrector changed dose")
        for p in range(hm.POLES):
            gauss = gc.gauss_table(DR5_SIGMAS[p])
            gy = gauss[fy >> 2]
            gx = gauss[fx >> 2]
            ey = float_gauss(DR5_SIGMAS[p], (4 * (fy >> 2) + 1.5) / 64.0)
            ex = float_gauss(DR5_SIGMAS[p], (4 * (fx >> 2) + 1.5) / 64.0)
            a = DR5_AMPS[p] / 65536.0
            for i in range(4):
                for j in range(4):
                    got = engine.poles[p].cell(cy - 1 + i, cx - 1 + j)
                    check(got < hm.CELL_MAX, "cell saturated, test invalid")
                    want = dose * a * (gy[i] / 4096.0) * (gx[j] / 4096.0)
                    err = abs(got - want)
                    worst_table = max(worst_table, err)
                    check(err <= 1.5, "pole %d cell (%d,%d): %d against "
                          "%.2f" % (p, i, j, got, want))
                    # Exact Gaussian: add the taps' quantisation
                    exact = dose * a * ey[i] * ex[j]
                    quant = dose * a * (ey[i] + ex[j]) * 0.5 / 4096.0
                    err_exact = abs(got - exact)
                    worst_exact = max(worst_exact, err_exact / (1.5 + quant))
                    check(err_exact <= 1.5 + quant,
                          "pole %d cell (%d,%d): %d against exact %.2f"
                          % (p, i, j, got, exact))
    print("    40 shots x 6 poles x 16 cells: worst error %.3f LSB against "
          "the tables, %.3f of the bound against exact Gaussians"
          % (worst_table, worst_exact))


@test
def test_amplitude_ratio():
    """Same Gaussian on all poles: deposit and heat scale with a, not a^2."""
    engine = amp_engine([0.8] * hm.POLES)
    cx, cy = 30, 30
    dose = 8000
    engine.process(hm.make_shot(cx, cy, 20, 40, dose, 5, start=1))
    totals = []
    for p in range(hm.POLES):
        total = sum(engine.poles[p].cell(cy - 1 + i, cx - 1 + j)
                    for i in range(4) for j in range(4))
        totals.append(total)
    engine.process(hm.make_shot(cx, cy, 20, 40, 0, 5))
    heats = engine.last["heats"]
    for p in range(1, hm.POLES):
        want = DR5_AMPS[p] / DR5_AMPS[0]
        got = totals[p] / totals[0]
        check(abs(got - want) <= 0.002 + 8.0 / totals[0],
              "pole %d deposit ratio %.4f, amplitude ratio %.4f"
              % (p, got, want))
        got_heat = heats[p] / heats[0]
        check(abs(got_heat - want) <= 0.01 + 2.0 / heats[0],
              "pole %d heat ratio %.4f, amplitude ratio %.4f"
              % (p, got_heat, want))
    print("    deposit totals %s, heats %s" % (totals, heats))


# Test 3: arithmetic corners
def corner_engine(decay=None, shift=4, gauss=UNIT_GAUSS, amp=32768,
                  segs=None):
    if decay is None:
        decay = exp_table(250.0, shift)
    poles = [pole_entry(decay, gauss, amp, shift) for _ in range(hm.POLES)]
    return make_engine(poles, segs or flat_corrector())


@test
def test_rounding_functions():
    """rnd rounds half up; sat is min."""
    check(hm.rnd(2047, 12) == 0, "rnd(2047, 12)")
    check(hm.rnd(2048, 12) == 1, "rnd(2048, 12)")
    check(hm.rnd(6143, 12) == 1, "rnd(6143, 12)")
    check(hm.rnd(6144, 12) == 2, "rnd(6144, 12)")
    check(hm.sat(5000, 4095) == 4095, "sat above")
    check(hm.sat(17, 4095) == 17, "sat below")


@test
def test_decay_entry0_fixed():
    """Entry 0 reads 4096, refuses writes, and n = 0 leaves a word unchanged."""
    engine = corner_engine()
    for p in range(hm.POLES):
        addr = hm.POLE_BASE + hm.POLE_STRIDE * p
        check(engine.write(addr, 0) == hm.RESP_SLVERR, "entry 0 write OKAY")
        check(engine.read(addr) == (4096, hm.RESP_OKAY), "entry 0 read")
    pole = engine.poles[0]
    pole.cells[5][2] = [100, 200, 4095, 1]
    pole.time[5][2] = 1000
    engine.process(hm.make_shot(9, 5, 0, 0, 0, 1015))
    check(pole.cells[5][2] == [100, 200, 4095, 1], "n = 0 changed cells")
    check(pole.time[5][2] == 1000, "n = 0 changed the time")


@test
def test_decay_remainder_and_index_limit():
    """Time advances by n << k; at n >= 63 index 63 and time t."""
    table = exp_table(250.0, 4)
    engine = corner_engine(decay=table, shift=4)
    pole = engine.poles[0]
    pole.cells[5][2] = [4000, 3000, 2000, 1000]
    pole.time[5][2] = 0
    engine.process(hm.make_shot(9, 5, 0, 0, 0, 37))
    check(pole.time[5][2] == 32, "time %d, want 32" % pole.time[5][2])
    want = [(c * table[2] + 2048) >> 12 for c in [4000, 3000, 2000, 1000]]
    check(pole.cells[5][2] == want, "cells %s, want %s"
          % (pole.cells[5][2], want))
    engine.process(hm.make_shot(9, 5, 0, 0, 0, 37 + 63 * 16 + 5))
    check(pole.time[5][2] == 37 + 63 * 16 + 5, "index 63 time not t")
    want = [(c * table[63] + 2048) >> 12 for c in want]
    check(pole.cells[5][2] == want, "index 63 cells %s, want %s"
          % (pole.cells[5][2], want))


@test
def test_decay_time_wrap():
    """Elapsed time is modulo 2^16."""
    table = exp_table(250.0, 4)
    engine = corner_engine(decay=table, shift=4)
    pole = engine.poles[0]
    pole.cells[5][2] = [4000, 0, 0, 0]
    pole.time[5][2] = 65530
    engine.process(hm.make_shot(9, 5, 0, 0, 0, 40))
    # e = 46, n = 2, time 65530 + 32 wraps to 26
    check(pole.time[5][2] == 26, "time %d, want 26" % pole.time[5][2])
    check(pole.cells[5][2][0] == (4000 * table[2] + 2048) >> 12,
          "wrapped decay value")


@test
def test_decay_saturates():
    """An entry above 1.0 saturates the decayed cell at 4095."""
    table = exp_table(250.0, 4)
    table[1] = 8191
    engine = corner_engine(decay=table, shift=4)
    pole = engine.poles[0]
    pole.cells[5][2] = [4000, 2047, 2048, 0]
    pole.time[5][2] = 0
    engine.process(hm.make_shot(9, 5, 0, 0, 0, 16))
    check(pole.cells[5][2] == [4095, 4094, 4095, 0],
          "cells %s" % pole.cells[5][2])


@test
def test_decay_whole_words_only():
    """All four cells of a touched word decay; other words are untouched."""
    table = exp_table(250.0, 4)
    engine = corner_engine(decay=table, shift=4)
    pole = engine.poles[0]
    for r in range(64):
        for w in range(16):
            pole.cells[r][w] = [1000, 1000, 1000, 1000]
    # cx = 9: columns 8 to 11, word 2 only; rows 4 to 7
    engine.process(hm.make_shot(9, 5, 0, 0, 0, 100))
    decayed = (1000 * table[6] + 2048) >> 12
    for r in range(64):
        for w in range(16):
            inside = 4 <= r <= 7 and w == 2
            want = [decayed] * 4 if inside else [1000] * 4
            check(pole.cells[r][w] == want, "row %d word %d: %s"
                  % (r, w, pole.cells[r][w]))
            check(pole.time[r][w] == (96 if inside else 0),
                  "row %d word %d time %d" % (r, w, pole.time[r][w]))
    # cx = 4: columns 3 to 6, words 0 and 1
    engine.process(hm.make_shot(4, 20, 0, 0, 0, 100))
    for w in range(16):
        want = [decayed] * 4 if w in (0, 1) else [1000] * 4
        check(pole.cells[20][w] == want, "row 20 word %d" % w)


@test
def test_deposit_saturates():
    """Cells saturate at 4095; the largest increment fits 16 bits."""
    gauss = [[4095, 4095, 4095, 4095] for _ in range(hm.GAUSS_PHASES)]
    engine = corner_engine(gauss=gauss, amp=65535,
                           segs=flat_corrector(65535))
    engine.process(hm.make_shot(30, 30, 0, 0, 65535, 1, start=1))
    check(engine.last["dose_c"] == 65535, "dose not saturated")
    wt = hm.deposit_weights(65535, gauss, 0, 0)
    inc = hm.increment(65535, wt[0][0])
    check(inc <= 65535, "increment %d exceeds 16 bits" % inc)
    for i in range(4):
        for j in range(4):
            check(engine.poles[3].cell(29 + i, 29 + j) == 4095,
                  "cell not saturated")
    check(engine.poles[3].cell(28, 30) == 0, "cell outside window changed")


@test
def test_out_of_grid():
    """Cells outside the grid are not written and interpolate as 0."""
    engine = corner_engine()
    pole = engine.poles[2]
    pole.cells[63][15] = [0, 0, 0, 4095]
    # Cells a wrapped index would reach
    pole.cells[63][0] = [4095, 0, 0, 0]
    pole.cells[0][15] = [0, 0, 0, 4095]
    pole.cells[0][0] = [4095, 0, 0, 0]
    engine.process(hm.make_shot(63, 63, 0, 0, 0, 0))
    check(engine.last["heats"][2] == 4095, "heat at fx = fy = 0")
    engine.process(hm.make_shot(63, 63, 63, 63, 0, 0))
    check(engine.last["heats"][2] == 1, "heat %d at fx = fy = 63, want 1"
          % engine.last["heats"][2])
    engine.process(hm.make_shot(0, 0, 0, 0, 0, 0))
    check(engine.last["heats"][2] == 4095, "heat at the corner (0, 0)")
    engine.process(hm.make_shot(0, 0, 63, 63, 0, 0))
    check(engine.last["heats"][2] < 4095, "heat at (0, 0) takes far cells")
    gauss = [[1000, 1000, 1000, 1000] for _ in range(hm.GAUSS_PHASES)]
    engine = corner_engine(gauss=gauss, amp=65535)
    for cx, cy in ((0, 0), (63, 63), (0, 63), (63, 0)):
        engine.process(hm.make_shot(cx, cy, 32, 32, 50000, 1, start=1))
        written = 0
        for r in range(64):
            for c in range(64):
                if engine.poles[0].cell(r, c):
                    written += 1
        want = (3 if cx == 0 else 2) * (3 if cy == 0 else 2)
        check(written == want, "corner (%d,%d): %d cells written, want %d"
              % (cx, cy, written, want))


@test
def test_corrector_clamps_and_shift():
    """Clamp at 0 and 65535, segment 0 below bp[0], floor shift, highest m."""
    m1 = 0xFFFF
    segs = [(1000, (-4096) & m1, 500),
            (2000, 4096, 65400),
            (3000, m1, 100),
            (2500, 0, 7),
            (4000, (-32768) & m1, 30000)] + [(32767, 0, 0)] * 11
    bp = [s[0] for s in segs]
    sl = [s[1] for s in segs]
    of = [s[2] for s in segs]
    cases = [
        (0, 1500, 1500),      # s < bp[0]: d = -1000, slope -1.0
        (999, 501, 501),
        (1000, 500, 500),
        (1600, 0, -100),      # clamp at 0
        (2000, 65400, 65400),
        (2135, 65535, 65535),  # 65400 + 135 = 65535
        (2136, 65535, 65536),  # clamp at 65535
        (2499, 65535, 65899),
        (2600, 7, 7),         # bp[3] = 2500 <= s < bp[2]
        (3000, 7, 7),         # bp[2] <= s too, but m = 3 is higher
        (4001, 29992, 29992),  # -32768 * 1 >>> 12 = -8
        (5000, 22000, 22000),
    ]
    for s, factor, f in cases:
        got = hm.correct(bp, sl, of, s)
        check(got == (factor, f), "s = %d: got %s, want %s"
              % (s, got, (factor, f)))
    # Floor, not truncation: slope -1, d = 1 gives -1
    segs2 = [(0, m1, 100)] + [(32767, 0, 0)] * 15
    got = hm.correct([s[0] for s in segs2], [s[1] for s in segs2],
                     [s[2] for s in segs2], 1)
    check(got == (99, 99), "floor shift: got %s" % (got,))


@test
def test_dose_saturates():
    """dose_c = sat(rnd(dose * factor, 15), 65535)."""
    check(hm.corrected_dose(65535, 65535) == 65535, "saturation")
    check(hm.corrected_dose(40000, 32768) == 40000, "unit factor")
    check(hm.corrected_dose(3, 16384) == 2, "rounding half up")
    check(hm.corrected_dose(1, 16383) == 0, "rounding below half")


@test
def test_subfield_start_and_reset():
    """Start clears all six grids to 0 and time t; reset clears to time 0."""
    engine = corner_engine()
    for p in range(hm.POLES):
        for r in range(64):
            check(engine.poles[p].time[r] == [0] * 16, "reset time not 0")
            for w in range(16):
                check(engine.poles[p].cells[r][w] == [0] * 4,
                      "reset state not 0")
    engine.process(hm.make_shot(10, 10, 8, 8, 30000, 50))
    engine.process(hm.make_shot(10, 10, 8, 8, 30000, 60))
    check(engine.last["sum"] > 0, "heat did not build")
    engine.process(hm.make_shot(10, 10, 8, 8, 30000, 900, start=1))
    check(engine.last["heats"] == [0] * 6, "start shot heat not 0")
    check(engine.last["dose_c"] == 30000, "start shot dose")
    for p in range(hm.POLES):
        for r in range(64):
            if 9 <= r <= 12:
                continue
            check(engine.poles[p].time[r] == [900] * 16, "start time")
            for w in range(16):
                check(engine.poles[p].cells[r][w] == [0] * 4, "start state")


@test
def test_output_word():
    """The output word differs from the input only in [55:40]."""
    engine = corner_engine(segs=flat_corrector(16384))
    rng = random.Random(5)
    for _ in range(50):
        word = rng.getrandbits(96) & ~(1 << hm.START_BIT)
        out = engine.process(word)
        mask = 0xFFFF << 40
        check(out & ~mask == word & ~mask, "pass-through bits changed")
        dose = (word >> 40) & 0xFFFF
        check((out >> 40) & 0xFFFF == hm.corrected_dose(dose, 16384),
              "dose field")


@test
def test_registers():
    """Responses, masks, read-only and unmapped addresses."""
    regs = hm.Registers()
    check(regs.read(0x0000) == (0x48434501, hm.RESP_OKAY), "ID")
    check(regs.write(0x0000, 5) == hm.RESP_SLVERR, "ID write")
    check(regs.write(0x0008, 5) == hm.RESP_SLVERR, "status write")
    check(regs.write(0x0004, 0xFFFFFFFF) == hm.RESP_OKAY, "control write")
    check(regs.read(0x0004) == (1, hm.RESP_OKAY), "control mask")
    check(regs.write(0x0004, 0, wstrb=0x7) == hm.RESP_SLVERR, "wstrb")
    check(regs.read(0x0004) == (1, hm.RESP_OKAY), "wstrb write changed")
    regs.reset()
    check(regs.read(0x0004) == (0, hm.RESP_OKAY), "control reset")
    check(regs.write(0x0100, 0xFFFFFFFF) == hm.RESP_OKAY, "bp write")
    check(regs.read(0x0100) == (0x7FFF, hm.RESP_OKAY), "bp mask")
    check(regs.write(0x01F4, 0x12345678) == hm.RESP_OKAY, "slope 15")
    check(regs.read(0x01F4) == (0x5678, hm.RESP_OKAY), "slope mask")
    pole5 = 0x1000 + 5 * 0x400
    check(regs.write(pole5 + 4, 0xFFFFFFFF) == hm.RESP_OKAY, "decay 1")
    check(regs.read(pole5 + 4) == (0x1FFF, hm.RESP_OKAY), "decay mask")
    check(regs.write(pole5 + 0x100, 0xFFFF) == hm.RESP_OKAY, "gauss")
    check(regs.read(pole5 + 0x100) == (0xFFF, hm.RESP_OKAY), "gauss mask")
    check(regs.write(pole5 + 0x204, 0xFF) == hm.RESP_OKAY, "shift")
    check(regs.read(pole5 + 0x204) == (0xF, hm.RESP_OKAY), "shift mask")
    for addr in (0x000C, 0x00FC, 0x010C, 0x0200, 0x0FFC, pole5 + 0x208,
                 pole5 + 0x3FC, 0x2800, 0xFFFC):
        check(regs.write(addr, 1) == hm.RESP_SLVERR, "unmapped write 0x%x"
              % addr)
        check(regs.read(addr) == (0, hm.RESP_SLVERR), "unmapped read 0x%x"
              % addr)



# Test 4: shared words (section "Shared words", design review DR-11)
# Hand-worked numbers: decay shift 4, E[n] = round(4096 * 0.9^n):
# E[1] = 3686, E[2] = 3318, E[4] = 2687, E[63] = 5.
TENTH_TABLE = [hm.DECAY_ONE] + [round(4096 * 0.9 ** n) for n in range(1, 64)]
TENTH_SHIFT = 4
# Unit Gaussian on tap 2: the deposit lands on cell (cy + 1, cx + 1)
TAP2_GAUSS = [[0, 0, 4095, 0] for _ in range(hm.GAUSS_PHASES)]


def tenth_engine(gauss=UNIT_GAUSS):
    check(TENTH_TABLE[1:5] == [3686, 3318, 2986, 2687]
          and TENTH_TABLE[63] == 5, "table E[n] = 4096 * 0.9^n")
    return single_pole_engine(TENTH_TABLE, TENTH_SHIFT, gauss=gauss)


def pair_run(b_issue, b_dose=1000):
    """Row 10, word 2 (columns 8 to 11) holds 1000, 2000, 3000, 4000 at
    time 0. A at (7, 10), t = 40, issue 100, dose 0: columns 6 to 9, so
    lanes 0 and 1 of the word. B at (11, 10), t = 70, dose b_dose: columns
    10 to 13, lanes 2 and 3. The windows share the word but no cell."""
    engine = tenth_engine()
    pole = engine.poles[0]
    pole.cells[10][2] = [1000, 2000, 3000, 4000]
    pole.time[10][2] = 0
    engine.process(hm.make_shot(7, 10, 0, 0, 0, 40), 100)
    after_a = (list(pole.cells[10][2]), pole.time[10][2])
    engine.process(hm.make_shot(11, 10, 0, 0, b_dose, 70), b_issue)
    return engine, after_a


@test
def test_shared_word_rule3_by_hand():
    """Rules 1 to 3 with numbers: B issued one slot after A."""
    # A: e = 40, n = 2, time 32; rnd(c * 3318, 12) gives 810, 1620, 2430,
    # 3240. No shot wrote the word since A's read, so rule 3b decays lanes
    # 2 and 3 by A's own index: the word is 810, 1620, 2430, 3240 at 32.
    engine, after_a = pair_run(104)
    check(after_a == ([810, 1620, 2430, 3240], 32),
          "A wrote %s, want [810, 1620, 2430, 3240] at 32" % (after_a,))
    # B, issued 4 cycles after A, reads 1000, 2000, 3000, 4000 at time 0
    # (rule 1): e = 70, n = 4, rnd(c * 2687, 12) gives 656, 1312, 1968,
    # 2624. Heat at fx = fy = 0 is the cell (10, 11), lane 3: 2624.
    check(engine.last["heats"][0] == 2624, "B heat %d, want 2624"
          % engine.last["heats"][0])
    # Rule 3a: lanes 2 and 3 are B's own, 1968 and 2624 + 500 (dose 1000,
    # weight 32752: rnd(1000 * 32752, 16) = 500). Rule 3b: lanes 0 and 1
    # from A's write at time 32: e = 38, n = 2, rnd(810 * 3318, 12) = 656,
    # rnd(1620 * 3318, 12) = 1312. Rule 3c: time 32 + (2 << 4) = 64.
    pole = engine.poles[0]
    check(pole.cells[10][2] == [656, 1312, 1968, 3124],
          "B wrote %s, want [656, 1312, 1968, 3124]" % pole.cells[10][2])
    check(pole.time[10][2] == 64, "B word time %d, want 64"
          % pole.time[10][2])
    # Word 2 of rows 9 to 12 in each of the six poles
    check(engine.last["merged_words"] == 4 * hm.POLES,
          "merged words %d, want 24 (rows 9 to 12, six poles)"
          % engine.last["merged_words"])


@test
def test_shared_word_sequential_24_back():
    """B issued 24 cycles after A reads A's write (rule 1): the sequential
    reading. Lane 3 is then rnd(3240 * 3318, 12) = 2625, not 2624."""
    engine, _ = pair_run(124)
    check(engine.last["heats"][0] == 2625, "B heat %d, want 2625"
          % engine.last["heats"][0])
    pole = engine.poles[0]
    check(pole.cells[10][2] == [656, 1312, 1968, 3125],
          "B wrote %s, want [656, 1312, 1968, 3125]" % pole.cells[10][2])
    check(pole.time[10][2] == 64, "word time %d" % pole.time[10][2])
    check(engine.last["merged_words"] == 0, "a merge 24 cycles back")


@test
def test_shared_word_rule1_boundary():
    """A read sees a shot issued 24 cycles before it, not 23 (rule 1);
    the result is the same for 1 and 5 slots back (rule 5)."""
    heats = {}
    for gap in (4, 8, 12, 16, 20, 23, 24, 28):
        engine, _ = pair_run(100 + gap)
        heats[gap] = engine.last["heats"][0]
    want = {4: 2624, 8: 2624, 12: 2624, 16: 2624, 20: 2624, 23: 2624,
            24: 2625, 28: 2625}
    check(heats == want, "heats by issue distance %s, want %s"
          % (heats, want))
    # Slots 1 and 5 back give the same words
    e1, _ = pair_run(104)
    e5, _ = pair_run(120)
    check(e1.poles[0].cells == e5.poles[0].cells
          and e1.poles[0].time == e5.poles[0].time,
          "1 and 5 slots back give different grids")


@test
def test_shared_word_rule3c_saturated():
    """Design review SW-3: word 1000 x 4 at time 0 in row 10, word 2. A at
    (7, 9), t = 1100: n = 68, index 63, time 1100; cells rnd(1000 * 5, 12)
    = 1, and A's deposit on (10, 8), lane 0: rnd(8000 * 32752, 16) = 3998,
    so 3999. B at (11, 10), t = 1115, one slot later: rule 3c gives the
    time from A's write, e = 15, n = 0: 1100, not B's own 1115. C at t =
    1116 then decays lane 0 by E[1]: rnd(3999 * 3686, 12) = 3599."""
    engine = tenth_engine(gauss=TAP2_GAUSS)
    pole = engine.poles[0]
    pole.cells[10][2] = [1000, 1000, 1000, 1000]
    pole.time[10][2] = 0
    engine.process(hm.make_shot(7, 9, 0, 0, 8000, 1100), 100)
    check(pole.cells[10][2] == [3999, 1, 1, 1] and pole.time[10][2] == 1100,
          "A wrote %s at %d" % (pole.cells[10][2], pole.time[10][2]))
    engine.process(hm.make_shot(11, 10, 0, 0, 0, 1115), 104)
    check(pole.cells[10][2] == [3999, 1, 1, 1],
          "B wrote %s, want [3999, 1, 1, 1]" % pole.cells[10][2])
    check(pole.time[10][2] == 1100, "B word time %d, want 1100"
          % pole.time[10][2])
    engine.process(hm.make_shot(7, 9, 0, 0, 0, 1116), 200)
    check(pole.cells[10][2][0] == 3599 and pole.time[10][2] == 1116,
          "C: lane 0 %d at %d, want 3599 at 1116"
          % (pole.cells[10][2][0], pole.time[10][2]))


@test
def test_shared_word_clear_is_a_writer():
    """A shot that shares a word with a subfield start still in flight
    reads the cleared word (rule 1 names the clear) and merges the start
    shot's write (rule 3b)."""
    engine = tenth_engine(gauss=TAP2_GAUSS)
    pole = engine.poles[0]
    engine.process(hm.make_shot(7, 9, 0, 0, 8000, 500), 100)
    check(pole.cells[10][2][0] == 3998, "deposit before the start")
    # Start S at (7, 9), t = 600, deposits 3998 on lane 0 again
    engine.process(hm.make_shot(7, 9, 0, 0, 8000, 600, start=1), 300)
    check(pole.cells[10][2] == [3998, 0, 0, 0] and pole.time[10][2] == 600,
          "S wrote %s at %d" % (pole.cells[10][2], pole.time[10][2]))
    # B one slot later: reads 0 at 600; lane 0 merged from S, t = 610,
    # n = 0, so 3998 stays; time 600
    engine.process(hm.make_shot(11, 10, 0, 0, 0, 610), 304)
    check(engine.last["merged_words"] > 0, "no merge with the start shot")
    check(pole.cells[10][2] == [3998, 0, 0, 0] and pole.time[10][2] == 600,
          "B wrote %s at %d" % (pole.cells[10][2], pole.time[10][2]))


# Test 5: issue timing (section "Issue timing")
HAND_STREAM_START = 1000


def hand_stream():
    """A subfield start; a shot; a shot sharing a word but no cell with
    it; a shot overlapping that one by cell; after a 40-cycle gap, 14
    shots far apart, pairwise sharing no word."""
    fillers = [(5, 52), (21, 52), (37, 52), (53, 52),
               (13, 60), (29, 60), (45, 60), (61, 60)]
    pos = [(10, 10), (30, 10), (34, 10), (37, 12), (10, 40)]
    pos += [fillers[k % 8] for k in range(13)]
    words = [hm.make_shot(cx, cy, 0, 0, 100, k, start=int(k == 0))
             for k, (cx, cy) in enumerate(pos)]
    gaps = [0] * len(words)
    gaps[4] = 40
    return words, gaps


@test
def test_issue_timing_by_hand():
    """Issue cycles of hand_stream, worked from the specification.

    Edge 0 samples rst_n high; phase 0 falls on edges 2 + 4m. The stream
    starts in cycle 1000 with shot_out_ready low for 300 cycles.
    1. Shots 0 to 3 are accepted at edges 1001 to 1004. Shot 4 is offered
       40 cycles after edge 1004 and accepted at 1045; shots 5 to 15 at
       1046 to 1056, which fills the 16-entry input queue.
    2. Shot 0 has start set: its clear is due in cycle 1001 and starts at
       the phase-0 edge 1002; shot 0 issues 132 cycles later, at 1134.
    3. Shot 1 issues at 1138. Shot 2 shares word 8 with it but no cell:
       1142 (cell rule), or 24 after shot 1, 1162 (word rule).
    4. Shot 3 overlaps shot 2 by cell: 24 cycles after it, 1166 (1186).
    5. Shots 4 to 15 issue one a slot: 1170 to 1214 (1190 to 1234).
    6. Sixteen shots are then issued and none accepted at shot_out, whose
       ready is low until cycle 1300. Shot 0 is accepted at edge 1301, so
       shot 16 issues at the phase-0 edge 1302, and shot 17 at 1306.
    7. Shot 16 enters the full input queue at edge 1135, after the issue
       at 1134; shot 17 at 1139."""
    words, gaps = hand_stream()
    stalls = [(0, 300)]
    want = {
        "cell": [1134, 1138, 1142, 1166] + [1170 + 4 * k for k in range(12)]
                + [1302, 1306],
        "word": [1134, 1138, 1162, 1186] + [1190 + 4 * k for k in range(12)]
                + [1302, 1306],
    }
    accept = [1001, 1002, 1003, 1004] + list(range(1045, 1057)) + [1135, 1139]
    for overlap, issues in want.items():
        timing = hm.IssueTiming(overlap)
        got = timing.run(words, HAND_STREAM_START, gaps, stalls)
        check(got.issue == issues, "%s rule: issues %s, want %s"
              % (overlap, got.issue, issues))
        check(got.accept == accept, "%s rule: accepted at %s, want %s"
              % (overlap, got.accept, accept))
        check(got.clears == [6, 1002], "%s rule: clears at %s, want "
              "[6, 1002]" % (overlap, got.clears))
        check(got.out[0] == 1301 and got.out[1] == 1302,
              "%s rule: first outputs at %s" % (overlap, got.out[:2]))


@test
def test_issue_timing_halt_and_first_output():
    """Halt set in cycles 1136 to 1150 holds shot 1 from the phase-0 edge
    1138 to 1154, the first edge whose decision cycle (1153) has halt
    clear. A shot enters the output queue at edge 18 and is accepted at
    edge 20 at the earliest: shot 0, issued at 1134, leaves at 1154.
    A start shot after shot 1: its clear is due once shot 1's entry has
    freed and starts 28 cycles after shot 1's issue, at 1182; it issues
    132 cycles later, at 1314."""
    words = [hm.make_shot(10, 10, 0, 0, 100, 0, start=1),
             hm.make_shot(30, 30, 0, 0, 100, 1),
             hm.make_shot(50, 50, 0, 0, 100, 2, start=1)]
    timing = hm.IssueTiming()
    got = timing.run(words, HAND_STREAM_START, halt=[(1136, 15)])
    check(got.issue == [1134, 1154, 1314], "issues %s, want "
          "[1134, 1154, 1314]" % got.issue)
    check(got.out[0] == 1154, "shot 0 out at %d, want 1154" % got.out[0])
    check(got.clears == [6, 1002, 1182], "clears %s" % got.clears)


@test
def test_overlap_predicates():
    """Cell overlap: |dx| <= 3 and |dy| <= 3; word sharing as before."""
    check(hm.shares_cell(10, 10, 13, 7), "3 and 3 apart share a cell")
    check(not hm.shares_cell(10, 10, 14, 10), "4 apart share no cell")
    check(hm.shares_word(10, 10, 14, 10), "cx 10 and 14 share word 3")
    check(hm.shares_word_only(59, 20, 63, 20), "right edge pair")
    check(hm.shares_word_only(0, 20, 4, 20), "left edge pair")
    check(not hm.shares_word(9, 10, 13, 10), "cx 9 covers word 2 alone")
    check(not hm.shares_word_only(10, 10, 14, 14), "rows 4 apart")


# Fresh generation, made once per run
FRESH = {}


def fresh_cases():
    """Folder holding a fresh generation of every case."""
    if "dir" not in FRESH:
        FRESH["tmp"] = tempfile.TemporaryDirectory()
        FRESH["dir"] = FRESH["tmp"].name
        gc.generate(FRESH["dir"], lambda msg: None)
    return FRESH["dir"]


# Test 6: committed cases equal a fresh generation
@test
def test_cases_regenerate_identically():
    """tests/cases equals the output of gen_cases.py."""
    check(os.path.isdir(CASES), "no folder %s" % CASES)
    tmp = fresh_cases()
    fresh = sorted(list_files(tmp))
    # Folders that the generator does not write are other tests' inputs
    others = sorted(d for d in os.listdir(CASES)
                    if os.path.isdir(os.path.join(CASES, d))
                    and d not in gc.CASE_NAMES)
    if others:
        print("    not the generator's, not compared: %s" % ", ".join(others))
    committed = sorted(f for f in list_files(CASES) if
                       not f.endswith("README.rst")
                       and f.split(os.sep)[0] not in others)
    check(fresh == committed, "file lists differ: %s against %s"
          % (fresh, committed))
    for rel in fresh:
        same = filecmp.cmp(os.path.join(tmp, rel),
                           os.path.join(CASES, rel), shallow=False)
        check(same, "%s differs from a fresh generation" % rel)
    print("    %d files identical" % len(fresh))


def list_files(root):
    out = []
    for base, _, files in os.walk(root):
        for name in files:
            out.append(os.path.relpath(os.path.join(base, name), root))
    return out


# Test 7: case files and their stated properties (fresh generation)
def read_hex(path, digits):
    with open(path) as f:
        lines = [line.strip() for line in f if line.strip()]
    check(len(lines) >= 1, "%s empty" % path)
    for line in lines:
        check(len(line) == digits, "%s: line '%s' not %d digits"
              % (path, line, digits))
    count = int(lines[0], 16)
    check(count == len(lines) - 1, "%s: count %d, %d lines"
          % (path, count, len(lines) - 1))
    return [int(line, 16) for line in lines[1:]]


def load_case(name, root=None):
    """Case files of name, from a fresh generation unless root is given."""
    folder = os.path.join(root or fresh_cases(), name)
    cfg = read_hex(os.path.join(folder, "cfg.hex"), 12)
    writes = [(v >> 32, v & 0xFFFFFFFF) for v in cfg]
    shots = read_hex(os.path.join(folder, "shots.hex"), 24)
    expect = read_hex(os.path.join(folder, "expect.hex"), 24)
    return writes, shots, expect


def load_timing(name, root=None):
    """Timing files of name: gaps, stall windows, issue cycles."""
    folder = os.path.join(root or fresh_cases(), name)
    gaps = read_hex(os.path.join(folder, "gaps.hex"), 8)
    windows = read_hex(os.path.join(folder, "stalls.hex"), 16)
    stalls = [(v >> 32, v & 0xFFFFFFFF) for v in windows]
    issues = read_hex(os.path.join(folder, "issue.hex"), 8)
    return gaps, stalls, issues


def load_handshakes(name, root=None):
    """Port timing files of name: the edges of the input handshakes
    (in.hex) and of the output handshakes (out.hex), one a shot."""
    folder = os.path.join(root or fresh_cases(), name)
    accept = read_hex(os.path.join(folder, "in.hex"), 8)
    out = read_hex(os.path.join(folder, "out.hex"), 8)
    return accept, out


def check_handshake_order(name, accept, issues, out):
    """Each shot is accepted at shot_in before it issues and leaves
    shot_out after its issue; both ports take shots in order."""
    for k in range(len(issues)):
        check(accept[k] < issues[k] < out[k],
              "%s: shot %d accepted at %d, issued at %d, out at %d"
              % (name, k, accept[k], issues[k], out[k]))
        if k > 0:
            check(accept[k] > accept[k - 1] and out[k] > out[k - 1],
                  "%s: shot %d's handshakes not after shot %d's"
                  % (name, k, k - 1))


SHOT_CASES = ["workload", "dense", "wordgap", "edges", "saturate",
              "subfield", "wordshare", "merge", "merge_gaps"]


@test
def test_case_files_replay():
    """Each committed case's issue.hex, in.hex and out.hex equal the
    timing model run on its shots, gaps and stalls from the stream start,
    and its expect.hex equals the model run at those issue cycles."""
    for name in SHOT_CASES:
        writes, shots, expect = load_case(name, CASES)
        gaps, stalls, issues = load_timing(name, CASES)
        accept, out = load_handshakes(name, CASES)
        check(len(gaps) == len(shots) and len(issues) == len(shots)
              and len(accept) == len(shots) and len(out) == len(shots),
              "%s: %d shots, %d gaps, %d issue, %d input and %d output "
              "edges" % (name, len(shots), len(gaps), len(issues),
                         len(accept), len(out)))
        timing = hm.IssueTiming().run(shots, gc.STREAM_START, gaps, stalls)
        check(timing.issue == issues, "%s: issue timing replay differs"
              % name)
        check(timing.accept == accept, "%s: input handshake replay differs"
              % name)
        check(timing.out == out, "%s: output handshake replay differs"
              % name)
        check_handshake_order(name, accept, issues, out)
        outputs, _ = hm.run_case(writes, shots, issues)
        check(outputs == expect, "%s: replay differs" % name)
        check(len(writes) == 822, "%s: %d writes, want all 822 entries"
              % (name, len(writes)))
        first = hm.Shot(shots[0])
        check(first.start == 1, "%s: first shot has no start" % name)
        print("    %-10s %4d shots replayed, last issue at cycle %d"
              % (name, len(shots), issues[-1]))


def positions(shots):
    return [(hm.Shot(w).cx, hm.Shot(w).cy) for w in shots]


def times_ok(shots):
    """t, counted from the subfield's start, does not decrease."""
    span_start = None
    prev_rel = 0
    for k, w in enumerate(shots):
        s = hm.Shot(w)
        if s.start:
            span_start = s.t
            prev_rel = 0
        check(span_start is not None, "shot %d before any start" % k)
        rel = (s.t - span_start) % hm.TIME_MOD
        check(rel >= prev_rel, "shot %d: t decreases in a subfield" % k)
        prev_rel = rel


@test
def test_case_workload_properties():
    """1,200 shots, none sharing a word with the 6 before, one subfield."""
    writes, shots, expect = load_case("workload")
    check(len(shots) >= 1200, "workload has %d shots" % len(shots))
    pos = positions(shots)
    for k in range(len(pos)):
        for back in range(1, 7):
            if k - back >= 0:
                a, b = pos[k], pos[k - back]
                check(not hm.shares_word(a[0], a[1], b[0], b[1]),
                      "shot %d overlaps shot %d" % (k, k - back))
    starts = sum(hm.Shot(w).start for w in shots)
    check(starts == 1, "workload has %d subfield starts" % starts)
    times_ok(shots)
    engine = hm.Engine()
    for a, d in writes:
        engine.write(a, d)
    factors = []
    for w in shots:
        engine.process(w)
        factors.append(engine.last["factor"])
    amps = [engine.regs.pole_tables(p)[2] for p in range(hm.POLES)]
    shifts = [engine.regs.pole_tables(p)[3] for p in range(hm.POLES)]
    check(len(set(amps)) == 6, "amplitudes not all different")
    check(len(set(shifts)) == 6, "shifts not all different")
    factors.sort()
    lo = factors[len(factors) // 20]
    hi = factors[-len(factors) // 20]
    print("    factor 5%% %d, 95%% %d, min %d" % (lo, hi, factors[0]))
    check(hi - lo >= 6000, "corrections vary too little: %d to %d"
          % (lo, hi))


@test
def test_case_dense_properties():
    """300 shots, each overlapping (sharing a cell with) the one before;
    each issues 24 cycles after it; cells saturate."""
    writes, shots, _ = load_case("dense")
    _, _, issues = load_timing("dense")
    check(len(shots) == 300, "dense has %d shots" % len(shots))
    pos = positions(shots)
    for k in range(1, len(pos)):
        check(hm.shares_cell(pos[k][0], pos[k][1], pos[k - 1][0],
                             pos[k - 1][1]),
              "shot %d does not overlap shot %d" % (k, k - 1))
        check(issues[k] - issues[k - 1] == hm.READ_AGE,
              "shot %d issues %d cycles after shot %d"
              % (k, issues[k] - issues[k - 1], k - 1))
    _, engine = hm.run_case(writes, shots, issues)
    check(engine.stats.get("cell_saturated", 0) > 0, "no cell saturates")


@test
def test_case_wordgap_properties():
    """Adjacent-word pairs, and cell overlaps exactly 5 and 6 shots back."""
    _, shots, _ = load_case("wordgap")
    pos = positions(shots)
    only5 = 0
    only6 = 0
    adjacent = 0
    for k in range(6, len(pos)):
        hits = [back for back in range(1, 7) if hm.shares_cell(
            pos[k][0], pos[k][1], pos[k - back][0], pos[k - back][1])]
        if hits == [5]:
            only5 += 1
        if hits == [6]:
            only6 += 1
        a, b = pos[k], pos[k - 1]
        lo_a, hi_a = hm.word_range(a[0])
        lo_b, hi_b = hm.word_range(b[0])
        if not hits and (lo_a == hi_b + 1 or lo_b == hi_a + 1):
            adjacent += 1
    print("    %d overlap only 5 back, %d only 6 back, %d adjacent-word"
          % (only5, only6, adjacent))
    check(only5 >= 20 and only6 >= 20, "too few boundary shots")
    check(adjacent >= 50, "too few adjacent-word pairs")


@test
def test_case_edges_properties():
    """Every (cx, cy) in {0, 1, 62, 63} with fx, fy at 0 and 63."""
    _, shots, _ = load_case("edges")
    seen = set()
    for w in shots:
        s = hm.Shot(w)
        seen.add((s.cx, s.cy, s.fx, s.fy))
    for cx in (0, 1, 62, 63):
        for cy in (0, 1, 62, 63):
            for fx in (0, 63):
                for fy in (0, 63):
                    check((cx, cy, fx, fy) in seen, "missing %s"
                          % ((cx, cy, fx, fy),))


@test
def test_case_saturate_properties():
    """Cells, decays and doses saturate; the corrector clamps both ways."""
    writes, shots, _ = load_case("saturate")
    _, _, issues = load_timing("saturate")
    _, engine = hm.run_case(writes, shots, issues)
    for key in ("cell_saturated", "decay_saturated", "dose_saturated",
                "factor_clamp_0", "factor_clamp_max"):
        check(engine.stats.get(key, 0) > 0, "saturate: no %s" % key)
    _, _, issues = load_timing("saturate")
    _, saturated = gc.decay_coverage(writes, shots, issues)
    check(len(saturated[0]) == 8, "saturate: pole 0 decay saturates in %s"
          % sorted(saturated[0]))
    print("    %s" % gc.format_stats(engine.stats))


@test
def test_case_subfield_properties():
    """Several starts in mid-stream, each after a run of shots."""
    _, shots, _ = load_case("subfield")
    starts = [k for k, w in enumerate(shots) if hm.Shot(w).start]
    mid = [k for k in starts if k >= 7]
    check(len(mid) >= 3, "only %d mid-stream starts" % len(mid))
    times_ok(shots)
    writes, _, _ = load_case("subfield")
    _, _, issues = load_timing("subfield")
    advance, _ = gc.decay_coverage(writes, shots, issues)
    total = 0
    for p in range(hm.POLES):
        shift = gc.SUBFIELD_SHIFTS[p]
        check(advance[p] == gc.shift_bits(shift),
              "pole %d: advance bits 0x%04x" % (p, advance[p]))
        total |= advance[p]
    check(total == hm.U16_MASK, "advance bits 0x%04x, not all 16" % total)
    check(max(gc.SUBFIELD_SHIFTS) == hm.SHIFT_MASK, "no shift of 15")


@test
def test_case_wordshare_properties():
    """1,000 or more measured shots share a word but no cell with a shot in
    flight at their issue; every shot issues one slot after the one before."""
    _, shots, _ = load_case("wordshare")
    _, _, issues = load_timing("wordshare")
    count = gc.wordshare_measured(shots, issues)
    print("    %d of %d shots share a word with a shot in flight"
          % (count, len(shots)))
    check(count >= 1000, "only %d measured sharing shots" % count)
    steps = {issues[k] - issues[k - 1] for k in range(1, len(issues))}
    check(steps == {hm.SLOT}, "issue steps %s, want 4 only" % sorted(steps))


@test
def test_case_merge_properties():
    """Each merge case holds every sharing situation of its list, under
    its own timing, and differs from the sequential reading."""
    for name in ("merge", "merge_gaps"):
        writes, shots, _ = load_case(name)
        gaps, stalls, issues = load_timing(name)
        outputs, engine = hm.run_case(writes, shots, issues)
        sequential, _ = hm.run_case(writes, shots)
        report = gc.sharing_report(shots, issues, engine, sequential)
        gc.check_merge(name, report)
        print("    %-10s %s" % (name, " ".join(
            "%s=%d" % (k, report[k]) for k in gc.MERGE_NEEDS)))
    _, _, merge_shots = load_case("merge")
    _, gap_shots, _ = load_case("merge_gaps")
    gaps, stalls, _ = load_timing("merge_gaps")
    check(load_case("merge")[1] == gap_shots, "merge_gaps has other shots")
    check(any(gaps) and stalls, "merge_gaps has no gaps or no stalls")


@test
def test_case_timing_independent():
    """The cases of runs that the model does not time share no word but no
    cell with any of the six shots before: their outputs do not depend on
    the issue cycles. Checked: the outputs equal the sequential reading."""
    for name in gc.TIMING_INDEPENDENT:
        writes, shots, expect = load_case(name)
        gc.check_timing_independent(name, shots)
        sequential, _ = hm.run_case(writes, shots)
        check(sequential == expect, "%s: differs from the sequential "
              "reading" % name)


@test
def test_case_regs():
    """Read-back file matches the model, with entry 0 and unmapped reads."""
    folder = os.path.join(fresh_cases(), "regs")
    cfg = read_hex(os.path.join(folder, "cfg.hex"), 12)
    rd = read_hex(os.path.join(folder, "rdback.hex"), 12)
    regs = hm.Registers()
    for v in cfg:
        regs.write(v >> 32, v & 0xFFFFFFFF)
    entry0 = 0
    unmapped = 0
    for v in rd:
        addr, data = v >> 32, v & 0xFFFFFFFF
        got = regs.read(addr)
        check(got[0] == data, "read 0x%04x: %x, file %x" % (addr, got[0],
                                                          data))
        in_poles = hm.POLE_BASE <= addr < hm.POLE_BASE + 6 * hm.POLE_STRIDE
        if in_poles and (addr - hm.POLE_BASE) % hm.POLE_STRIDE == 0:
            check(data == 4096, "entry 0 reads %d" % data)
            entry0 += 1
        if got[1] == hm.RESP_SLVERR:
            check(data == 0, "unmapped read not 0")
            unmapped += 1
    check(entry0 == 6 and unmapped >= 5, "regs case misses reads")


# Main
def main():
    passed = 0
    failed = 0
    print("model tests: %s" % hm.__file__, flush=True)
    for fn in TESTS:
        print("RUN  %s" % fn.__name__, flush=True)
        try:
            fn()
        except CheckFailed as exc:
            failed += 1
            print("FAIL %s: %s" % (fn.__name__, exc), flush=True)
            continue
        except Exception:
            # A crash is a failure, never a skip
            failed += 1
            traceback.print_exc()
            print("FAIL %s: crashed" % fn.__name__, flush=True)
            continue
        passed += 1
        print("PASS %s" % fn.__name__, flush=True)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
