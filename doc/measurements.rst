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

The scripts read the placed layouts (``build/pole/hce_pole_place.def``,
``build/top/hce_top_place.def``) until routed ones exist. Set
``MEASURE_POLE_DEF`` and ``MEASURE_TOP_DEF`` to the routed DEFs then.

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

Placed results:

=========  =======  ============  ==============  ====================
Level      Cells    SLVT          Hold buffers    Hold share of area
=========  =======  ============  ==============  ====================
hce_pole   26,618   1,935 (7.3%)  3               0.01%
hce_top    17,004   1,510 (8.9%)  0               0.00%
=========  =======  ============  ==============  ====================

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

Placed results: every partition chain holds 799 flops. Top chains hold 670
or 671 flops, with one or two lockup latches. Chain 5 of the top reaches
``scan_out[5]`` through five repair buffers.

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

Placed result (partition, no tree): with ideal clocks the insertion delay
and skew are zero by definition. With the clock propagated over the
unbuffered ``clk`` net, 6,301 registers see 4,160 to 4,806 ps, a skew of
646 ps, and the memories 293 ps ahead of the mean. 99 register clock pins
have no rise arrival and are left out. The run fails ``clock_tree``, as it
must, until the clock tree is built.

The placed top gives 25.6 to 33.7 ns on its 5,289 ``clk`` registers over the
unbuffered net, and every ``flat_mean`` item fails by 54 ps. Neither figure
means anything before the tree is built.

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
3. A voltage beyond the supply (``MEASURE_SUPPLY``, 0.63 V) means that the
   file was analysed at another supply. The run then stops and fails.
4. At-speed capture from random scan fill has its own analysis at each level
   with its own current map (``MEASURE_POLE_CAPTURE_IR``,
   ``MEASURE_TOP_CAPTURE_IR``). Without both, the item ``capture`` fails.

Trial: the partition file came from ``make ir-pole``. The top file came from
a trial analysis of the placed top at the bump feed points of
``flow/top/power_sources.toml``. Every net had 10% activity, and each
partition instance was given the partition's own total of 32.8 mW. The
solver puts an instance's whole current into one node, so the top's figure
is high. The sums were 4.8% to 6.0%, and every item failed. These figures
are estimates and are not results.

Seen to fail: the trial above, and the run without a capture analysis.
Not yet run: the partition with straps removed, the sign-off ir outputs
(no level has a full sign-off run yet), and any capture analysis, since no
random-fill capture activity exists yet.
