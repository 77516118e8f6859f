=====================================================
Run release_1_3: the change order's sign-off
=====================================================

Release 1.3 is the ECO top ``hce_top_eco1`` (revision 2) with the
partitions of release 1.2. This record says what ran, on which build, and
what did not run.

How it ran
==========

1. Not run: ``make signoff`` from a clean checkout as one command with the
   ECO steps (commit d48fc2c adds them to the Makefile). The session ended
   first.
2. Instead, in the release build of 1.2 (``runs/release_1_2.rst``), from a
   clone of commit d48fc2c: ``make eco-final eco-func HCE_CORES=8``
   (16:27 to 16:52 UTC on 2026-12-23), then ``signoff run
   signoff/hce_top_eco1.toml -j 8 --record`` from 16:53. The ECO's final DEF
   equals the working build's, bit for bit (sha256 e4abd9b368d7).
   ``make eco-func`` passed: the patched model's tests, the twelve bench
   runs and the count to 65,535.
3. The partition's sign-off report that the ECO's levels check reads is
   the release run's (SIGNOFF PASS), on the same partition layout and RTL.

Verdict
=======

::

  SIGNOFF FAIL hce_top_eco1 (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

1. 29 checks pass, among them frozen (start: the 1.2 top's final DEF;
   placement, pins, outline and clock tree kept, except the 765 swept
   cells and the 21 new registers), equiv, rtl, bench, coverage, mutants,
   slack, electrical, clocks, crossings, drc, lvs, routing, gatesim, ir and
   the goals (cells_moved 0; cells_added 939 of 1,398; cells_removed 765 of
   1,540; nets_rerouted 4,305 of 8,422).
2. levels fails: "no run of its own has judged this GDS". The clone's
   ``make eco-final`` rebuilt the partition in the release build, since the
   flow's stamps name the clone's paths. The partition's DEF is the same
   (sha256 c7d12add5b98), but its GDS file was written again
   (c294ef618e58, against 7bb2be83c696 that the partition's sign-off run
   judged). The partition's own sign-off was not run on the new GDS file
   before the session ended. The ECO is therefore not signed off.
3. ``--record`` wrote the ECO top's figures to ``runs/signoff.csv``
   (committed), so record is not applicable in this run.
4. The working build's run of the same ECO layout failed levels on an
   older partition report and record on the missing row, and passed the
   rest (``runs/eco_1.rst``).

Project scripts on the ECO database
===================================

In the working build (same ECO DEF), from make targets that were still
being written when the session ended and are not committed
(``scripts/eco_scripts.mk`` and small overrides in the gate-level and
hand-off makefiles). The results stand as runs, not as reproducible steps:

==================  =====================================================
Script              Result
==================  =====================================================
make eco-equiv      eqcheck: the ECO's final netlist equals the patched
                    synthesis (committed target)
eco-mutants         25 of 25 hand-written mutants of the new logic caught
                    (committed target, ``make eco-mutants``)
equivalence         eqcheck: the patched synthesis against the patched
                    RTL, EQUIVALENT (exit 0)
shift, top          every top chain of the ECO netlist flushed (689 in
                    chain 6): exit 0; four-state shift exit 0
TAP                 the new IDCODE 0x2EC0_6001: exit 0; the revision 1
                    value expected on the ECO netlist fails (exit 2), as
                    it must
BIST, reset         BIST on every instance and the planted fault: exit 0;
                    four-state reset: exit 0; tck gates: exit 0
measure-cells       SLVT 10.20% of the top's cells; hold buffers 5.83% of
                    its cell area
measure-chains      longest top chain 689 against the partition's 838
measure-clock       top clk registers 27.4 ps of spread; instances within
                    30 ps of the top's mean
flat timing         not finished when the session ended
capture drop        not run on the ECO layout (needs the ECO's sign-off
                    ir folder)
hand-off views      not written for the ECO top
==================  =====================================================

Open
====

1. ``make signoff`` as one command with the ECO steps, from a clean
   checkout, has not run.
2. The project's scripts on the ECO database are not committed as
   targets; flat timing, capture drop and the ECO's hand-off views
   (``make handoff``) have not run on it.
3. The ECO needed a setup repair of its new logic: the patched count
   logic misses setup in synthesis by 160.3 ps (``runs/eco_1.rst``).
4. The ECO top is not signed off: its levels check needs a partition
   sign-off run on the partition GDS of the same build (rerun
   ``signoff-pole``, then ``signoff-eco``). ``signoff run --release`` was
   not run on the ECO top. Tag ``v1.3`` is not set.
