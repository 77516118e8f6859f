=================
Engine interfaces
=================

This document describes what you see at the ports and registers of
``hce_top``: the handshakes, the latencies, the register map and the outcome
wherever two requests can meet on one address or resource. The arithmetic
and the internal stages are in the specification, "Six-pole heating
correction engine: specification". The port list, the shot word and the
register map are given there once, in the sections "Shot word", "Top ports"
and "AXI4-Lite registers".

This document describes revision 2 of the engine. Revision 2 adds the limit
events register and raises the revision in both identification values;
section "Identification" tells you how to see which revision you have.

Shot streams
============

1. A shot is accepted on a rising ``clk`` edge at which ``shot_in_valid`` and
   ``shot_in_ready`` are both high. A shot leaves on a rising edge at which
   ``shot_out_valid`` and ``shot_out_ready`` are both high.
2. ``shot_out_valid`` and ``shot_out_data`` hold their values while
   ``shot_out_ready`` is low.
3. Shots leave in the order they were accepted. The output word equals the
   input word except the dose field, bits [55:40].
4. The input queue holds 16 shots. The output path holds 16 shots, its
   output register included. A shot issues only when the output path will
   have room for it, so a low ``shot_out_ready`` never stalls a shot that
   has issued. The output path offers its next shot in the cycle after a
   handshake.
5. Shots whose windows share no cell issue one per 4 cycles, also where they
   share a memory word. A shot whose window shares a cell with a shot issued
   less than 24 cycles earlier (rows within 3 and columns within 3) issues
   24 cycles after that shot. Two windows share a word when their rows are
   within 3 of each other and their word ranges
   ``[max(cx-1,0) >> 2, min(cx+2,63) >> 2]`` intersect.
6. A shot with the subfield start bit waits until every earlier shot has
   written back. The engine then clears every cell of all six poles to state
   0 and time ``t`` in 128 cycles, and processes the shot 132 cycles after
   the clear began. Shots behind it are accepted into the input queue
   meanwhile and wait.

Requests that meet
------------------

===============================================  ============================================
Case                                             Outcome
===============================================  ============================================
Two shots share a cell                           The later shot issues after the earlier
                                                 one's write-back and sees its deposit.
Two shots share a word but no cell               The later shot issues on the next slot,
                                                 and both deposits are kept
                                                 (specification, "Shared words").
Two shots share no word                          Independent; the result equals the
                                                 sequential one.
A shot arrives during a subfield clear           It waits in the input queue.
A shot arrives while halt is set                 It is accepted while the input queue has
                                                 room, and waits for halt to clear.
A shot arrives during BIST mode                  ``shot_in_ready`` is low until BIST mode
                                                 and any run have ended. The engine does
                                                 not clear its memories: send the next
                                                 shot with the subfield start bit set
                                                 (section "Test access").
===============================================  ============================================

Register interface
==================

1. The AXI4-Lite slave runs on ``aclk`` and takes one transaction at a time.
   A write needs its address and its data; they may arrive in either order
   and in different cycles.
2. ``s_axi_bvalid`` and ``s_axi_rvalid``, with their response and data, hold
   until accepted.
3. A read that starts after a write's response returns the written value.
   The limit events register is the exception: a write of 1 to a clear bit
   clears that field (section "Limit events register").
4. A write with ``wstrb`` other than 4'b1111, a write to a read-only register
   or to decay entry 0, and any access to an unmapped address return SLVERR;
   such a write changes nothing and such a read returns 0. In revision 1,
   byte address 0x000C is unmapped.

Requests that meet
------------------

===============================================  ============================================
Case                                             Outcome
===============================================  ============================================
A read and a write wait in the same idle cycle   The read is taken first. A stream of reads
                                                 therefore delays a waiting write.
A read and a write of one address                Served one after the other in the order
                                                 taken; the read returns the value before
                                                 or after the write accordingly.
A table written while shots use it               Each shot uses the old or the new entry;
                                                 which one is not specified. Write tables
                                                 while the engine is idle.
Corrector written while shots use it             As for tables.
A transaction in progress when ``rst_n`` falls   It is dropped, including one whose
                                                 handshake completes on the first ``aclk``
                                                 edge of the reset. Start it again after
                                                 reset.
===============================================  ============================================

Status register
---------------

Every field of the status register (byte address 0x0008) is taken at the
read's sample edge. A shot leaves the input queue level in the cycle it
issues and counts in flight after edges 1 to 26 of its stage table, so one
read can miss a shot in both fields.

Identification
--------------

=========================================  ===========  ============
Value                                      Revision 1   Revision 2
=========================================  ===========  ============
AXI identification, byte address 0x0000    0x4843_4501  0x4843_4502
TAP IDCODE                                 0x1EC0_6001  0x2EC0_6001
Byte address 0x000C                        unmapped     limit events
=========================================  ===========  ============

1. Bits [7:0] of the AXI identification hold the revision. Bits [31:8] hold
   0x484345, "HCE" in ASCII.
2. Bits [31:28] of the IDCODE hold the version, which is the revision.
   Bits [27:0] are the same in both revisions.
3. Read the identification register before you use the limit events
   register. In revision 1 a read of 0x000C returns 0 with SLVERR.

Limit events register
---------------------

Revision 2. The register at byte address 0x000C tells you whether shots drove
the dose corrector's factor to one of its limits, 0 or 65535, since you last
cleared it. Use it to reject a corrector table.

=======  =====  ======  =====  ===============================================
Bits     Name   Access  Reset  Meaning
=======  =====  ======  =====  ===============================================
[0]      low    R/W1C   0      1: a shot's factor came out 0
[1]      high   R/W1C   0      1: a shot's factor came out 65535
[2]             W1C     0      write 1 to clear the count; reads 0
[15:3]          none    0      read 0; writes ignored
[31:16]  count  R       0      shots whose factor came out 0 or 65535, up
                               to 65535; it stays at 65535, which means
                               65535 or more
=======  =====  ======  =====  ===============================================

Access R/W1C: you read the field, and a write of 1 to its bit clears it.
W1C: the bit only clears, and reads 0.

Each flag and the count hold their value until you clear that field or the
core reset clears the register. A read clears nothing.

1. Each shot counts once at most, whatever its six poles' heats: the engine
   forms one factor per shot. A shot sets at most one of low and high.
2. The factor decides: a factor that the corrector clamps to its limit and
   one that its arithmetic gives exactly count alike.
3. A shot's event reaches the register 18 cycles after the shot issues
   (specification, section "Stage table", edge 18). A shot can leave at
   ``shot_out`` 2 cycles after that at the earliest, so a read that you
   start after a shot has left includes that shot's event. At most one
   event reaches the register in a cycle, since shots issue at least 4
   cycles apart.
4. A write with ``wstrb`` 4'b1111 clears low where bit 0 is 1, high where
   bit 1 is 1 and the count where bit 2 is 1. Write 0x0000_0007 to clear all
   three. A bit written 0 changes nothing. Other bits are ignored.
5. A write takes effect in one ``clk`` cycle before its response. A read
   returns the register as it stood in a single ``clk`` cycle, which falls
   after its address handshake and before ``s_axi_rvalid`` rises; all
   fields come from that one cycle.
6. The core reset sets the register to 0; ``trst_n`` does not change it.

To check a corrector table:

1. Write the table while the engine is idle.
2. Write 0x0000_0007 to 0x000C.
3. Send the shots that you check the table with.
4. Wait until every event is in, in one of two ways:

   a. If you see ``shot_out``: wait until the last shot has left at
      ``shot_out``.
   b. With the registers alone: once the last shot has been accepted at
      ``shot_in``, read the status register until its input queue level is
      0. Write 1 to halt (control, byte address 0x0004). Then read the
      status register until it shows no shot in flight.

   One status read without halt does not tell you that every event is in.
   It can miss a shot that has just issued, in both of its fields (section
   "Status register"), and that shot's event can reach the register after
   your next read of 0x000C.
5. Read 0x000C.
6. Reject the table if low or high is 1. The count gives the number of
   shots at a limit, up to 65535.
7. If you set halt in step 4, write 0 to 0x0004 to let shots issue again.

Limit events: requests that meet
--------------------------------

===============================================  ============================================
Case                                             Outcome
===============================================  ============================================
An event and a clear of its flag in one cycle    The flag is 1: the event wins.
An event and a clear of the count in one cycle   The count is 1: the clear takes effect and
                                                 the event is the first shot counted after
                                                 it. In this row and the one above, the
                                                 event is never lost.
An event and a clear of the other flag           The cleared flag is 0. The event sets its
                                                 own flag and counts.
An event with the count at 65535                 The count stays at 65535. The event sets
                                                 its flag.
An event and a clear of the count at 65535       The count is 1.
A read sampled in the cycle of an event          The read returns the register without the
                                                 event. The next read shows it.
A read and a clear                               Served one after the other, as every
                                                 transaction. A read after the clear's
                                                 response shows the field 0 unless an event
                                                 reached the register at or after the
                                                 clear's write edge and before the read's
                                                 sample edge (specification, section "Limit
                                                 events register (revision 2)").
A read, then a clear of what it showed           An event that reaches the register at or
                                                 after the read's sample edge and before the
                                                 clear's write edge is lost: the read misses
                                                 it and the clear removes its flag, and its
                                                 count if you write bit 2. While shots are
                                                 in flight, clear only after you have set
                                                 halt and the status register shows no shot
                                                 in flight, or leave the count uncleared and
                                                 compare successive reads of it.
A write with bits other than 0 to 2 set          Those bits are ignored. Bits 0 to 2 act as
                                                 item 4 states. OKAY.
A write with ``wstrb`` other than 4'b1111        SLVERR. Nothing is cleared.
A read in the first cycle after reset ends       Not taken until both domains are out of
                                                 reset and the initial clear has ended. It
                                                 returns 0x0000_0000 unless a shot issued
                                                 after the reset has reached the register.
``rst_n`` in mid-traffic                         The register is 0 through the reset. The
                                                 shots in flight are dropped and never
                                                 counted. A read or a clear in progress is
                                                 dropped. After the reset the register
                                                 counts only shots issued after it.
A subfield start                                 The register keeps its value through the
                                                 clear. The start shot counts like any other
                                                 shot.
Halt set                                         Halt neither sets nor clears the register.
                                                 Every shot that issues counts. The last
                                                 that can issue does so at the write edge
                                                 that sets halt.
BIST mode or a BIST run                          BIST neither sets nor clears the register;
                                                 shots already issued still add their
                                                 events. BIST issues no shot and makes no
                                                 event of its own.
SCAN_SHIFT or SCAN_CAPTURE                       The register changes as every flip-flop of
                                                 the top's chains does. It holds no defined
                                                 value until ``rst_n`` sets it to 0.
===============================================  ============================================

Test access
===========

1. The TAP follows IEEE 1149.1. Its instructions and data registers are in
   the specification, section "TAP". The IDCODE is 0x2EC0_6001 in revision 2
   and 0x1EC0_6001 in revision 1.
2. Memory BIST starts when the MBIST register's start request rises. Stop
   sending shots, and start BIST only while the status register shows the
   input queue empty, no shot in flight and no clear running: the
   controller does not wait for the pipeline.
3. The engine does not clear the memories when BIST mode ends. Every word
   of a tested instance holds the last march background,
   0x0000_0000_FFFF_FFFF, and the other instances keep their contents.
   Send the next shot with the subfield start bit set: its subfield clear
   sets every word to state 0. A shot sent without it uses the words as
   BIST left them, and its corrected dose is not meaningful.
4. A second BIST run needs a new instruction or a 0 written to the start
   request first.
5. ``trst_n`` resets the TAP alone. ``rst_n`` resets the engine and its AXI
   slave and leaves the TAP as it is.

Resets
======

===============================================  ============================================
Case                                             Outcome
===============================================  ============================================
``rst_n`` low for one ``clk`` cycle              Both clock domains reset; the core reset
                                                 lasts at least three ``clk`` cycles.
First cycle after reset ends                     ``shot_in_ready`` and the AXI ready outputs
                                                 stay low until both domains are out of
                                                 reset and the initial clear has ended
                                                 (about 140 cycles).
``trst_n`` in mid-traffic                        The shot stream and the registers are
                                                 unaffected.
``rst_n`` with the limit events register set     The register returns to 0 (revision 2).
===============================================  ============================================
