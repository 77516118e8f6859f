=====================================================================
Run grade_2: trials of the 1.1 GHz speed grade, expected and measured
=====================================================================

This record holds the trials made after the re-timing of run grade_1, on
2026-12-24 from 18:00 to 21:10 UTC. Each trial is a clone of main at the
commit named, with ``build/`` a folder of its own under /var/cache. The
flows ran with 8 threads for the partition and 6 for the top and the ECO,
unless a line says otherwise. Sign-off runs are ``signoff run --only``
with their own ``--out``; none is a release run. A verdict of a partial
run is not a sign-off. Times are the clock of the machine.

Trials
======

1. x-g0: commit d9d92e0 (release 1.4's RTL with the 0.909 ns constraints)
   and the scan swap fix of 9de43eb. The flow places, builds the tree and
   repairs at 0.909 ns.
2. x-r1: commit 7220bc5 (the weights' table lookups in a stage of their
   own, the dose input cells holding the dose, the weights in lane order),
   partition hold margin 10 ps. Full partition sign-off.
3. x-c1: commit b1211df (partition hold margin 15 ps; run clock_2's clock
   view and clock layers).
4. x-c2: x-c1 with the partition's M6 straps every 2.7 um (commit
   639d945), then the ECO patch and difference of 8e5fe1b and 447de85.
5. x-c3: x-c2 with the partition's M5 straps every 2.7 um in place of
   1.35 um: a grid that the capture-drop check must refuse (design review
   SG-3).
6. h-loop and h-top: RTL restructures of the loop-carried stages and of
   the corrector's segment (below, "Not adopted").
7. x-f1: commit 447de85 (x-c2's changes) built at 8 threads through the
   ECO's route, for the ECO's ``[frozen]`` block (commit 8f41f8a), then the
   three sign-off runs side by side, 5 threads each.
8. x-c4: commit f147acd with the partition's clock trunks on the router's
   own layers and M5 wire values (commit f9b943b), 8 threads.

Results
=======

================  ==============================================  ===============================
Trial             Run                                             Result
================  ==============================================  ===============================
x-g0 partition    sign-off timing                                 setup +25.4 ps; hold -3.2 ps
                                                                  (scan_in[0] to
                                                                  u_wrap.core_iss_y[4] SI, fast)
x-g0 top          sign-off timing                                 84 of 84 items pass
x-g0 flat         flat timing, func, capture, bist                slow setup +18.9 ps, fast hold
                                                                  +10.0 ps
x-g0 ECO top      ECO replay of release 1.4's patch; sign-off     -39.5 ps, 3 end points
                  timing                                          (u_regs.hit_status to
                                                                  u_regs.resp_rdata[4])
x-r1 partition    full sign-off                                   28 checks pass, record fails
                                                                  (figures moved); setup
                                                                  +12.5 ps, hold +9.4 ps;
                                                                  25.971 mW; 500.24 nJ against
                                                                  510.0 nJ
x-r1 partition    capture drop (make capture-ir-pole)             0.667% / 0.677% against 0.64%:
                                                                  fails
x-c1 partition    sign-off timing; capture drop                   72 of 72; 0.624% / 0.638%
x-c2 partition    sign-off timing; capture drop                   72 of 72; 0.531% / 0.507%
x-c2 top          sign-off timing                                 84 of 84; worst +38.7 ps
                                                                  (u_regs.bp_table[12][0] to
                                                                  u_pwl.sl14, edge 14)
x-c2 ECO top      new patch, difference with gates matched;       -7.2 ps, 3 end points
                  sign-off timing                                 (u_mbist.running to
                                                                  u_sched.g_entry[6] gate
                                                                  enable)
x-c2 ECO top      reuse only of nets of drive 2 or more;          84 of 84; setup +9.9 ps
                  sign-off timing                                 (u_regs.limit_count), hold
                                                                  +7.4 ps
x-c3 partition    capture drop, M5 straps every 2.7 um            0.923% / 0.930% against 0.64%:
                                                                  fails, as it must
x-c1, x-f1 top    capture drop, partition trunks on M5 and M6     1.822% and 1.827% VDD against
                                                                  1.76%: fails
x-g0 top          capture drop, release 1.4's tree                1.652% VDD: passes
x-c4 partition    capture drop, router's trunk layers             0.448% / 0.500%
x-c4 top          capture drop                                    1.706% / 1.267%: passes
x-c4 partition    sign-off timing                                 72 of 72; setup +14.0 ps
                                                                  (u_weights row multiply),
                                                                  hold +12.3 ps
x-c4 top          sign-off timing                                 84 of 84
x-f1 partition    full sign-off, stopped by a full disk           19 checks run; 18 pass, routing
                                                                  errs (disk); slack 72 of 72,
                                                                  bench 15 of 15, power 3 of 3
x-f1 top          full sign-off, stopped by a full disk           22 pass (slack 84 of 84, sdc
                                                                  40 of 40, clocks 44 of 44);
                                                                  power, ir, mutants, gatesim,
                                                                  drc, levels err (disk)
x-f1 ECO top      full sign-off, stopped by a full disk           frozen 5 of 5, slack 84 of 84;
                                                                  electrical fails: slew
                                                                  0.328 ns against 0.32 ns at
                                                                  eco1__15900_/A1
================  ==============================================  ===============================

The partition's worst slack at each loop stage, func, slow corner, ps
(``scripts/retime_stages.py`` on each run's ``timing/func/SS/sta.tsv``;
the new weights registers of 7220bc5 are not in the script's register
map, so edges 15 to 18 count only the registers that release 1.4 had):

====  =========  ======  ======  ======
Edge  grade_1    x-g0    x-r1    x-c2
====  =========  ======  ======  ======
4     +536.2     +535.0  +539.4  +538.6
5     -55.7      +37.9   +27.2   +21.5
6     -48.6      +36.2   +18.8   +18.0
7     +20.5      +84.4   +65.6   +71.4
8     -25.2      +41.3   +32.7   +37.3
9     -49.4      +40.3   +17.9   +19.9
10    -49.0      +33.7   +20.5   +36.8
11    +624.9     +666.6  +576.0  +610.1
16    -57.1      +35.9   +17.7   +29.7
17    -0.4       +53.2   +57.7   +56.7
18    -65.8      +33.0   +28.0   +21.7
19    -5.7       +65.1   +45.8   +53.3
20    -63.1      +27.5   +16.4   +15.5
21    -26.2      +47.7   +35.7   +32.9
22    -56.8      +35.3   +19.6   +14.6
23    -56.8      +25.4   +12.5   +14.6
24    -56.4      +25.4   +12.5   +18.7
25    -46.2      +50.3   +32.0   +37.9
26    +51.3      +124.5  +87.0   +95.9
====  =========  ======  ======  ======

Expected against measured
=========================

===  ==========================================  =====================  =========================================
Fix  Cause (run grade_1)                         Expected               Measured
===  ==========================================  =====================  =========================================
a    weights' table lookup before the            multiply stage about   x-r1: edges 16 and 18 +17.7 and +28.0 ps;
     multiplies                                  +190 ps                x-g0 without the change +35.9 and +33.0 ps
b    dose select before the deposit multiply     about +60 ps           x-r1: edge 20 +16.4 ps; x-g0 +27.5 ps
c    loop-carried stages (decay, interpolation,  +35 to +180 ps a       not adopted (below); the flow at
     merge, add and saturate)                    stage                  0.909 ns closes every stage (x-g0:
                                                                        +25.4 to +50.3 ps)
d    corrector's segment, edge 14                no estimate            not adopted (below); x-c2 top +38.7 ps
e    ECO read-data cone                          about +180 ps flat     x-c2: the cone passes; ECO top setup
                                                                        +9.9 ps, worst in the patch's count
f    flow at 0.909 ns                            no estimate            x-g0: every partition stage within
                                                                        +25.4 ps of the flow's bound; top and
                                                                        flat pass
===  ==========================================  =====================  =========================================

Reading: the deficit of run grade_1 was the flow's, not the logic's. The
1.4 layouts were placed, built and repaired at 1.0 ns with no setup
margin, so every path lay about 91 ps short at 0.909 ns. The same RTL
placed and repaired at 0.909 ns (x-g0) meets setup at every stage of
both levels and in flat timing. Fixes (a) and (b) took the table lookup
and the dose select out of the multiply stages, but the flow repairs
each path only up to its bound, so their gain shows at sign-off as no
larger slack: x-r1 and x-c2 read 10 to 20 ps below x-g0 at most stages,
which is within the spread between flow runs of one RTL that the
syntheses below show. What the fixes change is the logic the repair must
upsize; the partition's power of x-g0 and x-c2 was run to compare
(section "Power").

Power
=====

``signoff run signoff/hce_pole.toml --only power,goals -j 2`` on x-g0 and
x-c2 (power PASS, 3 of 3 items, in both; the goals check of such a partial
run errs on the die area, which only the layout checks measure), and the
full sign-off of x-r1. Workload at 1.1 GHz: 19,261.6 ns.

=====  ========  ===========  ==========  ============  =====================
Trial  Power mW  Energy nJ    Clock mW    Leakage mW    Change
=====  ========  ===========  ==========  ============  =====================
x-g0   25.882    498.53       4.730       1.173         flow at 0.909 ns only
x-r1   25.971    500.24       not read    not read      fixes (a) and (b)
x-c2   25.436    489.93       4.289       1.164         and run clock_2's
                                                        layers, M6 2.7 um
=====  ========  ===========  ==========  ============  =====================

The goal is at most 510.0 nJ (release 1.4: 485.6 nJ at 1.0 GHz). The
clock layers of run clock_2 take 0.44 mW of clock power off x-g0's tree.
Fixes (a) and (b) show no power gain of their own (x-r1 against x-g0:
+0.09 mW, within the spread of one flow).

Not adopted
===========

1. Loop-carried stages by structure (h-loop): carry-save multipliers
   (first stage reduced to two rows with the rounding constant, second
   stage one prefix add), the decay index formed for all eight banks ahead
   of the bank-pair select, the merge's new time without a second add, a
   registered ``64 - fy``. The bench passed 12 of 12 and eqcheck proved
   the RTL equal to its synthesis. Partition synthesis: 40,983 cells
   against 35,927 (+14%), area +8.1%, 421 registers more, and gatesyn's
   estimate met 0.909 ns by 2 ps against 6 ps before. Not adopted: the
   flow closes these stages without it (x-g0), the partition's workload
   energy stood at 500.24 nJ against the 510.0 nJ goal (x-r1), and the
   capture drop at 0.624% / 0.638% against 0.64% before the M6 change
   (x-c1); 14% more cells would take both. Its three new mutant survivors
   would have needed tests of their own.
2. The corrector's segment by structure (h-top): carry-save sign tests
   of ``s >= bp[m]`` at edge 13, only the select and one subtraction at
   edge 14. Bench 12 of 12 and the front-end sign-off checks passed;
   synthesis gave ``u_pwl.d14`` -39.7 ps against -65.1 ps, with a spread
   of about 100 ps between runs of one logic. Not adopted: it reads the
   breakpoints one edge before ``d`` does, so a breakpoint write between
   edges 13 and 14 could mix old and new values for one shot, a new rule
   for users; and the top closes edge 14 by the flow (x-g0, x-c2: +38.7 ps).

The disk
========

At 21:45 UTC the machine's disk filled (trial builds and sign-off folders,
about 120 GB), and every run then in progress stopped: the three
sign-off runs of x-f1, and x-c4's first top build. The sign-off lines
above are those written before the stop; the checks marked "errs" ran out
of disk and judged nothing. Older trial folders were removed and x-c4 was
built again.

The ECO's slew
==============

The ECO top of x-f1 fails sign-off's electrical check at one pin: net
``_05574_``, a partition's read-data output, drove a base buffer
(``load_slew4669``) in the top before the ECO. The ECO swept that buffer
with the old read path and connected the copied AO221 (``eco1__15900_``)
to the partition pin's net itself, far from the pin: 328 ps of slew
against 320 ps. The ECO's repair sizes only its own cells and cannot mend
a base driver. One fix was tried and not adopted (trial x-f2, main at
8bcf5e0 with the change, 8 threads): the copy read every partition output
through the base's buffer on that net where there was one (59 nets). The
routed ECO layout then had 529 DRC violations and 18 wiring faults, and
the flow's setup slack was -9.3 ps after the repair (0 cells added, 42
resized). Open: a fix that keeps the buffers the copy needs without
crowding the router.

On main's layout (trial x-f2 at fbb74a4, the router's clock trunk layers,
8 threads; the ``[frozen]`` block of commit 7296e7d was derived from it)
the ECO replays with no repair cell, and ``signoff run
signoff/hce_top_eco1.toml --only timing,frozen -j 8`` gives: frozen 5 of
5; electrical fails, 12 pins over the 320 ps slew limit at the slow
corner (worst ``eco1__16073_/B2``, 406 ps); slack fails on hold at one
end point in every mode and corner, ``u_regs.wdata_q[0]`` to the new
register ``u_regs.limit_low_flag``, -32.3 ps at the slow corner and
-13.9 ps at the fast one; clocks fails on clock slew at the typical
corner, 82.0 ps against 60 ps on 12 clock pins of new registers (worst
``u_regs.limit_low_flag``), which hang on existing leaves of the tree.
The ECO's repair sizes only and adds no hold cell, and its new registers
are placed and clocked without those bounds. All three are open for
release 1.5 and stand in ``tb/pending``. The check lines of these runs:
``runs/signoff_grade_2.rst``.

Weaknesses
==========

1. The x-c2 ECO top passes setup by 9.9 ps and hold by 7.4 ps: little
   margin for the release run's own layout.
2. The top's capture share was run on x-g0, x-c1, x-f1 and x-c4; the
   summed check at 1.1 GHz on these layouts was not (it needs sign-off's
   ir folders of both levels; run grade_1 gives 2.133% on release 1.4's
   layouts). x-c4's top passes its share by 0.054% only.
3. The M5 2.7 um grid of x-c3 was judged only by its capture drop.
4. The trials' tops and ECOs before x-f1 ran at 6 threads; the release
   runs at 8. x-f1 and x-c4 ran at 8, but x-f1's partition clock trunks
   are no longer those of main, so the committed ECO ``[frozen]`` block
   (derived on x-f1) must be derived again on main's layout.
5. x-c4 was judged by its capture drop and sign-off timing only.
