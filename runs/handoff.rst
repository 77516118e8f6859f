==================================================================
Run handoff_1: hand-off views, manifests and the abstract's checks
==================================================================

``make handoff`` wrote the views of both levels into ``build/handoff`` from
the last whole sign-off runs: ``signoff_hce_pole_3`` on layout
``pole_route_6`` and ``signoff_hce_top_4`` on layout ``top_route_9``. The
scripts are ``flow/handoff.mk``, ``flow/scripts/abstract.tcl``,
``scripts/handoff_check.py``, ``scripts/abstract_check.tcl``,
``scripts/abstract_check.py`` and ``scripts/lef_gds_check.py``. Figures
are from the targets' logs and from ``build/handoff/*/MANIFEST.sha256``
and ``build/abstract_check/comparison.tsv``. Checksums are the first 12
hexadecimal digits of the sha256.

Commands
========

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

No ``signoff run`` was started.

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

======================  ============  ============  ======================================================
View                    hce_pole      hce_top       Origin
======================  ============  ============  ======================================================
LEVEL.gds               fa477972eb56  45dcf80a9258  copy of the GDS sign-off read
LEVEL.lef               9c8695bc38fa  ca650a3dbef4  hce_pole: the abstract the top was built and signed
                                                    off with (recorded by the top's run); hce_top: written
                                                    from the DEF sign-off read (outline and pins)
LEVEL_slow.lib          90c57c884e0f  bbdcfec6fb64  written from the DEF, sign-off's SS.spef and the flow
                                                    constraints without set_driving_cell, one corner a
                                                    session (flow/scripts/abstract.tcl in laypnr)
LEVEL_typical.lib       36749e42e498  d17005b42a8c  the same, TT.spef
LEVEL_fast.lib          f6597bc890aa  62674d433b8d  the same, FF.spef
LEVEL.v                 99c2df62223e  61b527ca8314  copy of sign-off's netlist of the DEF
LEVEL_CORNER.spef       8d8b873737f3  5e16bc3fa347  copy of sign-off's extraction of the corner
sdc/                    6 files       6 files       the four mode SDCs and the clocks and ports files they
                                                    source, copies of constraints/
chain_order.txt         06b3c5a77aab  043ed28e4351  written by make chain-order from the same DEF
======================  ============  ============  ======================================================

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
hand-off's from sign-off's DEF and extraction. Timed in the abstract
check below, both give the same 18 misses and agree with the flat design
within 8.01 ps (hand-off view) and 8.78 ps (the flow's view) on every
other class.

Build time: 28 s for the views, manifests and checks of both levels (six
view sessions of about 4 s each at four threads); 76 s for the first
``make handoff``, which also ran ``chain-order`` and the partition's three
abstract sessions again.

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
===========  ======================================================  ===========================================================

The first version of this target wrote the bad manifests through hard
links into the real folder and replaced its manifests; the writer now
replaces the file, and the case folders hold a copy of the manifest. Both
real manifests were written again from the same views (00:25 UTC).

The partition's abstract against the partition
==============================================

``make abstract-check`` times the top in each mode (func, shift, capture,
bist) and corner (slow, typical, fast) twice, one session each, in laypnr
at four threads: with each ``hce_pole`` instance as the hand-off view
``hce_pole_CORNER.lib``, and flat, with each instance bound to the
partition's netlist and its parasitics read per instance. Both sides read
the hand-off's netlists, SPEF and mode SDCs. Each session writes the worst
setup and hold slack of each class and each pair of launch and capture
clocks; ``scripts/abstract_check.py`` compares them. 24 sessions took
1 min 55 s.

laypnr, not OpenSTA, times both sides: OpenSTA drops the rising arc of an
ASAP7 clock gate whose enable a constant holds at 1, and so leaves the
input wrapper registers untimed in func and bist
(``runs/flat_timing.rst``, Clock gate miss). In laypnr the flat design
times them (594 wrapper endpoints in func).

Classes
-------

==============  ===================================================  ===================================
Class           Abstract side                                        Flat side
==============  ===================================================  ===================================
in_wrapper      top register to a functional input pin               to the input's wrapper register
in_scan         top register to ``scan_in``                          to the chain's first register
in_test         top register to ``scan_en``, ``test_mode``,          to the registers behind them
                ``wrap_hold``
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

What the abstract leaves out, and the bound taken for each (slow corner;
the typical and fast figures are in ``comparison.tsv``):

1. Boundary data net. The view holds an input pin as one capacitance, its
   pin capacitance: the wire from the pin to its first cells and those
   cells. The flat design sees the same capacitance behind the wire's
   resistance. Driver delay plus wire delay have the same first moment
   (Elmore) in both, so what differs is bounded by the wire's own Elmore
   delay. The bound taken is R_total x C of the pin's net in the
   partition's SPEF, C the larger of the net's total and the view's pin
   capacitance. The largest per group: functional inputs 14.33 ps
   (``iss_y[11]``, 1.712 kOhm, 8.37 fF), ``scan_in`` 19.93 ps
   (``scan_in[1]``, 1.350 kOhm, 14.76 fF), test inputs 1.97 ps
   (``test_mode``), functional outputs 11.40 ps (``bist_fail[0]``,
   1.396 kOhm, 8.16 fF), ``scan_out`` 12.08 ps (``scan_out[0]``,
   1.400 kOhm, 8.63 fF). The median of the 99 functional inputs is
   0.96 ps.
2. Boundary clock net. The same bound for ``clk``: 10.26 ps (1.175 kOhm,
   8.74 fF pin capacitance), once per partition clock pin on the path.
3. Table interpolation. The view's arcs are tables read between index
   points. The bound is h squared over 8 times the largest second
   derivative, per axis, h the index step, the derivative taken from the
   tables' second differences, within the index intervals up to the
   largest clock slew (31.0 ps), input slew (85.9 ps) and output load
   (14.83 fF) that the abstract sessions saw at the partition's pins:
   1.56 ps for input checks (``cfg_wdata[6]``), 2.66 ps for output delays
   (``heat_valid``), 1.52 ps for ``scan_in``.
4. Clock arrival spread. None. The view's arcs carry each register's own
   clock latency, not a mean. In the flat design the latency from ``clk``
   to the input wrapper registers runs from 187.1 to 197.2 ps (mean
   193.0), to the output wrapper registers from 274.9 to 314.6 ps (mean
   280.8), and to all 6,400 registers of a partition from 187.1 to
   218.2 ps (mean 194.1). A view on the mean latency would differ by up to
   33.8 ps on out_wrapper; the out_wrapper results agree within 2.09 ps,
   and the view's clk-to-output arcs differ from pin to pin.
5. Derates. None. The top's 5% derates apply to the view's delay arcs
   (in a scratch session, setting the view's derate to 1.0 moved ``u_pole3`` clk to
   ``cfg_rdata[9]`` from 378.86 to 360.81 ps, a factor of 1.050); the flat
   design applies them to the partition's cells and wires.
6. Clock reconvergence. None. The common clock path of a class's launch
   and capture ends in the top's tree on both sides.
7. Port budgets. The SDC counts port budgets from the register nearest the
   mean clock arrival. With the partitions flat, their 38,400 registers
   join the mean, and the reference moves: clk at slow from
   ``u_sched.g_entry[3].shot_q[52]`` (late 525.94 ps, early 454.03 ps) to
   ``u_pole3/u_tables.gen_gauss[46].entry_q[2]`` (498.66 ps, 429.49 ps).
   The comparison removes this shift from ``in_port`` and ``out_port``
   (late for an input's setup and an output's hold, early otherwise); it
   is the constraints', not the view's.

A class's tolerance is the sum over its crossings: at slow, in_wrapper
14.33 + 10.26 + 1.56 = 26.15 ps; in_scan 31.71 ps; in_test 12.99 ps;
in_port 31.76 ps; out_wrapper 24.32 ps; out_port 25.00 ps.

Rules: no path on either side passes; a path on the flat side only fails;
a path on the abstract side only passes as pessimistic where the mode
holds partition pins constant (the view cannot see constants inside it);
paths on both sides pass where the difference is within the tolerance.

Result
------

``make abstract-check`` fails: 84 passed, 18 failed. Every same-clock
class agrees within 8.01 ps; all 18 misses are the tck-to-clk bounds.
Slack in ps; differences are abstract less flat, port classes after the
reference shift. Where the modes give the same figures they share a row.

=======  ==================  ===========  =====  ========  =======  ========  =========  ===========
Corner   Modes               Class        Check  Abstract  Flat     Diff.     Tolerance  Result
=======  ==================  ===========  =====  ========  =======  ========  =========  ===========
slow     func capture bist   in_wrapper   setup  147.54    147.73   -0.19     26.15      PASS
slow     all                 in_wrapper   hold   191.64    191.75   -0.11     26.15      PASS
slow     func capture bist   in_port      setup  90.67     123.51   -5.56     31.76      PASS
slow     all                 in_port      hold   149.18    121.33   +3.31     31.76      PASS
slow     func capture bist   out_wrapper  setup  147.47    149.56   -2.09     24.32      PASS
slow     all                 out_wrapper  hold   88.22     86.75    +1.47     24.32      PASS
slow     shift               out_port     setup  532.43    510.08   -2.19     25.00      PASS
slow     shift               out_port     hold   5131.90   5157.97  +1.21     25.00      PASS
slow     func capture bist   in_scan      setup  517.88    343.81   +174.07   31.71      FAIL
         (tck to clk)
slow     capture             in_test      setup  369.88    217.40   +152.48   12.99      FAIL
         (tck to clk)
slow     func bist           in_test      setup  369.88    none     --        12.99      pessimistic
typical  func capture bist   in_wrapper   setup  411.44    412.53   -1.09     25.72      PASS
typical  all                 in_wrapper   hold   125.72    126.30   -0.58     25.72      PASS
typical  func capture bist   in_port      setup  216.81    233.63   -3.96     31.31      PASS
typical  all                 in_port      hold   105.95    91.30    +2.42     31.31      PASS
typical  func capture bist   out_wrapper  setup  399.13    401.09   -1.96     24.11      PASS
typical  all                 out_wrapper  hold   64.62     63.33    +1.29     24.11      PASS
typical  shift               out_port     setup  642.85    628.42   +2.20     24.79      PASS
typical  shift               out_port     hold   5094.10   5109.27  -2.31     24.79      PASS
typical  func capture bist   in_scan      setup  682.64    556.09   +126.55   31.25      FAIL
         (tck to clk)
typical  capture             in_test      setup  569.78    459.19   +110.59   12.95      FAIL
         (tck to clk)
fast     func capture bist   in_wrapper   setup  554.64    555.49   -0.85     25.99      PASS
fast     all                 in_wrapper   hold   86.35     87.24    -0.89     25.99      PASS
fast     func capture bist   in_port      setup  284.63    293.25   -3.05     31.57      PASS
fast     all                 in_port      hold   76.05     70.07    +0.39     31.57      PASS
fast     func capture bist   out_wrapper  setup  536.84    538.36   -1.52     23.66      PASS
fast     all                 out_wrapper  hold   48.93     47.93    +1.00     23.66      PASS
fast     shift               out_port     setup  697.99    693.98   -1.58     24.34      PASS
fast     shift               out_port     hold   5077.65   5091.23  -8.01     24.34      PASS
fast     func capture bist   in_scan      setup  769.37    669.20   +100.17   31.53      FAIL
         (tck to clk)
fast     capture             in_test      setup  677.84    591.66   +86.18    13.25      FAIL
         (tck to clk)
=======  ==================  ===========  =====  ========  =======  ========  =========  ===========

In shift the period is 10 ns, so its setup figures are 9 ns higher and
its in_port setup 5.4 ns higher; its differences are the same as the
other modes' (``comparison.tsv``). In shift, in_scan and in_test (tck to
clk) fail at every corner with the same differences as in capture. The pessimistic rows are func and bist, where
``test_mode`` is 0 at the partition's pins and blocks ``wrap_hold``'s
paths inside it.

The misses
----------

The 18 misses are one fault of the view. ``hce_top_clocks.sdc`` bounds
every tck to clk transfer with ``set_max_delay 1000 -ignore_clock_latency``
(10000 in shift). The view's check arcs hold the partition's clock latency:
at slow, ``scan_in[0]``'s setup arc is -55.33 ps, the latency from ``clk``
to the chain's first register (179.7 ps) less the wire and hold buffers
before it (98.7 ps) and its setup (26.2 ps). ``-ignore_clock_latency``
removes the top's latency but cannot remove the view's, so the view
credits the partition's latency to the bound: the path
``u_tap.testctrl[6]`` to ``u_pole3/scan_in[0]`` has 517.88 ps of slack
with the view and 343.81 ps flat. The difference, 174.07 ps, is the
credited latency (179.7 ps) less 5.6 ps, mostly the AND gate's delay at
the edge (62.26 ps with the view, 55.95 ps flat). The flat slack stays positive (343.81 ps in_scan, 217.40 ps in_test, slow), so
no bound is missed, but timing the top with the abstract overstates these
bounds' slack by 86 to 174 ps. The flow's abstract, which the top's
sign-off run read, gives the same 18 misses here; that run's own figures
for these bounds were not read.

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

The lead's ``flow/scripts/lef_supply_segments.py`` (commit 9d86613) splits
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

Bad view (``make abstract-check-bad``): the fast view timed at the slow
corner in func failed on out_wrapper setup (abstract 332.99 ps, flat
149.56 ps, +183.43 ps against 24.32 ps) and on five other items.

Open items and weaknesses
=========================

1. ``make abstract-check`` fails on the 18 tck-to-clk bounds above. The
   view cannot represent a bound that ignores clock latency. Timing those
   bounds flat, as the flat session does, is the remedy; the view and the
   constraints are unchanged here.
2. ``handoff-check`` now fails on edits in progress (eight RTL files and
   ``hce_top_flow.sdc``). ``make handoff`` rebuilds the layouts and runs
   sign-off again for a stale run; none of that was run here.
3. Commit 9d86613 makes the partition's abstract LEF segmented once
   ``abstract-pole`` runs again. The top's sign-off run recorded the
   unsegmented LEF, so the next ``make handoff`` runs ``signoff-top`` again
   before it writes the views.
4. A Liberty view is tied to its inputs by the session's record
   (``abstract: record`` lines with each input's sha256 at read time and
   the view's own). ``handoff-check`` judges the record as written into
   the manifest; it cannot write the view again to compare it.
5. The files the mode SDCs source are judged against HEAD, not against the
   sign-off run: sign-off records the mode SDCs only.
6. The tolerance terms are bounds from the partition's own figures; the
   measured same-clock differences (at most 8.01 ps) use a third of them.
   A fault smaller than the tolerance, such as a view written with the
   wrong parasitics (the flow's view differs from the hand-off's by at most
   8.78 ps on these classes), is not caught.
7. The abstract check judges the worst path of each class, not each pin.
8. ``handoff`` runs ``chain-order`` before its views; make keeps that order
   only without ``-j``.
