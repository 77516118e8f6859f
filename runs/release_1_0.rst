=====================================================
Run release_1_0: make signoff from a clean checkout
=====================================================

The release run of commit dd719e8: a fresh clone, ``build/`` a link to an
empty folder, ``make signoff HCE_CORES=8 SIGNOFF_FLAGS=--record`` on this
machine (15 cores, 47 GB), from 02:56 UTC on 2026-12-23.

How it ran
==========

1. ``final-pole`` to ``signoff-top`` ran in the step runner in order: both
   flows to GDS (layouts ``pole_route_7`` and ``top_route_10``), the
   partition's whole sign-off run, then the top's.
2. While the top's sign-off run was in its last checks (drc and mutants),
   the step runner was stopped, and the steps after ``signoff-top`` ran in
   four groups of the same runner side by side, to finish inside the
   session: (a) ``eq-pole gatesim-record shift-pole-4s shift-top-4s
   tck-gates reset-x``; (b) ``measure-cells measure-chains measure-clock
   measure-growth capture-ir flat-sta-icg pictures-pole pictures-top``;
   (c) ``flat-sta``; (d) ``handoff handoff-check abstract-check``, started
   once the top's run had ended. The sign-off run itself went on to its end
   untouched.
3. ``--record`` wrote each level's figures to ``runs/signoff.csv``, so the
   ``record`` check of this run is "not applicable"; the file is committed
   from this run. The lock check is not applicable in a clone outside the
   project's folder; ``signoff lock`` passes in the project.

Verdicts
========

::

  SIGNOFF PASS hce_pole: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS hce_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Figures (sign-off)
==================

=====================  =================  ==============
Figure                 hce_pole           hce_top
=====================  =================  ==============
Setup slack            +27.9 ps           +58.2 ps
Hold slack             +9.3 ps            +8.7 ps
Power (workload)       43.75 mW           264.68 mW
Static drop VDD / VSS  0.56% / 0.54%      0.25% / 0.20%
Synthesized cells      35,385             12,867
Placed cells           39,453             21,860
Cells, all levels      ..                 225,108
Cell area              6,106.2 um2        3,636.3 um2
Wire length            281,170 um         242,000 um
Coverage, lines        100%               99.3%
Coverage, branches     100%               95.4%
Mutants, all           29 of 30           27 of 30
Mutants, control       16 of 20           17 of 20
Bench                  sparse 4.000, de   nse 24.000, wordshare 4.000, BIST 9,330 cycles
=====================  =================  ==============

The top's drc ran the kit's deck on 206 of the die's 1,026 windows, as
sign-off draws them; 17 rules that stock blocks break too are not judged.

Project scripts
===============

========================  ======  ==============================================
Step                      Result  Figures
========================  ======  ==============================================
eq-pole                   pass    final netlist equal to the RTL
gatesim-record            pass    shift, TAP and BIST on the final netlists;
                                  ``runs/gatesim.rst`` (run ``gatesim_2``)
shift-pole-4s             pass    8 chains, 1,351 shift cycles at 10 ns
shift-top-4s              pass    192 of 192
tck-gates, reset-x        pass
measure-cells             pass    SLVT 12.59% / 8.47%; hold buffers 2.62% /
                                  5.28% of cell area (partition / top)
measure-chains            pass    partition chains 838 and 839; top at most 669
measure-clock             pass    skew 20.3 ps partition, 14.3 ps top; the six
                                  instances 6.0 to 14.9 ps before the top's mean
measure-growth            pass    partition 35,385 to 39,453 cells; top 12,867
                                  to 21,860
capture-ir                fail    partition 1.408% VDD (goal 1.4%); top 1.444%
                                  VDD, 1.198% VSS (goal 1.0%); sums at capture
                                  7 of 12 within 2.4%, worst 2.852%; sums at
                                  the workload 12 of 12, worst 0.772%
flat-sta-icg              pass    the clock-gate case
flat-sta                  pass    15 of 15 sessions; slow setup +19.8 ps,
                                  hold +0.6 ps at fast; every register clocked
pictures-pole, -top       pass    ``doc/img/``
handoff, handoff-check    pass    both levels' views and manifests
abstract-check            fail    84 of 102; the 18 misses are the tck-to-clk
                                  bounds into the partition, which the view
                                  overstates by 133 to 182 ps (flat slack
                                  +326.2 ps at slow)
========================  ======  ==============================================

Sign-off groups
===============

Partition::

  N/A   lock         [line shortened here: the locked copy lies outside the clone, so nothing was compared]
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 15 s
  PASS  grid         7 of 7 items passed, 23 s
  PASS  size         2 of 2 items passed, 27 s
  PASS  structure    7 of 7 items passed, 31 s
  PASS  design       14 of 14 items passed, 65 s
  PASS  equiv        6 of 6 items passed, 112 s
  PASS  lvs          7 of 7 items passed, 118 s
  PASS  parasitics   3 of 3 items passed, 323 s
  PASS  electrical   25 of 25 items passed, 324 s
  PASS  slack        72 of 72 items passed, 325 s
  PASS  corners      17 of 17 items passed, 325 s
  PASS  crossings    6 of 6 items passed, 389 s
  PASS  macros       7 of 7 items passed, 517 s
  PASS  rtl          7 of 7 items passed, 535 s
  PASS  coverage     3 of 3 items passed, 586 s
  PASS  routing      5 of 5 items passed, 713 s
  PASS  constrained  33 of 33 items passed, 732 s
  PASS  exceptions   3 of 3 items passed, 732 s
  PASS  clocks       20 of 20 items passed, 732 s
  PASS  sdc          38 of 38 items passed, 733 s
  PASS  bench        15 of 15 items passed, 738 s
  PASS  power        3 of 3 items passed, 760 s
  PASS  ir           2 of 2 items passed, 812 s
  PASS  drc          3 of 3 items passed, 830 s
  PASS  gatesim      24 of 24 items passed, 1029 s
  PASS  mutants      2 of 2 items passed, 1097 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS hce_pole: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Top::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         [line shortened here: the locked copy lies outside the clone, so nothing was compared]
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 16 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  structure    7 of 7 items passed, 29 s
  PASS  design       14 of 14 items passed, 43 s
  PASS  equiv        6 of 6 items passed, 106 s
  PASS  grid         7 of 7 items passed, 137 s
  PASS  parasitics   3 of 3 items passed, 217 s
  PASS  electrical   25 of 25 items passed, 231 s
  PASS  slack        84 of 84 items passed, 233 s
  PASS  crossings    10 of 10 items passed, 238 s
  PASS  corners      17 of 17 items passed, 238 s
  PASS  macros       7 of 7 items passed, 285 s
  PASS  bench        17 of 17 items passed, 407 s
  PASS  lvs          7 of 7 items passed, 472 s
  PASS  coverage     3 of 3 items passed, 531 s
  PASS  rtl          7 of 7 items passed, 575 s
  PASS  routing      6 of 6 items passed, 578 s
  PASS  clocks       44 of 44 items passed, 694 s
  PASS  constrained  33 of 33 items passed, 694 s
  PASS  exceptions   3 of 3 items passed, 694 s
  PASS  sdc          40 of 40 items passed, 694 s
  PASS  power        5 of 5 items passed, 789 s
  PASS  gatesim      24 of 24 items passed, 953 s
  PASS  ir           2 of 2 items passed, 1054 s
  PASS  mutants      2 of 2 items passed, 2244 s
  PASS  drc          3 of 3 items passed, 2340 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS hce_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
