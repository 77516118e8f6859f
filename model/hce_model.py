# Engine reference model
#
# Bit-exact model of hce_top, written from the specification
# "Six-pole heating correction engine: specification" (spec/hce.rst).
# Reads nothing; imported by model/gen_cases.py and model/test_model.py.
# Two parts, each with one job:
#   IssueTiming  the issue cycle of each shot, from a cycle-by-cycle run of
#                the input queue, scheduler and output queue (sections
#                "Slots", "Overlap", "Issue timing", "Output and credits").
#   Engine       the data path: registers, six pole grids, decay,
#                interpolation, corrector and deposit. Each shot's read and
#                write-back follow rules 1 to 3 of section "Shared words",
#                from the shots' issue cycles.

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


def window_columns(cx):
    return [c for c in range(cx - 1, cx + 3) if 0 <= c < GRID]


# Rows or columns of two windows within this distance share a row or column
WINDOW_REACH = 3


def shares_word(cx_a, cy_a, cx_b, cy_b):
    """Two windows share a memory word: rows within 3 and word ranges that
    intersect (the scheduler's check before design review DR-11)."""
    if abs(cy_a - cy_b) > WINDOW_REACH:
        return False
    lo_a, hi_a = word_range(cx_a)
    lo_b, hi_b = word_range(cx_b)
    return lo_a <= hi_b and lo_b <= hi_a


def shares_cell(cx_a, cy_a, cx_b, cy_b):
    """Two windows share a cell (section "Overlap")."""
    return (abs(cy_a - cy_b) <= WINDOW_REACH
            and abs(cx_a - cx_b) <= WINDOW_REACH)


def shares_word_only(cx_a, cy_a, cx_b, cy_b):
    """Two windows share a memory word but no cell (section "Shared words")."""
    return (shares_word(cx_a, cy_a, cx_b, cy_b)
            and not shares_cell(cx_a, cy_a, cx_b, cy_b))


# Overlap predicates of the scheduler, by name. "cell" is the
# specification's (section "Overlap"); "word" is the check of the RTL
# before design review DR-11, kept to calibrate the timing model.
OVERLAP_PREDICATES = {"cell": shares_cell, "word": shares_word}
OVERLAP_FINAL = "cell"


def bank_of(row, word):
    return 2 * (row % 4) + (word % 2)


def address_of(row, word):
    return 8 * (row // 4) + (word // 2)


# Decay of one word
def decay_index(time, t, shift):
    """Decay steps 1 and 2: return (index, new time) for a touch at t."""
    elapsed = (t - time) % TIME_MOD
    n = elapsed >> shift
    if n >= DECAY_LAST:
        return DECAY_LAST, t % TIME_MOD
    return n, (time + (n << shift)) % TIME_MOD


def decay_cell(cell, factor):
    """Decay step 3 for one cell: return (value, saturated)."""
    raw = rnd(cell * factor, 12)
    return sat(raw, CELL_MAX), raw > CELL_MAX


def decay_word(cells, time, t, table, shift):
    """Return (cells, time, index, saturated) after a touch at time t."""
    index, new_time = decay_index(time, t, shift)
    factor = table[index]
    decayed = [decay_cell(c, factor) for c in cells]
    saturated = any(flag for _, flag in decayed)
    new_cells = [v for v, _ in decayed]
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


# Read and write timing (sections "Stage table", "Overlap", "Shared words")
SLOT = 4                      # S = 16 / LANES cycles, LANES = 4
ISSUE_TO_READ = 3             # I: issue edge to read edge
LOOP_D = 23                   # D: read edge to write edge
READ_AGE = LOOP_D + 1         # rule 1: a read sees shots 24 cycles back
ISSUE_TO_WRITE = ISSUE_TO_READ + LOOP_D   # 26: write-back edge


# Issue timing (sections "Slots", "Overlap", "Issue timing", "Subfield
# start", "Output and credits", "Resets")
SLOT_LAST = SLOT - 1          # the scheduler decides in the slot's last cycle
INFLIGHT = 7                  # ceil((I + D + 1) / S) table entries
ISSUE_TO_DONE = 18            # the shot enters the output queue at edge 18
IN_QUEUE_DEPTH = 16           # hce_shotq
OUT_QUEUE_DEPTH = 16          # credits: shots issued and not yet accepted
CLEAR_GAP = 132               # the next issue comes 132 cycles after a clear
# RTL details that the specification bounds but does not fix, measured on
# the RTL with the bench's issue monitor: rst_n is registered and stretched
# (section "Resets"), so the core leaves reset after the third edge that
# samples rst_n high; the AXI side follows on the next aclk edge.
RESET_STRETCH = 3


class TimingResult:
    """Edges of each shot, counted from the first edge that samples rst_n
    high (edge 0): accept (input handshake), issue (the issue register
    drives the partitions), out (output handshake); and the edges of the
    clears."""

    def __init__(self, n):
        self.accept = [None] * n
        self.issue = [None] * n
        self.out = [None] * n
        self.clears = []


class IssueTiming:
    """Cycle-by-cycle model of the shot path's timing: the input queue, the
    scheduler (slot counter, in-flight table with ages, overlap predicate,
    output credits, initial clear, subfield-start clears, halt) and the
    output queue, driven by the source's offers and the sink's ready.

    Cycle e is the clock period after edge e. The source offers shot 0 from
    cycle stream_start + gaps[0], and shot k + 1 from gaps[k + 1] cycles
    after the edge that accepted shot k. The sink holds shot_out_ready low
    in the cycles stream_start + first to stream_start + first + length - 1
    of each stall window (first, length). halt is a list of (first cycle,
    cycles) windows in which the control register's halt bit is set."""

    def __init__(self, overlap=OVERLAP_FINAL, aclk_at_release=True):
        self.overlap = OVERLAP_PREDICATES[overlap]
        self.aclk_at_release = aclk_at_release

    def run(self, shots, stream_start, gaps=None, stalls=(), halt=(),
            limit=None):
        n = len(shots)
        fields = [Shot(w) for w in shots]
        if gaps is None:
            gaps = [0] * n
        if len(gaps) != n:
            raise ValueError("%d gaps for %d shots" % (len(gaps), n))
        if limit is None:
            limit = stream_start + sum(gaps) + 200 * n + 2000
        self.result = TimingResult(n)
        self.reset_state()
        self.shots = fields
        offer = stream_start + gaps[0] if n else None
        src_next = 0
        stalled = stall_cycles(stalls, stream_start)
        halted = stall_cycles(halt, 0)
        # Cycle -1 ends with edge 0, the first edge that samples rst_n high
        e = -1
        while self.done < n:
            if e > limit:
                raise RuntimeError("issue timing: %d of %d shots out after "
                                   "%d cycles" % (self.done, n, limit))
            src_valid = src_next < n and e >= offer
            accepted = self.cycle(e, src_valid, src_next, e not in stalled,
                                  e in halted)
            if accepted:
                self.result.accept[src_next] = e + 1
                src_next += 1
                if src_next < n:
                    offer = e + 1 + gaps[src_next]
            e += 1
        return self.result

    def reset_state(self):
        # Reset block: rst_n registered RESET_STRETCH - 1 times; the core
        # reset is their AND with rst_n, registered; then the AXI reset
        self.rst_history = [0] * (RESET_STRETCH - 1)
        self.core_rst_n = 0
        self.axi_rst_n = 0
        self.both_out = 0
        self.core_open = 0
        self.reset_core()
        self.done = 0

    def reset_core(self):
        # Registers reset by the core reset
        self.slot = 0
        self.running = False
        self.wait = 0
        self.cleared = False
        self.init_done = 0
        self.credits = 0
        self.free = 0
        self.entries = [None] * INFLIGHT
        self.inq = []
        self.out_fifo = []
        self.out_head = None

    def overlap_with_table(self, head):
        for ent in self.entries:
            if ent is None or not ent["block"]:
                continue
            other = self.shots[ent["index"]]
            if self.overlap(head.cx, head.cy, other.cx, other.cy):
                return True
        return False

    def table_empty(self):
        return all(ent is None or not ent["valid"] for ent in self.entries)

    def cycle(self, e, src_valid, src_index, sink_ready, halt):
        """Evaluate cycle e and apply edge e + 1; return the input
        handshake."""
        # Cycle e: combinational values from the registers after edge e
        in_ready = self.core_open and len(self.inq) < IN_QUEUE_DEPTH
        push = src_valid and in_ready
        head = self.shots[self.inq[0]] if self.inq else None
        slot_last = self.slot == SLOT_LAST
        wait_idle = self.wait == 0
        if not self.running:
            clear_due = bool(self.both_out)
        else:
            clear_due = (head is not None and head.start and not self.cleared
                         and self.table_empty() and not halt)
        clear_now = slot_last and wait_idle and clear_due
        issue_now = (slot_last and wait_idle and self.running
                     and head is not None
                     and (not head.start or self.cleared)
                     and not self.overlap_with_table(head)
                     and self.credits < OUT_QUEUE_DEPTH
                     and not halt)
        out_valid = self.core_open and self.out_head is not None
        pop = out_valid and sink_ready
        done = None
        for ent in self.entries:
            if ent is None or not ent["valid"]:
                continue
            if ent["age"] == ISSUE_TO_DONE:
                done = ent["index"]
        fifo_pop = bool(self.out_fifo) and (self.out_head is None or pop)
        # Edge e + 1
        edge = e + 1
        aclk_edge = (edge % 2 == 0) == self.aclk_at_release
        core_was = self.core_rst_n
        self.core_rst_n = int(all(self.rst_history))
        self.rst_history = [1] + self.rst_history[:-1]
        axi_was = self.axi_rst_n
        if aclk_edge:
            self.axi_rst_n = core_was
        init_was = self.init_done
        self.both_out = int(core_was and axi_was)
        core_open_next = int(core_was and axi_was and init_was)
        if not core_was:
            self.reset_core()
            self.core_open = core_open_next
            return False
        self.core_open = core_open_next
        if pop:
            self.result.out[self.done] = edge
            self.done += 1
        self.apply_edge(edge, slot_last, wait_idle, clear_now, issue_now,
                        push, src_index, pop, done, fifo_pop)
        return push

    def apply_edge(self, edge, slot_last, wait_idle, clear_now, issue_now,
                   push, src_index, pop, done, fifo_pop):
        # Slot counter and clear sequence
        self.slot = (self.slot + 1) % SLOT
        if self.running and wait_idle:
            self.init_done = 1
        if clear_now:
            if self.running:
                self.cleared = True
            self.running = True
            self.wait = CLEAR_GAP - 1
            self.result.clears.append(edge)
        elif not wait_idle:
            self.wait -= 1
        if issue_now and not clear_now:
            self.cleared = False
        # In-flight table: age the entries, then fill the free one
        for ent in self.entries:
            if ent is None or not ent["valid"]:
                continue
            ent["valid"] = ent["age"] < ISSUE_TO_WRITE
            ent["block"] = ent["age"] < READ_AGE - 1
            ent["age"] += 1
        if issue_now:
            index = self.inq.pop(0)
            self.entries[self.free] = {"index": index, "age": 1,
                                       "valid": True, "block": True}
            self.free = (self.free + 1) % INFLIGHT
            self.result.issue[index] = edge
        # Credits
        if issue_now and not pop:
            self.credits += 1
        elif pop and not issue_now:
            self.credits -= 1
        # Queues
        if push:
            self.inq.append(src_index)
        if fifo_pop:
            self.out_head = self.out_fifo.pop(0)
        elif pop:
            self.out_head = None
        if done is not None:
            self.out_fifo.append(done)


def stall_cycles(windows, origin):
    """Set of cycles covered by (first, length) windows after origin."""
    cycles = set()
    for first, length in windows:
        for c in range(first, first + length):
            cycles.add(origin + c)
    return cycles


# Pole state
class Pole:
    """One pole's 64 x 64 grid as 16 words per row.

    cells and time hold each word's latest content: the word as the last
    shot wrote it. The log keeps, for the writes of recent shots, the
    content that each write replaced, so that a read at a given issue cycle
    returns the word as rule 1 of section "Shared words" says. writer names
    the last writer of each word, (shot number, its own decay index), or
    None for the clear; it serves the case checks alone."""

    def __init__(self):
        self.cells = [[[0] * CELLS_PER_WORD for _ in range(WORDS_PER_ROW)]
                      for _ in range(GRID)]
        self.time = [[0] * WORDS_PER_ROW for _ in range(GRID)]
        self.writer = [[None] * WORDS_PER_ROW for _ in range(GRID)]
        self.log = []

    def clear(self, t):
        for r in range(GRID):
            for w in range(WORDS_PER_ROW):
                self.cells[r][w] = [0] * CELLS_PER_WORD
                self.time[r][w] = t % TIME_MOD
                self.writer[r][w] = None
        self.log = []

    def cell(self, r, c):
        if 0 <= r < GRID and 0 <= c < GRID:
            return self.cells[r][c >> 2][c & 3]
        return 0

    def latest(self, r, w):
        """Rules 3b and 3c: the word's latest content, (cells, time), as
        last written by an earlier shot or by the subfield clear."""
        return list(self.cells[r][w]), self.time[r][w]

    def read(self, r, w, issue):
        """Rule 1: the word as last written by the subfield clear or by a
        shot issued at least READ_AGE cycles before issue, and by no later
        shot. A clear empties the log: no shot is in flight at a clear."""
        cells, time = self.latest(r, w)
        for writer, row, word, before_cells, before_time in reversed(self.log):
            if writer <= issue - READ_AGE:
                break
            if row == r and word == w:
                cells, time = list(before_cells), before_time
        return cells, time

    def written_since(self, r, w, issue):
        """Whether a shot issued less than READ_AGE cycles before issue
        wrote the word: the write that rule 3b merges."""
        for writer, row, word, _, _ in reversed(self.log):
            if writer <= issue - READ_AGE:
                return False
            if row == r and word == w:
                return True
        return False

    def write(self, r, w, cells, time, issue, writer=None):
        """Write-back of the shot issued at issue."""
        self.log.append((issue, r, w, self.cells[r][w], self.time[r][w]))
        self.cells[r][w] = list(cells)
        self.time[r][w] = time
        self.writer[r][w] = writer

    def retire(self, issue):
        """Drop log entries that no read from issue on can reach."""
        keep = [e for e in self.log if e[0] > issue - READ_AGE]
        self.log = keep


# Engine
class Engine:
    """Model of hce_top's data path: registers, six poles, corrector.

    process() takes each shot with its issue cycle. Without one, the shot
    is taken to issue READ_AGE cycles after the one before, which gives the
    sequential reading (rule 4 of section "Shared words")."""

    def __init__(self):
        self.regs = Registers()
        self.poles = [Pole() for _ in range(POLES)]
        self.stats = {}
        self.last = None
        self.last_issue = None
        self.shot_no = 0
        self.outputs = []
        # Merge records for the case checks: one dict per word and pole in
        # which rule 3b merged an earlier shot's write
        self.merges = []
        self.reset()

    def reset(self):
        # Reset runs the subfield clear with time 0
        self.regs.reset()
        for pole in self.poles:
            pole.clear(0)
        self.last_issue = None

    def count(self, name, n=1):
        self.stats[name] = self.stats.get(name, 0) + n

    def write(self, addr, data, wstrb=WSTRB_FULL):
        return self.regs.write(addr, data, wstrb)

    def read(self, addr):
        return self.regs.read(addr)

    def next_issue(self, issue, start):
        """Check the issue cycle against the one before, or choose it:
        READ_AGE cycles after the one before, ISSUE_TO_WRITE cycles for a
        subfield start (every shot ahead has written back)."""
        if issue is None:
            if self.last_issue is None:
                return 0
            if start:
                return self.last_issue + ISSUE_TO_WRITE
            return self.last_issue + READ_AGE
        if self.last_issue is not None and issue < self.last_issue + SLOT:
            raise ValueError("issue cycle %d less than a slot after %d"
                             % (issue, self.last_issue))
        return issue

    def process(self, word, issue=None):
        """Process one shot word issued at cycle issue; return the output."""
        shot = Shot(word)
        issue = self.next_issue(issue, shot.start)
        if shot.start:
            # Section "Subfield start": every shot ahead has written back
            if (self.last_issue is not None
                    and issue < self.last_issue + ISSUE_TO_WRITE):
                raise ValueError("subfield start at %d with a shot in flight"
                                 % issue)
            for pole in self.poles:
                pole.clear(shot.t)
            self.count("subfield_start")
        tables = [self.regs.pole_tables(p) for p in range(POLES)]
        reads = []
        heats = []
        for p in range(POLES):
            decay, _, _, shift = tables[p]
            pole = self.poles[p]
            pole.retire(issue)
            words = self.read_window(pole, shot, issue, decay, shift)
            reads.append(words)
            heats.append(self.heat(words, shot))
        s = sum(heats)
        bp, sl, of = self.regs.corrector()
        factor, f = correct(bp, sl, of, s)
        dose_c = corrected_dose(shot.dose, factor)
        self.note_corrector(f, shot.dose, factor, dose_c)
        merged = 0
        for p in range(POLES):
            decay, gauss, amp, shift = tables[p]
            self.deposit(reads[p], shot, gauss, amp, dose_c)
            merged += self.write_back(p, reads[p], shot, issue, decay,
                                      shift)
        if merged:
            self.count("merged_shots")
            self.count("merged_words", merged)
        self.last = {"heats": heats, "sum": s, "factor": factor,
                     "f": f, "dose_c": dose_c, "merged_words": merged}
        self.last_issue = issue
        self.shot_no += 1
        self.count("shots")
        return with_dose(word, dose_c)

    def read_window(self, pole, shot, issue, decay, shift):
        """Rules 1 and 2: read each touched word and decay it.
        Return {(row, word): own} with own a dict of cells, time, index."""
        words = {}
        lo, hi = word_range(shot.cx)
        for r in window_rows(shot.cy):
            for w in range(lo, hi + 1):
                cells, time = pole.read(r, w, issue)
                new_cells, new_time, index, saturated = decay_word(
                    cells, time, shot.t, decay, shift)
                if index == DECAY_LAST:
                    self.count("decay_index_last")
                if saturated:
                    self.count("decay_saturated")
                words[(r, w)] = {"cells": new_cells, "time": new_time,
                                 "index": index, "read_time": time}
        return words

    def heat(self, words, shot):
        """Interpolation from the shot's own decayed words (rule 2)."""
        def own(r, c):
            if not (0 <= r < GRID and 0 <= c < GRID):
                return 0
            return words[(r, c >> 2)]["cells"][c & 3]
        c11 = own(shot.cy, shot.cx)
        c12 = own(shot.cy, shot.cx + 1)
        c21 = own(shot.cy + 1, shot.cx)
        c22 = own(shot.cy + 1, shot.cx + 1)
        return interpolate(c11, c12, c21, c22, shot.fx, shot.fy)

    def deposit(self, words, shot, gauss, amp, dose_c):
        """Deposit step 4 into the shot's own decayed words."""
        wt = deposit_weights(amp, gauss, shot.fx, shot.fy)
        for i in range(GAUSS_TAPS):
            r = shot.cy - 1 + i
            for j in range(GAUSS_TAPS):
                c = shot.cx - 1 + j
                if not (0 <= r < GRID and 0 <= c < GRID):
                    continue
                cells = words[(r, c >> 2)]["cells"]
                inc = increment(dose_c, wt[i][j])
                total = cells[c & 3] + inc
                if total > CELL_MAX:
                    self.count("cell_saturated")
                cells[c & 3] = sat(total, CELL_MAX)

    def write_back(self, p, words, shot, issue, decay, shift):
        """Rule 3: form and write each touched word cell by cell.
        Return the number of words that an earlier shot wrote since the
        read (the words where rule 3b merges that write)."""
        pole = self.poles[p]
        columns = window_columns(shot.cx)
        merged = 0
        for (r, w), own in words.items():
            latest_cells, latest_time = pole.latest(r, w)
            written = pole.written_since(r, w, issue)
            index, new_time = decay_index(latest_time, shot.t, shift)
            cells = []
            for lane in range(CELLS_PER_WORD):
                if 4 * w + lane in columns:
                    # Rule 3a: the shot's own value
                    cells.append(own["cells"][lane])
                else:
                    # Rule 3b: the latest content, decayed to the shot's t
                    value, _ = decay_cell(latest_cells[lane], decay[index])
                    cells.append(value)
            if written:
                merged += 1
                self.note_merge(p, r, w, pole.writer[r][w], own["index"],
                                index)
            # Rule 3c: Decay step 2 for t and the latest content's time
            pole.write(r, w, cells, new_time, issue,
                       (self.shot_no, own["index"]))
        return merged

    def note_merge(self, p, r, w, writer, own_index, merge_index):
        """Record a merge: the shot, the pole, the word, the earlier writer
        and its own decay index there, this shot's own and merge indices."""
        writer_no, writer_index = writer
        self.merges.append({"shot": self.shot_no, "pole": p, "row": r,
                            "word": w, "writer": writer_no,
                            "writer_index": writer_index,
                            "own_index": own_index,
                            "merge_index": merge_index})

    def note_corrector(self, f, dose, factor, dose_c):
        if f < 0:
            self.count("factor_clamp_0")
        if f > FACTOR_MAX:
            self.count("factor_clamp_max")
        if rnd(dose * factor, FACTOR_SHIFT) > DOSE_MAX:
            self.count("dose_saturated")


def run_case(writes, shots, issues=None):
    """Fresh engine: apply writes in order, process shots at their issue
    cycles (sequential reading without them); return outputs and engine."""
    engine = Engine()
    for addr, data in writes:
        resp = engine.write(addr, data)
        if resp != RESP_OKAY:
            raise ValueError("write to 0x%04x refused" % addr)
    if issues is None:
        issues = [None] * len(shots)
    if len(issues) != len(shots):
        raise ValueError("%d issue cycles for %d shots"
                         % (len(issues), len(shots)))
    outputs = [engine.process(word, issue)
               for word, issue in zip(shots, issues)]
    engine.outputs = outputs
    return outputs, engine
