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

In the working build (same ECO DEF, sha256 e4abd9b368d7), each target of
``scripts/eco_scripts.mk`` run on its own (committed after the runs, with
overrides in the gate-level, hand-off, capture and chain-order makefiles
that keep every 1.2 default):

==================  =====================================================
Target              Result
==================  =====================================================
eco-eq              patched RTL against patched synthesis: EQUIVALENT;
                    patched synthesis against the final netlist:
                    EQUIVALENT. eco-eq-bad (1.2 RTL): NOT-EQUIVALENT at
                    ``tdo`` (IDCODE bits 28 and 29), as it must
eco-shift-top       shift-top 192 passed, shift-top-4s 192 passed;
                    tck-gates 11 gates; tap-top 8 passed, IDCODE read
                    0x2EC0_6001 (the revision 1 value fails, as it must);
                    bist-top 2 passed, bist-top-bad fails as it must;
                    reset-x-top 12 passed
eco-measure         SLVT 10.20% of the top's cells; hold buffers 5.83% of
                    its cell area; chains 668, 668, 669, 668, 668, 669,
                    689, 669 (longest 689 against 838); clk skew 27.4 ps,
                    instances within 14.6 ps of the top's mean
eco-flat-sta        15 of 15 sessions; slow setup +17.6 ps, fast hold
                    +8.8 ps; TNS 0 everywhere
eco-capture-ir      24 of 24: top 1.453% (VDD) against 1.58%, worst sum
                    2.113%; it read the working build's partition ir
                    folder, of an older partition run
eco-handoff         not written: it stops because the working build's
                    partition sign-off run is stale; a scratch run past
                    that gate wrote all 16 views, and the check failed only
                    on the two sign-off verdicts and the stale run
eco-mutants         25 of 25 mutants of the new logic caught
==================  =====================================================

Open
====

1. ``make signoff`` as one command with the ECO steps, from a clean
   checkout, has not run.
2. The ECO's hand-off views (``make eco-handoff``) wait for passing
   sign-off runs of the partition and the ECO in one build. The project's
   ECO targets are not yet steps of ``make signoff``.
3. The ECO needed a setup repair of its new logic: the patched count
   logic misses setup in synthesis by 160.3 ps (``runs/eco_1.rst``).
4. The ECO top is not signed off: its levels check needs a partition
   sign-off run on the partition GDS of the same build (rerun
   ``signoff-pole``, then ``signoff-eco``). ``signoff run --release`` was
   not run on the ECO top. Tag ``v1.3`` is not set.
