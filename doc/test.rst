================
Test description
================

``hce_top`` is tested through an IEEE 1149.1 TAP with a 4-bit instruction
register. The TAP selects scan shift, launch-on-capture and memory BIST,
and returns an ID code. Every flip-flop of both levels is a scan flip-flop
in a chain, except the TAP's own registers on ``tck``. The top has eight
chains of its own. Each of the six partitions ``u_pole0`` to ``u_pole5``
has eight more, which you reach through ``scan_in[15:8]`` and
``scan_out[15:8]``. A March C- controller in the top tests the 48
memories, one partition's eight at a time or all six partitions at once.

This guide is for bringing the part up on a tester. The register layouts
and codes are those of the specification, section "Test". Every sequence
below but launch-on-capture is one that a gate-level run applies on the
final netlists, and each names that run. Figures name the run or layout they come from.
``runs/gatesim.rst`` (run ``gatesim_3``) holds the results, and
``tests/gatesim/README.rst`` describes the benches.

Test ports and clocks
=====================

=============  =====  =====  ==================================================
Port           Dir    Bits   Use in test
=============  =====  =====  ==================================================
tck            in     1      TAP clock, 50 MHz, asynchronous to ``clk``
tms, tdi       in     1      sampled on the rising edge of ``tck``
tdo            out    1      changes on the falling edge of ``tck``; 0 outside
                             Shift-IR and Shift-DR
trst_n         in     1      TAP reset, asynchronous, active low
scan_in        in     16     [7:0] top chains, [15:8] partition chains
scan_out       out    16     [7:0] top chains, [15:8] the selected partition;
                             0 while ``scan_en`` is low
clk            in     1      core clock: shift, capture and BIST
aclk           in     1      AXI clock: shift and capture of the ``aclk``
                             registers
rst_n          in     1      engine reset; data in capture; does not reset the
                             TAP
=============  =====  =====  ==================================================

Apply the clocks by mode as follows. The modes are those of the
constraints, which sign-off times in every corner (run
``release_1_1``).

========  ============  =============  =======================  ==========
Mode      Instruction   ``clk``        ``aclk``                 ``tck``
========  ============  =============  =======================  ==========
shift     SCAN_SHIFT    100 MHz        100 MHz, the same edges  50 MHz
capture   SCAN_CAPTURE  pulses, 1 GHz  500 MHz, rising edges    50 MHz
                                       aligned with ``clk``'s
BIST      MBIST         1 GHz          500 MHz, rising edges    50 MHz
                                       aligned with ``clk``'s
========  ============  =============  =======================  ==========

``scan_en`` and ``test_mode`` come from the TAP's instruction register.
They change only on the falling edge of ``tck`` in Update-IR, and at
Test-Logic-Reset, so they are static while ``clk`` runs. Stop ``clk`` and
``aclk`` while you load or leave SCAN_SHIFT or SCAN_CAPTURE, and while you
change TESTCTRL in those instructions.

Scan structure
==============

Chains
------

Every scan flip-flop feeds the next one from its inverting output ``QN``.
Each chain ends in a lockup latch (``DLLx1``, open while its clock is low)
and an AND gate with ``scan_en`` before the port. The lockup latches add
no shift cycle: a chain of ``L`` flip-flops returns a bit ``L`` shift
cycles after it enters. Its output parity is the count of inversions from
``scan_in`` to ``scan_out``, modulo 2.

Partition ``hce_pole``, each of the six instances:

=====  ===========  ============  =======  ============================  ======
Chain  In           Out           Flops    Lockup latch (clock)          Parity
=====  ===========  ============  =======  ============================  ======
0, 2,  scan_in[k]   scan_out[k]   838      ``scan_lockup_k_end`` (clk)   0
4, 6
1, 3,  scan_in[k]   scan_out[k]   839      ``scan_lockup_k_end`` (clk)   1
5, 7
=====  ===========  ============  =======  ============================  ======

All 6,708 registers of a partition are on ``clk`` and in its chains. The
partition's ports are reached only through the top (below).

Top ``hce_top``:

=====  ============  =============  =====  ===================================  ======
Chain  In            Out            Flops  Clocks and lockup latches            Parity
=====  ============  =============  =====  ===================================  ======
0, 1   scan_in[k]    scan_out[k]    668    ``clk``; ``scan_lockup_k_end``       0
                                           (clk)
2, 7   scan_in[k]    scan_out[k]    669    ``clk``; ``scan_lockup_k_end``       1
                                           (clk)
3, 4,  scan_in[k]    scan_out[k]    668    ``clk`` then ``aclk``, one lockup    0
6                                          latch between them (clk) and one
                                           at the end (aclk)
5      scan_in[5]    scan_out[5]    669    ``clk`` then ``aclk``, one lockup    1
                                           latch between them (clk) and one
                                           at the end (aclk)
=====  ============  =============  =====  ===================================  ======

The top holds 5,347 scan flip-flops. The 79 TAP registers on ``tck`` are
outside the chains; the chain order file lists them. Chains 3 to 6 pass
from ``clk`` to ``aclk`` registers once each, through a lockup latch on
``clk``.

The table and the count above are those of revision 1. Revision 2 (change
order ECO 1, release 1.3) adds its 21 flip-flops to chain 6 alone, in its
``clk`` part: behind ``u_regs.req_ack`` and then behind each other. Chain 6
then holds 689 flops with parity 1; no lockup latch is added, and the top
holds 5,368 scan flip-flops. The other chains are unchanged. The order of
revision 2's chains is the change order's chain listing
(``build/eco/orfs/results/asap7/hce_top/base/scan_chains.txt``, run record
``runs/eco_1.rst``).

The figures come from ``make chain-order`` on the final layouts of the
release run (``pole_route_8`` and ``top_route_13``), the layouts that
sign-off read; the chain order files give each chain element by element.

Partition chains at the top
---------------------------

1. ``scan_in[8+k]`` feeds ``scan_in[k]`` of all six instances. The input of
   instance ``n`` is ANDed with load mask bit ``n`` (TESTCTRL bit
   ``3+n``). A cleared bit loads zeros into that instance.
2. ``scan_out[8+k]`` is ``scan_out[k]`` of the instance that the instance
   select (TESTCTRL bits [2:0]) names, ANDed with ``scan_en``. In the RTL,
   selects 6 and 7 give 0; no run checks this on the netlists.
3. The top adds no flip-flop, latch or inversion on these paths. A
   partition chain is 838 or 839 shift cycles long at the top ports too, with the
   partition's own parity (``make shift-top`` checks both).
4. One shift pass unloads one instance. To observe all six, run each
   pattern once per instance select. The load mask decides which
   instances take the new load.

``make chain-order`` traces these paths in the top's final layout and
fails if ``scan_in[8+k]`` reaches anything but ``scan_in[k]`` of the six
instances, or ``scan_out[8+k]`` anything but their ``scan_out[k]``.

Chain order files
-----------------

``make chain-order`` runs ``scripts/chain_order.tcl`` in OpenROAD on the
final DEF of each level and writes:

* ``build/handoff/hce_pole/chain_order.txt``, the partition's chains;
* ``build/handoff/hce_top/chain_order.txt``, the top's chains, the
  partition chain connections and the registers outside the chains.

Each file says that it is generated, by what, and from which layout, with
the layout's sha256. Use the files of the hand-off that you test; do not
edit them. The generator traces each chain backwards from ``scan_out[k]``
through repeaters, the output gate, lockup latches and ``QN`` to ``SI``
connections, up to ``scan_in[k]``. It fails, and writes no file, if a
chain does not trace, or if a scan flip-flop is in no chain or in two.
``make chain-order-bad`` shows the failure on a copy of the partition's
layout with one ``SI`` pin disconnected.

One line per chain element, in order from ``scan_in[k]``::

  chain position kind instance master clock sense
  0 0 flop u_wrap.core_iss_y[4]$_DFFE_PP_ SDFHx1_ASAP7_75t_R clk 0
  0 - lockup scan_lockup_0_end DLLx1_ASAP7_75t_SL clk 0

``position`` counts flip-flops from ``scan_in[k]`` (0 to ``L-1``); a
lockup latch has ``-``. ``sense`` is 1 where the element holds the
inverse of the bit applied at ``scan_in[k]``. Instance names are those of
the hand-off netlist.

1. After ``L`` shift cycles, the flip-flop at position ``p`` holds the bit
   applied before shift edge ``L-1-p``, XOR its sense.
2. On unload, the value that flip-flop captured appears on ``scan_out[k]``
   before shift edge ``L-1-p``, XOR its sense, XOR the chain's output
   parity.

TAP
===

Instructions
------------

The instruction register is 4 bits long and captures 4'b0001. It resets to
IDCODE.

=======  ============  =================  ======================================
Code     Name          Data register      Effect
=======  ============  =================  ======================================
4'b0001  IDCODE        IDCODE, 32 bits    none
4'b0010  SCAN_SHIFT    BYPASS, 1 bit      ``test_mode`` = 1, ``scan_en`` = 1
4'b0011  SCAN_CAPTURE  BYPASS, 1 bit      ``test_mode`` = 1, ``scan_en`` = 0
4'b0100  MBIST         MBIST, 16 bits     BIST mode: functional issue stops
4'b0101  TESTCTRL      TESTCTRL, 16 bits  none
4'b1111  BYPASS        BYPASS, 1 bit      none
others   BYPASS        BYPASS, 1 bit      none
=======  ============  =================  ======================================

The TAP has no boundary-scan register, and no SAMPLE/PRELOAD or EXTEST. It
is the engine's own TAP inside the data-path ASIC.

Data registers
--------------

Every register shifts in at its most significant bit and out at bit 0, so
you shift the least significant bit first, on ``tdi`` and on ``tdo``.

==========  ======  =========================================================
Register    Bits    Fields
==========  ======  =========================================================
IDCODE      32      revision 1: 0x1EC0_6001, version [31:28] 0x1;
                    revision 2: 0x2EC0_6001, version [31:28] 0x2. Both:
                    part [27:12] 0xEC06, manufacturer [11:1] 0x000, [0] 1
BYPASS      1       captures 0
TESTCTRL    16      [2:0] instance select (0 to 5; 7 all six in BIST; 6 none),
                    [8:3] load mask (bit ``n``: instance ``n`` loads
                    ``scan_in[15:8]``), [9] ``wrap_hold``, [15:10] unused
                    (capture 0, writes ignored). Captures its present value;
                    resets to 0x01F8 (select 0, mask 6'b111111,
                    ``wrap_hold`` 0). Updates at Update-DR.
MBIST       16      write: [0] start request, other bits ignored.
                    Capture: [15] running, [14] done, [13] any fail,
                    [12:8] 0, [7:0] fail flags of the selected instance's
                    memories (select 7: OR over the six instances)
==========  ======  =========================================================

The manufacturer field of IDCODE is 0, which is no JEDEC code. The value is
the specification's.

``trst_n`` and Test-Logic-Reset restore IDCODE, leaving the MBIST
instruction, clear ``scan_en``, ``test_mode`` and the start request, and
reset TESTCTRL to 0x01F8. A BIST run in progress goes on to its end.
``rst_n`` does not touch the TAP.

State walks
-----------

The runs drive ``tms`` and ``tdi`` on the falling edge of ``tck`` and read
``tdo`` on the rising edge. Every walk below starts and ends in
Run-Test/Idle. TMS is listed in time order, one value per ``tck`` cycle.

==================  ==================================  =================  ========
Walk                TMS                                 TDI                Cycles
==================  ==================================  =================  ========
Reset by trst_n     ``trst_n`` low, then 1 0            0                  2
Reset by TMS        1 1 1 1 1 0                         0                  6
Load instruction    1 1 0 0, 0 0 0 1, 1 0               code, LSB first,   10
                                                        in cycles 5 to 8
Scan ``n``-bit      1 0 0, ``n-1`` zeros then 1, 1 0    data, LSB first,   ``n+5``
data register                                           in cycles 4 to
                                                        ``n+3``
Wait                0 per cycle                         0                  any
==================  ==================================  =================  ========

1. Load instruction: Select-DR, Select-IR, Capture-IR, Shift-IR (four
   cycles), four shift cycles ending in Exit1-IR, Update-IR, Run-Test/Idle.
   The register captures in cycle 4, and ``tdo`` returns 4'b0001 in
   cycles 5 to 8. The instruction and its test controls take effect on the
   falling edge of ``tck`` in Update-IR, half a cycle after the rising edge
   of cycle 9.
2. Scan data register: Select-DR, Capture-DR, Shift-DR (three cycles),
   ``n`` shift cycles ending in Exit1-DR, Update-DR, Run-Test/Idle. The
   register captures in cycle 3. ``tdo`` returns the captured value in
   cycles 4 to ``n+3``. TESTCTRL and the start request update on the
   falling edge of ``tck`` in Update-DR, half a cycle after the rising edge
   of cycle ``n+4``.
3. A 16-bit scan takes 21 cycles (420 ns at 50 MHz), a 32-bit scan 37.
4. ``trst_n``: the runs hold it low for 47 ns, then walk TMS 1 0 to
   Run-Test/Idle.

The runs check these walks on the final netlists:

* ``make tap-top`` (run ``gatesim_3``): ``scan_en`` and ``test_mode`` are
  0 after ``trst_n``, 1 after SCAN_SHIFT is loaded and still 1 after 1, 2,
  4 and 8 further cycles in Run-Test/Idle, and 0 after TESTCTRL is loaded.
  The instruction register captures 4'b0001.
* The bench's ``tap`` run (``tb/hce_tb.sv``, ``+test=tap``), which
  sign-off runs on the final netlist (run ``release_1_1``, group
  gatesim): IDCODE 0x1EC0_6001 (revision 1, the netlist that run read;
  revision 2 returns 0x2EC0_6001) after ``trst_n`` and after Reset by TMS; a
  64-bit pattern through BYPASS, delayed one bit; TESTCTRL's reset value
  and read-back; SCAN_CAPTURE with ``wrap_hold`` set, during which a
  configuration write does not reach the partitions; the register length
  of all 16 codes.

Procedures
==========

Power-up
--------

1. Pulse ``trst_n`` low. The runs hold it for 47 ns, with ``tms`` high.
2. Hold ``rst_n`` low for 16 ``clk`` cycles with ``clk`` and ``aclk``
   running (the engine bench's power-up). The engine then clears its
   memories and raises ``shot_in_ready`` about 140 cycles after the
   release.
3. Shift needs no ``rst_n``: ``make shift-pole`` and ``make shift-top`` hold
   ``rst_n`` high from time 0 and never reset the engine. BIST needs the
   engine out of reset and idle.

Scan shift
----------

This is the sequence of ``make shift-top`` (``shift_top_tb.sv``, run
``gatesim_3``). ``make shift-pole`` shifts the partition alone with
``scan_en`` and ``test_mode`` held at its ports.

1. Reset the TAP by ``trst_n`` (2 cycles of ``tck``).
2. Load TESTCTRL (10 cycles) and scan it with {``wrap_hold`` 0, mask,
   select} (21 cycles). The run uses mask 6'b111111 with select 0 to 5,
   then mask 6'b001000 with select 0 to 5.
3. Load SCAN_SHIFT (10 cycles) and wait 2 cycles in Run-Test/Idle.
   ``scan_en`` and ``test_mode`` are 1.
4. Clock ``clk`` and ``aclk`` together at 100 MHz, rising edges at the
   same time, 50% duty. Each cycle, drive all 16 ``scan_in`` bits and read
   all 16 ``scan_out`` bits before the rising edge. The run drives 3 ns
   and reads 1 ns before it.
5. Shift at least the longest chain in use: 839 cycles with the partition
   chains, 669 with the top chains alone. The run shifts 1,351 cycles (839
   plus 512 compared bits) per select, 12 times.
6. To change the select or the mask, stop the clocks and repeat steps 2
   and 3 (43 cycles of ``tck``).

The constraints of the shift mode give the tester 4 ns on the scan ports
against a 10 ns cycle, counted from the mean clock arrival at the
engine's registers: ``scan_in`` may arrive up to 4 ns after a rising edge,
and ``scan_out`` must be read in the last 4 ns before the next one.

Result on the final netlists (run ``gatesim_3``): every chain of both
levels returns its stream after exactly its traced length, with its
traced parity. The mask test returns the stream from instance 3 alone and
zeros from the other five. 8 of 8 partition checks and 192 of 192 top
checks pass.

Launch-on-capture
-----------------

No gate-level run applies this sequence. It follows from the
specification (sections "TAP" and "Scan") and from the capture
constraints, which sign-off times in every corner (run
``release_1_1``).

1. Set ``wrap_hold`` in TESTCTRL to test each partition alone: its input
   wrapper cells hold in capture. Clear it to test the spine between the
   levels and the transitions launched from the input wrapper cells.
2. Load the chains (Scan shift, steps 2 to 5). Stop ``clk`` and ``aclk``.
3. Load SCAN_CAPTURE (10 cycles of ``tck``). ``scan_en`` falls and
   ``test_mode`` stays 1 from the falling edge of ``tck`` in Update-IR.
4. Pulse ``clk`` twice, 1.0 ns apart: the first edge launches, the second
   captures. ``aclk`` runs at half that rate, its rising edges aligned
   with ``clk``'s; an ``aclk`` path launched at one ``aclk`` edge is
   captured at the next, 2.0 ns later. Drive ``rst_n`` as data.
5. Stop the clocks and load SCAN_SHIFT (10 cycles). Shift out while the
   next pattern shifts in.

``scan_en`` changes only between instructions, microseconds before and
after the capture pulses, so it is not timed at 1 GHz.

Memory BIST
-----------

The controller runs March C- on the eight memories of one partition in
parallel, or of all six partitions at once:

=======  =========================  ==========
Element  Operations                 Address
=======  =========================  ==========
M0       w0                         ascending
M1       r0, w1                     ascending
M2       r1, w0                     ascending
M3       r0, w1                     descending
M4       r1, w0                     descending
M5       r0                         ascending
=======  =========================  ==========

The march repeats for seven 64-bit data backgrounds: 0x0, 0x5555...,
0x3333..., 0x0F0F..., 0x00FF..., 0x0000FFFF... and 0x00000000FFFFFFFF.
"0" is the background and "1" its inverse. One operation a cycle gives
10 x 128 x 7 = 8,960 cycles of ``clk``. The controller adds one cycle to
clear the fail flags and seven to drain the wrapper and collar pipeline,
and the start request crosses into ``clk`` through a two-flop
synchroniser. Each collar compares the read data one edge after the read
and sets its sticky fail flag on a mismatch.

This is the sequence of the bench's ``bist`` run (``tb/hce_tb.sv``,
``+test=bist``), which ``make bist-top`` runs on the final netlists (run
``gatesim_3``):

1. Power up (above). The engine must be idle: stop sending shots, and
   start BIST only while the status register shows the input queue empty,
   no shot in flight and no clear running.
2. Run ``clk`` at 1 GHz and ``aclk`` at 500 MHz throughout.
3. Load TESTCTRL and scan {mask 6'b111111, select} (31 cycles of ``tck``).
   The select is 0 to 5 for one partition, 7 for all six.
4. Load MBIST (10 cycles) and scan 0x0001 (21 cycles). The run starts when
   the start request rises at Update-DR.
5. Poll: scan 0x0000 into MBIST (21 cycles each) and read the captured
   value. Writing 0 lowers the start request, which the next run needs.
   The run is done when bit 14 is 1 and bit 15 is 0.
6. Read the result: bit 13 is 1 on any failure; bit ``b`` of [7:0] is the
   fail flag of memory ``b``.
7. For the next select, repeat from step 3. Loading a new instruction also
   lowers the start request.
8. Load BYPASS to leave BIST mode. The engine accepts shots again once
   BIST mode has ended. It does not clear its memories: every word of a
   tested instance holds the last march background,
   0x0000_0000_FFFF_FFFF, and the other instances keep their contents.
   Start the next subfield with the start bit set; its subfield clear sets
   every word to state 0. A shot sent without it uses the words as BIST
   left them, and its corrected dose is not meaningful.

A run with select 7 reports the OR of the six instances' flags. To find
the failing macro, run each select 0 to 5 alone. Fail bit ``b`` of
instance ``n`` is macro ``u_pole<n>/u_mem.gen_bank[b].u_collar.u_ram``.
Memory ``b`` holds bank ``b`` (row ``r`` and word ``w`` with ``b = 2 (r
mod 4) + (w mod 2)``, specification, section "Memory word and banks").
Banks 0 to 3 are stacked on the partition's west edge, bank 0 at the
north, and banks 4 to 7 on its east edge, bank 4 at the north (partition
layout ``pole_route_8``).

Results on the final netlists (``make bist-top``, run ``gatesim_3``):

===============================  ==================  ==================
Run                              Selects 0 to 5      Select 7 (all six)
===============================  ==================  ==================
No fault, status                 0x4000 each         0x4000
Planted fault: instance 0,       select 0 0x6008,    0x6008
bank 3, address 42, bit 29       others 0x4000
stuck at 1
Cycles of ``clk``, at most       9,330 (select 0),   9,310
                                 9,310 (1 to 5)
Status polls                     23 each             23
===============================  ==================  ==================

The cycle count runs from the Update-DR that starts the run to the
Capture-DR of the first poll that shows ``done``. It is an upper bound:
the polls come every 420 cycles of ``clk``. Select 0's bound is 20 cycles
longer because the bench reads the AXI status register between two of its
polls. With the planted fault, select 0 and select 7 report bank 3
(status 0x6008, flags 00001000); the others report nothing. ``make
bist-top-bad`` shows that a stuck bit in bank 5 fails a run that expects
no fault.

Gate-level runs
===============

=====================  ====================================================
Command                Sequence it applies
=====================  ====================================================
``make shift-pole``    partition shift, ``scan_en`` and ``test_mode`` at
                       its ports; all eight chains
``make shift-top``     TAP reset, TESTCTRL, SCAN_SHIFT, shift of all 16
                       chains for every select, then the load mask test
``make tap-top``       TAP reset, SCAN_SHIFT and TESTCTRL; test controls
``make bist-top``      BIST through the TAP on selects 0 to 5 and 7, with
                       no fault and with a planted fault
``make bist-top-bad``  the BIST run on a memory with a stuck bit, which must
                       fail
``make chain-order``   no simulation: chain order from the final layouts
=====================  ====================================================

``scripts/gatesim_record.sh`` runs the first five, one at a time, and
writes ``runs/gatesim.rst`` with the netlist checksums, cycle counts and
result lines.

Not provided
============

1. Capture patterns. The project has no ATPG tool, so there are no scan
   patterns, no fault coverage figure and no test procedure file for a
   pattern tool. The chain order files and this guide are the inputs for
   one.
2. A simulated capture. No run applies SCAN_CAPTURE with capture pulses
   and compares the captured state. Sign-off times the capture mode at
   1 GHz in every corner instead (run ``release_1_1``), and the
   bench's ``tap`` run holds the input wrapper cells with ``wrap_hold``.
3. Timing in simulation. The gate-level runs use cell models without
   delays. Timing is sign-off's static analysis.
4. Dynamic drop during capture. Only the static drop at random-fill
   capture was analysed: at most 1.364% in the partition and 0.956% at the
   top (run ``top_grid_1``).
5. ATPG models of the memories. The 48 memories are not in the chains.
6. BIST diagnosis beyond the macro: the fail flags name the memory, not the
   address, bit or element. There is no repair and no retention test.
7. Boundary scan. The TAP has no boundary-scan register.
