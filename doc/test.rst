================
Test description
================

This document is for the test engineer. It gives the scan structure, the
TAP instructions and the memory BIST protocol of ``hce_top``. The instruction
codes and register layouts are in the specification, section "TAP". The
chain order of each level is written by the flow as a chain file next to
the layout (see "Chain order" below).

Scan structure
==============

1. Every flip-flop of the engine is a scan flip-flop in a chain, except the
   TAP's own registers on ``tck``.
2. Each of the six partitions has eight chains of equal length. Each chain
   starts at the partition's ``scan_in[k]`` and ends in a lockup latch
   before its ``scan_out[k]``.
3. The top has eight chains from ``scan_in[k]`` to ``scan_out[k]``,
   ``k`` = 0 to 7. None is longer than a partition chain. A lockup latch
   sits wherever a top chain passes between ``clk`` and ``aclk`` registers.
4. ``scan_in[15:8]`` feed the eight chains of every partition whose load
   mask bit is set, and zeros into the others. ``scan_out[15:8]`` show the
   chains of the partition that the instance select names.
5. The scan flip-flops of the kit have only an inverting output, and each
   feeds the next scan input from it. A bit shifted through ``n`` flip-flops
   arrives inverted ``n`` times.
6. Every scan output is ANDed with ``scan_en``, so it is low outside shift.

Chain order
-----------

The flow writes the order of every chain, flip-flop by flip-flop, to a
chain file beside each level's layout (``scan_chains.txt`` in the level's
build folder). The file is part of the hand-off and matches the signed-off
database, since both come from the same run.

Procedures
==========

All TAP sequences start from Test-Logic-Reset, reached by ``trst_n`` or by
five TCK cycles with TMS high.

Shift
-----

1. Load TESTCTRL with the instance select, the load mask and ``wrap_hold``.
2. Load the instruction SCAN_SHIFT. ``test_mode`` and ``scan_en`` are then
   high.
3. Drive ``clk`` and ``aclk`` at the shift rate (100 MHz). Apply the
   patterns on ``scan_in`` and read ``scan_out``. The scan ports' timing is
   4 ns in and 4 ns out of the shift clock.

Capture (launch on capture)
---------------------------

1. Load the instruction SCAN_CAPTURE with ``clk`` stopped. ``scan_en`` falls
   and ``test_mode`` stays high.
2. Pulse ``clk`` twice at 1.0 GHz: the first edge launches, the second
   captures. Drive ``aclk`` at 500 MHz with rising edges aligned to
   ``clk``'s.
3. Load SCAN_SHIFT again and shift out.
4. Set ``wrap_hold`` in TESTCTRL to test each partition alone (its input
   wrapper cells hold), and clear it to test the connections across the
   spine and the paths launched from the input wrapper cells.
5. Use the load mask to give the partitions different contents, so that
   the pole sum sees unequal inputs.

Memory BIST
-----------

1. Load TESTCTRL with the instance select (0 to 5, or 7 for all six).
2. Load the instruction MBIST. Functional issue stops.
3. Shift 1 into bit 0 of the MBIST register and pass Update-DR: the run
   starts. Run ``clk`` at 1.0 GHz.
4. Read the MBIST register until ``done`` is set. One instance takes about
   9,000 cycles of ``clk``.
5. ``fail[7:0]`` holds one sticky flag per memory of the selected instance
   (with select 7, the OR over the instances). Select each instance alone
   to find the failing macro.
6. To run again, load a new instruction or write 0 before writing 1.
7. The memories' contents are lost. The engine clears them when BIST mode
   ends, before it accepts shots again.
