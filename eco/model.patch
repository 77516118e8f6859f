--- a/model/hce_model.py
+++ b/model/hce_model.py
@@ -11,6 +11,10 @@
 #                interpolation, corrector and deposit. Each shot's read and
 #                write-back follow rules 1 to 3 of section "Shared words",
 #                from the shots' issue cycles.
+# This is the model of revision 2 (section "Revisions"): its identification
+# values and its limit events register (section "Limit events register").
+# The register is untimed: each shot's event reaches it in shot order, and
+# register operations between shots (run_case_ops) act between them.
 
 # Grid and memory (section "Heat map and memory")
 GRID = 64
@@ -52,10 +56,15 @@
 TAG_LSB = 73
 
 # Register map (section "AXI4-Lite registers")
-ID_VALUE = 0x48434501
+# Identification, revision 2 (section "Revisions"): "HCE" and revision 0x02
+ID_VALUE = 0x48434502
+# TAP IDCODE, revision 2 (section "TAP"): version 2 in bits [31:28]
+IDCODE_VALUE = 0x2EC06001
+REVISION = 2
 REG_ID = 0x0000
 REG_CONTROL = 0x0004
 REG_STATUS = 0x0008
+REG_LIMIT = 0x000C
 CORR_BASE = 0x0100
 CORR_STRIDE = 16
 CORR_BP = 0x0
@@ -72,6 +81,19 @@
 RESP_SLVERR = 2
 WSTRB_FULL = 0xF
 
+# Limit events register, revision 2 (section "Limit events register"):
+# [0] low, [1] high, [31:16] count; a write of 1 to bit 0, 1 or 2 clears
+# low, high or the count
+LIMIT_LOW_BIT = 0
+LIMIT_HIGH_BIT = 1
+LIMIT_COUNT_CLEAR_BIT = 2
+LIMIT_COUNT_LSB = 16
+LIMIT_COUNT_MAX = 65535
+LIMIT_CLEAR_MASK = 0x7
+# Events of a shot (Events, item 2)
+EVENT_LOW = "low"
+EVENT_HIGH = "high"
+
 
 # Rounding and saturation
 def rnd(v, n):
@@ -237,6 +259,21 @@
     return factor, f
 
 
+def limit_event(factor):
+    """A shot's limit event from its factor (revision 2, section "Limit
+    events register", Events, item 2): low at 0, high at 65535."""
+    if factor == 0:
+        return EVENT_LOW
+    if factor == FACTOR_MAX:
+        return EVENT_HIGH
+    return None
+
+
+def factor_limit(event):
+    """The factor of a limit event."""
+    return 0 if event == EVENT_LOW else FACTOR_MAX
+
+
 def corrected_dose(dose, factor):
     return sat(rnd(dose * factor, FACTOR_SHIFT), DOSE_MAX)
 
@@ -264,6 +301,9 @@
 
     def __init__(self):
         self.control = 0
+        self.limit_low = 0
+        self.limit_high = 0
+        self.limit_count = 0
         self.bp = [None] * SEGMENTS
         self.sl = [None] * SEGMENTS
         self.of = [None] * SEGMENTS
@@ -274,8 +314,38 @@
             self.pole_cfg.append(cfg)
 
     def reset(self):
-        # Tables and corrector keep their contents through reset
+        # Tables and corrector keep their contents through reset; the limit
+        # events register resets with the core reset (revision 2)
         self.control = 0
+        self.limit_low = 0
+        self.limit_high = 0
+        self.limit_count = 0
+
+    def limit_value(self):
+        """The limit events register as a read returns it."""
+        value = self.limit_low << LIMIT_LOW_BIT
+        value |= self.limit_high << LIMIT_HIGH_BIT
+        value |= self.limit_count << LIMIT_COUNT_LSB
+        return value
+
+    def limit_edge(self, event=None, clear=0):
+        """One clk edge of the limit events register: the event that
+        reaches it there (EVENT_LOW, EVENT_HIGH or None) and the clear bits
+        of a write whose write edge it is (0 without one). Items 4 and 6
+        and the table of requests that meet at one edge: an event wins
+        over a clear of its flag, and a count clear with an event leaves
+        the count at 1."""
+        clear_low = (clear >> LIMIT_LOW_BIT) & 1
+        clear_high = (clear >> LIMIT_HIGH_BIT) & 1
+        clear_count = (clear >> LIMIT_COUNT_CLEAR_BIT) & 1
+        self.limit_low = int(event == EVENT_LOW
+                             or (self.limit_low and not clear_low))
+        self.limit_high = int(event == EVENT_HIGH
+                              or (self.limit_high and not clear_high))
+        count = 0 if clear_count else self.limit_count
+        if event is not None:
+            count = min(count + 1, LIMIT_COUNT_MAX)
+        self.limit_count = count
 
     def decode(self, addr):
         """Return (kind, index, sub) or None for an unmapped address."""
@@ -287,6 +357,8 @@
             return ("control", 0, 0)
         if a == REG_STATUS:
             return ("status", 0, 0)
+        if a == REG_LIMIT:
+            return ("limit", 0, 0)
         if CORR_BASE <= a < CORR_BASE + SEGMENTS * CORR_STRIDE:
             m = (a - CORR_BASE) // CORR_STRIDE
             off = (a - CORR_BASE) % CORR_STRIDE
@@ -314,6 +386,10 @@
         if kind == "control":
             self.control = data & 1
             return RESP_OKAY
+        if kind == "limit":
+            # A write edge with no event; bits [31:3] are ignored
+            self.limit_edge(None, data & LIMIT_CLEAR_MASK)
+            return RESP_OKAY
         if kind == "corr":
             if sub == CORR_BP:
                 self.bp[index] = data & BP_MASK
@@ -339,6 +415,8 @@
             return self.control, RESP_OKAY
         if kind == "status":
             return status, RESP_OKAY
+        if kind == "limit":
+            return self.limit_value(), RESP_OKAY
         if kind == "corr":
             table = {CORR_BP: self.bp, CORR_SL: self.sl, CORR_OF: self.of}[sub]
             return defined(table[index], addr), RESP_OKAY
@@ -767,6 +845,9 @@
         factor, f = correct(bp, sl, of, s)
         dose_c = corrected_dose(shot.dose, factor)
         self.note_corrector(f, shot.dose, factor, dose_c)
+        event = limit_event(factor)
+        self.regs.limit_edge(event)
+        self.note_limit(event, f)
         merged = 0
         for p in range(POLES):
             decay, gauss, amp, shift = tables[p]
@@ -777,7 +858,8 @@
             self.count("merged_shots")
             self.count("merged_words", merged)
         self.last = {"heats": heats, "sum": s, "factor": factor,
-                     "f": f, "dose_c": dose_c, "merged_words": merged}
+                     "f": f, "dose_c": dose_c, "merged_words": merged,
+                     "event": event}
         self.last_issue = issue
         self.shot_no += 1
         self.count("shots")
@@ -868,6 +950,17 @@
                             "own_index": own_index,
                             "merge_index": merge_index})
 
+    def note_limit(self, event, f):
+        """Count limit events, split into factors that the corrector's
+        clamp gave and factors that f gave exactly (Events, item 2)."""
+        if event is None:
+            return
+        self.count("limit_" + event)
+        if f == factor_limit(event):
+            self.count("limit_exact")
+        else:
+            self.count("limit_clamped")
+
     def note_corrector(self, f, dose, factor, dose_c):
         if f < 0:
             self.count("factor_clamp_0")
@@ -894,3 +987,66 @@
                for word, issue in zip(shots, issues)]
     engine.outputs = outputs
     return outputs, engine
+
+
+# Register operations between shots (revision 2)
+OP_READ = "read"
+OP_WRITE = "write"
+
+
+class RegisterOp:
+    """One AXI operation of a case, made once the first after shots have
+    left at shot_out and before the next shot is accepted: a read, whose
+    expected data and response the model fills in, or a write of data with
+    wstrb, whose expected response the model fills in."""
+
+    def __init__(self, after, kind, addr, data=0, wstrb=WSTRB_FULL,
+                 label=None):
+        self.after = after
+        self.kind = kind
+        self.addr = addr
+        self.data = data
+        self.wstrb = wstrb
+        self.label = label
+        self.resp = None
+
+
+def run_case_ops(writes, shots, issues, ops):
+    """run_case with register operations between the shots: the ops of
+    each after value act after shot after - 1 and before shot after, in
+    list order. Fills in each op's expected data (reads) and response;
+    returns outputs and engine. Without issue cycles (None), the sequential
+    reading, as in run_case."""
+    engine = Engine()
+    for addr, data in writes:
+        resp = engine.write(addr, data)
+        if resp != RESP_OKAY:
+            raise ValueError("write to 0x%04x refused" % addr)
+    if issues is None:
+        issues = [None] * len(shots)
+    if len(issues) != len(shots):
+        raise ValueError("%d issue cycles for %d shots"
+                         % (len(issues), len(shots)))
+    afters = [op.after for op in ops]
+    if afters != sorted(afters) or (ops and ops[-1].after > len(shots)):
+        raise ValueError("register operations out of order or past the "
+                         "last shot")
+    outputs = []
+    pending = list(ops)
+    for k in range(len(shots) + 1):
+        while pending and pending[0].after == k:
+            apply_op(engine, pending.pop(0))
+        if k < len(shots):
+            outputs.append(engine.process(shots[k], issues[k]))
+    engine.outputs = outputs
+    return outputs, engine
+
+
+def apply_op(engine, op):
+    """Apply one register operation; fill in its expected result."""
+    if op.kind == OP_READ:
+        op.data, op.resp = engine.read(op.addr)
+    elif op.kind == OP_WRITE:
+        op.resp = engine.write(op.addr, op.data, op.wstrb)
+    else:
+        raise ValueError("register operation %r" % (op.kind,))
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -15,6 +15,7 @@
 # model with an RTL that still has it; the default is the specification's.
 
 import argparse
+import copy
 import math
 import os
 import random
@@ -1078,19 +1079,402 @@
     write_lines(path, WINDOW_DIGITS, lines)
 
 
+# Revision 2: register operations between shots (ops.hex), written
+# for every shot case, and the cases of the limit events register
+# Register operations: {after[31:0], kind[3:0], wstrb[3:0], resp[7:0],
+# addr[15:0], data[31:0]}; kind 0 read (data: expected read data), 1 write
+OPS_DIGITS = 24
+OP_KIND_CODES = {hm.OP_READ: 0, hm.OP_WRITE: 1}
+
+
+def write_ops(path, ops):
+    lines = []
+    for op in ops:
+        value = op.after << 64
+        value |= OP_KIND_CODES[op.kind] << 60
+        value |= op.wstrb << 56
+        value |= op.resp << 48
+        value |= op.addr << 32
+        value |= op.data & 0xFFFFFFFF
+        lines.append("%0*x" % (OPS_DIGITS, value))
+    write_lines(path, OPS_DIGITS, lines)
+
+
+# Revision 2: cases of the limit events register (section "Limit events
+# register"). Their register operations act between shots. The bench
+# starts the operations after shot after - 1 has left at shot_out and
+# fails if shot after is accepted before they end, so the gap before shot
+# after leaves room for them: OPS_CYCLES_BASE plus OPS_CYCLES_PER_OP for
+# each operation, counted from the edge that accepted shot after - 1.
+OPS_CYCLES_BASE = 100
+OPS_CYCLES_PER_OP = 60
+# Cycles from a shot's output handshake to the first operation, at most
+OPS_START_CYCLES = 40
+
+# Limit corrector: breakpoints 1 to 15 at 32767, above the largest sum
+# (6 x 4095), so segment 0 takes every sum; slope 0, so the factor is
+# segment 0's offset exactly: 32768 (1.0) makes no event, 0 a low and
+# 65535 a high event (Events, item 2: a factor that f gives exactly).
+FACTOR_UNIT = 32768
+LIMIT_BP_ABOVE = hm.BP_MASK
+SEG0_OFFSET = hm.CORR_BASE + hm.CORR_OF
+
+
+def limit_corrector(offset):
+    """Segments (bp, sl, of) with the factor offset for every sum."""
+    return [(0, 0, offset)] + [(LIMIT_BP_ABOVE, 0, 0)] * (hm.SEGMENTS - 1)
+
+
+def corrector_writes(segs):
+    """The corrector part of cfg_writes: three writes a segment."""
+    return cfg_writes(segs, [])
+
+
+# Shot positions of the limit cases: 64 positions 8 cells apart, visited in
+# order, so no shot shares a memory word with any of the 7 before it, and
+# shots issue one a slot (4 cycles)
+LIMIT_SPACING = 8
+LIMIT_SIDE = 8
+LIMIT_FIRST = 2
+
+
+def limit_position(i):
+    k = i % (LIMIT_SIDE * LIMIT_SIDE)
+    return (LIMIT_FIRST + LIMIT_SPACING * (k % LIMIT_SIDE),
+            LIMIT_FIRST + LIMIT_SPACING * (k // LIMIT_SIDE))
+
+
+def limit_words(rng, n, starts, t0):
+    """n shots on the limit positions; shots in starts have start set."""
+    words = []
+    t = t0
+    for i in range(n):
+        cx, cy = limit_position(i)
+        words.append(shot(rng, cx, cy, rng.randrange(64), rng.randrange(64),
+                          rng.randrange(6000, 30000), t,
+                          start=int(i in starts)))
+        t += rng.randrange(0, 4)
+    return words
+
+
+def op_gaps(n, ops):
+    """Input gaps: 0, or room for the operations made before a shot."""
+    gaps = [0] * n
+    for k in range(n):
+        count = sum(1 for op in ops if op.after == k)
+        if count:
+            gaps[k] = OPS_START_CYCLES + OPS_CYCLES_BASE \
+                + OPS_CYCLES_PER_OP * count
+    return gaps
+
+
+def op_shortfalls(words, ops, timing):
+    """{after: cycles missing} for each group of operations without its
+    room: from the output handshake of shot after - 1 (the stream start for
+    after 0) to the input handshake of shot after, OPS_CYCLES_BASE plus
+    OPS_CYCLES_PER_OP an operation."""
+    short = {}
+    for k in sorted({op.after for op in ops}):
+        if k >= len(words):
+            continue
+        count = sum(1 for op in ops if op.after == k)
+        begin = STREAM_START + 1 if k == 0 else timing.out[k - 1]
+        room = timing.accept[k] - begin
+        need = OPS_CYCLES_BASE + OPS_CYCLES_PER_OP * count
+        if room < need:
+            short[k] = need - room
+    return short
+
+
+def fit_op_gaps(words, ops, gaps):
+    """Lengthen the gaps until every group of operations has its room,
+    under the timing model (a longer gap delays only later shots)."""
+    gaps = list(gaps)
+    while True:
+        timing = case_timing(words, gaps, (), hm.OVERLAP_FINAL)
+        short = op_shortfalls(words, ops, timing)
+        if not short:
+            return gaps
+        for k, cycles in short.items():
+            gaps[k] += cycles
+
+
+def check_op_windows(case, timing):
+    """Generation fails where a group of operations has no room."""
+    short = op_shortfalls(case.words, case.ops, timing)
+    if short:
+        raise RuntimeError("%s: operations without room before shots %s"
+                           % (case.name, sorted(short)))
+
+
+class LimitPlan:
+    """Shots and register operations of a limit case, built in order, with
+    the stated property of each read: a function of its value and the value
+    of the read before it, and its description."""
+
+    def __init__(self, rng, t0):
+        self.rng = rng
+        self.t0 = t0
+        self.count = 0
+        self.starts = []
+        self.ops = []
+        self.props = []
+
+    def shots(self, n, start=False):
+        if start:
+            self.starts.append(self.count)
+        self.count += n
+
+    def write(self, addr, data, wstrb=hm.WSTRB_FULL, label=None):
+        self.ops.append(hm.RegisterOp(self.count, hm.OP_WRITE, addr, data,
+                                      wstrb, label))
+
+    def read(self, label, prop):
+        op = hm.RegisterOp(self.count, hm.OP_READ, hm.REG_LIMIT, label=label)
+        self.ops.append(op)
+        self.props.append((op, prop))
+
+    def words(self):
+        return limit_words(self.rng, self.count, set(self.starts), self.t0)
+
+
+def limit_fields(value):
+    """(low, high, count) of a limit events register value."""
+    return (value & 1, (value >> 1) & 1, value >> hm.LIMIT_COUNT_LSB)
+
+
+def limit_is(low, high, count):
+    """Property: the register holds exactly these fields."""
+    def prop(value, before):
+        return limit_fields(value) == (low, high, count)
+    return prop
+
+
+def limit_kept(value, before):
+    """Property: the register holds the value of the read before."""
+    return value == before
+
+
+# Clear bits (section "Limit events register", item 6)
+CLEAR_LOW = 1 << hm.LIMIT_LOW_BIT
+CLEAR_HIGH = 1 << hm.LIMIT_HIGH_BIT
+CLEAR_COUNT = 1 << hm.LIMIT_COUNT_CLEAR_BIT
+CLEAR_ALL = CLEAR_LOW | CLEAR_HIGH | CLEAR_COUNT
+# Bits [31:3] only: ignored
+CLEAR_NONE_HIGH_BITS = 0xFFFFFFF8
+WSTRB_PARTIAL = 0x7
+LIMIT_PHASE_SHOTS = 8
+
+
+def limits_plan(rng):
+    """Case limits: each flag alone and both together, clears of one field
+    while the others stay, writes that change nothing, reads that clear
+    nothing, and subfield starts with events pending. The factor is set by
+    segment 0's offset between phases (LIMIT_PHASE_SHOTS shots each)."""
+    n = LIMIT_PHASE_SHOTS
+    plan = LimitPlan(rng, 300)
+    # No event: factor 1.0
+    plan.shots(n, start=True)
+    plan.read("no event", limit_is(0, 0, 0))
+    # High alone, then a clear of high: the count stays
+    plan.write(SEG0_OFFSET, hm.FACTOR_MAX)
+    plan.shots(n)
+    plan.read("high alone", limit_is(0, 1, n))
+    plan.write(hm.REG_LIMIT, CLEAR_HIGH)
+    plan.read("high cleared, count stays", limit_is(0, 0, n))
+    # Low alone, then a clear of the count: low stays
+    plan.write(SEG0_OFFSET, 0)
+    plan.shots(n)
+    plan.read("low alone", limit_is(1, 0, 2 * n))
+    plan.write(hm.REG_LIMIT, CLEAR_COUNT)
+    plan.read("count cleared, low stays", limit_is(1, 0, 0))
+    # Reads clear nothing; writes of 0, of bits [31:3] only and with a
+    # partial wstrb change nothing
+    plan.shots(n)
+    plan.read("low, count from 0", limit_is(1, 0, n))
+    plan.read("a read cleared nothing", limit_kept)
+    plan.write(hm.REG_LIMIT, CLEAR_NONE_HIGH_BITS)
+    plan.read("bits [31:3] ignored", limit_kept)
+    plan.write(hm.REG_LIMIT, 0)
+    plan.read("a write of 0 changed nothing", limit_kept)
+    plan.write(hm.REG_LIMIT, CLEAR_ALL, wstrb=WSTRB_PARTIAL)
+    plan.read("a partial wstrb cleared nothing", limit_kept)
+    # Both together, then a clear of low: high stays
+    plan.write(SEG0_OFFSET, hm.FACTOR_MAX)
+    plan.shots(n)
+    plan.read("both", limit_is(1, 1, 2 * n))
+    plan.write(hm.REG_LIMIT, CLEAR_LOW)
+    plan.read("low cleared, high stays", limit_is(0, 1, 2 * n))
+    # Subfield start with events pending, no new event: the register keeps
+    # its value through the subfield clear
+    plan.write(SEG0_OFFSET, FACTOR_UNIT)
+    plan.shots(n, start=True)
+    plan.read("kept through a subfield clear", limit_kept)
+    # A start shot with a low event counts
+    plan.write(SEG0_OFFSET, 0)
+    plan.shots(1, start=True)
+    plan.read("start shot counts", limit_is(1, 1, 2 * n + 1))
+    plan.write(hm.REG_LIMIT, CLEAR_ALL)
+    plan.read("all cleared", limit_is(0, 0, 0))
+    return plan
+
+
+# Case limit_count: the count to 65535 and held there. Every shot is a low
+# event; reads when the count reaches 65534 and 65535; more events; then
+# high events with the count held, and clears. Its writes are those of the
+# case limits, so that the bench can run it after limits without loading
+# them again; its first operation sets the factor to 0.
+LIMIT_COUNT_SHOTS = 65600
+LIMIT_HIGH_SHOTS = 10
+
+
+def limit_count_plan(rng):
+    top = hm.LIMIT_COUNT_MAX
+    plan = LimitPlan(rng, 0)
+    plan.write(SEG0_OFFSET, 0)
+    plan.shots(top - 1, start=True)
+    plan.read("count 65534", limit_is(1, 0, top - 1))
+    plan.shots(1)
+    plan.read("count 65535", limit_is(1, 0, top))
+    plan.shots(LIMIT_COUNT_SHOTS - top - LIMIT_HIGH_SHOTS)
+    plan.read("count held at 65535", limit_is(1, 0, top))
+    plan.write(SEG0_OFFSET, hm.FACTOR_MAX)
+    plan.shots(LIMIT_HIGH_SHOTS)
+    plan.read("count held, high set", limit_is(1, 1, top))
+    plan.write(hm.REG_LIMIT, CLEAR_COUNT)
+    plan.read("count cleared from 65535", limit_is(1, 1, 0))
+    plan.write(hm.REG_LIMIT, CLEAR_LOW | CLEAR_HIGH)
+    plan.read("flags cleared", limit_is(0, 0, 0))
+    return plan
+
+
+# Case limit_bist: low events before a BIST run. The tables are the
+# workload's; operations before the first shot set the factor to 0, and
+# after the last restore the workload's corrector. The bench then runs
+# BIST and checks that the register keeps the value of the last read.
+LIMIT_BIST_SHOTS = 8
+
+
+def limit_bist_plan(rng, workload_segs):
+    plan = LimitPlan(rng, 500)
+    for addr, data in corrector_writes(limit_corrector(0)):
+        plan.write(addr, data)
+    plan.shots(LIMIT_BIST_SHOTS, start=True)
+    plan.read("low events before BIST", limit_is(1, 0, LIMIT_BIST_SHOTS))
+    for addr, data in corrector_writes(workload_segs):
+        plan.write(addr, data)
+    plan.read("after the corrector is restored", limit_kept)
+    return plan
+
+
+def plan_case(name, writes, plan, sequential=True):
+    """ShotCase of a limit plan, with the gaps that its operations need."""
+    words = plan.words()
+    gaps = fit_op_gaps(words, plan.ops, op_gaps(len(words), plan.ops))
+    check = limit_count_props if name == "limit_count" else limit_props
+    case = ShotCase(name, writes, words, gaps, ops=plan.ops,
+                    check=check, sequential=sequential)
+    case.props = plan.props
+    return case
+
+
+def limit_count_props(case, issues, engine, sequential):
+    """limit_props, and the shots share no memory word with any of the 7
+    before them: the bench runs the case without its timing after the
+    case limits (whose last read is 0, as a fresh register)."""
+    check_timing_independent(case.name, case.words)
+    return limit_props(case, issues, engine, sequential)
+
+
+def limit_props(case, issues, engine, sequential):
+    """Each read of the plan holds its stated property; every op got the
+    response of a mapped register, except the partial wstrb's SLVERR."""
+    before = None
+    for op in case.ops:
+        want = hm.RESP_SLVERR if op.wstrb != hm.WSTRB_FULL else hm.RESP_OKAY
+        if op.resp != want:
+            raise RuntimeError("%s: %s to 0x%04x after shot %d: response "
+                               "%d" % (case.name, op.kind, op.addr,
+                                       op.after, op.resp))
+    for op, prop in case.props:
+        if not prop(op.data, before):
+            raise RuntimeError("%s: read '%s' after %d shots: 0x%08x, read "
+                               "before 0x%s" % (case.name, op.label,
+                                                op.after, op.data,
+                                                "%08x" % before
+                                                if before is not None
+                                                else "none"))
+        before = op.data
+    return "%d reads hold their properties, end 0x%08x" % (
+        len(case.props), before)
+
+
+# Largest heat sum: six poles at 4095
+SUM_MAX = hm.POLES * hm.CELL_MAX
+
+
+def check_no_limit_factor(name, segs):
+    """A corrector whose factor is neither 0 nor 65535 for any sum: shots
+    under it make no limit event, whatever their heats. The bench's bist
+    run expects the register unchanged by shots under the workload's."""
+    bp = [v[0] for v in segs]
+    sl = [v[1] for v in segs]
+    of = [v[2] for v in segs]
+    for s in range(SUM_MAX + 1):
+        factor, _ = hm.correct(bp, sl, of, s)
+        if factor in (0, hm.FACTOR_MAX):
+            raise RuntimeError("%s corrector: factor %d at sum %d"
+                               % (name, factor, s))
+
+
+# Seeds of the limit cases
+LIMIT_SEEDS = {"limits": 31, "limit_count": 32, "limit_bist": 33}
+
+
+def limit_cases():
+    """The limit cases, after every shot case."""
+    workload_segs = smooth_corrector(6000.0, 0.45)
+    tables = pole_tables(WORKLOAD_POLES)
+    workload = cfg_writes(workload_segs, tables)
+    unit_writes = cfg_writes(limit_corrector(FACTOR_UNIT), tables)
+
+    check_no_limit_factor("workload", workload_segs)
+
+    def plan(name, build):
+        return build(random.Random(LIMIT_SEEDS[name]))
+
+    return [
+        plan_case("limits", unit_writes, plan("limits", limits_plan)),
+        plan_case("limit_count", unit_writes,
+                  plan("limit_count", limit_count_plan), sequential=False),
+        plan_case("limit_bist", workload,
+                  plan("limit_bist", lambda rng: limit_bist_plan(
+                      rng, workload_segs))),
+    ]
+
+
 # Case assembly
 class ShotCase:
     """One shot case: its name, writes, shots and timing (input gaps,
     output stalls), and the stated properties that the generator checks."""
 
     def __init__(self, name, writes, words, gaps=None, stalls=(),
-                 check=None):
+                 check=None, ops=None, sequential=True):
         self.name = name
         self.writes = writes
         self.words = words
         self.gaps = gaps if gaps is not None else [0] * len(words)
         self.stalls = list(stalls)
         self.check = check
+        # Register operations between shots; by default one read of the
+        # limit events register after the last shot (revision 2)
+        if ops is None:
+            ops = [hm.RegisterOp(len(words), hm.OP_READ, hm.REG_LIMIT,
+                                 label="end of case")]
+        self.ops = ops
+        # Whether to run the sequential reading too (for the log and the
+        # checks that compare with it)
+        self.sequential = sequential
 
 
 def case_timing(words, gaps, stalls, overlap):
@@ -1103,9 +1487,16 @@
     """Time a case, run the model at its issue cycles, check its stated
     properties and write its files; return the engine."""
     timing = case_timing(case.words, case.gaps, case.stalls, overlap)
-    outputs, engine = hm.run_case(case.writes, case.words, timing.issue)
-    engine.outputs = outputs
-    sequential, _ = hm.run_case(case.writes, case.words)
+    outputs, engine = hm.run_case_ops(case.writes, case.words, timing.issue,
+                                      case.ops)
+    check_op_windows(case, timing)
+    if case.sequential:
+        # The same register operations, on copies, in the sequential reading
+        sequential, _ = hm.run_case_ops(case.writes, case.words,
+                                        [None] * len(case.words),
+                                        copy.deepcopy(case.ops))
+    else:
+        sequential = None
     if case.check is not None:
         if overlap == hm.OVERLAP_FINAL:
             found = case.check(case, timing.issue, engine, sequential)
@@ -1123,11 +1514,16 @@
     write_cycles(os.path.join(folder, "issue.hex"), timing.issue)
     write_cycles(os.path.join(folder, "in.hex"), timing.accept)
     write_cycles(os.path.join(folder, "out.hex"), timing.out)
-    differs = sum(1 for a, b in zip(outputs, sequential) if a != b)
-    log("%-11s %4d writes %5d shots, last issue %d, %d outputs differ "
-        "from the sequential reading  %s"
+    write_ops(os.path.join(folder, "ops.hex"), case.ops)
+    if sequential is None:
+        differs = "not compared with"
+    else:
+        differs = "%d outputs differ from" % sum(
+            1 for a, b in zip(outputs, sequential) if a != b)
+    log("%-11s %4d writes %5d shots, last issue %d, %s the sequential "
+        "reading, limit events 0x%08x  %s"
         % (case.name, len(case.writes), len(case.words), timing.issue[-1],
-           differs, format_stats(engine.stats)))
+           differs, engine.regs.limit_value(), format_stats(engine.stats)))
     return engine
 
 
@@ -1273,13 +1669,13 @@
 
 
 # Folders that the generator writes
-CASE_NAMES = list(SEEDS) + ["regs"]
+CASE_NAMES = list(SEEDS) + ["regs"] + list(LIMIT_SEEDS)
 
 
 def generate(out, log, overlap=hm.OVERLAP_FINAL):
     """Write every case under out; return {name: engine}."""
     engines = {}
-    for case in shot_cases():
+    for case in shot_cases() + limit_cases():
         engines[case.name] = shot_case(out, case, log, overlap)
     bist_left_case(out, log)
     regs_case(out, log)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -523,7 +523,7 @@
 def test_registers():
     """Responses, masks, read-only and unmapped addresses."""
     regs = hm.Registers()
-    check(regs.read(0x0000) == (0x48434501, hm.RESP_OKAY), "ID")
+    check(regs.read(0x0000) == (0x48434502, hm.RESP_OKAY), "ID")
     check(regs.write(0x0000, 5) == hm.RESP_SLVERR, "ID write")
     check(regs.write(0x0008, 5) == hm.RESP_SLVERR, "status write")
     check(regs.write(0x0004, 0xFFFFFFFF) == hm.RESP_OKAY, "control write")
@@ -543,7 +543,7 @@
     check(regs.read(pole5 + 0x100) == (0xFFF, hm.RESP_OKAY), "gauss mask")
     check(regs.write(pole5 + 0x204, 0xFF) == hm.RESP_OKAY, "shift")
     check(regs.read(pole5 + 0x204) == (0xF, hm.RESP_OKAY), "shift mask")
-    for addr in (0x000C, 0x00FC, 0x010C, 0x0200, 0x0FFC, pole5 + 0x208,
+    for addr in (0x0010, 0x00FC, 0x010C, 0x0200, 0x0FFC, pole5 + 0x208,
                  pole5 + 0x3FC, 0x2800, 0xFFFC):
         check(regs.write(addr, 1) == hm.RESP_SLVERR, "unmapped write 0x%x"
               % addr)
@@ -552,6 +552,167 @@
 
 
 
+# Test 3, revision 2: identification and limit events register (sections
+# "AXI4-Lite registers", "Limit events register", "TAP", "Revisions")
+@test
+def test_identification_revision_2():
+    """ID 0x4843_4502: "HCE" and revision 2; IDCODE 0x2EC0_6001: version 2
+    in [31:28], [27:0] as in revision 1."""
+    check(hm.ID_VALUE == 0x48434502, "ID 0x%08x" % hm.ID_VALUE)
+    check(hm.ID_VALUE >> 8 == 0x484345, "ID bits [31:8]")
+    check(hm.ID_VALUE & 0xFF == hm.REVISION == 2, "ID revision")
+    check(hm.IDCODE_VALUE == 0x2EC06001, "IDCODE 0x%08x" % hm.IDCODE_VALUE)
+    check(hm.IDCODE_VALUE >> 28 == hm.REVISION, "IDCODE version")
+    check(hm.IDCODE_VALUE & 0x0FFFFFFF == 0x0EC06001, "IDCODE [27:0]")
+    check(hm.Registers().read(0x0000) == (0x48434502, hm.RESP_OKAY),
+          "ID read")
+
+
+def limit_regs(low, high, count):
+    regs = hm.Registers()
+    regs.limit_low = low
+    regs.limit_high = high
+    regs.limit_count = count
+    return regs
+
+
+def limit_after(regs):
+    return (regs.limit_low, regs.limit_high, regs.limit_count)
+
+
+LOW = hm.EVENT_LOW
+HIGH = hm.EVENT_HIGH
+
+
+@test
+def test_limit_register_edges():
+    """Items 4 and 6 and each row of the table of requests that meet at
+    one clk edge, by limit_edge: (state, event, clear bits) -> state."""
+    rows = [
+        # Item 4: an event sets its flag and counts
+        ((0, 0, 0), LOW, 0, (1, 0, 1)),
+        ((0, 0, 0), HIGH, 0, (0, 1, 1)),
+        ((1, 0, 5), HIGH, 0, (1, 1, 6)),
+        ((0, 0, 65534), LOW, 0, (1, 0, 65535)),
+        # Item 6: each clear bit clears its field; 0 changes nothing
+        ((1, 1, 9), None, 0x1, (0, 1, 9)),
+        ((1, 1, 9), None, 0x2, (1, 0, 9)),
+        ((1, 1, 9), None, 0x4, (1, 1, 0)),
+        ((1, 1, 9), None, 0x7, (0, 0, 0)),
+        ((1, 1, 9), None, 0x0, (1, 1, 9)),
+        # An event and a clear of its flag: the event wins
+        ((1, 0, 3), LOW, 0x1, (1, 0, 4)),
+        ((0, 1, 3), HIGH, 0x2, (0, 1, 4)),
+        # An event and a clear of the count: the count is 1
+        ((1, 0, 3), LOW, 0x4, (1, 0, 1)),
+        ((0, 0, 0), HIGH, 0x4, (0, 1, 1)),
+        # An event and a clear of the other flag
+        ((0, 1, 3), LOW, 0x2, (1, 0, 4)),
+        ((1, 0, 3), HIGH, 0x1, (0, 1, 4)),
+        # The count at 65535 and an event: held, the flag set
+        ((0, 0, 65535), LOW, 0, (1, 0, 65535)),
+        ((1, 0, 65535), HIGH, 0, (1, 1, 65535)),
+        # Count at 65535, an event and a count clear: 1
+        ((1, 1, 65535), LOW, 0x4, (1, 1, 1)),
+        ((1, 1, 65535), HIGH, 0x7, (0, 1, 1)),
+    ]
+    for state, event, clear, want in rows:
+        regs = limit_regs(*state)
+        regs.limit_edge(event, clear)
+        check(limit_after(regs) == want, "%s, event %s, clear %d: got %s, "
+              "want %s" % (state, event, clear, limit_after(regs), want))
+
+
+@test
+def test_limit_register_access():
+    """Read fields and reserved bits; writes with bits [31:3], of 0 and
+    with a partial wstrb; reads clear nothing; the core reset clears it."""
+    regs = limit_regs(1, 1, 0x1234)
+    check(regs.read(0x000C) == (0x12340003, hm.RESP_OKAY), "read")
+    check(regs.read(0x000E) == (0x12340003, hm.RESP_OKAY), "bits [1:0]")
+    check(regs.read(0x000C) == (0x12340003, hm.RESP_OKAY), "second read")
+    check(regs.write(0x000C, 0xFFFFFFF8) == hm.RESP_OKAY, "bits [31:3]")
+    check(limit_after(regs) == (1, 1, 0x1234), "bits [31:3] acted")
+    check(regs.write(0x000C, 0) == hm.RESP_OKAY, "write 0")
+    check(limit_after(regs) == (1, 1, 0x1234), "a write of 0 acted")
+    for strb in (0x0, 0x1, 0x7, 0xE):
+        check(regs.write(0x000C, 7, wstrb=strb) == hm.RESP_SLVERR,
+              "wstrb %x" % strb)
+        check(limit_after(regs) == (1, 1, 0x1234), "wstrb %x cleared"
+              % strb)
+    check(regs.write(0x000C, 0xFFFFFFF9) == hm.RESP_OKAY, "clear low")
+    check(regs.read(0x000C) == (0x12340002, hm.RESP_OKAY), "low cleared")
+    regs.reset()
+    check(regs.read(0x000C) == (0, hm.RESP_OKAY), "reset")
+    check(hm.Registers().read(0x000C) == (0, hm.RESP_OKAY), "power-up")
+
+
+@test
+def test_limit_events_of_shots():
+    """Events item 1, 2 and 5: one event a shot from its factor; a factor
+    that f gives exactly and a clamped one count alike; none at 1 to
+    65534; a start shot counts; the data path is unchanged."""
+    # Factor exactly 0, then exactly 65535 (flat corrector, slope 0)
+    engine = corner_engine(segs=flat_corrector(0))
+    for i in range(3):
+        engine.process(hm.make_shot(10 + 8 * i, 10, 8, 8, 30000, 50))
+        check(engine.last["event"] == LOW and engine.last["f"] == 0,
+              "exact low")
+    check(engine.regs.read(0x000C)[0] == 0x00030001, "three low events")
+    engine = corner_engine(segs=flat_corrector(hm.FACTOR_MAX))
+    engine.process(hm.make_shot(10, 10, 8, 8, 30000, 50, start=1))
+    check(engine.last["event"] == HIGH, "start shot's high event")
+    check(engine.regs.read(0x000C)[0] == 0x00010002, "start shot counts")
+    # No event at 1 and at 65534
+    for offset in (1, hm.FACTOR_MAX - 1, 32768):
+        engine = corner_engine(segs=flat_corrector(offset))
+        engine.process(hm.make_shot(10, 10, 8, 8, 30000, 50))
+        check(engine.last["event"] is None, "event at factor %d" % offset)
+        check(engine.regs.read(0x000C)[0] == 0, "register at %d" % offset)
+    # Clamped: offset 100, slope +1.0, bp 1000: s = 0 lies below bp[0], so
+    # d = -1000 and f = -900; offset 65500, slope +1.0 from bp 0 gives
+    # f > 65535 once s > 35
+    clamp_low = [(1000, 4096, 100)] + [(32767, 0, 0)] * 15
+    engine = corner_engine(segs=clamp_low)
+    engine.process(hm.make_shot(10, 10, 8, 8, 30000, 50))
+    check(engine.last["f"] < 0 and engine.last["event"] == LOW,
+          "clamped low: f %d" % engine.last["f"])
+    check(engine.stats.get("limit_clamped") == 1, "clamped low counted")
+    clamp_high = [(0, 4096, 65500)] + [(32767, 0, 0)] * 15
+    engine = corner_engine(segs=clamp_high)
+    engine.process(hm.make_shot(10, 10, 8, 8, 60000, 50))
+    check(engine.last["f"] == 65500 and engine.last["event"] is None,
+          "first shot at s = 0: f %d" % engine.last["f"])
+    engine.process(hm.make_shot(10, 10, 8, 8, 60000, 50))
+    check(engine.last["f"] > hm.FACTOR_MAX
+          and engine.last["event"] == HIGH,
+          "clamped high: f %d" % engine.last["f"])
+    check(engine.regs.read(0x000C)[0] == 0x00010002, "one high event")
+    # The data path is as in revision 1: dose 0 at factor 0
+    engine = corner_engine(segs=flat_corrector(0))
+    out = engine.process(hm.make_shot(10, 10, 8, 8, 30000, 50))
+    check((out >> 40) & 0xFFFF == 0, "dose at factor 0")
+
+
+@test
+def test_limit_ops_between_shots():
+    """run_case_ops: operations act after shot after - 1 and before shot
+    after; reads get the model's value, writes their response."""
+    base = gc.cfg_writes(flat_corrector(0), [pole_entry(
+        TENTH_TABLE, UNIT_GAUSS, 32768, TENTH_SHIFT)] * hm.POLES)
+    shots = [hm.make_shot(10 + 8 * i, 10, 8, 8, 30000, 50, start=int(i == 0))
+             for i in range(4)]
+    ops = [hm.RegisterOp(0, hm.OP_READ, 0x000C),
+           hm.RegisterOp(2, hm.OP_READ, 0x000C),
+           hm.RegisterOp(2, hm.OP_WRITE, 0x000C, 0x4),
+           hm.RegisterOp(2, hm.OP_WRITE, 0x000C, 0x7, wstrb=0x3),
+           hm.RegisterOp(4, hm.OP_READ, 0x000C)]
+    hm.run_case_ops(base, shots, [None] * 4, ops)
+    got = [(op.data, op.resp) for op in ops]
+    want = [(0, 0), (0x00020001, 0), (0x4, 0), (0x7, 2), (0x00020001, 0)]
+    check(got == want, "ops %s, want %s" % (got, want))
+
+
 # Test 4: shared words (section "Shared words", design review DR-11)
 # Hand-worked numbers: decay shift 4, E[n] = round(4096 * 0.9^n):
 # E[1] = 3686, E[2] = 3318, E[4] = 2687, E[63] = 5.
@@ -888,7 +1049,27 @@
 
 
 SHOT_CASES = ["workload", "dense", "wordgap", "edges", "saturate",
-              "subfield", "wordshare", "merge", "merge_gaps"]
+              "subfield", "wordshare", "merge", "merge_gaps",
+              "limits", "limit_count", "limit_bist"]
+# Revision 2 cases of the limit events register
+LIMIT_CASES = ["limits", "limit_count", "limit_bist"]
+OP_KINDS = {0: hm.OP_READ, 1: hm.OP_WRITE}
+
+
+def load_ops(name, root=None):
+    """ops.hex of name as RegisterOps, with the file's expected data and
+    response kept apart: (ops to replay, [(data, resp)] of the file)."""
+    folder = os.path.join(root or fresh_cases(), name)
+    ops = []
+    results = []
+    for v in read_hex(os.path.join(folder, "ops.hex"), 24):
+        kind = OP_KINDS.get((v >> 60) & 0xF)
+        check(kind is not None, "%s: operation kind %x" % (name, v >> 60))
+        op = hm.RegisterOp(v >> 64, kind, (v >> 32) & 0xFFFF,
+                           v & 0xFFFFFFFF, (v >> 56) & 0xF)
+        ops.append(op)
+        results.append((v & 0xFFFFFFFF, (v >> 48) & 0xFF))
+    return ops, results
 
 
 @test
@@ -913,8 +1094,19 @@
         check(timing.out == out, "%s: output handshake replay differs"
               % name)
         check_handshake_order(name, accept, issues, out)
-        outputs, _ = hm.run_case(writes, shots, issues)
+        ops, results = load_ops(name, CASES)
+        outputs, _ = hm.run_case_ops(writes, shots, issues, ops)
         check(outputs == expect, "%s: replay differs" % name)
+        for op, (data, resp) in zip(ops, results):
+            got = (op.data, op.resp)
+            check(got == (data, resp), "%s: %s of 0x%04x after shot %d: "
+                  "model %s, file %s" % (name, op.kind, op.addr, op.after,
+                                         got, (data, resp)))
+        last = ops[-1] if ops else None
+        check(last is not None and last.kind == hm.OP_READ
+              and last.addr == hm.REG_LIMIT and last.after == len(shots),
+              "%s: ops.hex does not end with a read of the limit events "
+              "register after the last shot" % name)
         check(len(writes) == 822, "%s: %d writes, want all 822 entries"
               % (name, len(writes)))
         first = hm.Shot(shots[0])
@@ -1122,6 +1314,36 @@
 
 
 @test
+def test_case_limit_properties():
+    """The limit cases' reads hold their stated properties (fresh
+    generation), and the reads cover each flag alone, both, and the count
+    at 65534 and 65535 and held there."""
+    plans = {"limits": gc.limits_plan, "limit_count": gc.limit_count_plan,
+             "limit_bist": lambda rng: gc.limit_bist_plan(
+                 rng, gc.smooth_corrector(6000.0, 0.45))}
+    seen = set()
+    for name in LIMIT_CASES:
+        plan = plans[name](random.Random(gc.LIMIT_SEEDS[name]))
+        ops, results = load_ops(name)
+        reads = [r for op, r in zip(ops, results) if op.kind == hm.OP_READ]
+        check(len(reads) == len(plan.props), "%s: %d reads, plan has %d"
+              % (name, len(reads), len(plan.props)))
+        before = None
+        for (data, _), (op, prop) in zip(reads, plan.props):
+            check(prop(data, before), "%s: read '%s': 0x%08x"
+                  % (name, op.label, data))
+            before = data
+            seen.add((data & 3, min(data >> 16, 2) if data >> 16 < 65534
+                      else data >> 16))
+    for low_high in (1, 2, 3):
+        check(any(v[0] == low_high for v in seen), "flags %d never read"
+              % low_high)
+    for count in (65534, 65535):
+        check(any(v[1] == count for v in seen), "count %d never read"
+              % count)
+
+
+@test
 def test_case_regs():
     """Read-back file matches the model, with entry 0 and unmapped reads."""
     folder = os.path.join(fresh_cases(), "regs")
--- a/model/README.rst
+++ b/model/README.rst
@@ -6,6 +6,12 @@
 ("Six-pole heating correction engine: specification"). Python 3.11, standard
 library only.
 
+This is the model of revision 2 (specification, section "Revisions"): the
+identification values 0x4843_4502 and 0x2EC0_6001, and the limit events
+register at 0x000C (section "Limit events register"). It is made as an
+engineering change order: the repository's model is revision 1, and
+``eco/model.patch`` changes it in a copy (see ``eco/README.rst``).
+
 Files
 =====
 
@@ -35,6 +41,16 @@
    to issue 24 cycles after the one before (26 for a subfield start): the
    sequential reading of rule 4.
 
+   Revision 2: ``Registers`` holds the limit events register. Each shot's
+   factor gives its event (``limit_event``: low at 0, high at 65535), which
+   ``Registers.limit_edge`` applies in shot order, as at edge 18.
+   ``limit_edge`` is one ``clk`` edge of the register, with an event, the
+   clear bits of a write, or both: it gives each row of the table of
+   requests that meet at one edge. The model is untimed: it orders events
+   and register operations by shot, not by edge. ``run_case_ops`` runs a
+   case with register operations (``RegisterOp``) between its shots and
+   fills in their expected read data and responses.
+
 ``gen_cases.py``
    Writes the bench cases under ``tests/cases/`` from fixed seeds, times
    each with ``IssueTiming`` and runs the model at its issue cycles. It
@@ -51,11 +67,13 @@
 Commands
 ========
 
-1. Run the tests (about 16 s)::
+1. Run the tests (about 16 s in revision 1; about 2 minutes in revision 2,
+   which generates and replays the 65,600 shots of ``limit_count``)::
 
       python3 model/test_model.py
 
-2. Regenerate the cases (about 8 s)::
+2. Regenerate the cases (about 8 s in revision 1; about 60 s in revision
+   2)::
 
       python3 model/gen_cases.py
 
@@ -137,6 +155,12 @@
    300-cycle stall. A second stream covers a halt window, first acceptance
    at edge 20, and a start shot's clear 28 cycles after the last issue.
    Also the two overlap predicates.
+   Revision 2 adds, under test 3: the identification values and their
+   fields; every row of the specification's table of requests that meet at
+   one edge, items 4 and 6, by ``limit_edge``; reads, writes of bits
+   [31:3], of 0 and with partial ``wstrb``, the reset; one event a shot,
+   none at factors 1, 32768 and 65534, clamped and exact factors alike, a
+   start shot counted; register operations between shots.
 6. ``tests/cases/`` equals a fresh generation, file for file.
 7. The stated properties of each case, checked on a fresh generation. Each
    committed case is replayed twice: its ``issue.hex``, ``in.hex`` and
@@ -148,6 +172,11 @@
    reading. The wordshare case must have 1,000 or more measured shots that
    share a word with a shot in flight. The workload, used by the runs that
    the model does not time, must be independent of timing.
+   Revision 2: each case's ``ops.hex`` replays against the model at its
+   issue cycles and ends with a read of 0x000C after the last shot; the
+   reads of the limit cases hold the properties of their plan, and
+   together show low alone, high alone, both, and the count at 65534,
+   at 65535 and held there.
 
 Checking that the tests can fail
 ================================
@@ -183,3 +212,10 @@
    power-up is undefined.
 4. A subfield start with a shot issued less than 26 cycles before it raises
    an error: the clear waits until every shot ahead has written back.
+5. Revision 2: the limit events register is untimed. Events reach it in
+   shot order and register operations act between shots; the model cannot
+   say what a read or a clear returns while shots are in flight. The cases
+   leave room between shots for their operations (``ops.hex``), and the
+   bench checks that no shot was accepted before they ended. The one-edge
+   outcomes are given by ``limit_edge`` and checked by the bench at the
+   edge (``tb/README.rst``, run ``limits``).
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -65,6 +65,17 @@
    edge), in shot order. The bench checks every output handshake against
    it.
 
+``ops.hex`` (revision 2)
+   First line: the count as 24 hex digits. Then one register operation a
+   line, 24 hex digits: ``{after[31:0], kind[3:0], wstrb[3:0], resp[7:0],
+   addr[15:0], data[31:0]}``. Kind 0 is a read that expects ``data``; kind
+   1 a write of ``data`` with ``wstrb``. ``resp`` is the expected response:
+   0 OKAY, 2 SLVERR. The bench makes each operation once the first
+   ``after`` shots have left at ``shot_out``, in file order, and fails if
+   shot ``after`` is accepted before it ends. The expected values are the
+   model's. Every shot case ends with a read of the limit events register
+   (0x000C) after its last shot: the end-of-case value.
+
 ``regs/rdback.hex``
    First line: the count as 12 hex digits. Then ``{addr[15:0],
    rdata[31:0]}`` of the reads made after all writes of ``regs/cfg.hex``.
@@ -131,8 +142,47 @@
                    that the outputs differ from those on cleared memory.
 ==========  =====  ============================================================
 
+Revision 2 cases:
+
+===========  ======  ==========================================================
+Case         Shots   Content
+===========  ======  ==========================================================
+limits           49  The workload's tables with the limit corrector:
+                     breakpoints 1 to 15 at 32767, above every sum, and slope
+                     0, so the factor is segment 0's offset, which the case's
+                     operations set: 32768 (no event), 65535 (high) or 0
+                     (low). Phases of 8 shots: no event; high alone; high
+                     cleared, count kept; low alone; count cleared, low kept;
+                     two reads, writes of bits [31:3], of 0 and with
+                     ``wstrb`` 4'b0111 that change nothing; both; low
+                     cleared, high kept; a subfield start with events
+                     pending and no new event; a start shot with a low
+                     event; all cleared. 15 reads.
+limit_count  65,600  The limits case's writes; every shot a low event, then
+                     10 high. Reads at counts 65534 and 65535, after 55 more
+                     events, after the high events (count held, high set),
+                     and after clears. No shot shares a word with the 7
+                     before it, so its outputs do not depend on timing.
+limit_bist        8  The workload's writes; operations set the factor to 0
+                     before the shots and restore the workload's corrector
+                     after them. Ends with low set and count 8, which the
+                     bench expects to stay through BIST.
+===========  ======  ==========================================================
+
+Revision 2: every shot case but bist_left has ``ops.hex``. The limit
+cases' operations are their content; in the other cases it is one read of
+the limit events register after the last shot. The saturate case ends with 0x0057_0003: 23
+shots whose factor is clamped at 0 and 64 at 65535 (87 events, none exact).
+The workload's corrector gives no factor of 0 or 65535 for any sum (0 to
+24,570); the generator checks it, since the bench's ``bist`` run adds shots
+under that corrector after limit events and expects the register
+unchanged.
+
 The generator checks these properties before it writes a case, and fails
-if one does not hold: the workload's independence of timing (no shot shares
+if one does not hold (revision 2 adds: each read of a limit case holds the
+property of its plan; each group of operations has room between shots
+under the timing model; the workload's corrector gives no limit factor at
+any sum): the workload's independence of timing (no shot shares
 a word but no cell with any of the six before it); the subfield case's
 advance bits; the saturate case's decay saturation; the wordshare case's
 1,000 measured sharing shots; and for both merge cases, under their own
