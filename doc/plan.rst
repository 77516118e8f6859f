=============================
Implementation plan
=============================

The engine is built in two levels. The pole partition ``hce_pole`` is
hardened once and placed six times as ``u_pole0`` to ``u_pole5``. The top
``hce_top`` holds the spine logic between two rows of three partitions. The
behaviour of both levels is in the specification (``spec/hce.rst``). This
document gives the floorplan, the clocking, the power grid, the test
structure and the budgets that follow from them.

Levels and sizes
================

=============  ===============  ===========================================
Level          Cells (est.)     Content
=============  ===============  ===========================================
hce_pole       25,000           window addressing, eight memories with BIST
                                collars, decay, interpolation, weights,
                                deposit, tables, wrapper cells
hce_top        14,000           shot queues, scheduler, sum, corrector, AXI
                                registers, memory BIST controller, TAP
=============  ===============  ===========================================

``LANES`` is 4. Eight lanes would double the decay and deposit multipliers
and take the partition further from its estimate; two lanes leave 16 cycles
of the loop for the fixed stages, which the stage table exceeds.

Partition floorplan
===================

1. The core is a square of 117.72 um, inside a 1.08 um margin. It is sized for
   56% utilization (cells, taps and memories over the core) in the final
   layout, from the synthesized area plus the growth of scan, the clock tree
   and repair. The derivation is in the flow's own notes (``flow/README.rst``).
2. Four memories are stacked on the west edge, mirrored so that their pins
   face east. Four are stacked on the east edge in R0, pins facing west. Both
   stacks are flush with the north edge and their side edges. The data path
   fills the middle, and the space below the stacks.
3. Every signal pin is on the south edge, grouped by interface from west to
   east: issue, dose, heat, clock and reset, configuration, BIST, test.
4. Signals route on M1 to M6. The partition's power straps end on M6, where
   the top's grid joins them.

Top floorplan
=============

1. The north row holds ``u_pole0`` to ``u_pole2`` in R0. The south row holds
   ``u_pole3`` to ``u_pole5`` mirrored about the x axis (MX). Every
   partition's pin edge therefore faces the spine.
2. Channels between partitions in a row are at most 10 um wide.
3. The spine between the rows holds the top logic in data-flow order: input
   queue and scheduler at the west, sum and corrector at the centre, output
   queue at the east, AXI registers, BIST and TAP at the centre south.
4. ``shot_in_*`` pins are on the west edge at the spine, ``shot_out_*`` on the
   east edge at the spine. AXI, TAP, scan, ``clk``, ``aclk`` and ``rst_n`` are
   on the south edge.
5. Top signals route on M1 to M7. M8 and M9 carry only power.

Clocking
========

1. ``clk`` has one root at the spine centre. Each partition has its own tree
   from its ``clk`` pin. The memories' clock pins hang on the register tree,
   not on a separate macro tree.
2. ``aclk`` comes from the ASIC's clock generator as ``clk`` divided by two,
   with rising edges aligned. The constraints relate it to ``clk``, so the
   configuration handshake between them is timed as a path between related
   clocks, with no synchroniser.
3. ``tck`` is asynchronous. The BIST start and status cross through two-flop
   synchronisers, bounded by maximum-delay constraints.
4. Port budgets count from the mean clock arrival at the level's registers.
   Registers on port paths are held within 30 ps of that mean.

Partition port budget
---------------------

Every functional partition port has a one-flop wrapper cell, so a spine path
runs from a register in one level to a register in the other. The cycle is
split between the levels as follows (the reasons are in the partition's port
constraints):

=========  ===============  ===============  ==================================
Ports      Outside (top)    Inside           Binding path
=========  ===============  ===============  ==================================
inputs     600 ps           400 ps           ``iss_*`` from the scheduler at
                                             the west end to the east-most
                                             partition
outputs    650 ps           350 ps           ``heat_value`` across the spine
                                             into the six-input adder
=========  ===============  ===============  ==================================

Power
=====

1. The top's mesh runs to M9 and is fed from a bump array at a 50 um pitch
   over the block. The bump positions are sign-off's power sources.
2. The static drop limit of the statement of work (3% at 1.25 times the
   larger of the shot stream and random-fill capture) is 2.4% at the
   workload's own power. It is divided between the levels before either
   grid is designed, since their drops add: 1.4% for the partition and 1.0%
   for the top. Each level's sign-off configuration holds its share. The
   project's own check adds each instance's worst internal drop to the top's
   drop at that instance's supply pins, for all six positions.
3. Each memory is counted at 1.5 mW at 1 GHz.

Test
====

1. Full scan at both levels, except the TAP's own registers on ``tck``.
2. Each partition has eight placement-ordered chains, balanced within 2%,
   each ending in a lockup latch before ``scan_out``. Wrapper cells are in
   the chains.
3. The top has eight chains, none longer than a partition chain, with a
   lockup latch wherever a chain passes between ``clk`` and ``aclk``
   registers.
4. Capture is launch-on-capture, so ``scan_en`` need not close at 1 GHz.
5. Clock gates are ``ICGx1_ASAP7_75t_R`` with the test enable on
   ``scan_en``.
