============
Measurements
============

Sign-off judges most targets of the statement of work. The scripts below
measure the targets that it leaves out. Each prints one line per item, ends
with ``N passed, N failed``, and exits non-zero on a miss or when it cannot
run. A missing input file, an unparsed line or a run with no judged item is
a failure. ``scripts/measure.mk`` holds the make targets: ``measure`` runs
all four, ``measure-bad`` runs each on a bad input and passes only when
every one of them fails.

The scripts read the routed layouts (``build/pole/hce_pole_final.def``,
``build/top/hce_top_final.def``) and their extracted parasitics where the
flow has written them, else the placed layouts. The routed figures below
come from runs ``pole_route_6`` and ``top_route_9`` (``runs/runs.csv``),
except where a table names ``top_route_8``.

Cell shares
===========

``scripts/measure_cells.tcl`` holds each level to the statement of work,
requirement 7: SLVT at most 32% of cells, and hold buffers under 8% of cell
area.

1. Cells are the core cells of the layout. Fill, decap, taps (LEF class
   ``CORE WELLTAP``) and macros are left out. The cell area is the sum of
   their LEF outlines.
2. The flavour comes from the master's suffix (``_SL``, ``_L``, ``_R``). A
   cell of no known flavour fails the item ``vt_known``.
3. Hold buffers are the instances that the router's hold repair inserts.
   That repair names each one ``hold`` followed by a number (for example
   ``hold2409``, a ``BUFx4_ASAP7_75t_R``), and no other step uses that name.

Routed results:

=========  =======  =============  ==============  ====================
Level      Cells    SLVT           Hold buffers    Hold share of area
=========  =======  =============  ==============  ====================
hce_pole   29,777   2,693 (9.0%)   2,238           3.68%
hce_top    21,795   2,958 (13.6%)  3,459           5.89%
=========  =======  =============  ==============  ====================

The top frees the kit's HB delay cells for hold repair (``flow/top/cells.mk``).
With BUFx2 and BUFx4 alone, run ``top_route_6`` needed 5,028 hold buffers,
11.05% of its cell area, and failed ``hold_area``.

Hold repair runs with the clock tree, so the hold share of a placed layout
says little. The figure that counts is the routed one.

Seen to fail: the partition's DEF with every RVT master changed to its SLVT
twin and every synthesized gate renamed ``hold<N>`` gave SLVT 80.6% and a
hold share of 44.8%, and failed ``slvt_share`` and ``hold_area``.

Scan chain lengths
==================

``scripts/measure_chains.tcl`` holds the top to the statement of work,
requirement 4: no top chain is longer than a partition chain.

1. Each chain is followed from ``scan_in[k]`` (k = 0 to 7) through the ``SI``
   pins of ``SDFH`` flops and the ``D`` pins of ``DLLx1`` lockup latches,
   passing buffers and inverters, to ``scan_out[k]``. A chain that does not
   reach its ``scan_out`` fails.
2. The partition run writes its eight lengths (``build/measure/pole/chains.txt``).
   The top run compares its longest chain with the shortest partition chain.

Routed results: every partition chain holds 799 flops. Top chains hold 670
or 671 flops, with one or two lockup latches. Every chain reaches its
``scan_out``.

Seen to fail: the top against a partition reference of 600 flops per chain
failed ``top_chain_length`` (671 against 600).

Clock insertion delay and skew
==============================

``scripts/measure_clock.tcl`` reports each level's insertion delay (minimum,
mean and maximum) and skew at the edge-triggered registers of every clock,
in the functional mode at the slow corner. Parasitics are estimated from
placement, or read from a SPEF (``MEASURE_POLE_SPEF``, ``MEASURE_TOP_SPEF``,
for example sign-off's extracted ones).

Judged items:

1. ``clock_tree``: the ``clk`` port's net feeds only buffers and inverters.
   A layout without a tree fails it, since no arrival is meaningful then.
2. At the top, ``flat_mean/u_poleN``: the arrival at each instance's ``clk``
   pin plus the partition's own mean register arrival (written by the
   partition run) lies within 30 ps of the top's mean register arrival.
   Spine paths run from a register of one level to a register of the other,
   and each level's port budget counts from its own mean arrival (the plan,
   section Clocking, item 4), so the two means must agree. Sign-off times
   each level alone and does not judge this.

The memory clock pins are printed against the partition's register mean.
Registers on port paths within 30 ps of their own level's mean is sign-off's
clock check, at every corner, and is not repeated here.

Registers of a clock's rising edge are counted. The TAP's falling-edge
registers, the memories and the partition instances are counted apart.

Routed results (functional mode, slow corner, extracted parasitics):

=========  =====  =========  ==================================  ========
Level      Clock  Registers  Insertion min / mean / max (ps)     Skew
=========  =====  =========  ==================================  ========
hce_pole   clk    6,293      230.4 / 237.5 / 249.0               18.6 ps
hce_top    clk    5,283      515.6 / 529.3 / 537.3               21.7 ps
hce_top    aclk   78         541.8 / 545.4 / 546.6               4.8 ps
hce_top    tck    60         237.8 / 240.1 / 243.8               6.0 ps
=========  =====  =========  ==================================  ========

Each instance's ``clk`` pin plus the partition's mean of 237.5 ps lies
between 15.0 ps and 8.3 ps before the top's mean (``flat_mean``, all
six pass against 30 ps). An earlier version counted the partition pins as
registers at the top (skew 251.6 ps) and the falling-edge registers half a
period late (``tck`` skew 10 ns); neither figure meant anything.

Seen to fail: both placed layouts fail ``clock_tree``.

Static drop summed across the levels
====================================

``scripts/measure_ir.tcl`` holds each of the six instance positions to the
plan, section Power, item 2: the partition's worst internal drop plus the
top's drop at that instance's supply pins, at most 2.4% of the supply, on
each rail. The plan divides it 1.4% to the partition and 1.0% to the top.

1. Inputs are voltage files, one per rail and level: sign-off's
   ``ir/NET.voltage.csv`` of each level's run, or the ``ir_NET.csv`` that the
   flow's ``ir-pole`` target writes. Both have one row per instance supply
   pin. ``MEASURE_POLE_IR`` and ``MEASURE_TOP_IR`` name the folders.
2. The partition's worst drop is its largest drop over all rows. The top's
   drop at an instance is its largest drop over that instance's rows.
3. A voltage beyond the supply means that the file was analysed at another
   supply, and that analysis fails. Sign-off's files are at its power
   corner (``MEASURE_SUPPLY``, 0.70 V), the capture files at the slow
   corner (``MEASURE_CAPTURE_SUPPLY``, 0.63 V).
4. At-speed capture from random scan fill has its own analysis at each level
   with its own current map (``MEASURE_POLE_CAPTURE_IR``,
   ``MEASURE_TOP_CAPTURE_IR``). Without both, the item ``capture`` fails.

The capture analysis is ``make capture-ir`` (``flow/scripts/ir_capture.tcl``;
its model is in ``runs/capture_ir.rst``). Every register output toggles with
probability 0.5 at each capture edge at 1.0 GHz, and each level writes its
own drop and current map per net.

Routed results at capture (0.63 V), layout ``top_route_9`` (run
``top_grid_1``):

=========  =========  =========  =============================================
Level      VDD        VSS        Summed at each instance (limit 2.4%)
=========  =========  =========  =============================================
hce_pole   1.199%     1.364%     goal 1.4%: pass
hce_top    0.956%     0.946%     goal 1.0%: pass, 0.28 mV to spare
sum        1.83% to   1.83% to   12 of 12 pass; worst VSS at ``u_pole0``
           2.16%      2.31%      2.310%
=========  =========  =========  =============================================

The functional sum needs sign-off's drop at both levels. The partition's
run gives 0.50%; the top's does not run (``signoff/pending``), so the
functional part fails.

Seen to fail: the run without a capture analysis, the first top grid
(sums 6.2% to 10.8%, ``runs/capture_ir.rst``), and ``top_route_8`` (VSS at
``u_pole0`` 2.432%).
