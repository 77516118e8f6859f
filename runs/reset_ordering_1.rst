=====================================================================
Run reset_ordering_1: cut writes, the test_mode check and its bound
=====================================================================

Bench runs, probes and checks of the change that mends three faults of the
top: a register write dropped by a one-cycle ``rst_n`` ran after the reset;
the test_mode assertion in ``hce_top`` fired in scan entry and exit as the
test description gives them; and the flow's bound on the test_mode paths to
the memories (10,000 ps) was looser than its stated reason (10 ``clk``
cycles, 9,090 ps). The layouts and sign-off runs of the change are recorded
apart, in the README's status and in ``runs/signoff.csv``.

All bench runs below are Verilator runs of ``hce_tb`` at ``+period_ns=1``,
as ``tb/run_bench.sh`` and ``eco/bench_run.sh`` run them.

Changes
=======

1. ``rtl/hce_top.sv``: the register file takes a request only while
   ``both_out`` is high (``regs_req_valid = req_valid & both_out``).
   ``both_out`` rises one ``clk`` cycle after ``axi_rst_n``, so the ``aclk``
   side has been reset by then and holds no request from before the reset.
   The request (``req_valid``) is the one signal that crosses from ``aclk``
   to ``clk`` into a state machine that can leave reset first. The
   acknowledge (``req_ack``) crosses the other way; the register file clears
   it at the first edge of its reset, and the ``aclk`` side, reset later,
   never leaves reset before the register file, so it sees no stale
   acknowledge. Revision 2 takes the same connection: ``eco/rtl.patch`` was
   rebased onto the new ``hce_top.sv`` (its lines unchanged).
2. ``rtl/hce_top.sv``: the test_mode assertion measures time, not ``clk``
   edges. A ``clk`` edge that uses a memory must lie at least
   ``TEST_MODE_SETTLE_PS`` (9,090 ps) after a test_mode change, and a change
   at least that long after such an edge. The initial clear counts as
   memory use from its issue, not from the end of the core reset. The first
   ``MEMORY_TAIL`` (1) edge of a core reset counts as use after work (see
   "Memory-use probe").
3. ``constraints/hce_top_flow.sdc``: the bound on paths through
   ``u_tap.u_test_mode_buf.u_buf/Y`` to the 48 memories is
   ``TEST_MODE_SETTLE_PS``, read from ``rtl/hce_top.sv``, in place of half a
   ``tck`` period. It binds where the memories are loaded (flat timing).
4. Bench: two runs that the design description does not list (it has its
   twelve): ``+test=cut_write`` and ``+test=scan_cycle`` (``tb/README.rst``,
   "Runs"). ``make sim`` runs them after the twelve, and ``make eco-bench``
   runs them on revision 2. The clock process gained stop points that take
   no time while the clocks run; ``hce_tb_axi.sv`` gained ``write_start``.
   No existing run, check, seed, figure or limit changed.

New runs before and after the change
====================================

Before: the RTL of commit 3e03541 with the new bench files (revision 1),
and revision 2 made from that commit's ``eco/rtl.patch`` and
``eco/model.patch`` with the new ``eco/tb.patch``. After: this change.

============  ===========  ===========  ===========  ===========
Run           Rev. 1       Rev. 1       Rev. 2       Rev. 2
              before       after        before       after
============  ===========  ===========  ===========  ===========
cut_write     FAIL         PASS         FAIL         PASS
scan_cycle    FAIL         PASS         FAIL         PASS
============  ===========  ===========  ===========  ===========

How they failed before the change, in both revisions alike:

1. ``cut_write``: with ``rst_n`` sampled low on an ``aclk`` edge (H + 2,
   H + 4, H + 6), control read 1 after the reset, for example
   ``read 0x0004: got 0x00000001 resp 00, exp 0x00000000 resp 00``. With
   ``rst_n`` sampled low off an ``aclk`` edge (H + 3, H + 5) control read 0.
   The decay entry (0x10FC) and the corrector breakpoint (0x0100) cut at
   H + 2 read the cut write's value (0x1555, 0x1). Their reads at H + 3 then
   differed too, since each expects the value from before the first cut
   write, which the replay had overwritten. 7 errors.
2. ``scan_cycle``: at scan entry, two ``clk`` edges after the last
   write-back with the clocks stopped: ``hce_top: test_mode changed to 1
   with the memories in use (idle for 1 edges)``, which stopped the run.
   Scan exit was therefore not reached.

After the change all 14 runs pass in revision 1 (12 of the design
description, 17.9 s together, and the two added, 0.7 s and 1.1 s), and
``make eco-bench`` passes revision 2's runs with the two added.

The check seen to fail on bad inputs
====================================

The new assertion was run on two bad inputs: a copy of ``tb/hce_tb.sv``
under a scratch folder, not committed, whose ``scan_cycle`` run takes two
plusargs:

1. ``+bad_entry``: SCAN_SHIFT loaded with the clocks running while 1,200
   shots stream, after 20 are out. The run fails with ``hce_top: test_mode
   changed to 1 within 9090 ps of a clk edge that used the memories``.
2. ``+bad_exit``: BYPASS loaded with the clocks running while ``rst_n`` is
   low, ``rst_n`` released 3 ns before the Update-IR falling edge, so that
   the initial clear issues about 3 ns after the change. The run fails with
   ``hce_top: memories in use within 9090 ps after test_mode changed``.

The same copy without either plusarg passes.

Memory-use probe
================

The assertion judges memory use from top-level state, not from the
memories. A scratch copy of ``rtl/hce_top.sv`` with a monitor of the 48
collars' chip enables (``ram_ce``, by hierarchical names; not committed)
counted every ``clk`` edge at which a memory was enabled while the
assertion's use signal was low, in all 14 runs:

1. With the first form of the change (use gated by the core reset, as
   before): 8 such edges, all in the ``resets`` run, two at each cut in
   traffic. At the first edge of the core reset the shots in flight still
   count; at the second the partitions' memory requests, registered before
   the reset acted, still reach the memories.
2. With the use signal counting the in-flight state without that gate and
   the first edge after it (``MEMORY_TAIL`` = 1): 0 such edges in all 14
   runs.

The same monitor showed the last memory enable of the ``scan_cycle`` run's
stream at the edge 6 edges after the last ``shot_out`` handshake (edge 26 of
that shot), and the clocks stopping 2 edges later.

Sign-off front end
==================

``signoff run signoff/hce_top.toml --only lock,design,bench,coverage,mutants``
on this change: the design check first failed, ``rtl/system_tasks: 4 system
tasks outside assertions``: ``$realtime`` in the arguments of ``$error``
and in an assignment in the assertions' else branches. The else branches
now print the window only, and the stamps are written by the pass actions.
``signoff run --only design`` then passed 14 of 14. Bench 17 of 17,
coverage 3 of 3 and mutants 2 of 2 passed in the first run, with 6
survivors listed as notes (within the bars).

Other checks run
================

1. ``make scan-en-mutant``: the scan_en test passes on the design and fails
   on its mutant, as before.
2. ``eco/eco_src.sh``: the three patches apply with no fuzz.

Flat timing of the bound
========================

On the layouts of the release run of commit e7ec2e3, ``make flat-sta``
passed every session; the flow constraints session (``flow_slow``) met
setup by 5.9 ps over all its end points, the bound's among them.
``make test-mode-bound`` (``scripts/test_mode_bound.tcl``, slow corner,
the same layouts, run in trial x-eco of the same commit) read the figure
from ``rtl/hce_top.sv`` and applied it to the 48 memories
(``bound 9090 ps, 48 memories``). The three worst paths through
``u_tap.u_test_mode_buf.u_buf/Y``:

=====================================================  =========  ==========
End point                                              Arrival    Slack
=====================================================  =========  ==========
``u_pole0/u_mem.gen_bank[2].u_collar.u_ram/ce_in``     811.6 ps   +8,228.4 ps
``u_pole3/u_mem.gen_bank[2].u_collar.u_ram/ce_in``     808.9 ps   +8,231.1 ps
``u_pole0/u_mem.gen_bank[1].u_collar.u_ram/ce_in``     802.4 ps   +8,237.6 ps
=====================================================  =========  ==========

The worst path runs from ``u_tap.test_mode_q`` (falling edge of ``tck``)
through the root buffer, eight spine buffers, the partition's input
buffer and the collar's gate, with 50 ps of the memory's setup. The
target's bad input, the figure set to 500 ps in a copy of the RTL beside
a copy of the constraints, failed as it must: ``test_mode_bound: worst
slack -361.6 ps``, ``FAIL a path misses the bound``.

ECO route
=========

ECO 1 replayed by its scripts on the top of this change (release run of
commit e7ec2e3, ``make signoff HCE_CORES=8``) failed at its route:
``eco_layout: the routed layout has 1197 check faults`` (1,196 router
violations, 1 wiring fault). A trial clone of the same commit at 8
threads (x-eco) repeated it exactly. The ECO had routed clean on the top
of commit fbb74a4 (trial x-f2 of ``runs/grade_2.rst``); the top's RTL
change moved its placement.

Cause, read from the router's report and the placement:

1. 1,080 of the 1,200 reported violations lie in one 20 um square, x 260
   to 280 um and y 120 to 140 um: the spine over the mouth of the channel
   between the second and third south partitions. The top's layer
   adjustment (``top_grt_pre.tcl``) names these mouths as its binding
   places.
2. The ECO's 851 new cells sit there: 45 to 74 in each 10 um x 5 um bin
   around x 260 to 290 um, y 125 to 135 um, where the spine's cells take
   about 60% of the area. Up to 94 new cells were legalised over 12 rows
   from their seeds for want of free sites nearer.
3. The incremental global route of the 2,143 touched and new nets left an
   overflow of 1,556 against the adjusted capacity, and each detailed
   route call stopped with the count rising again (its best 571).

Fixes, each judged by the ECO's own route, expected against measured:

1. None (release run; trial x-eco): 1,196 violations.
2. Two sites of padding on each side of a new cell while it is legalised
   (``ECO_PLACE_PADDING``). Expected: the new cells spread over more free
   sites, fewer violations. Measured: overflow 1,293, 716 violations.
3. With that, rounds that route the nets named in the violations again,
   letting global routing move their neighbours (``ECO_REROUTE_ROUNDS``,
   at most 4). Expected: those nets find room around the mouth. Measured:
   one round of 438 nets, 0 violations and 0 wiring faults.

The flow's setup slack after the ECO's repair (sizing only, 60 cells
resized, none added) was -11.2 ps on its own extraction. The ECO's
``[frozen]`` block was derived from this layout (``make eco-frozen``:
cells added at most 851, removed at most 1,335, nets rerouted at most
7,557) and ``signoff run signoff/hce_top_eco1.toml --only timing,frozen
-j 8`` on trial x-eco gave: frozen 5 of 5; setup and hold met in every
mode and corner, so the pending row on hold was removed; electrical open
on slew, 11 pins over 320 ps at the slow corner (worst
``eco1__16543_/B1``, 378.4 ps; the repair's log names their drivers as
base cells or ports); clocks open on clock slew, 77.9 ps against 60 ps
at the typical corner on 22 pins (worst ``u_regs.limit_count[13]``).

One change for the clock slew was tried and not adopted: two new
registers at most a leaf in place of three (``ECO_LEAF_NEW_MAX``; one a
leaf found too few leaves, ``FLW-0183``). Expected: less load on each
leaf that takes new registers. Measured: 19 leaves, the route closed with
no rerouting round, but setup failed (-26.6 ps into
``u_regs.limit_count[15]``, 8 end points; -9.3 ps at ``shot_in_ready``),
and 10 pins stayed over the slew limit. Three stays.
