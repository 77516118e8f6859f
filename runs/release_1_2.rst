=====================================================
Run release_1_2: make signoff from a clean checkout
=====================================================

The release run of commit ed2cb25: a fresh clone, ``build/`` a link to an
empty folder, ``make signoff HCE_CORES=8 SIGNOFF_FLAGS=--record`` as one
command, on this machine (15 cores, 47 GB), from 13:16 to 14:24 UTC on
2026-12-23 (68 minutes). Layouts ``pole_route_8`` and ``top_route_15``:
the final DEFs are bit for bit those of the working builds of those runs
(sha256 c7d12add5b98 partition, 7be5574d89b3 top).

How it ran
==========

1. ``make signoff`` ran its 25 steps under make, two at a time, each after
   the steps whose outputs it reads (Makefile, SIGNOFF_STEPS). Nothing was
   started by hand beside it.
2. The two sign-off runs did not overlap: the partition's from 13:18 to
   13:42, the top's from 13:42 to 14:15.
3. ``gatesim-record`` ran after both sign-off runs and traced the chains
   itself: its top chain table reads "order as reported" for all 16
   chains, none "not traced".
4. ``--record`` wrote each level's figures to ``runs/signoff.csv``, so the
   ``record`` check of this run is "not applicable"; the file is committed
   from this run. The lock check is not applicable in a clone outside the
   project's folder; ``signoff lock`` passes in the project.
5. Closing line: ``25 passed, 0 failed``.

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
Setup slack            +26.6 ps           +80.3 ps
Hold slack             +9.4 ps            +8.5 ps
Power (workload)       44.37 mW           268.56 mW
Static drop VDD / VSS  0.293% / 0.296%    0.251% / 0.162%
Drop limit             0.82%              1.58%
Synthesized cells      35,385             13,422
Placed cells           40,049             23,462
Cells, all levels      ..                 225,663
Cell area              6,229.1 um2        3,774.1 um2
Wire length            281,587 um         244,600 um
Coverage, lines        100%               99.4%
Coverage, branches     100%               95.4%
Mutants, all           29 of 30           27 of 30
Mutants, control       16 of 20           17 of 20
Bench                  sparse 4.000, de   nse 24.000, wordshare 4.000, BIST 9,330 cycles
=====================  =================  ==============

The top's worst setup path runs from ``u_sched.ent_age[4][2]`` to the
dose corrector's ``u_pwl.dose_hi17[23]``; the breakpoint compare no longer
binds (``runs/top_route_15.rst``). The top's worst hold path is a shift
path, ``u_sched.g_entry[1].shot_q[82]`` to ``g_entry[3].shot_q[82]``, at
the fast corner. Sign-off's clock skew figure is 15.4 ps in the partition
and 49.1 ps in the top (every clock and corner; its clocks check passes
44 of 44); the top's ``clk`` registers spread over 20.4 ps at the slow
corner (``make measure-clock``).

Project scripts
===============

=====================  ====================================================
Step                   Result
=====================  ====================================================
capture-ir             24 of 24: top 1.453% (VDD) and 1.205% (VSS) against
                       1.58%, partition 0.660% and 0.697% against 0.82%;
                       summed at capture, worst 2.113% (VDD, ``u_pole0``);
                       summed at the workload, all 12 within 2.4%
flat-sta               15 of 15 sessions. Slow setup +17.6 ps (inside the
                       partition: ``u_ctrl.deposit_cy[1]`` to
                       ``u_merge.factor_q[28]``); fast hold +8.8 ps
                       (``u_sched.g_entry[1].shot_q[82]``); 45,780
                       register clock pins, none without a clock
measure-cells          SLVT 11.20% partition, 10.08% top (at most 32%);
                       hold buffers 2.62% and 5.86% of cell area (under 8%)
measure-chains         partition 4 x 838 and 4 x 839; longest top chain
                       669 against the shortest partition chain, 838
measure-clock          instances within 13.6 ps of the top's register mean
                       (30 ps allowed)
gatesim-record         run ``gatesim_3``: shift through every chain of both
                       levels, TAP, BIST on every instance, the planted
                       memory fault (``runs/gatesim.rst``)
eq-pole, shift-*-4s,   pass
tck-gates, reset-x,
measure-growth,
flat-sta-icg,
report-final-*,
pictures-*
handoff                hand-off views written; handoff-check 105 and 89
                       items, abstract-check 102 of 102
=====================  ====================================================

Changes from release 1.1 in this run
====================================

1. Locked drop limits revised: 0.82% for the partition and 1.58% for the
   top (DR-15). The capture drop check passes; the ``capture-ir`` pending
   row is gone.
2. The breakpoint compare is a four-level tree; the top meets setup by
   +73.46 ps before the routed repair, which changes nothing
   (``runs/top_route_15.rst``).
3. The flow times the scan outputs as shift mode leaves them.
4. ``make signoff`` runs its steps side by side under make, and the
   gate-level record traces its own chains.

Bench additions after the run
=============================

The mutant work of commit 50d0742 (two bench checks, two proofs) changed
the bench after the release commit. The release run's sign-off used the
bench of ed2cb25. The release-bar runs below ran on commit 668f0f7, which
holds the new bench with the same RTL and layouts.

Release bars
============

``signoff run signoff/NAME.toml --release -j 8``, in a clone of commit
668f0f7 beside the project (so that the lock check runs), with ``build/``
the release run's build; the partition's from 14:30 to 15:02 UTC, the
top's from 15:03 to 15:45. The record check compares with the
``runs/signoff.csv`` that the release run wrote.

::

  SIGNOFF PASS hce_pole: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

1. Lock and record pass at both levels; the record check finds every
   figure within 2% of the release run's.
2. On the bench of 668f0f7, the partition's mutant check catches 30 of 30
   (control 17 of 20): the BIST address swap and the held background cell,
   survivors of the release run, are caught by the new bench checks. The
   top's gives 27 of 30 and 17 of 20, as in the release run.
3. Not applicable: frozen (neither configuration freezes a database),
   antenna (the kit has no antenna rules), rebuilt (no committed view is
   listed), levels at the partition (it holds no hardened block), faults
   (no project fault is listed).
