=================================================================================
Runs handoff_1 and handoff_2: hand-off views, manifests and the abstract's checks
=================================================================================

``make handoff`` wrote the views of both levels into ``build/handoff`` from
the last whole sign-off runs: ``signoff_hce_pole_3`` on layout
``pole_route_6`` and ``signoff_hce_top_4`` on layout ``top_route_9``. The
scripts are ``flow/handoff.mk``, ``flow/scripts/abstract.tcl``,
``scripts/handoff_check.py``, ``scripts/abstract_check.tcl``,
``scripts/abstract_check.py`` and ``scripts/lef_gds_check.py``. Figures
are from the targets' logs and from ``build/handoff/*/MANIFEST.sha256``
and ``build/abstract_check/comparison.tsv``. Checksums are the first 12
hexadecimal digits of the sha256.

Run handoff_2 added the partition's data-path views
(``hce_pole_CORNER_datapath.lib``), which hold no clock latency, and
times the constraints' latency-free bounds with them in ``make
abstract-check``. It ran in a worktree on the release build: the sign-off
runs ``build/signoff/hce_pole`` and ``build/signoff/hce_top`` of the
release run ``release_1_0``, on layouts ``pole_route_7`` and
``top_route_10``. The release build was read, not written. Its figures are
in "Run handoff_2" below, in the rows and items marked handoff_2, and in
"The partition's abstract against the partition". Everything else is
handoff_1's.

Commands
========

Run handoff_1
-------------

1. ``make HCE_CORES=4 HANDOFF_SIGNOFF_TARGET_hce_pole=handoff-stale
   HANDOFF_SIGNOFF_TARGET_hce_top=handoff-stale handoff`` (23:46 to 23:49
   UTC). The two settings name a target that does not exist, so that a
   stale run would have stopped the build instead of starting sign-off;
   neither run was stale. This also ran ``abstract-pole`` again (its
   script had changed); its views and LEF came out byte-identical to those
   the top's run recorded.
2. ``make -i -o handoff-signoff -o chain-order handoff`` (00:25 UTC): the
   views, manifests and checks again, without rebuilding, after the
   working tree had changed (below); ``-i`` let the top's level run after
   the partition's check failed.
3. ``make handoff-check``, ``make handoff-check-bad``, ``make
   abstract-check``, ``make abstract-check-bad``, ``make
   lef-gds-check-bad``.

Run handoff_2
-------------

1. ``make abstract-check-timing`` with the scripts of the release commit,
   on the release build's hand-off folders: 84 passed, 18 failed, the same
   comparison table as the release build's. This is the "before" of the
   tck-to-clk table below.
2. By hand, the flow's three abstract sessions (``abstract-pole``'s
   commands, the views written to a scratch folder) with the changed
   ``flow/scripts/abstract.tcl``: the three normal views came out
   byte-identical to ``build/pole/abstract``.
3. ``make -o handoff-signoff -o chain-order
   LOG_DIR=build/handoff_logs handoff``, twice (44 s and 48 s; the second
   after a change to ``flow/handoff.mk`` that changed no command): the
   views, manifests and checks of both levels, with the partition's three
   data-path sessions. ``-o`` kept make from judging the stamps of the
   layouts and of the abstract, which point into the release build.
   ``LOG_DIR`` sent ORFS's session logs into the worktree's build folder,
   since ORFS's own log folder there is the release build's; the top's
   session logs share their names with the partition's there and replaced
   them, and make's own log holds both. After each run the normal views
   and LEFs of both levels were byte-identical to the release build's
   hand-off, and so were the data-path views between the two runs; the
   partition's manifest of the second run was byte-identical to the
   first's.
4. ``make handoff-check``; ``make
   HANDOFF_BAD_GDS=build/handoff/hce_top/hce_top.gds handoff-check-bad``
   (the top's hand-off GDS, a copy of the GDS its sign-off read, so that
   the bad case hard-links no file of the release build).
5. ``make abstract-check`` (three times, the same comparison table) and
   ``make abstract-check-bad`` (twice). ``make lef-gds-check-bad`` was not run: the LEF
   check did not change.

No ``signoff run`` was started in either run.

What was built from which run
=============================

Sign-off runs read
------------------

========  ============================  ============  =======  ==========================
Level     Report                        sha256        Verdict  Recorded inputs
========  ============================  ============  =======  ==========================
hce_pole  build/signoff/hce_pole        dda8eb5bd532  PASS     47
hce_top   build/signoff/hce_top         ad46f2868fe5  OPEN     53
========  ============================  ============  =======  ==========================

The top's run is OPEN on its pending rows (power, ir and the drop goal;
``runs/signoff_hce_top.rst``). ``handoff-check`` accepts PASS and OPEN
and fails on any other verdict.

Sources of the views
--------------------

=========================  ==================================================  ============  ============
Source                     Path                                                hce_pole      hce_top
=========================  ==================================================  ============  ============
Database (DEF sign-off     build/pole/hce_pole_final.def,                      202c4a3b8b81  6ac992a5918b
read)                      build/top/hce_top_final.def
GDS sign-off read          build/pole/hce_pole_final.gds,                      fa477972eb56  45dcf80a9258
                           build/top/hce_top_final.gds
Netlist (sign-off's, of    build/signoff/LEVEL/layout/final.v                  99c2df62223e  61b527ca8314
that DEF)
Parasitics (sign-off's     build/signoff/LEVEL/parasitics/SS.spef, TT, FF      8d8b873737f3  5e16bc3fa347
extraction)
=========================  ==================================================  ============  ============

Sign-off's SS, TT and FF extractions of each level are byte-identical:
ASAP7 has one RC set, and each run folder holds one extraction script and
log (SS). The hand-off gives three SPEF files per level as required; within
a level they are the same file.

Views written
-------------

===========================  ============  ============  ======================================================
View                         hce_pole      hce_top       Origin
===========================  ============  ============  ======================================================
LEVEL.gds                    fa477972eb56  45dcf80a9258  copy of the GDS sign-off read
LEVEL.lef                    9c8695bc38fa  ca650a3dbef4  hce_pole: the abstract the top was built and signed
                                                         off with (recorded by the top's run); hce_top: written
                                                         from the DEF sign-off read (outline and pins)
LEVEL_slow.lib               90c57c884e0f  bbdcfec6fb64  written from the DEF, sign-off's SS.spef and the flow
                                                         constraints without set_driving_cell, one corner a
                                                         session (flow/scripts/abstract.tcl in the router)
LEVEL_typical.lib            36749e42e498  d17005b42a8c  the same, TT.spef
LEVEL_fast.lib               f6597bc890aa  62674d433b8d  the same, FF.spef
LEVEL_slow_datapath.lib      06b73f3f6608  none          handoff_2, on the release build, hce_pole only: the
                                                         data-path view, written as LEVEL_slow.lib with the
                                                         clock ideal (HCE_ABSTRACT_CLOCK=ideal), one corner a
                                                         session
LEVEL_typical_datapath.lib   3b03713d2c64  none          the same, TT.spef
LEVEL_fast_datapath.lib      7f94ebea7876  none          the same, FF.spef
LEVEL.v                      99c2df62223e  61b527ca8314  copy of sign-off's netlist of the DEF
LEVEL_CORNER.spef            8d8b873737f3  5e16bc3fa347  copy of sign-off's extraction of the corner
sdc/                         6 files       6 files       the four mode SDCs and the clocks and ports files they
                                                         source, copies of constraints/
chain_order.txt              06b3c5a77aab  043ed28e4351  written by make chain-order from the same DEF
===========================  ============  ============  ======================================================

The top's timing views model each ``hce_pole`` instance by the abstract
that the top's sign-off run read (``build/pole/abstract/hce_pole_CORNER.lib``,
slow 541d54a29cc8, typical d046be8f7398, fast 875182474c3c); the manifest
lists them as sources.

The partition's LEF is not written from the DEF. The LEF written from the
DEF (in a scratch session) has the same pins and obstructions in another
order, so its checksum differs from the one the top's run recorded. The
hand-off keeps the recorded one. Its database column is the flow's
``6_final.odb`` (b8c3cdc77f53); ``handoff-check`` judges it through the
DEF of the same flow step, which is byte-identical to the DEF sign-off
read, and ``lef-gds-check`` judges it against the GDS sign-off read.

The mode SDCs source ``/opt/signoff/sdc.tcl`` (``at_mean_arrival``). That
file is the sign-off tool's helper and is not copied; the manifest lists
it with its sha256 (bda790724a69).

The partition's hand-off Liberty differs from the abstract the top was
built and signed off with: that one was written from the flow's
``6_final.odb`` and the flow's own extraction (``6_final.spef``), the
hand-off's from sign-off's DEF and extraction. Timed in handoff_1's
abstract check, both gave the same 18 misses and agree with the flat design
within 8.01 ps (hand-off view) and 8.78 ps (the flow's view) on every
other class.

Build time: 28 s for the views, manifests and checks of both levels (six
view sessions of about 4 s each at four threads); 76 s for the first
``make handoff``, which also ran ``chain-order`` and the partition's three
abstract sessions again. handoff_2: 44 s and 48 s for the views,
manifests and checks of both levels (nine view sessions, three of them
the partition's data-path views).

Checks
======

``make handoff-check``
----------------------

``scripts/handoff_check.py check`` compares each level's manifest with the
folder, with both runs' ``report.json`` and run folders, with
``signoff/LEVEL.toml`` ([files] and [[mode]]) and with the commit. It
fails on a file that differs, is missing or is not listed, on an unparsed
manifest line or report, on a source that no run recorded, that lies in
no run folder and is not committed, on a view whose database, netlist or
parasitics are not sign-off's, and on a run whose recorded layout,
constraints or RTL differ from the files now. A change to the bench or the
design description alone is printed as a note.

1. At the hand-off of 23:49 UTC (commit f0509e6; no layout, constraint or
   RTL file changed): hce_pole 87 passed, 0 failed; hce_top 86 passed,
   0 failed.
2. At 00:26 UTC, on the same views: hce_pole 85 passed, 2 failed; hce_top
   83 passed, 3 failed. The misses are the working tree, not the views:
   eight RTL files (``rtl/hce_pkg.sv``, ``hce_pole.sv``, ``hce_sched.sv``,
   ``hce_top.sv``, ``pole_ctrl.sv``, ``pole_deposit.sv``, ``pole_mem.sv``,
   ``pole_pkg.sv``) differ from what both runs recorded, and
   ``constraints/hce_top_flow.sdc`` differs from HEAD. Both are edits in
   progress, not committed. The views written again at 00:25 from the same
   runs are byte-identical to those of 23:49; the top's manifest now names
   the edited ``hce_top_flow.sdc`` as the constraints its views were written
   with, which is what its sessions read.
3. handoff_2, on the release build's hand-off folders with the data-path
   views: hce_pole 105 passed, 0 failed; hce_top 89 passed, 0 failed. The
   check now expects the three data-path views in the partition's folder
   (``--datapath-level hce_pole``), each written from sign-off's DEF,
   netlist and parasitics of its corner as a normal view is, and judges
   that each Liberty view's library is named as its file (six items at the
   partition, three at the top), so that a normal and a data-path view
   cannot stand in for each other. On the release build's folders as they
   were, without the data-path views, the partition's check failed on the
   three missing views (90 passed, 3 failed).

Bad inputs (``make handoff-check-bad``)
---------------------------------------

Each case is a copy of ``build/handoff/hce_pole`` in
``build/handoff_bad/CASE``. The target passes only when each check exits
non-zero on the named item and the good folder's check does not fail on
that item.

===========  ======================================================  ===========================================================
Case         Fault                                                   Item that failed
===========  ======================================================  ===========================================================
gds          the manifest's GDS is the top's run's GDS, the          ``file hce_pole.gds``: 45dcf80a9258, sign-off read
             manifest written anew for it                            fa477972eb56
netlist      the first ``BUFx2_ASAP7_75t_R`` of the netlist          ``file hce_pole.v``: 8de32c78bd27, sign-off's final.v
             made a ``BUFx3_ASAP7_75t_R``, manifest written anew     99c2df62223e (also ``netlist hce_pole.v`` and the source)
missing      the typical SPEF removed after the manifest             ``file hce_pole_typical.spef: missing``
unparsed     one manifest line with its last field cut               ``input``: unparsed line 27
stale        a report that recorded another DEF checksum             ``database hce_pole.gds``: 202c4a3b8b81, sign-off read
                                                                     313d5b4c9c92
swapped      handoff_2: the slow normal view copied in place of      ``library hce_pole_slow_datapath.lib``: hce_pole_slow,
             ``hce_pole_slow_datapath.lib``, manifest written anew   expected hce_pole_slow_datapath (also its netlist and
                                                                     parasitics columns and the copy's source)
===========  ======================================================  ===========================================================

In handoff_2 all six cases failed as they must, on the release build's
checksums.

The first version of this target wrote the bad manifests through hard
links into the real folder and replaced its manifests; the writer now
replaces the file, and the case folders hold a copy of the manifest. Both
real manifests were written again from the same views (00:25 UTC).

The partition's abstract against the partition
==============================================

This section gives run handoff_2's figures, on the release build.

What the data-path view is for
------------------------------

``hce_top_clocks.sdc`` bounds every ``tck`` to ``clk`` and ``clk`` to
``tck`` transfer with ``set_max_delay $clk_period
-ignore_clock_latency`` (1 ns; 10 ns in shift; "TAP to core" and "Core to
TAP"). The bound holds the data path to one ``clk`` cycle and leaves every
clock latency out. The normal view ``hce_pole_CORNER.lib`` is written with
the clock propagated, so its check and clock-to-output arcs hold the
partition's own clock latency: at slow, ``scan_in[0]``'s setup arc at the
smallest slews is -73.76 ps. ``-ignore_clock_latency`` removes the top's
latency but cannot remove the view's, so the normal view credits the
partition's latency to the bound.

The data-path view ``hce_pole_CORNER_datapath.lib`` (library
``hce_pole_CORNER_datapath``, cell ``hce_pole``) is written in a session
of its own per corner from the same DEF, parasitics and constraints
(``flow/scripts/abstract.tcl`` with ``HCE_ABSTRACT_CLOCK=ideal``). The
session takes back the propagation that the port budgets set, and gives
the clock zero latency. Its arcs are data path only: a check arc is the
data delay plus the register's setup or hold (``scan_in[0]``'s setup arc
at the smallest slews: 108.68 ps), and a clock-to-output arc is
clock-to-Q plus the data delay. Its arcs do not change with the clock's
slew at ``clk``: its registers saw the ideal clock's slew, 0 ps. It serves
only the latency-free bounds; time everything else with the normal view.

Method
------

``make abstract-check`` times the top in each mode (func, shift, capture,
bist) and corner (slow, typical, fast) three times, one session each, in
the router at four threads:

1. abstract: each ``hce_pole`` instance is the normal view
   ``hce_pole_CORNER.lib``;
2. datapath: each instance is the data-path view
   ``hce_pole_CORNER_datapath.lib``;
3. flat: each instance is bound to the partition's netlist, with its
   parasitics read per instance.

All three read the hand-off's netlists, SPEF and mode SDCs. Each session
writes the worst setup and hold slack of each class and each pair of
launch and capture clocks, and the latency-free bounds as the timer holds
the constraints (``write_sdc``, read back). The flat session also names
the partition's registers at each class's crossing, with the largest
clock and data slews at them. ``scripts/abstract_check.py`` compares:

1. The setup of a latency-free clock pair (``tck>clk`` and ``clk>tck``,
   read from the sessions; the three sessions of a mode must agree):
   data-path view against flat. The normal view's slack of such a pair is
   printed and tabled, not judged.
2. Every other pair and check: normal view against flat, as in handoff_1.

No class has a ``clk>tck`` path in any mode: no partition output reaches a
``tck`` register. The ``set_max_delay -ignore_clock_latency`` from the
``trst_n`` port is not between clocks; it reaches no partition pin. The
36 sessions and the comparison took 2 min 51 s and the LEF check 32 s
(file times of the second run); ``make abstract-check`` took 3 min 7 s,
3 min 23 s and 3 min 53 s in three runs.

The router, not OpenSTA, times both sides: OpenSTA drops the rising arc of an
ASAP7 clock gate whose enable a constant holds at 1, and so leaves the
input wrapper registers untimed in func and bist
(``runs/flat_timing.rst``, Clock gate miss). In the router the flat design
times them (594 wrapper endpoints in func).

Classes
-------

==============  ===================================================  ===================================
Class           View side (abstract, datapath)                       Flat side
==============  ===================================================  ===================================
in_wrapper      top register to a functional input pin               to the input's wrapper register
in_scan         top register to ``scan_in``                          to the chain's first register
in_test         top register to ``scan_en``, ``test_mode``,          to the registers and clock gates
                ``wrap_hold``                                        behind them
in_port         top input port to any partition input                to the register inside
out_wrapper     partition output to a top register                   from the output's wrapper register
out_scan        ``scan_out`` to a top register                       from the chain's end
out_port        partition output to a top output port                from the register inside
pole_to_pole    partition output to partition input over the top     register to register
feedthrough     top to top through an input and an output            the same, through the cells inside
==============  ===================================================  ===================================

``out_scan``, ``pole_to_pole`` and ``feedthrough`` have no path in any
mode: the scan outputs reach only the top's ``scan_out`` ports
(``out_port``), no partition output reaches another's input, and
``scan_en``, the only input with a path to an output, is constant in every
mode.

Tolerance
---------

What a view leaves out, and the bound taken for each (slow corner; the
typical and fast figures are in ``comparison.tsv``):

1. Boundary data net. The view holds an input pin as one capacitance, its
   pin capacitance: the wire from the pin to its first cells and those
   cells. The flat design sees the same capacitance behind the wire's
   resistance. Driver delay plus wire delay have the same first moment
   (Elmore) in both, so what differs is bounded by the wire's own Elmore
   delay. The bound taken is R_total x C of the pin's net in the
   partition's SPEF, C the larger of the net's total and the view's pin
   capacitance. The largest per group: functional inputs 15.77 ps
   (``bist_addr[0]``, 1.736 kOhm, 9.08 fF), ``scan_in`` 24.20 ps
   (``scan_in[0]``, 1.731 kOhm, 13.98 fF), test inputs 6.10 ps
   (``test_mode``, 0.777 kOhm, 7.85 fF), functional outputs 14.05 ps
   (``bist_fail[0]``, 1.568 kOhm, 8.96 fF), ``scan_out`` 14.69 ps
   (``scan_out[0]``, 1.644 kOhm, 8.93 fF). The median of the 144
   functional inputs is 0.22 ps. The data-path view has the same data pin
   capacitances and the same figures.
2. Boundary clock net. The same bound for ``clk``: 9.31 ps (1.128 kOhm,
   8.25 fF), once per partition clock pin on the path. Not taken for a
   latency-free pair: the bound leaves the clock's latency out on both
   sides, so the clock net's delay is on neither path. Its effect on the
   registers' clock slew is in term 8.
3. Table interpolation. The view's arcs are tables read between index
   points. The bound is h squared over 8 times the largest second
   derivative, per axis, h the index step, the derivative taken from the
   tables' second differences, within the index intervals up to the
   largest clock slew, input slew and output load that the view's sessions
   saw at the partition's pins. Normal view (clock slew 31.5 ps, input
   slew 96.0 ps, output load 19.05 fF): 1.56 ps for input checks
   (``cfg_wdata[1]``), 2.67 ps for output delays (``bist_fail[5]``),
   1.55 ps for ``scan_in``, 0.70 ps for the test inputs. Data-path view
   (clock slew 19.4 ps, same input slew and load): 1.41 ps for
   ``scan_in``, 0.56 ps for the test inputs.
4. Clock arrival spread. None. The normal view's arcs carry each
   register's own clock latency, not a mean. In the flat design the
   latency from ``clk`` to the input wrapper registers runs from 192.9 to
   202.6 ps (mean 198.3), to the output wrapper registers from 269.5 to
   302.0 ps (mean 290.5), and to all 40,296 registers of the six
   partitions from 191.7 to 225.0 ps (mean 201.2). A view on the mean
   latency would differ by up to 21.0 ps on out_wrapper; the out_wrapper
   results agree within 1.89 ps.
5. Derates. None. The top's 5% derates apply to the view's delay arcs
   (handoff_1, in a scratch session: setting the view's derate to 1.0
   moved ``u_pole3`` clk to ``cfg_rdata[9]`` from 378.86 to 360.81 ps, a
   factor of 1.050); the flat design applies them to the partition's cells
   and wires.
6. Clock reconvergence. None. The common clock path of a class's launch
   and capture ends in the top's tree on both sides.
7. Port budgets. The SDC counts port budgets from the register nearest the
   mean clock arrival. With the partitions flat, their 40,296 registers
   join the mean, and the reference moves: clk at slow from
   ``u_outq.u_fifo.g_entry[3].data_q[38]`` (late 537.21 ps, early
   465.91 ps) to ``u_pole3/u_row_delay.stage_q[719]`` (512.45 ps,
   442.29 ps). The comparison removes this shift from ``in_port`` and
   ``out_port`` (late for an input's setup and an output's hold, early
   otherwise); it is the constraints', not the view's.
8. Ideal clock slew (latency-free pairs only, new). The data-path view's
   registers saw the ideal clock's slew, 0 ps (a partition session with
   the clock ideal timed the setup of
   ``u_deposit.gen_mult[0].u_mult.part_q[7]`` ``SI`` at clock slew
   0.00 ps); in the top they see the tree's. A register's setup and
   clock-to-Q depend on that slew. The bound is the largest change
   abs(T(s) - T(0)) of the kit's tables of the registers at the class's
   crossing, which the flat session names (in_scan: ``SDFHx1`` and
   ``SDFHx2`` ``SI``; in_test: ``ICGx1`` to ``ICGx6p67DC`` ``ENA``), for
   clock slews s from 0 up to the largest at those registers, over the
   data slews up to the largest at their constrained pins. T(0) is
   extrapolated linearly from the first two index points, as the timer
   does (the setup above, 24.96 ps, is that extrapolation). At slow:
   in_scan 12.65 ps (``SDFHx1_ASAP7_75t_R`` ``SI``, clock slew up to
   29.5 ps), in_test 12.72 ps (``ICGx6p67DC_ASAP7_75t_L`` ``ENA``, up to
   45.2 ps).

A class's tolerance is the sum over its crossings. Normal view, at slow:
in_wrapper 15.77 + 9.31 + 1.56 = 26.64 ps; in_scan 35.05 ps; in_test
16.10 ps; in_port 35.07 ps; out_wrapper 26.03 ps; out_port 26.67 ps.
Latency-free pairs with the data-path view (terms 1, 3 and 8): in_scan
24.20 + 1.41 + 12.65 = 38.26 ps at slow, 35.71 ps at typical, 35.32 ps at
fast; in_test 6.10 + 0.56 + 12.72 = 19.37 ps at slow, 17.35 ps at typical,
16.51 ps at fast. With term 8 in place of term 2 and the data-path view's
tables, these tolerances are wider than the normal view's by 3.21 and
3.27 ps at slow (in_scan, in_test), 1.24 and 1.20 ps at typical, and 0.45
and 0.04 ps at fast.

Rules: no path on either side passes; a path on the flat side only fails;
a path on the view's side only passes as pessimistic where the mode holds
partition pins constant (the view cannot see constants inside it); paths
on both sides pass where the difference is within the tolerance.

Result
------

``make abstract-check`` passes: 102 passed, 0 failed, and ``make
lef-gds-check`` 25 of 25. Before the data-path view, on the same views, it
failed: 84 passed, 18 failed, all 18 the tck-to-clk bounds. Slack in ps;
differences are view less flat, port classes after the reference shift.
Where the modes give the same figures they share a row.

=======  ==================  ===========  =====  ========  ========  =======  ========  =========  ===========
Corner   Modes               Class        Check  View      View      Flat     Diff.     Tolerance  Result
=======  ==================  ===========  =====  ========  ========  =======  ========  =========  ===========
slow     func capture bist   in_wrapper   setup  normal    158.14    157.08   +1.06     26.64      PASS
slow     all                 in_wrapper   hold   normal    190.28    191.68   -1.40     26.64      PASS
slow     func capture bist   in_port      setup  normal    89.94     114.92   -0.22     35.07      PASS
slow     all                 in_port      hold   normal    169.24    143.40   +2.22     35.07      PASS
slow     func capture bist   out_wrapper  setup  normal    130.83    132.70   -1.87     26.03      PASS
slow     all                 out_wrapper  hold   normal    109.11    107.24   +1.87     26.03      PASS
slow     shift               out_port     setup  normal    539.71    513.89   +2.20     26.67      PASS
slow     shift               out_port     hold   normal    5117.12   5136.05  +5.83     26.67      PASS
slow     func capture bist   in_scan      setup  data-     315.79    326.24   -10.45    38.26      PASS
         (tck to clk)                            path
slow     capture             in_test      setup  data-     273.93    269.26   +4.67     19.37      PASS
         (tck to clk)                            path
slow     func bist           in_test      setup  data-     273.93    none     --        --         pessimistic
         (tck to clk)                            path
typical  func capture bist   in_wrapper   setup  normal    422.75    421.87   +0.88     26.19      PASS
typical  all                 in_wrapper   hold   normal    117.92    119.32   -1.40     26.19      PASS
typical  func capture bist   in_port      setup  normal    226.19    242.52   +0.47     34.63      PASS
typical  all                 in_port      hold   normal    118.65    99.45    +2.56     34.63      PASS
typical  func capture bist   out_wrapper  setup  normal    410.78    412.67   -1.89     25.76      PASS
typical  all                 out_wrapper  hold   normal    78.33     76.70    +1.63     25.76      PASS
typical  shift               out_port     setup  normal    650.86    632.97   +1.25     26.40      PASS
typical  shift               out_port     hold   normal    5081.42   5093.58  +4.64     26.40      PASS
typical  func capture bist   in_scan      setup  data-     531.70    537.82   -6.12     35.71      PASS
         (tck to clk)                            path
typical  capture             in_test      setup  data-     499.62    497.46   +2.16     17.35      PASS
         (tck to clk)                            path
fast     func capture bist   in_wrapper   setup  normal    558.84    560.29   -1.45     26.45      PASS
fast     all                 in_wrapper   hold   normal    78.32     79.52    -1.20     26.45      PASS
fast     func capture bist   in_port      setup  normal    298.11    309.96   +0.39     34.89      PASS
fast     all                 in_port      hold   normal    88.61     76.04    +0.15     34.89      PASS
fast     func capture bist   out_wrapper  setup  normal    564.89    566.46   -1.57     25.47      PASS
fast     all                 out_wrapper  hold   normal    58.75     57.59    +1.16     25.47      PASS
fast     shift               out_port     setup  normal    714.16    703.48   -1.74     26.11      PASS
fast     shift               out_port     hold   normal    5062.09   5073.27  +1.06     26.11      PASS
fast     func capture bist   in_scan      setup  data-     649.57    655.52   -5.95     35.32      PASS
         (tck to clk)                            path
fast     capture             in_test      setup  data-     627.52    627.60   -0.08     16.51      PASS
         (tck to clk)                            path
=======  ==================  ===========  =====  ========  ========  =======  ========  =========  ===========

In shift the period is 10 ns, so its setup figures are 9 ns higher and
its in_port setup 5.4 ns higher; its differences are the same as the
other modes' within 0.01 ps (``comparison.tsv``). In shift, in_scan and
in_test (tck to clk) pass at every corner with the same differences as in
capture. The pessimistic rows are func and bist at every corner, where
``test_mode`` is 0 at the partition's pins and blocks ``wrap_hold``'s paths
inside it. Every normal-view item has the same figures as before the
change. The normal-view classes agree within 5.83 ps; the data-path view
within 10.45 ps.

The tck-to-clk bounds before and after
--------------------------------------

Slack in ps. Before: ``make abstract-check`` with the scripts of the
release commit, each bound timed with the normal view (the same table as
the release build's ``build/abstract_check/comparison.tsv``). After: the
same bound timed with the data-path view. Shift's figures are 9,000 ps
higher, with the same differences (fast in_scan: -5.94 ps).

=======  ==================  =======  ========  ========  =========  ======  ========  ========  =========  ===========
Corner   Modes               Class    Flat      Normal    Diff.      Before  Data-     Diff.     Tolerance  After
                                                view                         path
                                                                             view
=======  ==================  =======  ========  ========  =========  ======  ========  ========  =========  ===========
slow     all four            in_scan  326.24    508.22    +181.98    FAIL    315.79    -10.45    38.26      PASS
slow     shift capture       in_test  269.26    427.91    +158.65    FAIL    273.93    +4.67     19.37      PASS
slow     func bist           in_test  none      427.91    --         pess.   273.93    --        --         pessimistic
typical  all four            in_scan  537.82    670.89    +133.07    FAIL    531.70    -6.12     35.71      PASS
typical  shift capture       in_test  497.46    613.62    +116.16    FAIL    499.62    +2.16     17.35      PASS
typical  func bist           in_test  none      613.62    --         pess.   499.62    --        --         pessimistic
fast     all four            in_scan  655.52    760.90    +105.38    FAIL    649.57    -5.95     35.32      PASS
fast     shift capture       in_test  627.60    719.41    +91.81     FAIL    627.52    -0.08     16.51      PASS
fast     func bist           in_test  none      719.41    --         pess.   627.52    --        --         pessimistic
=======  ==================  =======  ========  ========  =========  ======  ========  ========  =========  ===========

Before, the tolerances were the normal view's (in_scan 35.05, 34.47,
34.87 ps; in_test 16.10, 16.15, 16.47 ps at slow, typical, fast). The
normal view overstated these bounds' slack by 91.81 to 181.98 ps, the
partition's clock latency to the chain's first registers and the clock
gates less the differences in setup. The data-path view agrees with the
flat design within 10.45 ps; at in_scan it is pessimistic by 5.94 to
10.45 ps, mostly the larger setup of the scan flops at the ideal clock's
zero slew (term 8). Flat timing meets every bound (326.24 ps in_scan,
269.26 ps in_test at slow).

LEF against GDS (``make lef-gds-check``)
----------------------------------------

``scripts/lef_gds_check.py`` read ``hce_pole.lef`` and ``hce_pole.gds``
with the layer map of ``$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt``
(its LEF/DEF map: 42 entries, M1 to M9 with ``.PIN`` at datatype 251 and
``.LABEL`` at 2), read at run time. 25 passed, 0 failed, in 25 s:

1. Outline: SIZE 119.88 by 119.88 um, origin (0, 0), equal to the GDS's
   DIEAREA shape; the top cell lies inside it.
2. Pins: 159 names in both; 201 LEF shapes against 201 GDS pin shapes,
   equal as the union per pin and layer (157 pins on M5, VDD and VSS on
   M6); every pin has its label inside one of its shapes.
3. Supplies: VDD and VSS, 22 shapes each, cover the GDS's supply pin
   shapes exactly, and every shape lies on drawn metal of its net.
4. Obstructions: on M1 to M6 the obstructions and pins cover every drawn
   shape (346,235 on M1 to 3,510 on M6), and every via of V1 to V5 on both
   of its metals; M7 to M9 are empty in the GDS and unobstructed in the
   LEF. The implant obstructions (LVTN, LVTP, RVTN, RVTP, SLVTN, SLVTP)
   are not in the platform's map and are not judged.

``flow/scripts/lef_supply_segments.py`` (commit 9d86613) splits
the abstract's supply straps into 5.4 um segments. A copy of the hand-off
LEF so split (484 shapes per supply) also passed 25 of 25, since pins are
compared as unions.

Bad LEFs (``make lef-gds-check-bad``): each failed on its item.

============  =====================================  ===========================================
Case          Fault                                  Item that failed
============  =====================================  ===========================================
moved         ``iss_valid`` moved by 0.048 um        ``pin shapes``: iss_valid M5 apart
renamed       ``cfg_we`` renamed ``cfg_we_x``        ``pin names``: only in LEF cfg_we_x
obstruction   the M3 obstruction dropped             ``obstruction M3``: 1049.77 um2 uncovered
supply        one VDD strap dropped                  ``supply VDD``: 33.90 um2 apart
============  =====================================  ===========================================

Bad views (``make abstract-check-bad``, handoff_2). Each case times one
mode at slow with its three sessions in a folder of its own; each failed
as it must:

1. wrong_corner: the fast normal view timed at the slow corner, in func.
   It failed on out_wrapper setup (normal view 323.99 ps, flat 132.70 ps,
   +191.29 ps against 26.03 ps) and on three other items (in_wrapper,
   in_port and out_wrapper hold). In handoff_1 the same case failed on
   out_wrapper setup by +183.43 ps and on five other items.
2. normal_for_free: the normal view in the datapath session, in capture:
   the latency-free pairs timed as before the data-path view. It failed on
   the two latency-free items and on nothing else (6 passed, 2 failed):
   in_scan setup tck>clk (508.22 ps, flat 326.24 ps, +181.98 ps against
   38.26 ps) and in_test setup tck>clk (427.91 ps, flat 269.26 ps,
   +158.65 ps against 19.37 ps). The target also requires that no other
   item fails and that both items fail.

Open items and weaknesses
=========================

1. The data-path view is in the hand-off only. The flow's abstract
   (``abstract-pole``, ``build/pole/abstract``) holds the normal views
   alone, and the top's flow and sign-off time the tck-to-clk bounds with
   them: with that view these bounds' slack is overstated by 91.81 to
   181.98 ps (the table above). Flat timing meets them (326.24 ps in_scan,
   269.26 ps in_test at slow). The top's sign-off figures for these bounds
   were not read.
2. ``flow/flow.mk`` stamps ``flow/scripts/abstract.tcl`` into
   ``abstract.hash``, and the top's stamps take ``abstract.done``. The
   ideal-clock option therefore makes ``abstract-pole`` and every stage of
   the top stale by stamp, although the normal views it writes are
   byte-identical. The next ``make`` of the top rebuilds it, and the next
   ``make handoff`` runs sign-off again before it writes the views. Neither
   was run in handoff_2.
3. The data-path view's ``clk`` pin capacitance is 2.18 fF at slow,
   against 8.25 fF in the normal view: with the clock ideal, the clock's
   net is not loaded with its wire. In the datapath sessions the slew at
   the partition's ``clk`` pins is 19.4 ps against 31.5 ps. The latency-free
   bounds do not see it; the top's clock tree timed with the data-path view
   would.
4. Term 8 (ideal clock slew) reads the kit's tables, with T(0) extrapolated
   linearly as the timer does. It was checked against the timer at one
   register (24.96 ps setup at clock slew 0), not at every one. It bounds
   the registers that the flat session names at the crossing; the
   data-path view is pessimistic at in_scan by 5.94 to 10.45 ps, within
   the term.
5. The latency-free pairs are read from the constraints as the timer holds
   them. A latency-free bound from or to objects other than clocks is
   printed as a note and its paths are judged with the normal view. The
   only one today is from the ``trst_n`` port, which reaches no partition
   pin.
6. handoff_2's ``handoff-check-bad`` ran with ``HANDOFF_BAD_GDS`` set to
   the top's hand-off GDS; the target's own setting hard-links the GDS
   under ``build/top``, which on the release build is the release build's
   file. ``lef-gds-check-bad`` was not run in handoff_2.
7. handoff_1: ``handoff-check`` failed on edits in progress (eight RTL
   files and ``hce_top_flow.sdc``). ``make handoff`` rebuilds the layouts
   and runs sign-off again for a stale run; none of that was run here.
8. handoff_1: commit 9d86613 makes the partition's abstract LEF segmented
   once ``abstract-pole`` runs again. The top's sign-off run recorded the
   unsegmented LEF, so the next ``make handoff`` runs ``signoff-top`` again
   before it writes the views.
9. A Liberty view is tied to its inputs by the session's record
   (``abstract: record`` lines with each input's sha256 at read time and
   the view's own). ``handoff-check`` judges the record as written into
   the manifest; it cannot write the view again to compare it.
10. The files the mode SDCs source are judged against HEAD, not against
    the sign-off run: sign-off records the mode SDCs only.
11. The tolerance terms are bounds from the partition's own figures; the
    measured differences use at most a third of them (normal view: at most
    5.83 ps in handoff_2, 8.01 ps in handoff_1; data-path view: at most
    10.45 ps against 38.26 ps). A fault smaller than the tolerance, such
    as a view written with the wrong parasitics (handoff_1: the flow's view
    differs from the hand-off's by at most 8.78 ps on these classes), is
    not caught.
12. The abstract check judges the worst path of each class, not each pin.
13. ``handoff`` runs ``chain-order`` before its views; make keeps that
    order only without ``-j``.

Release run 1.1
===============

The release run of 1.1 (``runs/release_1_1.rst``, commit 694bc32, layouts
``pole_route_8`` and ``top_route_13``) ran ``make handoff``, ``make
handoff-check`` and ``make abstract-check`` again from an empty
``build/``, after both sign-off runs:

1. ``handoff-check``: 105 items for ``hce_pole`` (the data-path views
   among them) and 89 for ``hce_top``, all passed.
2. ``abstract-check``: 102 of 102 items; LEF against GDS 25 of 25.
3. The tck-to-clk bounds, timed with the data-path view, at slow:
   ``scan_in`` 224.24 ps against 238.12 ps flat (-13.88 ps, tolerance
   42.25 ps); ``wrap_hold`` and ``test_mode`` in shift and capture 238.89
   ps against 240.22 ps (-1.33 ps, tolerance 31.88 ps). The normal view
   gives 430.63 ps and 412.86 ps for the same bounds.
4. Every other class agrees within 21.50 ps (``out_port`` setup in shift at
   slow, tolerance 31.85 ps, after the reference shift).
