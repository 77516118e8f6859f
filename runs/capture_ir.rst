=========================================================
Run capture_ir_1: static drop of random-fill capture
=========================================================

The router's own static analysis of at-speed capture from random scan fill,
run on the final layouts of both levels (partition and top 6_final, with
their extracted parasitics) by ``make capture-ir``
(``flow/scripts/ir_capture.tcl``, ``scripts/capture_ir.mk``), the router with
4 threads. Figures are copied from the run's logs in ``build/capture_ir``;
they are estimates of the router's solver, not sign-off results.

Model
=====

1. Every scan register output toggles with probability 0.5 at its clock's
   capture edge: activity 0.5 per period, duty 0.5, at 1.0 GHz on ``clk``
   and 500 MHz on ``aclk`` (the capture constraints). Lockup latches and
   the memories' read outputs count as registers.
2. The TAP's 79 ``tck`` registers are outside the chains and hold their
   state: activity 0.
3. Inputs toggle at 0.5. ``scan_en`` (0) and ``test_mode`` (1) are constant
   by the capture constraints' case analysis. The router propagates the
   activities through the logic, zero-delay.
4. Clocks run at their own rate, every clock gate open.
5. Each memory is counted at 1.5 mW (Implementation plan, section Power,
   item 3). Its slow view gives 2.92 mW, the same in read and idle cycles.
6. Slow views (SS, 100 C), 0.63 V. Every cycle is a capture cycle.
7. The partition is fed at its M6 supply pins. The top is fed at its 50 um
   bump array (``flow/top/power_sources.toml``). M8 and M9 take 8.4e-3 and
   8.9e-3 ohm per square.
8. The partition's view carries no power, so at the top each partition
   instance is replaced, for the analysis only, by 36 tiles of 19.98 um.
   Each tile holds the partition's M6 supply pin shapes inside it and the
   partition's own capture power inside it, by instance centre (the
   partition run's tile map). The top's drop at an instance is the worst of
   its tiles.
9. Each level writes a current map per net: the current of every grid wire
   piece (``em_VDD.csv``, ``em_VSS.csv``).

Capture power
=============

=========  ==================================================  ==========
Level      Content                                             Power
=========  ==================================================  ==========
hce_pole   6,912 register outputs, 8 memories at 1.5 mW        52.40 mW
hce_pole   the same, memories at their view's 2.92 mW          63.73 mW
hce_top    own cells (5,719 register outputs)                  19.87 mW
hce_top    own cells and six partitions at 52.40 mW            334.30 mW
=========  ==================================================  ==========

Worst drop per level
====================

=========  =====  =========  ========  =======  ======
Level      Net    Worst      Share     Goal     Result
=========  =====  =========  ========  =======  ======
hce_pole   VDD    7.55 mV    1.199%    1.4%     pass
hce_pole   VSS    8.59 mV    1.364%    1.4%     pass
hce_top    VDD    44.89 mV   7.125%    1.0%     fail
hce_top    VSS    59.38 mV   9.426%    1.0%     fail
=========  =====  =========  ========  =======  ======

1. The partition's worst nodes are logic cells near (58.5, 47.3) um (VDD)
   and (52.7, 42.1) um (VSS). With
   the memories at their view's figure the worst drops are the same to
   0.01 mV.
2. The top's own cells reach 39.47 mV (6.266%) on VDD and 42.38 mV
   (6.727%) on VSS, at the spine centre near (192.3, 138.5) um. In a trial
   by hand, with every top register at 0.5 per ``clk`` period and the
   partitions drawing nothing, the top's own 22.1 mW gave 26.4 mV on VDD.
3. The worst partition tiles lie in the row next to the die's upper edge,
   above the last bump row at y = 225 um.
4. Largest wire current: partition 0.69 mA (VDD), top 14.7 mA (VDD, M8).

Summed at each instance
=======================

``make measure-ir`` with the capture folders ``build/capture_ir/pole`` and
``build/capture_ir/top``. Limit 2.4%.

==========  ==========  ==========  ==========  ==========
Instance    VDD top     VDD sum     VSS top     VSS sum
==========  ==========  ==========  ==========  ==========
u_pole0     7.105%      8.304%      9.426%      10.790%
u_pole1     6.362%      7.561%      8.546%      9.910%
u_pole2     7.125%      8.324%      6.302%      7.666%
u_pole3     6.879%      8.078%      6.687%      8.051%
u_pole4     5.203%      6.401%      6.486%      7.850%
u_pole5     6.402%      7.600%      4.845%      6.209%
==========  ==========  ==========  ==========  ==========

All twelve capture items fail. The partition adds 1.199% (VDD) and
1.364% (VSS) to each.

The functional part of the sum reads sign-off's ir folders. The top has
none, since sign-off's static drop at the top does not run (see
the pending list at the time), so the functional part fails. A first version of the
target fell back on the flow's ``ir_drop.tcl``, whose top analysis draws
no current in the partitions; its twelve sums (0.78% to 1.08%) passed
without meaning, and the fallback was removed.

Cross-check of the partition model
==================================

A trial by hand kept each partition as one hardened block and gave it
52.40 mW with ``set_pdnsim_inst_power``; the router then reports one node
per block. The trial set every top register at 0.5 per ``clk`` period
(22.1 mW of own cells against 19.87 mW). Its worst drops were 45.7 mV (VDD) and 60.1 mV (VSS), against
44.9 mV and 59.4 mV with the tiles. The top's figure does not hang on the
way the partitions' current is spread.

Seen to fail
============

``make capture-ir-bad``:

1. The partition fed at one 6 um square in its corner in place of its M6
   pins: VDD 1191 mV and VSS 1194 mV against the 1.4% goal; fails.
2. The top without the partition's tile map: the run stops on the missing
   file; fails.

Run time
========

``make capture-ir``: 13 s wall in all; each analysis session about 3 s.
``make capture-ir-bad``: 4 s.

Not modelled
============

1. Glitches; the activities are zero-delay probabilities.
2. Peak and dynamic drop of the launch and capture pulses; decoupling
   charge; the tester's slow shift between captures. The analysis is static
   at the full clock rate.
3. Read and idle memory cycles apart; the view charges both the same.
4. Clock gates closed by the random state; every gate is taken as open.
5. The partition's own grid inside the top's model: the top sees the
   partition's M6 pins, and the sum adds the partition's own drop.
6. The spread of current inside a tile: the router joins a tile's pin
   shapes into one node.
7. Package and bump resistance: the bumps are ideal sources.
8. The typical corner and the workload's activity, which sign-off's own
   analysis takes.

Not exercised by a bad input: the unparsed-line and zero-power items of
``ir_capture.tcl``.
