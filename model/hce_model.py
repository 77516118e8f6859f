# Engine reference model
#
# Bit-exact model of hce_top, written from the specification
# "Six-pole heating correction engine: specification" (spec/hce.rst).
# Reads nothing; imported by model/gen_cases.py and model/test_model.py.
# Shots are processed strictly in arrival order: the engine's overlap
# check makes the hardware equal to this sequential order.

# Grid and memory (section "Heat map and memory")
GRID = 64
WORDS_PER_ROW = 16
CELLS_PER_WORD = 4
CELL_MAX = 4095
TIME_MOD = 1 << 16
POLES = 6

# Number formats (section "Arithmetic")
DECAY_ENTRIES = 64
DECAY_ONE = 4096
DECAY_MASK = (1 << 13) - 1
DECAY_LAST = 63
GAUSS_PHASES = 16
GAUSS_TAPS = 4
GAUSS_MASK = (1 << 12) - 1
AMP_MASK = (1 << 16) - 1
SHIFT_MASK = (1 << 4) - 1
SEGMENTS = 16
BP_MASK = (1 << 15) - 1
U16_MASK = (1 << 16) - 1
FACTOR_MAX = 65535
DOSE_MAX = 65535
FACTOR_SHIFT = 15
SLOPE_SHIFT = 12

# Shot word fields (section "Shot word")
SHOT_BITS = 96
FX_LSB = 0
CX_LSB = 6
FY_LSB = 12
CY_LSB = 18
W_LSB = 24
H_LSB = 32
DOSE_LSB = 40
T_LSB = 56
START_BIT = 72
TAG_LSB = 73

# Register map (section "AXI4-Lite registers")
ID_VALUE = 0x48434501
REG_ID = 0x0000
REG_CONTROL = 0x0004
REG_STATUS = 0x0008
CORR_BASE = 0x0100
CORR_STRIDE = 16
CORR_BP = 0x0
CORR_SL = 0x4
CORR_OF = 0x8
POLE_BASE = 0x1000
POLE_STRIDE = 0x400
CFG_DECAY_LAST = 0x3F
CFG_GAUSS_FIRST = 0x40
CFG_GAUSS_LAST = 0x7F
CFG_AMP = 0x80
CFG_SHIFT = 0x81
RESP_OKAY = 0
RESP_SLVERR = 2
WSTRB_FULL = 0xF


# Rounding and saturation
def rnd(v, n):
    return (v + (1 << (n - 1))) >> n


def sat(v, m):
    return min(v, m)


def to_signed16(v):
    v &= U16_MASK
    if v >= 0x8000:
        return v - 0x10000
    return v


# Shot word
def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


class Shot:
    """Fields of one 96-bit shot word."""

    def __init__(self, word):
        self.word = word
        self.fx = field(word, FX_LSB, 6)
        self.cx = field(word, CX_LSB, 6)
        self.fy = field(word, FY_LSB, 6)
        self.cy = field(word, CY_LSB, 6)
        self.dose = field(word, DOSE_LSB, 16)
        self.t = field(word, T_LSB, 16)
        self.start = field(word, START_BIT, 1)


def make_shot(cx, cy, fx, fy, dose, t, start=0, w=0, h=0, tag=0):
    """Pack the fields into a 96-bit shot word."""
    word = fx << FX_LSB
    word |= cx << CX_LSB
    word |= fy << FY_LSB
    word |= cy << CY_LSB
    word |= w << W_LSB
    word |= h << H_LSB
    word |= dose << DOSE_LSB
    word |= (t % TIME_MOD) << T_LSB
    word |= start << START_BIT
    word |= tag << TAG_LSB
    return word


def with_dose(word, dose):
    """Output word: the input word with [55:40] replaced."""
    mask = U16_MASK << DOSE_LSB
    return (word & ~mask) | (dose << DOSE_LSB)


# Window geometry
def word_range(cx):
    lo = max(cx - 1, 0) >> 2
    hi = min(cx + 2, GRID - 1) >> 2
    return lo, hi


def window_rows(cy):
    return [r for r in range(cy - 1, cy + 3) if 0 <= r < GRID]


def overlaps(cx_a, cy_a, cx_b, cy_b):
    """Two windows share a memory word (section "Overlap")."""
    if abs(cy_a - cy_b) > 3:
        return False
    lo_a, hi_a = word_range(cx_a)
    lo_b, hi_b = word_range(cx_b)
    return lo_a <= hi_b and lo_b <= hi_a


def bank_of(row, word):
    return 2 * (row % 4) + (word % 2)


def address_of(row, word):
    return 8 * (row // 4) + (word // 2)


# Decay of one word
def decay_word(cells, time, t, table, shift):
    """Return (cells, time, index, saturated) after a touch at time t."""
    elapsed = (t - time) % TIME_MOD
    n = elapsed >> shift
    if n >= DECAY_LAST:
        index = DECAY_LAST
        new_time = t % TIME_MOD
    else:
        index = n
        new_time = (time + (n << shift)) % TIME_MOD
    factor = table[index]
    raw = [rnd(c * factor, 12) for c in cells]
    saturated = any(v > CELL_MAX for v in raw)
    new_cells = [sat(v, CELL_MAX) for v in raw]
    return new_cells, new_time, index, saturated


# Interpolation
def interpolate(c11, c12, c21, c22, fx, fy):
    h0 = c11 * (64 - fx) + c12 * fx
    h1 = c21 * (64 - fx) + c22 * fx
    return rnd(h0 * (64 - fy) + h1 * fy, 12)


# Corrector
def select_segment(bp, s):
    seg = 0
    for m in range(SEGMENTS):
        if bp[m] <= s:
            seg = m
    return seg


def correct(bp, sl, of, s):
    """Return (factor, raw f) for heat sum s."""
    m = select_segment(bp, s)
    d = s - bp[m]
    # Python >> on negative ints is arithmetic (floor), as specified
    f = of[m] + ((to_signed16(sl[m]) * d) >> SLOPE_SHIFT)
    factor = min(max(f, 0), FACTOR_MAX)
    return factor, f


def corrected_dose(dose, factor):
    return sat(rnd(dose * factor, FACTOR_SHIFT), DOSE_MAX)


# Deposit weights
def deposit_weights(amp, gauss, fx, fy):
    """wt[i][j] for window row i, column j."""
    px = fx >> 2
    py = fy >> 2
    ay = [rnd(amp * gauss[py][i], 12) for i in range(GAUSS_TAPS)]
    wt = []
    for i in range(GAUSS_TAPS):
        row = [rnd(ay[i] * gauss[px][j], 12) for j in range(GAUSS_TAPS)]
        wt.append(row)
    return wt


def increment(dose_c, weight):
    return rnd(dose_c * weight, 16)


# Register file
class Registers:
    """AXI4-Lite register map; tables start undefined (None)."""

    def __init__(self):
        self.control = 0
        self.bp = [None] * SEGMENTS
        self.sl = [None] * SEGMENTS
        self.of = [None] * SEGMENTS
        self.pole_cfg = []
        for _ in range(POLES):
            cfg = [None] * (CFG_SHIFT + 1)
            cfg[0] = DECAY_ONE
            self.pole_cfg.append(cfg)

    def reset(self):
        # Tables and corrector keep their contents through reset
        self.control = 0

    def decode(self, addr):
        """Return (kind, index, sub) or None for an unmapped address."""
        # Bits [1:0] are not decoded (see the model README)
        a = addr & 0xFFFC
        if a == REG_ID:
            return ("id", 0, 0)
        if a == REG_CONTROL:
            return ("control", 0, 0)
        if a == REG_STATUS:
            return ("status", 0, 0)
        if CORR_BASE <= a < CORR_BASE + SEGMENTS * CORR_STRIDE:
            m = (a - CORR_BASE) // CORR_STRIDE
            off = (a - CORR_BASE) % CORR_STRIDE
            if off in (CORR_BP, CORR_SL, CORR_OF):
                return ("corr", m, off)
            return None
        if POLE_BASE <= a < POLE_BASE + POLES * POLE_STRIDE:
            p = (a - POLE_BASE) // POLE_STRIDE
            word = ((a - POLE_BASE) % POLE_STRIDE) // 4
            if word <= CFG_SHIFT:
                return ("pole", p, word)
            return None
        return None

    def write(self, addr, data, wstrb=WSTRB_FULL):
        """Apply one AXI write; return the response code."""
        target = self.decode(addr)
        if target is None:
            return RESP_SLVERR
        if wstrb != WSTRB_FULL:
            return RESP_SLVERR
        kind, index, sub = target
        if kind in ("id", "status"):
            return RESP_SLVERR
        if kind == "control":
            self.control = data & 1
            return RESP_OKAY
        if kind == "corr":
            if sub == CORR_BP:
                self.bp[index] = data & BP_MASK
            elif sub == CORR_SL:
                self.sl[index] = data & U16_MASK
            else:
                self.of[index] = data & U16_MASK
            return RESP_OKAY
        if sub == 0:
            return RESP_SLVERR
        self.pole_cfg[index][sub] = data & cfg_mask(sub)
        return RESP_OKAY

    def read(self, addr, status=0):
        """Return (rdata, response); status is the live status word."""
        target = self.decode(addr)
        if target is None:
            return 0, RESP_SLVERR
        kind, index, sub = target
        if kind == "id":
            return ID_VALUE, RESP_OKAY
        if kind == "control":
            return self.control, RESP_OKAY
        if kind == "status":
            return status, RESP_OKAY
        if kind == "corr":
            table = {CORR_BP: self.bp, CORR_SL: self.sl, CORR_OF: self.of}[sub]
            return defined(table[index], addr), RESP_OKAY
        return defined(self.pole_cfg[index][sub], addr), RESP_OKAY

    def pole_tables(self, p):
        """Return (decay table, Gaussian table, amplitude, shift)."""
        cfg = self.pole_cfg[p]
        base = POLE_BASE + p * POLE_STRIDE
        decay = [defined(cfg[i], base + 4 * i) for i in range(DECAY_ENTRIES)]
        gauss = []
        for ph in range(GAUSS_PHASES):
            taps = []
            for j in range(GAUSS_TAPS):
                a = CFG_GAUSS_FIRST + GAUSS_TAPS * ph + j
                taps.append(defined(cfg[a], base + 4 * a))
            gauss.append(taps)
        amp = defined(cfg[CFG_AMP], base + 4 * CFG_AMP)
        shift = defined(cfg[CFG_SHIFT], base + 4 * CFG_SHIFT)
        return decay, gauss, amp, shift

    def corrector(self):
        bp = [defined(v, CORR_BASE + 16 * m) for m, v in enumerate(self.bp)]
        sl = [defined(v, CORR_BASE + 16 * m + 4) for m, v in enumerate(self.sl)]
        of = [defined(v, CORR_BASE + 16 * m + 8) for m, v in enumerate(self.of)]
        return bp, sl, of


def cfg_mask(sub):
    if sub <= CFG_DECAY_LAST:
        return DECAY_MASK
    if sub <= CFG_GAUSS_LAST:
        return GAUSS_MASK
    if sub == CFG_AMP:
        return AMP_MASK
    return SHIFT_MASK


def defined(value, addr):
    # An unwritten table entry is undefined after power-up
    if value is None:
        raise ValueError("register 0x%04x used before it was written" % addr)
    return value


# Pole state
class Pole:
    """One pole's 64 x 64 grid as 16 words per row."""

    def __init__(self):
        self.cells = [[[0] * CELLS_PER_WORD for _ in range(WORDS_PER_ROW)]
                      for _ in range(GRID)]
        self.time = [[0] * WORDS_PER_ROW for _ in range(GRID)]

    def clear(self, t):
        for r in range(GRID):
            for w in range(WORDS_PER_ROW):
                self.cells[r][w] = [0] * CELLS_PER_WORD
                self.time[r][w] = t % TIME_MOD

    def cell(self, r, c):
        if 0 <= r < GRID and 0 <= c < GRID:
            return self.cells[r][c >> 2][c & 3]
        return 0


# Engine
class Engine:
    """Sequential model of hce_top: registers, six poles, corrector."""

    def __init__(self):
        self.regs = Registers()
        self.poles = [Pole() for _ in range(POLES)]
        self.stats = {}
        self.last = None
        self.reset()

    def reset(self):
        # Reset runs the subfield clear with time 0
        self.regs.reset()
        for pole in self.poles:
            pole.clear(0)

    def count(self, name, n=1):
        self.stats[name] = self.stats.get(name, 0) + n

    def write(self, addr, data, wstrb=WSTRB_FULL):
        return self.regs.write(addr, data, wstrb)

    def read(self, addr):
        return self.regs.read(addr)

    def process(self, word):
        """Process one shot word; return the output word."""
        shot = Shot(word)
        if shot.start:
            for pole in self.poles:
                pole.clear(shot.t)
            self.count("subfield_start")
        tables = [self.regs.pole_tables(p) for p in range(POLES)]
        heats = []
        for p in range(POLES):
            decay, _, _, shift = tables[p]
            self.decay_window(self.poles[p], shot, decay, shift)
            heats.append(self.heat(self.poles[p], shot))
        s = sum(heats)
        bp, sl, of = self.regs.corrector()
        factor, f = correct(bp, sl, of, s)
        dose_c = corrected_dose(shot.dose, factor)
        self.note_corrector(f, shot.dose, factor, dose_c)
        for p in range(POLES):
            _, gauss, amp, _ = tables[p]
            self.deposit(self.poles[p], shot, gauss, amp, dose_c)
        self.last = {"heats": heats, "sum": s, "factor": factor,
                     "f": f, "dose_c": dose_c}
        self.count("shots")
        return with_dose(word, dose_c)

    def decay_window(self, pole, shot, decay, shift):
        lo, hi = word_range(shot.cx)
        for r in window_rows(shot.cy):
            for w in range(lo, hi + 1):
                cells, time, index, saturated = decay_word(
                    pole.cells[r][w], pole.time[r][w], shot.t, decay, shift)
                if index == DECAY_LAST:
                    self.count("decay_index_last")
                if saturated:
                    self.count("decay_saturated")
                pole.cells[r][w] = cells
                pole.time[r][w] = time

    def heat(self, pole, shot):
        c11 = pole.cell(shot.cy, shot.cx)
        c12 = pole.cell(shot.cy, shot.cx + 1)
        c21 = pole.cell(shot.cy + 1, shot.cx)
        c22 = pole.cell(shot.cy + 1, shot.cx + 1)
        return interpolate(c11, c12, c21, c22, shot.fx, shot.fy)

    def deposit(self, pole, shot, gauss, amp, dose_c):
        wt = deposit_weights(amp, gauss, shot.fx, shot.fy)
        for i in range(GAUSS_TAPS):
            r = shot.cy - 1 + i
            for j in range(GAUSS_TAPS):
                c = shot.cx - 1 + j
                if not (0 <= r < GRID and 0 <= c < GRID):
                    continue
                inc = increment(dose_c, wt[i][j])
                total = pole.cells[r][c >> 2][c & 3] + inc
                if total > CELL_MAX:
                    self.count("cell_saturated")
                pole.cells[r][c >> 2][c & 3] = sat(total, CELL_MAX)

    def note_corrector(self, f, dose, factor, dose_c):
        if f < 0:
            self.count("factor_clamp_0")
        if f > FACTOR_MAX:
            self.count("factor_clamp_max")
        if rnd(dose * factor, FACTOR_SHIFT) > DOSE_MAX:
            self.count("dose_saturated")


def run_case(writes, shots):
    """Fresh engine: apply writes in order, process shots; return outputs."""
    engine = Engine()
    for addr, data in writes:
        resp = engine.write(addr, data)
        if resp != RESP_OKAY:
            raise ValueError("write to 0x%04x refused" % addr)
    outputs = [engine.process(word) for word in shots]
    return outputs, engine
