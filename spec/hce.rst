=====================================================
Six-pole heating correction engine: specification
=====================================================

The engine ``hce_top`` corrects the dose of each shot of a variable-shaped-beam
mask writer for resist heating. Heating is modelled as a sum of six exponential
decays (poles), each with its own Gaussian spread. Each pole keeps a heat map of
the current subfield in a pole partition ``hce_pole``. The top holds the shot
queues, the pole sum, the dose corrector, the register interface and the test
logic. This document is the reference for the RTL, the reference model in
``model/`` and the testbench in ``tb/``. Every figure that verification needs
is given here once.

This document describes revision 2 of the engine. Text that revision 2 adds
or changes is marked "revision 2". Section "Revisions" lists the revisions
and what differs in revision 1.

The implementation parameter ``LANES`` is 4. Figures that depend on it are
given for 4 and named so that the other accepted values (8, or 2 with a
four-lane deposit) can be derived.

Shot word
=========

Shots enter on ``shot_in_*`` and leave on ``shot_out_*`` as 96-bit words.

=========  =====  ==================================================
Bits       Name   Meaning
=========  =====  ==================================================
[5:0]      fx     sub-cell column offset, 1/64 cell
[11:6]     cx     cell column, 0 to 63
[17:12]    fy     sub-cell row offset, 1/64 cell
[23:18]    cy     cell row, 0 to 63
[31:24]    w      shape width, passed through
[39:32]    h      shape height, passed through
[55:40]    dose   requested dose, unsigned; corrected dose on output
[71:56]    t      exposure time, time units, unsigned modulo 2^16
[72]       start  subfield start
[95:73]    tag    passed through
=========  =====  ==================================================

The output word equals the input word except bits [55:40], which hold the
corrected dose. Shots leave in arrival order.

Within a subfield, t must not decrease from shot to shot, and a subfield must
not last more than 65,535 time units. Outside these rules the correction is
still computed and bounded, but it is not meaningful.

Heat map and memory
===================

Grid and window
---------------

Each pole keeps a 64 x 64 grid of cells. A cell state is a 12-bit unsigned
heat value (0 to 4095). The window of a shot is the 4 x 4 block of rows
``cy-1`` to ``cy+2`` and columns ``cx-1`` to ``cx+2``. Window row ``i`` and
column ``j`` (0 to 3) are grid row ``cy-1+i`` and column ``cx-1+j``. Window
cells outside the grid are neither read nor written, and count as state 0 in
the interpolation. The central cells are those with ``i`` and ``j`` in {1, 2}.

Memory word and banks
---------------------

A memory word holds four cells and their common last-update time:

=========  ======================================
Bits       Content
=========  ======================================
[11:0]     cell 0 (column 4w)
[23:12]    cell 1 (column 4w+1)
[35:24]    cell 2 (column 4w+2)
[47:36]    cell 3 (column 4w+3)
[63:48]    time of last update
=========  ======================================

Word ``w`` (0 to 15) of row ``r`` holds columns ``4w`` to ``4w+3``. Each
partition has eight single-port macros ``fakeram7_128x64``. Bank
``b = 2*(r mod 4) + (w mod 2)`` holds the word at address
``a = 8*(r div 4) + (w div 2)``. A window touches every row bank at most once,
and in each row one word (``cx mod 4 = 1``) or two adjacent words, one even and
one odd. A shot therefore reads at most one word from each bank, and writes the
same words back.

Arithmetic
==========

All operations are on unsigned integers unless stated. ``rnd(v, n)`` is
``(v + 2^(n-1)) >> n``. ``sat(v, m)`` is ``min(v, m)``.

Decay
-----

Each pole has a decay table ``E[0..63]`` of 13-bit entries (4096 is 1.0) and a
shift ``k`` (0 to 15). Entry 0 is fixed at 4096 and cannot be written. For
each word touched by a shot of time ``t``:

1. ``e = (t - time) mod 2^16``.
2. ``n = e >> k``. If ``n >= 63``, the index is 63 and the new time is ``t``.
   Otherwise the index is ``n`` and the new time is ``(time + (n << k)) mod 2^16``.
3. Each of the four cells becomes ``sat(rnd(cell * E[index], 12), 4095)``.

The new time advances only by the time that the table lookup accounted for, so
the remainder carries to the next touch and quantisation does not compound
with the number of touches. A touch with ``n = 0`` leaves the word unchanged.

Interpolation
-------------

With decayed central cells ``c11``, ``c12`` (row ``cy``) and ``c21``,
``c22`` (row ``cy+1``):

1. ``h0 = c11*(64-fx) + c12*fx``
2. ``h1 = c21*(64-fx) + c22*fx``
3. ``heat = rnd(h0*(64-fy) + h1*fy, 12)``, 12 bits.

Sum and corrector
-----------------

The top adds the six heats: ``s`` = sum of heat over the poles, 15 bits.

The corrector has 16 segments ``m``, each with breakpoint ``bp[m]`` (15 bits),
slope ``sl[m]`` (16 bits, two's complement) and offset ``of[m]`` (16 bits,
unsigned).
The segment is the highest ``m`` with ``bp[m] <= s``, or 0 if there is none.
With ``d = s - bp[m]`` as a signed value:

1. ``f = of[m] + ((sl[m] * d) >>> 12)``, where ``>>>`` is an arithmetic shift
   (rounding towards minus infinity).
2. ``factor = min(max(f, 0), 65535)``. 32768 is 1.0.
3. ``dose_c = sat(rnd(dose * factor, 15), 65535)``.

Deposit
-------

Each pole has a Gaussian table ``G[p][j]`` for 16 phases ``p`` and 4 taps
``j``, 12 bits each (4096 is 1.0; unit amplitude), and an amplitude ``a`` of
16 bits (65536 is 1.0). With ``px = fx >> 2`` and ``py = fy >> 2``:

1. ``ay[i] = rnd(a * G[py][i], 12)``, 16 bits, for each window row ``i``.
2. ``wt[i][j] = rnd(ay[i] * G[px][j], 12)``, 16 bits.
3. ``inc[i][j] = rnd(dose_c * wt[i][j], 16)``.
4. Each window cell inside the grid becomes ``sat(decayed + inc[i][j], 4095)``.

The amplitude is applied once. The weights do not depend on the dose and are
formed before the dose returns. A tap is at most 4095, so the four taps of a
phase sum to about 4096. ``inc`` is at most 65,503 and needs no saturation.
The written word carries the time that section Shared words, rule 3c gives;
the deposit does not change it.

Subfield start
--------------

A shot with ``start`` set waits until every shot ahead of it has written back.
Every word of all six partitions is then set to state 0 and time ``t`` of the
starting shot, in 128 cycles with all banks in parallel. The shot is then
processed as any other; its heat is therefore 0. After reset the engine runs
the same clear with time 0 before it accepts the first shot, so the memory
never holds unknown state in use.

Schedule and latency
====================

Slots
-----

A slot is ``S = 16/LANES`` cycles (4). The scheduler issues a shot only in the
first cycle of a slot (slot phase 0), also after a stall. All six partitions
receive the same issue. The partition reads all words of the shot in one cycle
and writes them back in one cycle ``D`` cycles later. Between the two, it
processes one window row per cycle in the order 1, 2, 0, 3.

Stage table
-----------

Edge numbers count clock edges from the edge at which the top's issue
register drives the partition's ``iss_*`` ports (edge 0). ``R`` is the read
edge.

====  ======  =============================================================
Edge  From R  Stage
====  ======  =============================================================
1             partition input wrapper captures the issue
2             bank addresses, enables and window masks registered
3     R       macros read all touched words
4     R+1     read data registered
5     R+2     row 1: elapsed time, index and table entry registered
6     R+3     row 1: decay multiply, first stage
7     R+4     row 1 decayed; row 2 one edge behind
8     R+5     h0 from row 1
9     R+6     h1 from row 2
10    R+7     heat registered
11    R+8     heat output wrapper: ``heat_valid``, ``heat_value`` at the port
12    R+9     top: six heats registered at the spine centre
13    R+10    top: six-input sum registered
14    R+11    top: segment compared and selected, ``d`` registered
15    R+12    top: slope multiply, first stage
16    R+13    top: factor registered
17    R+14    top: dose multiply, first stage (revision 2: limit events
              registered from the factor of edge 16 and its valid)
18    R+15    top: corrected dose register drives ``dose_valid``, ``dose_value``
              (revision 2: the limit events register takes the shot's events)
19    R+16    partition dose input wrapper
20    R+17    row 1: deposit multiply, first stage
21    R+18    row 1: increment registered
22    R+19    row 1 deposited; rows 2, 0, 3 at edges 23, 24, 25
26    R+23    macros write all touched words
====  ======  =============================================================

The loop ``D`` from read to write is 23 cycles, within the 24 that the
requirements allow, and is not a multiple of ``S``. Reads fall on slot phase 3
and writes on slot phase 2 (counting phases from the issue edge), so no macro
is read and written in one cycle.

The stage budget against the plan: read data 1, decay index and table 1, decay
multiply 2, interpolation 3 (one more than planned, since row 2 is decayed one
edge after row 1), heat wrapper 1, spine and sum 2, corrector and dose
product 5 (one more than planned, for two-stage multipliers at 1.0 GHz in the
slow corner), dose broadcast 1, deposit 3, serialisation 3, write 1.

Budget at 0.909 ns, the 1.1 GHz speed grade, set before its RTL changes. A
stage from register to register has the period, 909 ps, less 30 ps of setup
uncertainty, the flop's setup time of about 36 ps and its clock-to-output
time of about 50 ps at the slow corner: about 790 ps for logic and wire
(about 880 ps at 1.0 GHz). A stage that starts at a macro has the macro's
clock-to-output time, 218 ps, in place of the flop's: about 625 ps. A stage
that ends at a macro has the macro's setup time, 50 ps, in place of the
flop's: about 780 ps. An operand is early when it is known at issue: the
weights, from ``fx``, ``fy`` and the amplitude, and the requested dose.
Every other operand is loop-carried: it depends on the words that the read
returns, and through them on the write-back of the shots before. A stage is
added only where no handshake edge moves: for work on early operands, in the
tables, in BIST and in AXI. The edge numbers of the tables in this section and
in section "Write-back merge in the partition" stay as they are.

=============================  ======================  ======  ===========  ==============================
Stage class                    Edges                   Stages  Budget       Operands
=============================  ======================  ======  ===========  ==============================
read data                      4                       1       625 ps       loop-carried: the words read
decay index and table          5                       1       790 ps       loop-carried: the word time
                                                                            read; the shot's ``t`` is
                                                                            early
decay multiply                 6, 7                    2       790 ps each  loop-carried: the cells read
interpolation                  8 to 10                 3       790 ps each  loop-carried: the decayed
                                                                            central cells; ``fx``, ``fy``
                                                                            early
heat wrapper                   11                      1       790 ps       loop-carried: the heat
spine and sum                  12, 13                  2       790 ps each  loop-carried: the six heats
segment                        14                      1       790 ps       loop-carried: the heat sum
slope multiply                 15, 16                  2       790 ps each  loop-carried: ``d``
dose multiply                  17, 18                  2       790 ps each  the requested dose early; the
                                                                            factor loop-carried
dose wrapper                   19                      1       790 ps       loop-carried: the corrected
                                                                            dose
weights' table and multiplies  before the deposit      5       790 ps each  early: ``fx``, ``fy``, the
                               multiply; no handshake                       amplitude
                               edge
deposit multiply               20; rows 2, 0, 3 one    1       790 ps       the weights early; the
                               edge later each                              corrected dose loop-carried
increment                      21; rows 2, 0, 3 one    1       790 ps       loop-carried: the deposit
                               edge later each                              product
add and saturate               22 to 25, a row each    1       790 ps       loop-carried: the decayed cell
                                                                            and its increment
reread data                    21 (rows 1, 2), 22      1       625 ps       loop-carried: the words
                               (rows 0, 3)                                  reread; at edge 22 the bypass
                                                                            of the previous shot's write
                                                                            data
merge index and table          22 (rows 1, 2), 23      1       790 ps       loop-carried: the reread word
                               (rows 0, 3)                                  time; at edge 22 the bypass of
                                                                            the previous shot's write data
merge multiply                 23, 24 (rows 1, 2);     2       790 ps each  loop-carried: the cells
                               24, 25 (rows 0, 3)                           outside the window
write                          26                      1       780 ps       loop-carried: the merged words
=============================  ======================  ======  ===========  ==============================

Overlap
-------

A shot in flight is one issued less than 24 cycles (``D + 1``) ago. A new
shot overlaps a shot in flight when their windows share a cell: rows within 3
of each other (``|cy - cy'| <= 3``) and columns within 3 of each other
(``|cx - cx'| <= 3``). The check compares the head of the input queue with
every entry of the in-flight table in one cycle. An overlapping shot issues on
the first slot whose read edge follows the earlier shot's write, 24 cycles
after it. The in-flight table has ``ceil((I + D + 1)/S) = 7`` entries, where
``I = 3`` is the issue-to-read latency.

Windows that share a memory word but no cell do not overlap (design review,
DR-11). The later shot issues on the next slot. Its read returns the word as
it stood before the earlier shot's write, and its write-back merges that
write, as the next section states.

Shared words
------------

The read and the write-back of a shot follow these rules. They hold for every
shot; rule 4 says when they differ from a reading in which each shot ends
before the next begins.

1. A shot's read returns each word as last written by the subfield clear or
   by a shot issued at least 24 cycles before it, and by no later shot.
2. The shot decays, interpolates and deposits from the words that its read
   returned (sections Decay, Interpolation and Deposit). Its heat and its own
   cells depend on those words alone.
3. Its write-back forms each word cell by cell:

   a. A cell of the shot's window takes the shot's own value, its decayed
      value plus its increment (Deposit, step 4).
   b. Any other cell takes its value in the word's latest content, that is
      the word as last written before this shot's write, by an earlier shot
      or by the subfield clear. It is decayed by the index that Decay steps 1
      and 2 give for the shot's time ``t`` and the latest content's time:
      ``sat(rnd(cell * E[index], 12), 4095)``.
   c. The word's time is the new time that Decay step 2 gives for the shot's
      time ``t`` and the latest content's time.

4. Where no shot wrote a word between a shot's read and its write, rules 3b
   and 3c give the cells and the time that the shot's own decay gives, and
   the result equals the sequential reading. Where one did, rule 3c gives the
   time of the sequential reading too, saturated or not. Where an earlier shot in flight wrote it, the later
   shot's own cells in that word come from one decay step from the older word
   time, where the sequential reading takes two (the earlier shot's and its
   own). The two readings can differ in the last bits of those cells, and in
   the heat where a central cell lies in that word. The deposits of both shots
   are kept in either reading.
5. The result is therefore a function of the shots and their issue cycles.
   It depends only on which earlier shots that share a word with a shot were
   issued less than 24 cycles before it; whether such a shot issued 1 or 5
   slots earlier gives the same result. The reference model computes the
   issue cycles from the rules under "Issue timing" and applies rules 1 to 3.

At most one shot in flight writes a given word that a later shot shares
without overlap. Two shots in flight at once share no cell, since an
overlapping shot waits 24 cycles; and three windows that share no cell
pairwise cannot all meet in one row of a four-cell word, since each covers a
run of its cells from one end. A word's latest content already
carries the cells of any earlier writer, since that writer merged them by
rule 3b.

Write-back merge in the partition
---------------------------------

The macros have no write mask, so every touched word is written whole. The
partition rereads every word of the shot on the free slot phases, merges the
write that falls between the reread and its own write, decays the cells
outside its window and writes them with its own cells.

====  ======  =============================================================
Edge  From R  Stage
====  ======  =============================================================
20    R+17    macros reread the words of row positions 0 and 1 (rows 1, 2)
21    R+18    reread data registered; macros reread row positions 2 and 3
22    R+19    rows 1, 2: index and table entry of the reread words; rows 0,
              3: reread data registered. At both, a word written at edge 22
              takes that write's data.
23    R+20    rows 1, 2: multiply, first stage; rows 0, 3: index and entry
24    R+21    rows 1, 2: outside cells decayed into the write-back words;
              rows 0, 3: multiply, first stage
25    R+22    rows 0, 3: outside cells decayed into the write-back words
26    R+23    macros write all touched words
====  ======  =============================================================

Each bank is read on slot phase 3, written on phase 2 and reread on phase 0
(row positions 0 and 1) or phase 1 (row positions 2 and 3). Within a shot each
window row owns one bank pair; across shots, which issue at least one slot
apart, reads, writes and rereads fall on different slot phases; so no bank
sees two accesses in one cycle. A write on phase 2 before the reread is in the
macro. The only write between the reread and the shot's own write is that of
the shot one slot earlier, at edge 22. The index stage of rows 1 and 2 and
the reread data register of rows 0 and 3 take its data where its bank and
address match.

Issue timing
------------

Edges here count ``clk`` edges. ``X`` is the first edge that samples
``rst_n`` high after a reset. Slot phase 0 falls on the edges ``X + 2 + 4m``.
The scheduler takes its decision in the cycle before a phase-0 edge, and the
issue register drives the partitions at that edge. The head shot issues
there when all of these hold in that cycle:

1. the initial clear has ended, and the wait after the last clear (132
   cycles from the clear's edge to the next issue) has run out;
2. halt is clear and BIST mode is off;
3. the input queue holds the shot: a shot accepted at ``shot_in`` on edge
   ``e`` can issue at the first phase-0 edge after ``e``, ``e + 1`` at the
   earliest;
4. it overlaps no shot in flight;
5. the output queue will have room for it: fewer than 16 shots were issued
   before this cycle and not accepted at ``shot_out`` by its first edge;
6. a shot with ``start`` set issues only after its clear. The clear is due
   once every in-flight entry has freed, at edge 26 of the last shot issued,
   and starts at the next phase-0 edge, 28 cycles after that shot's issue;
   the start shot then issues 132 cycles after the clear's edge. A clear,
   like an issue, waits while halt is set or BIST mode is on.

The initial clear starts at edge ``X + 6``, or, if BIST mode is on, at the
first phase-0 edge after it ends. ``shot_in_ready`` is high from the cycle
after the clear's edge + 133.

A shot enters the output queue at edge 18, is at its head after edge 19, and
can be accepted at ``shot_out`` at edge 20 at the earliest.

Throughput
----------

Non-overlapping shots issue one per slot: 4 cycles per shot, also where their
windows share memory words. A stream of shots each overlapping the previous
one runs at one shot per 24 cycles.

Output and credits
------------------

The top keeps each shot's 96 bits in its in-flight entry and moves the shot,
with its corrected dose, into the 16-entry output queue at edge 18. A shot
issues only if the output queue will have room for it then, so
``shot_out_ready`` low never stalls the fixed-latency pipeline.

Partition ports
===============

Every functional port bit of ``hce_pole`` passes through a one-flop wrapper
cell. Test ports do not. Outside test mode the ``dose_value`` cells load only
at edge 19 of a shot and hold the dose for the shot's four deposit rows; in
test mode they load as every other input cell.

==============  =====  =====  ================================================
Port            Dir    Bits   Meaning
==============  =====  =====  ================================================
clk             in     1      core clock
rst_n           in     1      synchronous reset, active low (wrapped)
iss_valid       in     1      issue a shot
iss_clear       in     1      start the 128-cycle clear, to time ``iss_t``
iss_x           in     12     shot x (``cx``, ``fx``)
iss_y           in     12     shot y (``cy``, ``fy``)
iss_t           in     16     shot time
dose_valid      in     1      corrected dose present (edge 18)
dose_value      in     16     corrected dose
heat_valid      out    1      heat present (edge 11)
heat_value      out    12     heat of the pole
cfg_we          in     1      configuration write
cfg_addr        in     8      configuration word address
cfg_wdata       in     16     configuration write data
cfg_rdata       out    16     read data, two edges after ``cfg_addr``
bist_en         in     1      collars drive the macros
bist_we         in     1      BIST write
bist_re         in     1      BIST read and compare
bist_clr        in     1      clear the fail flags
bist_addr       in     7      BIST word address
bist_bg         in     3      data background
bist_inv        in     1      invert the background
bist_fail       out    8      sticky fail flag of each macro
scan_en         in     1      scan enable (test)
test_mode       in     1      test mode (test)
wrap_hold       in     1      input wrapper cells hold in test mode (test)
scan_in         in     8      scan chain inputs (test)
scan_out        out    8      scan chain outputs (test)
==============  =====  =====  ================================================

``iss_valid`` and ``iss_clear`` are never high together. ``iss_clear`` is high
for one cycle, on slot phase 0. The clear writes every address at edges 3 to
130 after it, and the next issue comes 132 cycles after it. Issues are at
least one slot apart. ``dose_valid`` is high exactly at edge 18
of each issued shot; the partition takes the dose at that edge from its
pipeline's own count, and ``dose_valid`` is checked against it by an
assertion.

Per-pole configuration space
----------------------------

=============  =====  ========================================================
Word address   Bits   Content
=============  =====  ========================================================
0x00           13     decay entry 0: reads 4096, writes ignored
0x01 to 0x3F   13     decay entries 1 to 63
0x40 to 0x7F   12     Gaussian table, ``G[p][j]`` at ``0x40 + 4p + j``
0x80           16     amplitude ``a``
0x81           4      decay shift ``k``
=============  =====  ========================================================

Other addresses read 0 and ignore writes. Unused high bits read 0. A write
takes effect two edges after it is presented. A shot in the pipeline while a
table changes uses either the old or the new entry at each lookup; a shot
looks up the decay table twice (edges 5 to 8 and 22 to 23), so the two
lookups can differ. Software writes tables while the engine is idle.

Top ports
=========

=================  =====  =====  =============================================
Port               Dir    Bits   Meaning
=================  =====  =====  =============================================
clk                in     1      core clock, 1.0 GHz
aclk               in     1      AXI clock, ``clk`` divided by 2, rising edges aligned
rst_n              in     1      reset, synchronous to ``clk``, active low
shot_in_valid      in     1      input shot valid
shot_in_ready      out    1      input shot accepted when both are high
shot_in_data       in     96     input shot
shot_out_valid     out    1      output shot valid
shot_out_ready     in     1      output shot accepted when both are high
shot_out_data      out    96     output shot
s_axi_awvalid      in     1      AXI4-Lite write address channel
s_axi_awready      out    1
s_axi_awaddr       in     16
s_axi_wvalid       in     1      write data channel
s_axi_wready       out    1
s_axi_wdata        in     32
s_axi_wstrb        in     4
s_axi_bvalid       out    1      write response channel
s_axi_bready       in     1
s_axi_bresp        out    2
s_axi_arvalid      in     1      read address channel
s_axi_arready      out    1
s_axi_araddr       in     16
s_axi_rvalid       out    1      read data channel
s_axi_rready       in     1
s_axi_rdata        out    32
s_axi_rresp        out    2
tck                in     1      TAP clock, 50 MHz, asynchronous
tms                in     1
tdi                in     1
tdo                out    1
trst_n             in     1      TAP reset, asynchronous, active low
scan_in            in     16     [7:0] top chains, [15:8] partition chains
scan_out           out    16     [7:0] top chains, [15:8] selected partition
=================  =====  =====  =============================================

Resets
======

``rst_n`` resets the ``clk`` and ``aclk`` logic. It is synchronous to ``clk``.
Inside the engine it is registered and stretched to at least three ``clk``
cycles, so that an ``aclk`` edge always samples it, however short the pulse.
``shot_in_ready`` and ``shot_out_valid`` are low from the cycle after E0,
the ``clk`` edge that samples ``rst_n`` low, until both domains have left
reset and the initial clear has ended. A shot taken at ``shot_out`` at E0
has left, and a shot accepted at ``shot_in`` at E0 is dropped with the
queues. From the first ``aclk`` edge at or after the ``clk`` edge that samples
``rst_n`` low until both domains have left reset and the initial clear has
ended, ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``
and ``s_axi_rvalid`` are low. A reset drops every shot in the queues and in
flight, and every AXI transaction in progress, including one whose handshake
completes on that first ``aclk`` edge. It also clears the BIST fail flags
and, in revision 2, the limit events register. The pole tables and the
corrector segment registers keep their contents through ``rst_n``; their
values after power-up are undefined until written.

``trst_n`` resets the TAP alone, to Test-Logic-Reset with IDCODE selected and
every test control inactive. ``rst_n`` does not reset the TAP, since the tester
drives ``rst_n`` as data in capture. The ASIC must assert ``trst_n`` at
power-up.

AXI4-Lite registers
===================

The slave runs on ``aclk``. It takes one transaction at a time. A write needs
both the address and the data channel; the two may arrive in either order.
Byte addresses, 32-bit registers:

================  ====  ======================================================
Address           Type  Content
================  ====  ======================================================
0x0000            RO    identification, revision 2: 0x4843_4502
                        (revision 1: 0x4843_4501)
0x0004            RW    control: [0] halt (no new issue while set)
0x0008            RO    status: [4:0] input queue level, [9:5] output queue
                        level, [12:10] shots in flight, [13] clear running,
                        [14] BIST mode (MBIST instruction or a run)
0x000C            RW1C  limit events, revision 2 (revision 1: unmapped):
                        [0] low, [1] high, [31:16] count; writing 1 to
                        [2] clears the count
0x0100 + 16m      RW    corrector segment m: breakpoint [14:0]
0x0104 + 16m      RW    corrector segment m: slope [15:0]
0x0108 + 16m      RW    corrector segment m: offset [15:0]
0x1000 + 0x400p   RW    pole p (0 to 5): configuration word ``a`` at
  + 4a                  ``0x1000 + 0x400p + 4a``
================  ====  ======================================================

Types: RO, read only; RW, read and write; RW1C (revision 2), read, and a
write of 1 to a field's clear bit clears that field (section "Limit events
register (revision 2)").

A write takes effect at one ``clk`` edge, its write edge, after its address
and data handshakes and before ``s_axi_bvalid`` rises. A read returns the
register as it stood before one ``clk`` edge, its sample edge, after its
address handshake and before ``s_axi_rvalid`` rises. Bits that the table does
not name read 0, and writes to them are ignored.

Address bits [1:0] are ignored. Configuration words 0x82 to 0xFF of a pole and
the fourth word of a corrector segment (0x010C + 16m) are unmapped. When a
read and a write are both waiting in the same idle cycle, the read is taken
first.

Bits [31:8] of the identification are 0x484345, "HCE" in ASCII. Bits [7:0]
are the revision: 0x02 in revision 2, 0x01 in revision 1.

Responses: OKAY for a mapped address. SLVERR for an unmapped address, a write
to a read-only register or to decay entry 0, and a write whose ``wstrb`` is not
4'b1111; such a write changes nothing. Reads of unmapped addresses return 0.
The control register resets to 0; the corrector and the pole tables do not
reset. In revision 2 the limit events register resets to 0 with the core
reset.

The requests are passed into the ``clk`` domain at the top. ``aclk`` is
synchronous to ``clk`` with aligned rising edges, so the transfer is timed as a
path between related clocks, with no synchroniser. Configuration writes and
reads reach the partitions as described under partition ports.

Limit events register (revision 2)
----------------------------------

The limit events register, at byte address 0x000C, records shots whose
corrector factor came out at one of its limits, 0 or 65535 (section "Sum and
corrector", step 2). You read it to reject a corrector table that drives
shots to the limits.

=======  =====  ======  ======================================================
Bits     Name   Access  Content
=======  =====  ======  ======================================================
[0]      low    R/W1C   1: a shot's factor came out 0
[1]      high   R/W1C   1: a shot's factor came out 65535
[2]             W1C     writing 1 clears the count; reads 0
[15:3]          none    read 0; writes ignored
[31:16]  count  R       number of shots whose factor came out 0 or 65535,
                        saturating at 65535; 65535 means 65535 or more
=======  =====  ======  ======================================================

Access R/W1C: you read the field, and a write of 1 to its bit clears it.
W1C: the bit only clears, and reads 0.

Each flag and the count hold their value until a write clears that field or
the core reset clears the register. A read clears nothing.

The register resets to 0x0000_0000 with the core reset, that is ``rst_n`` as
registered and stretched in the ``clk`` domain (section "Resets").
``trst_n`` does not change it.

Events:

1. Every shot that issues passes the corrector once and gets one factor,
   whatever the heats of its six poles, since the six heats form one sum.
   A shot therefore counts once at most.
2. A shot's event is low when its factor is 0 and high when its factor is
   65535. The factor decides, not ``f``: a factor that step 2 clamps and a
   factor that ``f`` gives exactly count alike. A shot has one event at most.
3. The event is formed from the factor registered at edge 16 and its valid,
   not from the corrector's adder. It is registered at edge 17, in an event
   stage that resets with the core reset, and reaches the register at edge
   18 of the shot (section "Stage table").
4. At edge 18 the event sets its flag. The count increases by 1, or stays at
   65535 if it is there. At most one event reaches the register per edge,
   since shots issue at least one slot (4 cycles) apart.
5. A shot with ``start`` set counts like any other shot. Its heat is 0, so
   its factor is the one that the corrector gives for ``s`` = 0. The
   subfield clear and the initial clear are not shots and make no event.

Clears and reads:

6. A write with ``wstrb`` 4'b1111 clears each field whose clear bit is 1:
   bit 0 clears low, bit 1 clears high, bit 2 clears the count. A clear bit
   written 0 leaves its field unchanged. Bits [31:3] are ignored. The write
   returns OKAY. A write with any other ``wstrb`` returns SLVERR and clears
   nothing.
7. A write takes effect at its write edge (section "AXI4-Lite registers").
8. A read returns the register as it stood before its sample edge (section
   "AXI4-Lite registers"). All three fields come from that one edge.

Requests that meet at one ``clk`` edge:

====================================  ========================================
Case                                  Outcome
====================================  ========================================
An event; a clear of its flag         The flag is 1: the event wins.
An event; a clear of the count        The count is 1: the clear takes effect
                                      and the event is the first shot counted
                                      after it.
An event; a clear of the other flag   The cleared flag is 0. The event sets
                                      its own flag and counts.
The count at 65535; an event          The count stays at 65535. The event
                                      sets its flag.
Count at 65535; event; count clear    The count is 1, as in the second row.
A read's sample edge; an event        The read returns the register without
                                      the event. The next read shows it.
A write of bits other than 0 to 2     Those bits are ignored. Bits 0 to 2 act
                                      as item 6 states; a write of 0 changes
                                      nothing.
====================================  ========================================

An event wins over a clear at the same edge in both cases: it is never
lost. A clear of its flag has no effect on that flag. A clear of the count
takes effect, and the event is then counted, so the count is 1.

The slave takes one transaction at a time, so a read and a clear never meet
at one edge. A read taken after the response of a clear returns the cleared
fields as 0, unless an event reached the register at or after the clear's
write edge and before the read's sample edge.

A read followed by a clear of what it showed can lose events. An event that
reaches the register at or after the read's sample edge and before the
clear's write edge is not in the value read. The clear then removes its
flag, and its count if the clear writes bit 2. While shots are in flight,
read and clear in one of these two ways:

a. Clear only with no shot in flight: set halt, read the status register
   until it shows no shot in flight (item 12), then read and clear.
b. Do not clear the count. Keep the count of each read and take the
   difference of successive reads as the shots at a limit between them,
   until the count reaches 65535.

Across other operations:

9. Reset. The slave takes no request in the first cycle after reset ends; it
   waits until both domains have left reset and the initial clear has ended
   (section "Resets"). A read taken before any shot issued after the reset
   has reached edge 18 returns 0x0000_0000.
10. Core reset in mid-traffic. ``E0`` is the ``clk`` edge that samples
    ``rst_n`` low. The core reset is ``rst_n`` registered: it goes low at
    ``E0``, and the register takes it at the next edge. The register is 0
    from edge ``E0 + 1`` until the core reset ends. An event that reaches
    the register at ``E0`` is cleared at ``E0 + 1``, and an event that
    meets the core reset at a later edge is lost. The reset drops every
    shot in flight, and none of them reaches the register afterwards. After
    the reset the register counts only the shots issued after it. A read or
    a clear in progress is dropped with its transaction.
11. Subfield start. The register keeps its value through the subfield clear.
    The start shot counts as item 5 states.
12. Halt. Halt stops new issues only; it neither sets nor clears the
    register. Every shot that issues counts. The decision to issue uses halt
    as registered in the cycle before, so the last shot that can issue does
    so at the write edge that sets halt, and its event reaches the register
    18 edges later. After the response of the write that sets halt, once a
    read of the status register shows no shot in flight, the register holds
    the events of every shot issued, and no event reaches it while halt
    stays set. A status read without halt does not bound the events: it can
    miss, in both of its fields, a shot that has just issued (Engine
    interfaces, section "Status register"), and that shot's event can reach
    the register after the sample edge of the next read of 0x000C.
13. BIST. BIST neither sets nor clears the register; shots already issued
    still add their events. No shot issues in BIST mode or during a run, so
    BIST makes no event of its own. A shot still in flight when a run starts
    reaches edge 18 and can make an event from a heat that is not
    meaningful; start BIST only with no shot in flight (section "Memory
    BIST").
14. Scan. The register and the event stage of edge 17 are scan flip-flops
    in the top's chains. SCAN_SHIFT and SCAN_CAPTURE change them as they
    change every flip-flop of the chains. After scan the register holds no
    defined value until the core reset, ``rst_n``, sets it to 0.

Test
====

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
4'b0001.

===========  ============  ===================================================
Code         Name          Data register and effect
===========  ============  ===================================================
4'b0001      IDCODE        32-bit identification, revision 2: 0x2EC0_6001
                           (revision 1: 0x1EC0_6001); reset instruction
4'b0010      SCAN_SHIFT    bypass; ``test_mode`` = 1, ``scan_en`` = 1
4'b0011      SCAN_CAPTURE  bypass; ``test_mode`` = 1, ``scan_en`` = 0
4'b0100      MBIST         16-bit BIST register; ``bist_mode`` = 1
4'b0101      TESTCTRL      16-bit test control register
4'b1111      BYPASS        1-bit bypass
others       BYPASS
===========  ============  ===================================================

IDCODE bits [31:28] hold the version, which is the revision: 2 in revision
2, 1 in revision 1. Bits [27:0] are 0xEC0_6001 in both revisions.

TESTCTRL: [2:0] instance select (0 to 5, 7 for all), [8:3] scan load mask (bit
``n`` set lets partition ``n`` load ``scan_in[15:8]``; clear loads zeros), [9]
``wrap_hold``. It resets to instance 0, mask 6'b111111, ``wrap_hold`` 0.

MBIST register: Update-DR with bit 0 set raises the start request, and a run
starts on the selected instance (or all six) when the request rises. Update-DR
with bit 0 clear, every Update-IR, the same instruction included,
Test-Logic-Reset and ``trst_n`` lower it. A reset therefore never starts a
run, and a second run needs an Update-IR or a 0 written first. A rise that
reaches the engine during a core reset starts no run, so write 0 and then 1
after the reset. Select 6 enables no instance, and a run then takes its full
length, reports done with no fail and changes no memory. Capture-DR loads {running, done, any fail, 5'b0,
fail[7:0]}, where fail holds the sticky flags of the selected instance's eight
macros (for select 7, the OR over the instances). The start request crosses from
``tck`` to ``clk`` through a two-flop synchroniser, and the status back the
same way; the status is stable while read. BIST mode reaches the ``clk``
domain through a two-flop synchroniser, two to three ``clk`` edges after the
falling edge of ``tck`` in Update-IR, both when it begins and when it ends. The instruction register, the
test controls and TESTCTRL update on the falling edge of ``tck``, and ``tdo``
changes on the falling edge; ``tdo`` is 0 outside the shift states. The
instance select and the load mask are static while ``clk`` runs a test.

``test_mode`` and ``scan_en`` leave the TAP through instantiated, named
buffer cells (``u_tap/u_test_mode_buf``, ``u_tap/u_scan_en_buf``). Their
outputs are the roots of the test-control trees and the pins that the
constraints' case analysis names.

Memory BIST
-----------

The controller in the top runs March C- on one instance's eight macros in
parallel, or on all six instances: w0 in any order; ascending (r0, w1);
ascending (r1, w0); descending (r0, w1); descending (r1, w0); r0 in any order.
It repeats the march for the seven 64-bit data backgrounds 0x0, 0x5555...,
0x3333..., 0x0F0F..., 0x00FF..., 0x0000FFFF... and 0x00000000FFFFFFFF, where
"0" is the background and "1" its inverse. One operation per cycle gives
10 x 128 x 7 = 8,960 cycles per run, plus the pipeline through the wrappers.
Each collar compares read data with the expected word one edge after the read
and sets its sticky fail flag on a mismatch. ``bist_clr`` and ``rst_n`` clear
the flags. Background code 7 is all zeros. Functional issue stops while the
MBIST instruction is selected or a run is in progress (``shot_in_ready``
low). Start BIST only while the status register shows the input queue
empty, no shot in flight and no clear running.

The engine does not clear the memories when BIST mode ends. A run leaves
every word of each instance that it tests at the last march background,
0x0000_0000_FFFF_FFFF: cells 0 and 1 at 4095, cell 2 at 255, cell 3 at 0
and time 0. The instances that it does not test keep their contents.
Software starts the next subfield with ``start`` set: that shot's subfield
clear sets every word of all six partitions to state 0 (section "Subfield
start"). A shot that issues after BIST without ``start`` reads the words as
BIST left them. It decays them from time 0, takes its heat from them and
deposits into them, and leaves with a corrected dose that is bounded but
not meaningful. A shot with ``start`` set whose clear ran before BIST mode
began and which waited in the input queue through BIST issues without a new
clear, and is treated the same way. A core reset also clears the memories,
by the initial clear.

Scan
----

Every flip-flop of both levels is a scan flip-flop in a chain, except the TAP's
own registers on ``tck``, which control test and are tested through the TAP
protocol. Each partition has eight placement-ordered chains, balanced within
2%, each ending in a lockup latch before ``scan_out``. The top has eight
chains, none longer than a partition chain, with a lockup latch where a chain
passes between ``clk`` and ``aclk`` registers. ``scan_in[15:8]``, each ANDed
with the instance's load mask bit, feed the chains of all six partitions;
``scan_out[15:8]`` come from the selected instance. Every scan output of
both levels is ANDed with ``scan_en``, so it is low outside shift and no
functional or capture path ends at a scan port. Capture is
launch-on-capture: ``scan_en`` is static while ``clk`` pulses. The input
wrapper cells of a partition hold their value in capture when ``wrap_hold``
is set and ``test_mode`` is high, for a test of the instance alone; with ``wrap_hold`` clear they
capture the spine, so the connections between the levels and the transitions
launched from input wrappers are tested at speed. While ``wrap_hold`` holds
the input cells in SCAN_CAPTURE, a read of a pole configuration word returns
no defined data.

Clock gating uses ``ICGx1_ASAP7_75t_R`` cells behind the wrapper
``hce_clkgate``, with the test enable on ``scan_en``.

Clocks and modes
================

=======  ======  ========  ===================================================
Clock    Port    Period    Note
=======  ======  ========  ===================================================
clk      clk     0.909 ns  10 ns in ``shift``; 1.0 ns in release 1.4
aclk     aclk    1.818 ns  ``clk`` divided by two (550 MHz); 10 ns in
                           ``shift``; related to ``clk``
tck      tck     20 ns     asynchronous to both
=======  ======  ========  ===================================================

Modes: ``func`` (functional), ``shift`` (scan shift at 100 MHz), ``capture``
(launch-on-capture at 1.1 GHz) and ``bist`` (memory BIST at 1.1 GHz). The
tester drives ``aclk`` in every mode, at half the core clock in ``capture``
and ``bist``, and at the shift rate in ``shift``. The shot ports keep
400 ps in and 500 ps out and the AXI ports 900 ps, in ``func``,
``capture`` and ``bist``.

Revisions
=========

1. Revision 1 is the frozen design of release 1.2. Its identification is
   0x4843_4501 and its IDCODE 0x1EC0_6001. Byte address 0x000C is unmapped:
   a read returns 0 with SLVERR, and a write returns SLVERR and changes
   nothing.
2. Revision 2 adds the limit events register at 0x000C (section "AXI4-Lite
   registers") and its two stages at edges 17 and 18 (section "Stage
   table"). Its identification is 0x4843_4502 and its IDCODE 0x2EC0_6001.
   It is made as an engineering change order on the signed-off top
   ``hce_top``. The partitions are unchanged: ``hce_pole``, its ports and
   its six instances are those of revision 1. The flip-flops that revision 2
   adds are scan flip-flops in the top's chains (section "Scan").
3. Section "Memory BIST" states what both revisions do when BIST mode ends:
   the engine does not clear the memories. Earlier text of this document
   said that it did; the RTL of revision 1 never did (design review,
   RV2-3). The design is unchanged.

Everything in this document that is not marked "revision 2" holds for both
revisions.
