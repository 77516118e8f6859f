=================
Engine interfaces
=================

This document describes what you see at the ports and registers of
``hce_top``: the handshakes, the latencies, the register map and the outcome
wherever two requests can meet on one address or resource. The arithmetic
and the internal stages are in the specification (``spec/hce.rst``). The
port list, the shot word and the register map are given there once, in the
sections "Shot word", "Top ports" and "AXI4-Lite registers".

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
   has issued.
5. Shots whose windows share no memory word issue one per 4 cycles. A shot
   whose window shares a word with a shot issued less than 24 cycles earlier
   issues 24 cycles after that shot. Two windows share a word when their rows
   are within 3 of each other and their word ranges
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
Two shots share a memory word                    The later shot issues after the earlier
                                                 one's write-back and sees its deposit.
Two shots share no word                          Independent; the result equals the
                                                 sequential one.
A shot arrives during a subfield clear           It waits in the input queue.
A shot arrives while halt is set                 It is accepted while the input queue has
                                                 room, and waits for halt to clear.
A shot arrives during BIST mode                  ``shot_in_ready`` is low until BIST mode
                                                 ends and the engine has cleared its
                                                 memories.
===============================================  ============================================

Register interface
==================

1. The AXI4-Lite slave runs on ``aclk`` and takes one transaction at a time.
   A write needs its address and its data; they may arrive in either order
   and in different cycles.
2. ``s_axi_bvalid`` and ``s_axi_rvalid``, with their response and data, hold
   until accepted.
3. A read that starts after a write's response returns the written value.
4. A write with ``wstrb`` other than 4'b1111, a write to a read-only register
   or to decay entry 0, and any access to an unmapped address return SLVERR;
   such a write changes nothing and such a read returns 0.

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

The fields of the status register (byte address 0x0008) are not sampled in
one cycle. A shot leaves the input queue level in the cycle it issues and
enters the count of shots in flight one cycle later, so one read can miss a
shot in both fields. The count of shots in flight covers the shots issued and
not yet written back.

Test access
===========

1. The TAP follows IEEE 1149.1. Its instructions and data registers are in
   the specification, section "TAP".
2. Memory BIST starts when the MBIST register's start request rises. Start
   BIST only while the status register shows no shot in flight: the
   controller does not wait for the pipeline. The memories' contents are
   lost, and the engine clears them when BIST mode ends.
3. A second BIST run needs a new instruction or a 0 written to the start
   request first.
4. ``trst_n`` resets the TAP alone. ``rst_n`` resets the engine and its AXI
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
===============================================  ============================================
