===================
Release notes, 1.1
===================

Release 1.1 of the six-pole heating correction engine ``hce_top``, commit
694bc32 (design files), with the records of its release run committed
after it. Commit 1bb1189 adds the run's records; its design, constraint,
flow and script files equal those of 694bc32. The
release run is ``make signoff`` from a clean checkout with an empty
``build/`` (``runs/release_1_1.rst``). The RTL is that of release 1.0.

What changed since 1.0
======================

1. The partition's M5 straps stand every 2.7 um in place of 5.4 um
   (``runs/pole_grid_3.rst``). Its capture drop falls from 1.408% to 0.660%
   (VDD), and every summed capture drop now lies within 2.4%.
2. The top repairs setup once more on its routed layout, after detailed
   routing (``tools/route_repair.tcl``). The top built on the new partition
   views missed setup by 52.8 ps without it.
3. The hand-off holds a data-path view of the partition for each corner
   (``hce_pole_CORNER_datapath.lib``, ideal clock). The bounds that ignore
   clock latency are timed with it, and the abstract check passes every
   item (``runs/handoff.rst``).
4. The chain order script traces output cones up to 64 cells deep, since
   the routed repair puts repeaters on the spine's scan wires.
5. Layouts ``pole_route_8`` and ``top_route_13``.

What was run
============

1. Sign-off of both levels: SIGNOFF PASS at each.
2. The project's scripts: equivalence of the partition; gate-level shift
   through every chain of both levels, TAP, BIST on every instance and the
   planted memory fault (``runs/gatesim.rst``, run ``gatesim_3``);
   four-state shift and reset; cell shares, chains, clocks, cell growth;
   capture drop and the sum across the levels; flat timing of both
   netlists; pictures; hand-off views with their manifest check and the
   abstract check.
3. CI (``.ci/run``, ``make test``) from a fresh clone of 694bc32 with an
   empty HOME: 10 of 10 steps passed in 19.1 minutes, beside the release
   run.

What is open
============

1. The top's share of static drop at random-fill capture: 1.453% (VDD)
   against 1.0%. The sum with the partition's drop, which the statement of
   work bounds, lies within 2.4% at every instance (worst 2.113%).
2. Partition utilization is 65% in the outline frozen at 56.8%, since the
   DR-11 logic adds 17.7% of area after freeze.
3. Eleven mutants survived sign-off's draws of release 1.0 (the bars
   pass); each was applied by hand and changes no output that the
   specification defines (``tb/README.rst``); no proof was run.
4. Not provided: capture patterns from an ATPG tool, a launch-on-capture run
   on the netlists, dynamic drop.

The README's targets table gives every figure with its source.

Release verdicts
================

``signoff run --release`` was not run: the release bars allow nothing
open, and the project's capture drop check fails on the top's share. The
verdicts of record are those of the release run: SIGNOFF PASS at both
levels.
