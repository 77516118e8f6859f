========================================================================
Run clock_2: the partition's clock view and the partition clock's layers
========================================================================

Two findings of release 1.4 are closed here:

1. The partition's slow timing view gave a clock tree path 24 ps to
   30 ps below the partition's mean register arrival (261.6 ps), and
   ``measure-clock`` put the six instances +13.0 ps to +21.8 ps from the
   top's mean register arrival.
2. The partition's clock tree grew from 150 to 255 buffers when the M5
   straps went to a 1.35 um pitch.

All runs are at the slow corner (SS, 0.63 V, 100 C) unless a line says
otherwise. Threads: 4. Run folders are under the clone's ``build``
folder (``/var/cache/hce-h-clock``). Release 1.4's layouts were read by
absolute path from the release run's folder and were not rebuilt.

Finding 1: cause
================

Release 1.4's partition (final layout and parasitics) was read in
laypnr with the flow constraints of commit 1055f3c, propagated clock,
no source latency, as the abstract script reads it. Figures are mean
late rise arrivals at the 6,722 rising-edge flops, ps.

1. The 261.6 ps figure is not the partition's own. ``measure-clock``
   read the partition with its functional mode constraints. The port
   constraints put a ``BUFx4_ASAP7_75t_R`` driving cell on every input,
   the clock port included. That cell adds 32.4 ps: 261.4 ps with it,
   229.0 ps without it at 0 ps input slew. Inside the top, the top's own
   tree drives the pin; the driving cell does not exist there.
2. ``measure-clock`` then added the 261.6 ps to each instance's pin
   arrival in the top, which already holds the top's own last buffer.
   The +13.0 ps to +21.8 ps came from that double count.
3. Flat timing of the released top shows the instances inside the goal.
   A laypnr session (top final netlist, each instance bound to the
   partition's final netlist, both levels' parasitics, the top's flow
   constraints) gives the top's 5,269 registers a mean of 496.6 ps and
   the six instances' registers -9.5 ps to 0.0 ps from it.
4. The view itself is close to the mean, with a residue. Against the
   driver-free register mean at the same input slew:

   .. list-table::
      :header-rows: 1

      * - Table, input slew
        - write_timing_model
        - Register mean
        - Difference
      * - max rise, 0 ps
        - 224.45 ps
        - 229.03 ps
        - -4.6 ps
      * - max rise, 20 ps
        - 231.75 ps
        - 236.69 ps
        - -4.9 ps
      * - max rise, 40 ps
        - 237.96 ps
        - 243.22 ps
        - -5.3 ps
      * - max fall, 0 to 40 ps
        - 239.24 to 253.34 ps
        - 238.58 to 253.36 ps
        - -0.0 to +0.7 ps
      * - min rise, 0 to 40 ps
        - 194.91 to 208.58 ps
        - 191.85 to 204.81 ps
        - +3.1 to +3.8 ps

5. What was checked of the residue's source:

   * Corner: view and mean are both slow.
   * Derates: both carry the constraints' 1.05 late and 0.95 early
     derates; the fall table matches the derated mean within 0.7 ps.
   * Input slew: the table's own index was used for each comparison.
   * Memories: their eight clock pins lie 0.2 ps below to 6.0 ps above
     the register mean; with or without them the mean moves by less than
     0.1 ps.
   * Clock gates: the 975 clock gates' CLK pins arrive at 199.2 ps mean
     (0 ps slew). The mean over registers and gates is 225.3 ps, 0.9 ps
     from the max rise figure; but the max fall figure matches the
     registers alone, and disabling timing through the gates' ENA and SE
     pins left the view unchanged. The sink set behind
     write_timing_model's rise figure was not determined.

Finding 1: fix
==============

1. ``scripts/measure_clock.tcl``, partition level: the partition's
   constraints are read with ``skip_port_drivers`` set (as the abstract
   reads them), and the mean register arrival is written at 0, 10, 20,
   40 and 80 ps of input slew at the clk pin. Top level: each instance's
   figure is its pin arrival plus the partition's mean at the pin's own
   slew, linear between the table's slews. A table line that does not
   parse, or a pin slew outside the table, stops the measurement. The
   plan's 30 ps limit (Implementation plan, Clocking, item 4) stays the
   judged limit; the 10 ps goal of release 1.5 is printed beside it.
2. ``flow/scripts/abstract.tcl``: with a propagated clock, each clock
   port's ``max_clock_tree_path`` and ``min_clock_tree_path`` tables are
   written anew with the mean late and mean early arrival at the
   rising-edge registers (macros left out), one entry for each slew of
   the table's own index, fall figures counted from the falling edge.
   Each entry is printed beside write_timing_model's figure. A view with
   no clock tree path, or a register with no arrival, stops the view.

Bad inputs, run by hand (folder ``exp1/bad``):

* ``measure_clock.tcl`` at top level with a partition file that holds
  the old ``mean_ps`` line: FAIL, exit 1 ("unparsed line").
* The same with a table of 0 to 10 ps against pin slews of 29 to 35 ps:
  FAIL, exit 1 ("outside the partition's table").
* The rewrite on a view with the clock tree path groups removed: stops
  ("no clock tree path").

Finding 1: verification
=======================

Release 1.4, regenerated by hand (folder ``exp1``):

1. ``run_abstract.sh``: the clone's abstract script on the release
   partition's final layout. Without the rewrite it reproduces the
   release view's tables exactly (224.45 ps at 0 ps, and so on); with it
   the max rise table reads 229.03, 231.03, 232.92, 236.69, 243.22,
   254.20, 270.58 and 292.72 ps.
2. ``run_measure_release.sh``: the clone's ``measure_clock.tcl`` on the
   release layouts (final DEF and SPEF, as ``measure-clock`` reads them).
   Partition: 229.1, 233.0, 236.8, 243.3 and 254.4 ps at 0, 10, 20, 40
   and 80 ps. Instances: -7.0 ps to +2.4 ps from the top's mean
   (release record: +13.0 ps to +21.8 ps). Flat timing (item 3 above):
   -9.5 ps to 0.0 ps.

Current main (commit 9de43eb, the clone's settings), rebuilt in full:
``make grt-pole``, ``make final-pole abstract-pole``, ``make grt-top``,
``make final-top``, then ``make measure-clock``.

1. The partition's slow view: write_timing_model's max rise figures lie
   3.1 ps to 3.8 ps below the register mean at 0 to 40 ps; the rewritten
   table holds the mean (249.92, 257.62 and 264.78 ps at 0, 20 and
   40 ps).
2. The top's tree, rebuilt on the same top placement with both views
   (laypnr session ``exp1/topcts.tcl``: the flow's pre-tree hook and the
   flow's tree command, placement estimates):

   .. list-table::
      :header-rows: 1

      * - Slow view of the partition
        - Top register mean
        - Instances from the top's mean
        - clk tree cells
      * - write_timing_model's tables
        - 524.2 ps
        - -11.0 ps to +1.5 ps
        - 524
      * - rewritten tables
        - 528.4 ps
        - +1.0 ps to +7.1 ps
        - 488

3. Routed top on the rewritten view (``make final-top``):

   * ``make measure-clock``: 7 passed, 0 failed. Top registers 506.6 /
     513.5 / 524.4 ps (min / mean / max). Instances +5.4 ps to +10.3 ps
     from the top's mean; ``u_pole4`` at +10.3 ps lies outside the 10 ps
     goal, the other five inside.
   * Flat timing (laypnr, ``exp1/flat_probe.tcl``, the two levels' final
     netlists and parasitics): instances -0.2 ps to +4.5 ps from the
     top's mean of 513.5 ps.

Finding 2: cause
================

The partition of current main (commit 9de43eb) was built to global
route with the released clock settings (``make grt-pole HCE_CORES=4``,
folder ``runs/pole_before``). The tree's report and the routes were read:

1. ``set_wire_rc -clock -layer M5`` does not steer the tree. The tree
   builder prices clock trunks by the layers they will be routed on
   (laypnr's EST-0326). On the same placement the tree came out the same,
   371 cells, with the clock wire values of M5, of the platform, of M6
   and M5, and of M2 and M3 (``exp1/ctsx.tcl``). The clock wires were
   never on M5.
2. Global routing puts 88% of the leaf nets' wire on M1 to M4 and 4% on
   M5. The straps' M2-to-M5 via stacks fill M3 and M4: usage M2 30.5%,
   M3 44.4%, M4 50.3%, M5 25.9%, M6 37.8%.
3. Of the 371 tree cells, 142 drive one load, and 122 of these drive a
   single clock gate. 97% of the registers sit behind the 975 clock
   gates, so the nets into the clock gates are trunks in the tree
   builder's sense (they reach no register clock pin). Release 1.4's
   partition had 44 such single-load cells in its 255.
4. Not found: why the clock gates get a cell each under the router's
   own trunk layers. On release 1.4's placement the same layer choice
   below gave 265 cells against 255; the count is not a function of the
   layers alone.

Finding 2: choice
=================

Clock trunks go on M5 and M6 (``set_routing_layers -clock M5-M6``),
before the tree and before global routing (``flow/scripts/cts_layers.tcl``,
settings ``HCE_CLOCK_LAYERS`` and ``HCE_CLOCK_RC_LAYERS`` in the
partition's configuration). Reasons: M5 and M6 have the most room after
the straps (25.9% and 37.8% used) and the least resistance (19 and
12 ohm/um against 36 to 46 ohm/um on M2 and M3); the straps take 0.312 um
of each 1.35 um on M5 and leave its tracks between them free. The leaf
nets stay on the signal layers; estimates give clock wires the values of
M2 and M3, where the leaves route. The straps are unchanged. The top
keeps the router's own trunk layers and M5 values.

Same placement in both runs (3_6_place_repair_timing .odb sha1 prefix
b37a507cd8f34bd3cfe0):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (released settings)
     - After (trunks on M5 and M6)
   * - Tree cells (clock buffers)
     - 371
     - 202
   * - Leaf buffers
     - 315
     - 165
   * - Single-load cells driving one clock gate
     - 122
     - 0
   * - Insertion delay (tree builder, min to max)
     - 252.6 to 262.8 ps
     - 274.2 to 287.0 ps
   * - Skew (tree builder)
     - 10.2 ps
     - 12.7 ps
   * - Largest slew at a register
     - 45.2 ps
     - 38.1 ps
   * - Clock wire (tree builder)
     - 16,162 um
     - 16,269 um
   * - Setup WNS after the tree's repair
     - +8.5 ps
     - +3.0 ps
   * - Global route: clk slack
     - +5.3 ps
     - -4.6 ps
   * - Global route: congestion, gcell edges over
     - 36
     - 68
   * - Global route: wire length
     - 378,680 um
     - 382,704 um
   * - Trunk guides on M5 and M6
     - 1,915 um of 3,644 um
     - 1,558 um of 1,967 um

The after partition was also finished (``make final-pole``): the flow's
final report gives setup worst slack +1.92 ps and an empty detailed
route DRC report. The before partition was not routed.

Release 1.4's counts (150 before the grid change, 255 after) were read
from the release record; on release 1.4's placement the tree builder
alone gave 255 cells with the released settings and 265 with trunks on
M5 and M6, insertion 251.7 to 264.8 ps against 241.7 to 253.8 ps.

Open and not run
================

1. The layer choice halves the tree on current main's placement but
   costs 9.9 ps of setup at global route and doubles the congested gcell
   edges; on release 1.4's placement it added 10 cells. It is a measured
   trade, not a cause removed: the single-cell branches to clock gates
   (finding 2, item 4) are not explained.
2. Clock power before and after was not measured; the cell counts stand
   in for it.
3. The rewritten clock tree path replaces write_timing_model's figures
   by the project's register mean. The tool's rise figure lies 3 ps to
   5 ps low for a reason that was not found.
4. ``measure-clock`` (OpenROAD, the partition's view at the top) and flat
   timing (laypnr) disagree by up to 5.8 ps on the routed top of current
   main (+10.3 ps against +4.5 ps for ``u_pole4``) and by up to 2.6 ps on
   release 1.4. The flat figures come from a session run by hand; the
   project has no flat clock measurement.
5. ``measure-clock`` on a top that is not routed (DEF from the global
   route, placement estimates) gave the top's registers a mean of
   296.2 ps against 528.4 ps in laypnr on the same layout, and failed all
   six instances. It was not studied; only routed tops were judged.
6. No sign-off was run. Current main's partition and top were built
   with the RTL of 9de43eb; timing work on that RTL goes on in parallel.
7. ``measure-bad`` does not cover the new failure cases of
   ``measure_clock.tcl``; they were run by hand (section Finding 1: fix).

Commands and folders
====================

* ``make grt-pole HCE_CORES=4`` (released clock settings): log
  ``grt_pole_before.log``; copies in ``runs/pole_before``.
* ``make grt-pole HCE_CORES=4`` (trunks on M5 and M6):
  ``grt_pole_after.log``; copies in ``runs/pole_after``.
* ``make final-pole abstract-pole HCE_CORES=4``:
  ``final_abstract_pole.log``.
* ``make grt-top HCE_CORES=4``: ``grt_top.log``; copies in
  ``runs/top_fixed``. ``make final-top HCE_CORES=4``: ``final_top.log``.
* ``make measure-clock``: ``runs/measure_clock_final.log``.
* Sessions run by hand, folder ``exp1``: ``probe.tcl``, ``probe2.tcl``,
  ``dump.tcl`` (arrivals by sink kind), ``run_abstract.sh`` (release view
  regenerated), ``run_measure_release.sh``, ``flat_probe.tcl`` (flat
  arrivals, release and current main), ``ctsx.tcl`` and ``ctsx_rel.tcl``
  (tree alone, by clock layer setting), ``tree.tcl`` and ``tree2.tcl``
  (tree cells by load), ``guides.tcl`` (clock route guides by layer),
  ``topcts.tcl`` with ``unfix_view.py`` (top tree on both views),
  ``bad_abs.tcl`` and ``bad/`` (bad inputs).

After this run: capture drop
============================

The trunk layers of finding 2 were taken back (run grade_2). With the
partition's clock trunks on M5 and M6 the top's capture drop at 1.1 GHz
was 1.822% VDD against its 1.76% share (trial x-c1; 1.827% on x-f1); with
the router's own trunk layers and M5 wire values it is 1.706%, and the
partition's own 0.448% / 0.500% against 0.624% / 0.638% (trial x-c4,
M6 straps every 2.7 um on both). The fewer, larger tree cells concentrate
the capture current that every clock pin draws at full activity. The
clock view and measurement of finding 1 stay.
