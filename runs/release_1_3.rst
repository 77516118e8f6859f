=====================================================
Run release_1_3: release 1.3, the change order's top
=====================================================

Release 1.3 is the ECO top ``hce_top_eco1`` (revision 2) with the
partitions of release 1.2. This record says what ran, on which build, and
with what result.

How it ran
==========

1. A clone of commit 754f678 with an empty ``build/`` (a link to an empty
   folder), on 15 cores and 47 GB.
2. ``make signoff HCE_CORES=8 SIGNOFF_FLAGS=--record``, one command, from
   19:35:20 to 21:58:56 UTC on 2026-12-23 (2 h 24 min): 32 of 32 steps
   passed, in two lanes (``Makefile``, ``SIGNOFF_LANE_1`` and
   ``SIGNOFF_LANE_2``).
3. ``signoff run signoff/NAME.toml --release -j 8 --out
   build/signoff/release-NAME`` for ``hce_pole`` and ``hce_top_eco1``, side
   by side, in a clone of commit 98c4db8 beside the project (so that the
   lock check runs), with ``build/`` the release run's build, from 21:27
   UTC. 98c4db8 adds only the release run's ``runs/signoff.csv``, which the
   record check compares with.
4. A first start of the same command on commit 7276ed0 was stopped after
   50 minutes: make's job order had left the top's sign-off run waiting
   behind side steps for 25 minutes, and the pending row for the ECO's
   levels check still stood, which fails a run once nothing fails under it.
   Commit 754f678 runs the steps in two lanes and removes the row.

Steps
=====

=================  ======  =====================================================
Step               Result  Time (UTC) and figure
=================  ======  =====================================================
final-pole         PASS    19:35 to 19:37; final DEF sha256 c7d12add5b98, as 1.2
abstract-pole      PASS    19:37 to 19:38
signoff-pole       PASS    19:38 to 19:59; SIGNOFF PASS
signoff-top        PASS    19:59 to 20:38; SIGNOFF PASS (1.2 top)
signoff-eco        PASS    20:38 to 21:19; SIGNOFF PASS (ECO top)
handoff            PASS    21:19 to 21:21; three folders
handoff-check      PASS    105, 89 and 89 items
abstract-check     PASS    102 of 102; LEF against GDS 25 of 25
eco-func           PASS    19:35 to 19:44; patched model tests, twelve bench
                           runs, the count to 65,535
final-top          PASS    19:44 to 19:47; final DEF sha256 7be5574d89b3, as 1.2
eco-final          PASS    19:47 to 19:56; ECO DEF sha256 e4abd9b368d7
flat-sta-icg       PASS
eq-pole            PASS
report-final-pole  PASS
pictures-pole      PASS    pixels equal to the committed pictures
report-final-top   PASS
flat-sta           PASS    19:59 to 20:20 (1.2 layouts)
shift-pole-4s      PASS
shift-top-4s       PASS
tck-gates          PASS
reset-x            PASS
measure-cells      PASS
measure-chains     PASS
measure-clock      PASS
measure-growth     PASS
pictures-top       PASS    pixels equal to the committed pictures
eco-equiv          PASS    ECO netlist equal to the patched synthesis
eco-scripts        PASS    20:22 to 20:58; below
eco-mutants        PASS    20:58 to 21:43; 25 of 25 mutants of the new logic
                           caught
gatesim-record     PASS    0 of 5 targets failed (``runs/gatesim.rst``)
capture-ir         PASS    24 of 24 (1.2 top)
eco-capture-ir     PASS    24 of 24 (ECO top)
=================  ======  =====================================================

Sign-off
========

::

  SIGNOFF PASS hce_pole: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS hce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS hce_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

=====================================  ============  ============  ============
Figure (sign-off)                      hce_pole      hce_top 1.2   hce_top_eco1
=====================================  ============  ============  ============
Setup slack, SS                        +26.6 ps      +80.3 ps      +50.0 ps
Hold slack, FF                         +9.4 ps       +8.5 ps       +8.4 ps
Static drop (worst rail)               0.296%        0.251%        0.251%
Synthesized cells                      35,385        13,422        13,609
Cell area                              6,229.1 um2   3,774.1 um2   3,794.2 um2
Power (workload)                       44.37 mW      268.56 mW     268.61 mW
Cells, all levels                      ..            225,663       225,850
=====================================  ============  ============  ============

The ECO top's ``[frozen]`` check passed 5 of 5 items, against the 1.2
top's final DEF: placement, pins, outline and clock tree kept, except the
765 swept cells and the 21 new registers. Its goals passed 10 of 10:
cells_added 939 (bound 1,398), cells_removed 765 (1,540), cells_resized 0
(0), cells_moved 0 (0), nets_rerouted 4,305 (8,422), and the five goals of
the locked limits. Its levels check read the partition's report of this
build (SIGNOFF PASS) on the partition GDS of this build.

``--record`` wrote the figures of the three runs to ``runs/signoff.csv``;
only the ECO top's power row changed (268.607 mW; the row of the earlier
ECO run in the 1.2 release build read 2.416 mW).

Release bars
============

``signoff run --release`` in the clone of commit 98c4db8 (item 3 above),
side by side; the partition's from 21:27 to 21:56 UTC, the ECO top's from
21:27 to 22:18:

::

  SIGNOFF PASS hce_pole: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hce_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The lock check passed in both (the clone stands beside the locked limits),
and the record check compared 19 and 22 figures with the release run's
``runs/signoff.csv`` and passed. The ECO top's figures are those of the
release run: setup +50.0 ps, hold +8.4 ps, 13,609 synthesized cells,
268.61 mW.

Project scripts on the ECO database
===================================

From ``eco-scripts`` and ``eco-capture-ir`` in this run:

==================  =====================================================
Target              Result
==================  =====================================================
eco-eq              patched RTL against patched synthesis: EQUIVALENT;
                    patched synthesis against the final netlist:
                    EQUIVALENT. eco-eq-bad (1.2 RTL): NOT-EQUIVALENT, as
                    it must
eco-shift-top       shift-top 192 passed, shift-top-4s 192 passed;
                    tck-gates passed; tap-top 8 passed, IDCODE read
                    0x2EC0_6001 (the revision 1 value fails, as it must);
                    bist-top 2 passed, bist-top-bad fails on the stuck bit,
                    as it must; reset-x-top 12 passed
eco-measure         chains 668, 668, 669, 668, 668, 669, 689, 669 (longest
                    689 against the partition's 838); cell shares, hold
                    buffers and clocks passed
eco-flat-sta        15 of 15 sessions; worst setup +17.6 ps (slow), worst
                    hold +8.8 ps (fast); TNS 0 everywhere
eco-capture-ir      24 of 24: top 1.453% (VDD) against 1.58%, partition
                    0.697% (VSS) against 0.82%, worst sum 2.113% against
                    2.4%
==================  =====================================================

Hand-off
========

``build/handoff/hce_top_eco1``: ``hce_top.gds``, ``hce_top.lef``,
``hce_top_slow.lib``, ``hce_top_typical.lib``, ``hce_top_fast.lib`` (each
view in a session of its own), ``hce_top.v``, ``hce_top_slow.spef``,
``hce_top_typical.spef``, ``hce_top_fast.spef``, ``sdc/`` (four modes),
``chain_order.txt`` and ``MANIFEST.sha256``; its check passed 89 items
against the ECO's sign-off run. The partition's folder is the 1.2
partition's views from this build's partition run (105 items).

Open
====

1. The ECO needed a setup repair of its new logic: the patched count
   logic misses setup in synthesis by 160.3 ps (``runs/eco_1.rst``). An
   RTL change of the count would take that path off the ECO; none is made.
2. The 1.2 top was not run with the release bars in this build; its
   release bars passed in release 1.2 on the same DEF
   (``runs/release_1_2.rst``).
3. Not run: capture patterns from an ATPG tool, a launch-on-capture run,
   dynamic drop (as in 1.2).
