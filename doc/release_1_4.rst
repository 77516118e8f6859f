===================
Release notes, 1.4
===================

Release 1.4 of the six-pole heating correction engine ``hce_top``: the
partition's power recovery, and ECO 1 replayed on the top rebuilt with the
new partition. The function is revision 2 of the specification, as in 1.3:
the same shots out on the same cycles, LANES = 4, the sparse, dense and
word-sharing rates, the loop at D = 23. The partition's outline, pins and
memory placement are those of 1.3. The release run is recorded in
``runs/release_1_4.rst``; the power work in ``runs/pole_power_1.rst``.

What changed since 1.3
======================

1. A clock gate in front of each of the partition's eight memories,
   enabled by the memory's own chip enable (``pole_collar``). The memory's
   Liberty charges its clock pin on every edge; the bench's workload
   accesses a memory in 16% of cycles. The memories' clock pins now stay on
   their gates in the clock tree (no pin is detached before the tree).
2. The row delay line's data stages load only when the stage before holds
   a valid row (``pole_delay``).
3. The decay, weight, deposit and merge data stages and their multipliers
   load only with the row they take (``pole_decay``, ``pole_weights``,
   ``pole_deposit``, ``pole_merge``, ``pole_mult``). Register clock pins
   behind a clock gate: 54.2% in 1.3, 97.3% now.
4. The partition's power on the bench's workload: 44.37 mW in 1.3, 22.68
   mW now, against a goal of at most 40.0 mW.
5. ECO 1: the count of the limit events register is formed from the count
   register alone, with the clear last; a splice stage keeps the base's
   logic where a proof from reset allows it, so the ECO copies only the 22
   end points that the patch changes (``runs/eco_1.rst``).
6. The top was rebuilt from its unchanged RTL and scripts on the new
   partition abstract, and ECO 1 replayed on it by its own scripts, with
   its ``[frozen]`` block and goals regenerated (``make eco-frozen``).
7. Open items stand in ``tb/pending``; ``signoff/pending`` is gone. At
   this release it holds two rows of the project's own: the partition's
   capture drop share and the ECO's repair cells. No sign-off check
   fails.

What each level's sign-off gave
===============================

From the release run of commit f6f7e73 and, for the ECO top, the second
run of the ECO's steps at commit 9af2780, in the same build
(``runs/release_1_4.rst``; report excerpts in
``runs/signoff_release_1_4.rst``):

1. ``hce_pole``: SIGNOFF PASS, 28 checks; power 22.685 mW on the workload
   (goal at most 40.0 mW); setup +31.9 ps, hold +2.1 ps; static drop
   0.155%. Release bars (``signoff run --release``): SIGNOFF PASS, 29
   checks.
2. ``hce_top`` before the ECO: SIGNOFF PASS, 29 checks; setup +51.1 ps,
   hold +10.0 ps; power 138.37 mW.
3. ``hce_top_eco1``: SIGNOFF PASS, 31 checks; ``[frozen]`` 5 of 5; setup
   +20.4 ps, hold +10.2 ps; power 138.43 mW (release 1.3: 268.61 mW);
   cells_added 372 of 578, cells_removed 122 of 493, cells_moved 0,
   nets_rerouted 1,395 of 2,462. Release bars (``signoff run --release``): SIGNOFF PASS, 31 checks.

Hand-off
========

``make handoff`` wrote ``build/handoff/hce_pole``, ``build/handoff/hce_top``
and ``build/handoff/hce_top_eco1``; ``make handoff-check`` passed 105, 89
and 89 items, ``make abstract-check`` 102 of 102 and LEF against GDS 25 of
25.

What is open
============

1. The partition's share of the capture drop: 0.907% (VDD) and 0.947%
   (VSS) against 0.82% (DR-15); the sums over the levels pass (worst
   2.385% against 2.4%).
2. The ECO places 83 repair cells; the goal is none.
3. The first release run failed the ECO top's clocks check; the ECO's
   steps ran again in the same build after the fix.
4. The partition's hold margin is +2.1 ps at the fast corner.
5. Not run: the release bars of the top before the ECO, ATPG patterns, a
   launch-on-capture run, dynamic drop.

``runs/release_1_4.rst``, section "Open", holds the same list.

How to rebuild release 1.3
==========================

Release 1.3's files are those of commit 754f678 (its records were added
up to commit e2e705a). In a clone of that commit with an empty ``build/``,
``make signoff`` rebuilds it. Its lock check now fails: the locked
partition limits hold the power goal, which release 1.3's copy of them
lacks. A rebuild of commit e2e705a here gave the release 1.3 partition
again (final DEF sha256 c7d12add5b98) and a partition sign-off run with 28
checks passed and the lock check failed on that file alone.
