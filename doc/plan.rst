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
   capture drops that the final grids give. Release 1.4 held 0.82% for the
   partition and 1.58% for the top at 1.0 GHz, from capture drops of 0.70%
   and 1.45% with about 0.12% of margin each. The 1.1 GHz speed grade
   divides it again: 0.64% for the partition and 1.76% for the top
   (section Speed grade 1.1 GHz, Power and drop). Each level's
   sign-off configuration holds its share. The project's own check adds
   each instance's worst internal drop to the top's drop at that
   instance's supply pins, for all six positions.
3. Each memory is counted at 1.5 mW at 1 GHz, and at 1.65 mW at 1.1 GHz.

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

Speed grade 1.1 GHz
===================

Release 1.5 closes the engine of release 1.4 at 1.1 GHz. This section
gives its scope, the rules that bound it, where the time is short, and
how each level closes.

Scope
-----

1. ``clk`` runs at 0.909 ns in ``func``, ``capture`` and ``bist``, at
   SS, 0.63 V, 100 C.
2. ``aclk`` is ``clk`` divided by two: 1.818 ns, 550 MHz. The ASIC's AXI
   master runs at 550 MHz.
3. ``shift`` stays at 100 MHz and ``tck`` at 50 MHz.
4. Clock uncertainty: 30 ps setup on ``clk``, 60 ps setup on ``aclk``,
   8 ps hold.
5. Port budgets in ``func``, ``capture`` and ``bist``: 400 ps on shot
   inputs, 500 ps on shot outputs, 900 ps on AXI. The constraints state
   them in ps, not as shares of the period.
6. Unchanged: the function, ``LANES`` = 4, the shot rates in cycles
   (sparse 4, word-sharing 4, dense at most 24 cycles a shot), the loop
   ``D`` = 23, every shot handshake edge, the frozen outline, the pins,
   the macro placement, the scan chains and every other target of
   release 1.4.
7. Throughput rises by 10%: the rates in cycles hold at the shorter
   period.
8. Release 1.4 stays buildable from its commit 1055f3c at 1.0 GHz, with
   the limits committed at that commit.

Handshake edges and the loop
----------------------------

1. No handshake edge moves. The bench times every shot at ``shot_in`` and
   ``shot_out`` against the model's issue timing (specification, section
   "Issue timing"). A stage added between issue and output moves every
   edge after it.
2. The loop from read to write-back stays at ``D`` = 23 cycles. At
   ``LANES`` = 4 the slot is 4 cycles. The write-back edge may not fall a
   multiple of the slot after the read, or one bank is read and written
   in one cycle (design review DR-1). ``D`` = 24 is such a multiple, and
   the requirements allow at most 24. ``D`` = 23 is therefore the largest
   legal depth. The loop gains no stage.

Where the time is
-----------------

Release 1.4's routed layouts, re-timed at 0.909 ns without a layout
change (slow corner, ``func``; run record ``grade_1``, not yet in the
repository):

===============================  ================  ============================================
Timing                           Worst setup       Path
===============================  ================  ============================================
Partition                        -65.8 ps; 412 of  the weights' table lookup into the column
                                 14,994 end        multipliers (``u_weights``)
                                 points
Top, partition abstract          -26.2 ps; 23 of   the breakpoints into the corrector's segment
                                 11,705 end        register (``u_pwl``, edge 14)
                                 points
ECO top, partition abstract      -39.7 ps; 46 of   the core reset ``u_rst.core_rst_n`` into the
                                 11,747 end        partitions' ``rst_n``; also
                                 points            ``shot_in_ready`` 3.8 ps over its 500 ps
                                                   output budget
ECO top, flat                    -75.0 ps          the ECO's copied read-data cone
                                                   (``u_regs.seg_index`` to
                                                   ``u_regs.resp_rdata``)
Partitions, flat in the ECO top  -68.8 ps          the weights' path, as in the partition alone
===============================  ================  ============================================

The partition's failing end points by unit:

===============  ==========  ===========  ====================================
Unit             End points  Worst setup  Stage class
===============  ==========  ===========  ====================================
``u_merge``      120         -56.8 ps     merge index and table (edges 22, 23)
``u_weights``    108         -65.8 ps     weights' table and multiplies
``u_deposit``    88          -63.1 ps     deposit multiply (edge 20)
``u_decay``      74          -55.7 ps     decay index and table (edge 5)
``u_interp``     22          -49.4 ps     interpolation
===============  ==========  ===========  ====================================

The sign-off of both tops at 0.909 ns also fails the minimum period of
the partition abstract's ``clk`` pin by 69.3 ps on all six instances.
The abstract carries it from the partition's own paths; that reading was
not traced. The plan closes it with the partition's timing.

Closure approach
----------------

1. Two operands are known early: the weights (from ``fx``, ``fy`` and the
   amplitude) and the requested dose (from the shot word). Only work on
   them moves earlier.
2. Three stages are loop-carried: the decay factor (edge 5, from the word
   time that the read returns), the corrector's segment (edge 14, from
   the heat sum) and the merge's bypass (edge 22, from the previous shot's
   write data). They close by structure, or by moving time from a loop
   stage with room. They gain no stage.
3. Stages are added only where no handshake edge moves: the tables, the
   weights' precomputation, BIST, and AXI within its ordering rules
   (Engine interfaces).
4. Every other loop stage closes the same way as item 2: the deposit
   multiply, the increment, the add and saturate, the interpolation and
   the merge multiply.
5. The specification's stage table gives each stage class its budget at
   0.909 ns (specification, section "Stage table").

Clock
-----

1. The partition's slow timing view carries a clock-tree path 24 ps to
   30 ps below the partition's own mean register arrival (release 1.4,
   open item 1). The path is corrected at its source, in the view. The
   partition instances then sit within 10 ps of the top's mean arrival.
2. The partition's clock tree takes its routing layers around the M5
   straps every 1.35 um. Release 1.4's grid change came with 255 clock
   buffers and inverters against 150, at 0.30 mW.

Power and drop
--------------

1. Each memory counts 1.65 mW at 1.1 GHz.
2. The partition's workload energy is at most 510 nJ. Release 1.4: 485.6
   nJ, 22.94 mW over 21,166.6 ns.
3. The partition's power stays at most 40 mW.
4. Estimate, not measured: at release 1.4's energy per cycle, the
   workload takes 19,240 ns at 0.909 ns and the partition draws 25.2 mW.
5. The summed static drop stays at most 2.4%. Release 1.4's capture
   drops, 0.54% inside the partition and 1.48% in the top grid, scale by
   1.1 to 0.59% and 1.63%. Their sum is 2.22%. Each share is 1.08 times
   its level's scaled drop, so each level keeps an 8% relative margin:
   0.64% inside the partition and 1.76% in the top grid.
6. The partition's M5 straps stay at least every 1.35 um.
7. The project's capture-drop check runs at the new shares with 1.65 mW a
   memory. It is seen to fail on a partition grid with M5 straps every
   2.7 um.

Test at 1.1 GHz
---------------

1. Scan, clock gating, wrapper cells, lockup latches and memory BIST keep
   their structure.
2. Capture and BIST close at 1.1 GHz, ``aclk`` at 1.818 ns. Shift stays
   at 100 MHz.
3. A register that the speed grade adds joins a placement-ordered chain
   of its level.
4. Partition chains stay balanced within 2%. No top chain is longer than
   a partition chain.

ECO 1
-----

1. ECO 1 is replayed on the 1.1 GHz top by its own scripts.
2. Its patched logic is restructured so that its synthesis meets
   0.909 ns. On release 1.4's layouts its copied read-data cone misses
   by 75.0 ps in flat timing.
3. Its layout session places no repair cell.
