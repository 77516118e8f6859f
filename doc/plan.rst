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

Cell counts are estimates. The first estimate was made before any RTL. The
corrected estimate comes from synthesis, as the flow runs it (gatesyn at
the slow corner, every register kept), and counts standard cells without
the memories. Where you compare a count with the plan, take the corrected
estimate.

=============  ==========  =============  ======================================
Level          First       Corrected      Content
               estimate    estimate
=============  ==========  =============  ======================================
hce_pole       25,000      about 35,400   window addressing, eight memories
                                          with BIST collars, decay,
                                          interpolation, weights, deposit,
                                          tables, wrapper cells, and the
                                          shared-word reread and merge (DR-11)
hce_top        14,000      about 13,400   shot queues, scheduler, sum,
                                          corrector, AXI registers, memory
                                          BIST controller, TAP
All levels     164,000     about 226,000  six partitions and the top
=============  ==========  =============  ======================================

1. ``LANES`` is 4, the setting nearest the first estimate: the first
   synthesis of the partition gave 25,395 cells. Eight lanes would double
   the decay and deposit multipliers and take the partition further from its
   estimate; two lanes leave 16 cycles of the loop for the fixed stages,
   which the stage table exceeds.
2. The partition's corrected estimate is its synthesis with the logic of
   design review item DR-11, added after RTL freeze: 35,385 cells, 9,990
   more than the first synthesis. ``LANES`` stays 4, for the reasons of
   item 1.
3. The top's corrected estimate is its synthesis with the dose corrector's
   breakpoint compare as a four-level tree (release 1.2, commit 6fd5c34):
   13,422 cells. Release 1.1 synthesized 12,875. The figure is "about",
   since later RTL changes of the release move it.
4. All levels: six partitions and the top, 6 x 35,385 + 13,422 = 225,732
   cells. Sign-off counted 225,116 over all levels in the release 1.1 run,
   with the top at 12,875.

DR-11 logic by unit
-------------------

The table gives the partition's cells by unit before DR-11 (commit
31b6327, the RTL of the freeze, whose flat synthesis gives the first
synthesis's 25,395 cells) and after it (commit a2b35a7; the partition's
RTL has not changed since). Each count is a synthesis with the
flow's settings and every module kept (gatesyn ``set_keep_hierarchy
-all``), read from gatesyn's cell report by module, each unit with the
modules below it, memories left out. Kept modules are not optimised across
their borders, so the totals exceed the flat synthesis: 29,297 against
25,395 before and 39,237 against 35,385 after. The difference, 9,940
cells, is within 50 cells of the flat one.

==================  =======  =======  =======  ==============================
Unit                Before   After    Change   What DR-11 changed
==================  =======  =======  =======  ==============================
``u_merge``         0        8,313    +8,313   new: decay of the cells outside
                                               the window, four lanes a row,
                                               and their merge into the
                                               write-back
``u_reread``        0        2,380    +2,380   new: each shot's words read
                                               again on the free slot
                                               phases, with the bypass of
                                               the write one slot earlier
``u_deposit``       5,119    5,347    +228     the write-back takes the
                                               merged cells and word times
``u_ctrl``          484      632      +148     the reread position and the
                                               shot time for the merge
``u_mem``           4,588    4,466    -122     a third address load per bank,
                                               for the reread
``u_decay``         5,791    5,497    -294     the read decay's new time goes
                                               unread: the merge gives the
                                               word time
``u_row_delay``     3,584    2,688    -896     the row delay no longer
                                               carries the word times
Other units         9,731    9,914    +183     units whose RTL DR-11 left
                                               unchanged (addressing,
                                               interpolation, tables,
                                               weights, wrapper cells), and
                                               the partition's own 23 and
                                               33 top-level cells; their
                                               synthesis moves with the
                                               context
Sum                 29,297   39,237   +9,940
==================  =======  =======  =======  ==============================

Partition floorplan
===================

1. The core is a square of 117.72 um, inside a 1.08 um margin. It is sized for
   56% utilization (cells, taps and memories over the core) in the final
   layout, from the area of the first synthesis plus the growth of scan, the
   clock tree and repair. The derivation is in the flow notes, section
   Partition floorplan.
2. Requirement 6 of the statement of work fixes the outline at RTL freeze.
   56% utilization sized it, and the partition stood at 56.8% at freeze.
   The DR-11 logic, added after freeze, routes in the same outline at 65%,
   and the partition meets every other target (release 1.1 run). The
   outline stays as frozen.
3. Four memories are stacked on the west edge, mirrored so that their pins
   face east. Four are stacked on the east edge in R0, pins facing west. Both
   stacks are flush with the north edge and their side edges. The data path
   fills the middle, and the space below the stacks.
4. Every signal pin is on the south edge, grouped by interface from west to
   east: issue, dose, heat, clock and reset, configuration, BIST, test.
5. Signals route on M1 to M6. The partition's power straps end on M6, where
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
   grid is designed, since their drops add. The first division gave 1.4% to
   the partition and 1.0% to the top; the top then measured 1.453% at
   capture while every sum met 2.4% (DR-15). The division now follows the
   capture drops that the final grids give (partition 0.70%, top 1.45%),
   with about 0.12% of margin at each level: 0.82% for the partition and
   1.58% for the top. Each level's sign-off configuration holds its share. The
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
