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
4. The partition's power on the bench's workload: 44.37 mW in 1.3, 22.94
   mW in the release run (22.68 mW before the grid change of item 7),
   against a goal of at most 40.0 mW.
5. ECO 1: the count of the limit events register is formed from the count
   register alone, with the clear last; a splice stage keeps the base's
   logic where a proof from reset allows it, so the ECO copies only the 22
   end points that the patch changes (``runs/eco_1.rst``).
6. The top was rebuilt from its unchanged RTL and scripts on the new
   partition abstract, and ECO 1 replayed on it by its own scripts, with
   its ``[frozen]`` block and goals regenerated (``make eco-frozen``).
7. The partition's power grid: M5 straps every 1.35 um over the logic
   (``flow/scripts/pole_pdn.tcl``). The capture drop's worst points lay
   midway between the M5 and M6 straps; the partition's capture drop fell
   from 0.907% / 0.947% to 0.457% / 0.539% (``runs/pole_grid_4.rst``).
8. The ECO's layout session places each new cell from timing-driven
   seeds, stitches each new register behind a register of its own clock
   leaf, and repairs by sizing alone; it adds no repair cell (83 before).
   Its ``[frozen]`` bound on added cells is the copied cells plus
   ``ECO_REPAIR_CELLS_MAX`` (0) (``runs/eco_1.rst``).
9. The top puts a buffer back on each unbuffered data input port after
   global placement and holds the port nets (``top_post_gpl.tcl``,
   ``top_port_buffers.tcl``). Timing-driven placement had removed
   ``shot_out_ready``'s buffer, which sign-off's port_buffers check
   failed on the rebuilt top.
10. Open items stand in ``tb/pending``; ``signoff/pending`` is gone. At
    this release ``tb/pending`` holds no row.

What each level's sign-off gave
===============================

From the release run of commit 1055f3c: one ``make signoff`` from a
clean checkout, 34 of 34 steps passed, 09:25 to 12:05 UTC on 2026-12-24
(``runs/release_1_4.rst``; report excerpts in
``runs/signoff_release_1_4.rst``):

1. ``hce_pole``: SIGNOFF PASS, 28 checks; power 22.940 mW on the workload
   (goal at most 40.0 mW); setup +25.2 ps, hold +10.0 ps; static drop
   0.096%. Release bars (``signoff run --release``): SIGNOFF PASS, 29
   checks.
2. ``hce_top`` before the ECO: SIGNOFF PASS, 29 checks; setup +64.8 ps,
   hold +6.4 ps; power 139.79 mW. Release bars: SIGNOFF PASS, 30
   checks.
3. ``hce_top_eco1``: SIGNOFF PASS, 30 checks; ``[frozen]`` 5 of 5; setup
   +51.3 ps, hold +6.2 ps; power 139.84 mW (release 1.3: 268.61 mW);
   cells_added 294 of 294, cells_removed 123 of 478, cells_moved 0,
   cells_resized 0, nets_rerouted 1,668 of 2,148; no repair cell.
   Release bars: SIGNOFF PASS, 31 checks.
4. The engine: 139.84 mW; six times the partition's saving is 128.55 mW;
   the top's own power is 2.20 mW (release 1.3: 2.4 mW).

Hand-off
========

``make handoff`` wrote ``build/handoff/hce_pole``, ``build/handoff/hce_top``
and ``build/handoff/hce_top_eco1``; ``make handoff-check`` passed 105, 89
and 89 items, ``make abstract-check`` 102 of 102 and LEF against GDS 25 of
25.

Continuous integration
======================

``.ci/run`` from a fresh clone of commit a7f3cf4 with an empty HOME, on
15 cores: 12 of 12 steps of ``make test`` passed in 849 s.

What is open
============

1. Clock arrival of the partition instances against the top's mean:
   +13.0 ps to +21.8 ps, within the 30 ps allowed (the earlier 1.4 run
   at commit f6f7e73: -1.3 ps to +6.6 ps). The rebuilt top's own tree
   came out 43 ps shorter (mean 496.8 ps against 540.1 ps) and the
   partitions' clock pins 20 ps earlier. The top's tree is balanced to
   the partition's slow timing view, whose clock tree path is 232 ps to
   238 ps at 20 ps to 40 ps of input slew, 24 ps to 30 ps below the
   partition's own mean register arrival (261.6 ps); the earlier view
   had the same kind of gap (248 ps to 255 ps against 271.8 ps), and
   that top's tree placed the pins 10 ps to 17 ps later than the view
   asked, which hid it. Sign-off's slack and clocks checks pass. No fix
   was made: the view's gap and the tree's spread were read from the
   logs, not traced to their source.
2. The partition's grid change (M5 straps every 1.35 um) came with a
   clock tree of 255 buffers and inverters against 150, which costs
   0.30 mW; the partition draws 22.94 mW against 22.685 mW before it.
   Not recovered.
3. Mutant survivors: the partition's three and the tops' seven are those
   of the earlier 1.4 run; one (the TAP's scan enable stuck at 0) has a
   test of its own (``tests/scan_en``), the others are on the bench's
   list (``tb/README.rst``).
4. Not run: ATPG capture patterns, a launch-on-capture run on the
   netlists, dynamic drop.
5. The DR-11 result depends on which sharing shots were in flight; the
   model computes it from the issue timing, as in 1.3.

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
