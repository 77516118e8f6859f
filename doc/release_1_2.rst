===================
Release notes, 1.2
===================

Release 1.2 of the six-pole heating correction engine ``hce_top``, commit
ed2cb25 (design files), with the records of its release run committed
after it. Commit 4f41d80 adds the run's records and the release-bar
verdicts; its RTL, constraint and flow files equal those of ed2cb25. The release run is ``make signoff`` from a clean
checkout with an empty ``build/``, run as one command
(``runs/release_1_2.rst``). The design is revision 1 of the specification.

What changed since 1.1
======================

1. The locked static drop limits divide the 2.4% as the final grids give
   it: 0.82% inside the partition and 1.58% for the top (design review
   DR-15, the plan's section Power). The project's capture drop check now
   passes at both levels and in all 12 sums.
2. The dose corrector's breakpoint compare is a tree of four levels in
   place of the sign of a ripple-carry difference. The top meets setup in
   the flow by 73.4 ps before the routed repair, which now changes
   nothing; sign-off gives +80.3 ps (``runs/top_route_15.rst``).
3. The top's flow times the scan outputs as shift mode leaves them.
4. ``make signoff`` runs its steps side by side under make, as one
   command, in 68 minutes; the gate-level record traces the chains itself.
5. The plan gives corrected size estimates from synthesis, and says how
   the frozen outline holds the later logic at 65%.
6. After the release run, on the same RTL and layouts: two bench checks
   and two proofs for mutant survivors (``tb/README.rst``, ``make
   formal``), and the specification's revision 2 with its review.
7. Layouts ``pole_route_8`` (as in 1.1) and ``top_route_15``.

What was run
============

1. Sign-off of both levels: SIGNOFF PASS at each.
2. Every project script of ``make signoff``: 25 of 25 steps passed.
3. The release bars, ``signoff run --release``, at both levels (below).

What is open
============

No target. The README lists what remains: seven mutant survivors that
rest on readings, flat timing's parasitics, and the analyses not run
(ATPG patterns, launch-on-capture, dynamic drop).

Release verdicts
================

``signoff run --release`` on commit 668f0f7 (the release's RTL and
layouts, with the bench of the mutant work) and the release run's build:

::

  SIGNOFF PASS hce_pole: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS hce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The engine is signed off at release 1.2 (``runs/release_1_2.rst``,
section "Release bars").
