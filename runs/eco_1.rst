==========================================================
Run eco_1: revision 2 in the routed top
==========================================================

The ECO's method, the derivation of its sign-off goals (written before
the first full sign-off run of ``signoff/hce_top_eco1.toml``), the figures
of the first try, the full sign-off runs of the first form (section
"Sign-off"), and the second try, which takes out two weak spots of the
first: the setup repair and the copy of end points that the patch does
not touch (section "Second try").

Base: the 1.2 top, layout ``top_route_15`` (commit c73411f), its final
routed layout ``build/top/orfs/results/asap7/hce_top/base/6_final.odb``.
Change: revision 2, the limit events register and the new
identification constants. The try used a stand-in of the RTL patch; the
final form of the patch is ``eco/rtl.patch``, which ``flow/eco.mk``
reads. Threads: 4.

How you run it
==============

``flow/eco.mk`` holds the stage; the Makefile includes it after
``flow/flow.mk``. Every output lies under ``build/eco/``.

1. ``make eco-rtl``: a copy of ``rtl/`` with ``eco/rtl.patch`` applied,
   in ``build/eco/src/rtl``.
2. ``make eco-synth``: that RTL through ``tools/synth.tcl`` (``hce_synth``),
   with the top's constraints and libraries, to
   ``build/eco/synth/hce_top.v``.
3. ``make eco-splice``: ``flow/scripts/eco_splice.tcl`` in the layout
   tool; the patched netlist that the ECO copies from and that sign-off's
   ``files.synth`` names, ``build/eco/splice/hce_top.v``: the synthesis,
   with the base's logic kept at end points where a proof from reset
   allows it (section "Splice"). Record: ``build/eco/splice/splice.txt``.
4. ``make eco-route``: ``flow/scripts/eco_layout.tcl`` in the layout tool
   on a copy of the base; writes ``build/eco/orfs/.../5_route.odb``, the
   new chain order ``scan_chains.txt`` beside it, and the records in
   ``build/eco/layout/``.
5. ``make eco-final``: the flow's final step (``do-finish do-gds``) on
   that layout: DEF, Verilog, SPEF, and the GDS merged with the
   partition's, copied to ``build/eco/hce_top_eco1_final.*``.
6. ``make eco-frozen``: the ``[frozen]`` table and the goals for
   ``signoff/hce_top_eco1.toml`` (``build/eco/frozen.toml``).
7. ``make eco-equiv``: eqcheck, the ECO's netlist against the spliced
   netlist. ``make eco-equiv-bad`` and ``make eco-check-bad`` are seen
   to fail (below).
8. ``make eco-report``: setup and hold by mode and corner of the base and
   of the ECO, on the router's extraction.

Each stage is redone when its inputs' content changes
(``flow/scripts/stamp.tcl``). ``eco-route`` depends on the top's
``final.done``: a change upstream of the top rebuilds the top first.

Method
======

The layout session (``flow/scripts/eco_layout.tcl``) runs these steps.
Every object is found by query; no instance name of one run is written
into a script.

1. Record every instance's place and master, and every net's wire.
2. Take the fill cells out (52,422) and open an incremental global route.
3. Find the change (``eco_diff.tcl``). Both netlists, the spliced one and
   the one the base was built from (``build/top/synth/hce_top.v``), are
   cut at registers, macros and ports. eqcheck compares every end point
   (register and macro input pins, output ports) of the two cuts by
   name. Points found different move to the changed list; the check runs
   again until the rest is proved equal.
4. Copy the changed points' fan-in cones and the new registers' cones
   from the spliced netlist, back to registers, macros, ports and
   constants. The copy stops earlier at a net whose logic the base
   already computes: a candidate shares a simulated value (512 random
   patterns) with a base net, and eqcheck proves the pair equal. Since
   the second try a candidate may also be a base net's complement
   (proved so); the copy then reads that net through one new inverter
   (``INVx2``), which counts as a copied cell.
5. Rewire the changed pins to the new cones and sweep the logic left
   without a load (registers, macros and dont_touch cells stay).
6. Place the new cells at the mean of their neighbours and legalise them
   with every other cell locked. Then three timing-driven rounds
   (``eco_place.tcl``): on wires estimated from the places, each net on a
   pin of a new cell whose driver has less than 150 ps of setup slack
   weighs 1 + 20 x (150 ps - slack) / 1,000 ps (weights only grow from
   round to round), the new cells are seeded again at their weighted
   neighbour means and legalised. The legal placement with the best
   worst slack on estimates is kept. Check that no existing instance
   moved.
7. Hang each new register on the nearest leaf of the ungated clk tree
   that holds fewer than three new registers (the patched netlist clocks
   all 21 from the clk port, behind no gate). In release 1.3 all 21 hung
   on one leaf; on the top of release 1.4 that leaf's clock slew reached
   69.7 ps at the typical corner against sign-off's 60 ps (release 1.4's
   first run, ``runs/release_1_4.rst``), so they are now spread over
   seven leaves.
8. Put each new scan flop behind the nearest chain flop of its own clock
   leaf, else of its clock (same clock, so no new lockup latch), cut the
   link where it leaves the flop's functional loads, and check each chain
   against the shortest partition chain. On one leaf both links of the
   new flop see that leaf's skew only; across leaves the links missed
   hold by up to 6.9 ps on the top of release 1.4.
9. Destroy the touched nets' wires, close the incremental global route,
   route in detail.
10. Repair timing on the new logic alone, by sizing only
    (``tools/eco_repair.tcl``): every base cell is dont_touch and locked,
    and the top's barred cells stay barred. Setup repair with sizes, pin
    swaps and threshold swaps only, an incremental route, then laypnr's
    routed repair with the same moves and no hold or limit repair; last,
    each new cell whose output net comes within 10% of the 320 ps slew
    limit takes the next larger drive of its function. No step adds a
    cell. Until the second release run of 1.4 the repair also buffered
    and repaired hold (83 cells on the top of release 1.4). The goal is
    a repair that adds nothing:
    ``changes.txt`` records the cells that it adds, removes and resizes
    (``repair_cells_added``, ``repair_cells_removed``,
    ``repair_cells_resized``), and the stage fails after writing its
    layout and records if it adds more than ``ECO_REPAIR_CELLS_MAX``
    (default 0).
11. Put back each fill cell that no new cell overlaps, under its old name,
    fill the gaps, connect the supplies.
12. Check: placement, no existing cell moved, and the router's counts of
    rule violations, wiring faults and antenna violations
    (``tools/eco_check.tcl``). A fault stops the stage.

Splice
------

Synthesis of the whole patched top may build other logic for end points
whose RTL the patch does not touch, where it is free to: in states that no
run from reset reaches. In the first try 23 such end points
(``u_mbist.addr_count[6:0]``, ``bg_count[2:0]``, ``element[2:0]``,
``u_tap.testctrl[9:0]``) differed from the base as functions of the
register outputs, and the ECO copied their cones. ``eco-splice``
(``flow/scripts/eco_splice.tcl``) takes them out before the layout:

1. ``eco_diff.tcl``, without reuse, finds the end points of the patched
   synthesis that differ from the base's.
2. Candidates: the changed data and enable pins of registers that the
   base has, grouped by register name without the bit index. Macro pins
   and output ports keep the patched logic.
3. For each group alone, the group's pins are driven by copies of the
   base's cones (cells and nets named ``eco_base.NAME``) whose leaves are
   the same registers, macros, ports and constants of the patched
   netlist; the patched cells that then drive nothing go.
4. eqcheck proves that netlist equal to the patched synthesis in mode
   ``reset``: both after ``rst_n`` and ``trst_n`` held for 8 ticks,
   registers free, clocks clk, aclk and tck. A group proved equal keeps
   the base's logic; one that differs, or whose proof gives no answer,
   keeps the patched logic. A proof that eqcheck refuses stops the stage.
5. The groups that passed are spliced in together and proved once more;
   a failure there stops the stage. With no group passed, the spliced
   netlist is the synthesis' text unchanged.

The spliced netlist is the ECO's patched netlist: the layout copies from
it, ``make eco-equiv`` compares the layout with it, and sign-off's
``files.synth`` (``signoff/hce_top_eco1.toml``) names it, so that
sign-off's ``equiv`` compares the layout with it register by register.
Its proof against the patched synthesis is sequential, from reset; the
patched synthesis itself comes from the patched RTL. Sign-off's ``rtl``
check compares the layout with the patched RTL directly.

Identification constants
------------------------

Neither constant is a tie cell in the base. The cones of
``u_tap.dr_shift[28]``, ``u_tap.dr_shift[29]`` (IDCODE 0x1EC0_6001 to
0x2EC0_6001) and of ``u_regs.resp_rdata`` (ID 0x4843_4501 to 0x4843_4502)
hold no tie cell in the base netlist or in the patched one: synthesis
folded the constant bits into the capture and read-mux logic. The ECO
therefore copies those cones; no tie cell is swapped.

The change found
----------------

The try found 21 new registers and 58 changed end points; the other
6,856 end points are proved unchanged.

- New: ``u_pwl.limit_low``, ``u_pwl.limit_high``, ``u_regs.hit_limit``,
  ``u_regs.limit_low_flag``, ``u_regs.limit_high_flag``,
  ``u_regs.limit_count[15:0]``.
- Changed by the patch: ``u_regs.write_error``, ``u_regs.read_error``,
  31 bits of ``u_regs.resp_rdata``, ``u_tap.dr_shift[28]`` and ``[29]``.
- Changed by synthesis alone: ``u_mbist.addr_count[6:0]``,
  ``u_mbist.bg_count[2:0]``, ``u_mbist.element[2:0]`` and
  ``u_tap.testctrl[9:0]``. Their RTL did not change; synthesis of the
  whole top chose other logic for their unreachable states, so their
  cones differ as functions of the register outputs. The first try
  copied them too, since sign-off's equivalence compares the layout with
  the patched netlist. Since the second try the splice keeps their base
  logic where eqcheck proves it from reset (section "Splice"); run on the
  first form's synthesis it keeps all 23.

Goals and their derivation
==========================

``flow/scripts/eco_frozen.tcl`` derives each bound from counts made
before the layout is edited: the patched netlist's copy plan
(``build/eco/layout/diff.txt``) and the base's cones
(``build/eco/layout/changes.txt``). The figures of the try:

=====================================================  ======
Count                                                  Value
=====================================================  ======
Cells of the copy, after the proved reuse              678
Cells of the whole cones, without reuse                1,002
New registers                                          21
Tie cells of the copy (constant inputs)                0
Output pins of the copy                                678
Distinct existing nets that feed the copy              980
Logic cells in the base's cones of the changed points  1,540
Distinct nets on the pins of those cells               2,469
=====================================================  ======

1. ``cells_moved`` at most 0: no existing cell may move.
2. ``cells_resized`` at most 0: the ECO sizes no existing cell; the
   repair holds them all.
3. ``cells_added`` at most 2 C, with C = 678 + 21 + 0 = 699 (copy,
   registers, ties). The second C is an allowance for the repair's own
   cells (sizes of new cells do not count, buffers and rebuilt logic do),
   one per new cell; no count before the layout gives it. Bound: 1,398.
4. ``cells_removed`` at most 1,540: the sweep removes only logic in the
   base's fan-in cones of the changed points.
5. ``nets_rerouted`` at most N + 2 T. N = 678 + 21 + 0 + 699 = 1,398 new
   nets (outputs of the copy, registers and ties, and one per cell of
   the repair's allowance). T = 980 + 3 x 21 + 2,469 = 3,512 existing
   nets that the edit touches: those that feed the copy, three per new
   register (clock leaf, scan enable, chain link), and the nets on the
   base's cones, each removed or losing a load. The second T is an
   allowance of one neighbour that the router moves per touched net.
   Bound: 8,422.

The bounds on cells_added and nets_rerouted rest on two allowances that
are assumptions, not counts: the repair's cells and the router's
neighbours. The second try keeps this derivation; its figures are in
section "Second try".

Results of the try
==================

All figures are of the layout in ``build/eco`` (``make eco-final``, stand-in
patch, 4 threads). A second run from the same inputs gave the same layout
record. ``eco/rtl.patch`` has since appeared; its added and removed lines
equal the stand-in's.

Sign-off, ``signoff run signoff/hce_top_eco1.toml --only
frozen,slack,goals -D eco_design=design.json -j 4 --out
build/signoff/eco-try``:

- frozen: PASS, 5 of 5 items; except allows 765 placement changes (the
  swept cells) and 21 clock-tree changes (the new registers).
- slack: PASS, 84 of 84 items.
- goals: the five ECO goals pass; the five goals of the locked limits
  (bench figures, die area) end in ERROR, since this run measures no
  bench and no die.

=====================================  ============  ==========
Figure                                 Measured      Bound
=====================================  ============  ==========
cells_added                            939           1,398
cells_removed                          765           1,540
cells_resized                          0             0
cells_moved                            0             0
nets_rerouted                          4,305         8,422
=====================================  ============  ==========

The 939 added cells are the 678 copied cells, the 21 registers and 240
cells of the setup repair (buffers and rebuilt logic); the repair also
sized 49 of the new cells. The 765 removed cells are the sweep: 247
buffers, 57 HB1 delay cells, 34 inverters, the rest the old read-mux and
decode logic (166 OA332, 59 AO332 and others). Fill: 1,101 fill cells
overlapped new cells and are left out; 2,731 new fill cells
(``FILLER_ECO_*``) close the gaps. Sign-off's placement item does not
count fill.

Timing
------

==========================================  =============  ============
Figure                                      Base (1.2)     ECO 1
==========================================  =============  ============
Sign-off setup, SS (func, capture, bist)    +80.3 ps       +50.0 ps
Sign-off setup, SS (shift)                  ..             +211.1 ps
Sign-off hold, FF                           +8.5 ps        +8.4 ps
Flow's final report, func slow, setup       +73.4 ps       +27.0 ps
Flow's final report, func fast, hold        +8.9 ps        +8.8 ps
Flow's final report, shift slow, setup      +169.0 ps      +154.8 ps
==========================================  =============  ============

The base's sign-off figures are those of ``top_route_15``; the base's
flow figures were measured again here (``make eco-report``). In the
layout session, on the router's extraction with the flow constraints:
-324.5 ps setup (TNS -5,690 ps) after the copy and the route, -221.8 ps
after the rebuild and sizing of the new logic, +27.4 ps after the routed
repair; hold +8.9 ps throughout. The worst path before the repair ran
from ``u_regs.state[0]`` through the count's clear and increment to
``u_regs.limit_count[15]``: the patched netlist misses setup there by
160.3 ps in synthesis already.

Layout checks and scan
----------------------

- Router's checks after the repair: 0 rule violations
  (``detailed_route -check_only``), 0 wiring faults (``check_wiring``),
  0 antenna violations; ``check_placement`` passes; 0 existing instances
  moved, checked before and after the route.
- Clock: 20 new registers on leaf ``clknet_leaf_69_clk_root_y``,
  ``u_regs.hit_limit`` on ``clknet_leaf_68_clk_root_y``; no tree cell
  added.
- Scan: all 21 new flops in chain 6 (668 to 689 flops; the shortest
  partition chain has 838), in the clk part of the chain, behind
  ``u_regs.req_ack`` and then behind each other. No lockup latch added.
  Chain 6's inversion count is now odd (689). The project's tracer
  ``tests/gatesim/chains.py`` traces all eight chains in the ECO's
  netlist, each in the order of the ECO's listing; ``scripts/chain_order.tcl``
  traces the ECO's DEF.
- Equivalence (``make eco-equiv``): eqcheck proves the ECO's final
  netlist equal to the patched synthesis (mode settled, registers free,
  scan enable held at 0, scan outputs taken off).
- Run time: eco-synth 3 s, eco-route about 15 minutes (three detailed
  routes and the routed repair), eco-final 25 s.

Checks seen to fail
===================

- ``make eco-check-bad``: the ECO's routed layout with one new net's wire
  destroyed; the checks count 1 rule violation and 1 wiring fault.
- ``make eco-equiv-bad``: the ECO's netlist against the base synthesis
  (the RTL before the patch): eqcheck says NOT-EQUIVALENT.
- The difference step's own proof: its first rounds find differences
  (58 points) before the last round passes.

Sign-off
========

The ECO stage was run twice from the same committed inputs: in the
working build (commit 943fa20) and in the release build of 1.2 (commit
d48fc2c, ``make eco-final eco-func``). Both wrote the same final DEF
(sha256 e4abd9b368d7), and ``make eco-frozen`` wrote the same
``[frozen]`` block as the committed one. ``make eco-func`` passed there:
patched model tests, the twelve bench runs and the count to 65,535.

Full sign-off run in the working build
--------------------------------------

``signoff run signoff/hce_top_eco1.toml -j 8``: 29 checks passed, two
failed, both on inputs outside the ECO:

1. levels: the working build's partition report
   (``build/signoff/hce_pole/report.json``) was of an older partition run
   and said FAIL. The partition's layout and RTL are those of release
   1.2, whose release build holds a passing report.
2. record: ``runs/signoff.csv`` had no row for ``hce_top_eco1``; a first
   run records it with ``--record``.

Every other check passed: frozen 5 of 5, equiv, rtl, bench 17 of 17,
coverage (lines 99.4%, branches 95.5%), mutants 27 of 30 and 17 of 20,
slack 84 of 84, electrical 25 of 25, clocks, crossings, drc, lvs,
routing, gatesim 24 of 24, ir, goals 10 of 10.

=======================================  =============  ============
Figure (sign-off)                        Base (1.2)     ECO 1
=======================================  =============  ============
Setup slack, SS                          +80.3 ps       +50.0 ps
Hold slack, FF                           +8.5 ps        +8.4 ps
Synthesized cells                        13,422         13,609
Placed cells                             23,462         23,636
Cell area                                3,774.1 um2    3,794.2 um2
Power (workload)                         268.56 mW      268.61 mW
Static drop (VDD)                        0.251%         0.251%
Cells, all levels                        225,663        225,850
cells_added / bound                      ..             939 / 1,398
cells_removed / bound                    ..             765 / 1,540
cells_moved / bound                      ..             0 / 0
nets_rerouted / bound                    ..             4,305 / 8,422
=======================================  =============  ============

The worst setup path of the ECO top runs from ``u_regs.hit_pole`` to
``u_regs.resp_rdata[22]``, through the new read mux.

Sign-off run in the release build
---------------------------------

In release 1.3's run, one ``make signoff`` on a clean checkout of commit
754f678, the ECO stage wrote the same final DEF (sha256 e4abd9b368d7), and
``signoff run signoff/hce_top_eco1.toml`` gave SIGNOFF PASS: 30 checks
passed, frozen 5 of 5 and goals 10 of 10 among them, with the same figures
as the table above (``runs/release_1_3.rst``).

Second try
==========

A try in the clone ``h-eco`` (base commit 7637abd, 4 threads), with the
final ``eco/rtl.patch`` of this try, the splice and the complement reuse.
Every figure in this section is of that try, in the clone's build folder;
none of it is committed layout.

RTL
---

1. The count: ``count_step = limit_count + 1`` and ``count_full =
   (limit_count == COUNT_MAX)`` read the count register alone; the
   held-or-stepped count is chosen by the event and ``count_full``; the
   clear (``clear_count``) selects last, between ``{15'd0, limit_event}``
   and that count. The function is that of the first form: a clear with
   an event leaves 1, a clear alone 0, an event below 65,535 steps.
2. The read data: ``read_data_rest`` (kept by ``(* keep *)``) is the read
   data of control, status, corrector bank and poles, in the order of
   revision 1; the identification word stands where no other register is
   hit, as the order of revision 1 gives it; the limit events word
   (``limit_word``) is ORed in under ``hit_limit``. The hit flags are
   decoded from one word address at one edge and reset together, so at
   most one is set, and the OR reads as the priority chain did. With this
   form the read data's bits 15 to 2 keep revision 1's function and are
   not copied.
3. ``eco/mutants.py``: m11, m13, m16 and m21 find the new text; the
   changes they make are the same. Run with ``--only`` those four: 4
   caught of 4 (515 s).

Synthesis (``make eco-synth``), worst setup slack at the slow corner:

==========================================  ============  ============
End points                                  First form    Second try
==========================================  ============  ============
``u_regs.limit_count[15:0]``                -160.3 ps     +57.4 ps
``u_regs.resp_rdata[31:0]``                 +34.5 ps      +45.8 ps
Other new and changed end points            +365.8 ps     +256.1 ps
Whole netlist (WNS)                         -160.3 ps     -88.9 ps
==========================================  ============  ============

The whole netlist's worst path of the second try ends at
``u_pwl.slope_lo15[19]``, logic that the patch does not touch, which the
difference step proves equal to the base's and the ECO does not copy. The
base's own synthesis misses by -79.4 ps at ``u_pwl.dose_hi17[23]``; the
flow's repairs closed it in the 1.2 layout.

Two earlier forms of this try are not kept: the count alone changed
(count +128.5 ps in synthesis) left the read data's copy 621 cells deep,
-370.9 ps after the route, and a detailed route that did not close (698
rule violations, 9 wiring faults); the read data as an OR without the
identification word's order changed bits 14, 10 and 8 as well (-305.5 ps
after the route).

Splice
------

On the synthesis of the second try: 22 changed end points, 4 groups
(``u_regs.resp_rdata``, 18 pins; ``read_error``; ``write_error``;
``u_tap.dr_shift``, 2 pins), each NOT-EQUIVALENT, as the patch changes
them; the spliced netlist is the synthesis' text unchanged. This
synthesis built the MBIST counters and the TAP's test control register as
the base did, so no end point outside the patch changed.

The splice was also run by hand (the stage's script, other output folder)
on the first form's synthesis: 58 changed end points in 8 groups;
``u_mbist.addr_count``, ``bg_count``, ``element`` and ``u_tap.testctrl``
(23 pins) proved EQUIVALENT from reset and keep the base's logic;
``u_regs.resp_rdata`` (31), ``read_error``, ``write_error`` and
``u_tap.dr_shift`` (2) NOT-EQUIVALENT; the 23 together EQUIVALENT (eqcheck:
mode reset, registers free, resets ``rst_n`` and ``trst_n``). On the
second form of this try the same held for the three MBIST groups (13
pins). A group proof took 10 s to 40 s; one refuting proof
(``write_error``) took about 10 minutes of its 900 s budget.

Layout (``make eco-route eco-final``)
-------------------------------------

======================================================  ======
Count (``build/eco/layout/diff.txt``, ``changes.txt``)  Value
======================================================  ======
Changed end points                                      22
New registers                                           21
Cells of the copy (258 logic, 13 inverters)             271
Cells of the whole cones, without reuse                 359
Reused base nets (13 of them complements)               90
Cells added by the setup repair                         53
New cells resized by the repair                         32
cells_added (copy, registers, repair)                   345
cells_removed (swept)                                   124
cells_resized, cells_moved                              0, 0
nets_rerouted                                           882
Fill cells left out, new fill cells                     369, 768
======================================================  ======

The 22 changed end points are those the patch changes:
``u_regs.resp_rdata[31:16]`` and ``[1:0]``, ``write_error``,
``read_error``, ``u_tap.dr_shift[28]`` and ``[29]``.

Timing in the layout session (router's extraction, flow constraints):
-340.9 ps setup after the copy and route (3 end points, worst
``u_regs.resp_rdata[1]``), +8.4 ps after the repair; hold +8.9 ps. The
count meets setup without repair. The repair still adds cells: the
copied cone of ``resp_rdata[1]`` (the identification word's changed bit
and the limit high flag, over the corrector bank's read) has no base net
to stop at, and its cells, placed at the mean of their neighbours, spread
over the bank; laypnr's routed repair put 53 buffers on long wires and
nets over the partitions, then sized. The stage's bar
(``ECO_REPAIR_CELLS_MAX``, default 0) therefore fails it; this try ran
``make eco-route eco-final HCE_CORES=4 ECO_REPAIR_CELLS_MAX=60`` to go on
to the checks. A second run from the same inputs gave the same counts.

Router's checks: 0 rule violations, 0 wiring faults, 0 antenna
violations; no existing cell moved. Chains: 668 to 689 flops (limit
838), the 21 new flops in chain 6 as in the first try.

Checks:

- ``make eco-equiv``: EQUIVALENT (mode settled, registers free, scan
  enable held at 0).
- ``make eco-equiv-bad``: NOT-EQUIVALENT, as it must.
- ``make eco-func``: patched model tests 45 passed; the twelve bench runs
  passed; ``limit_count`` passed.

Goals of this try (``make eco-frozen``, ``build/eco/frozen.toml``, copied
into ``signoff/hce_top_eco1.toml``), by the same derivation: C = 271 + 21
+ 0 = 292, cells_added at most 2 C = 584; cells_removed at most 464 (logic
cells of the base's cones); nets_rerouted at most N + 2 T with N = 271 +
21 + 0 + 292 = 584 and T = 207 + 3 x 21 + 639 = 909: 2,402.

Sign-off, ``signoff run signoff/hce_top_eco1.toml --only
frozen,slack,goals,equiv -j 4 --out build/signoff/eco-try`` (SIGNOFF FAIL,
as a run of four checks that includes goals whose figures it does not
measure):

- frozen: PASS, 5 of 5 items; except allows 124 placement changes (the
  swept cells) and 21 clock-tree changes (the new registers).
- equiv: PASS, 6 of 6 items (the layout against the spliced netlist, scan
  enable buffer input held at 0, scan outputs not compared).
- slack: PASS, 84 of 84 items. Setup +37.6 ps (SS, func, capture and
  bist), +223.2 ps (SS, shift); hold +8.5 ps (FF).
- goals: the five ECO goals pass; the five goals of the locked limits
  (bench figures, die area) end in ERROR, since this run measures no
  bench and no die, as in the first try.

=====================================  ============  ==========
Figure (sign-off)                      Measured      Bound
=====================================  ============  ==========
cells_added                            345           584
cells_removed                          124           464
cells_resized                          0             0
cells_moved                            0             0
nets_rerouted                          1,438         2,402
=====================================  ============  ==========

Sign-off counts 1,438 rerouted nets where the layout session's own
record counts 882 (``changes.txt``); the bound is sign-off's. Not run
in this try: the full sign-off, ``make eco-report``, ``make
eco-check-bad``, ``make eco-mutants`` (all 25), the gate-level runs.

Replay on the top of release 1.4
================================

The top was rebuilt on the partition of release 1.4 (final DEF sha256
61753ac898c9), and the ECO replayed on it by its own scripts. In release
1.4's build, from commit 9af2780 (``runs/release_1_4.rst``):

- Splice: four groups of changed register pins (``u_regs.resp_rdata``,
  ``read_error``, ``write_error``, ``u_tap.dr_shift``), each refuted
  (NOT-EQUIVALENT), so the patched logic stays; no end point outside the
  patch changed in this synthesis, and the spliced netlist equals it.
- Change: 21 new registers and 22 changed end points, all of them the
  patch's. Copy: 268 cells (258 logic cells and 10 inverters of proved
  complements) of 369 in the whole cones; 99 base nets reused.
- Clock: the 21 registers on seven leaves, at most three a leaf.
- Repair: 83 cells added, 21 new cells resized. Goal: none; missed.
- Sign-off: SIGNOFF PASS, 31 checks; ``[frozen]`` 5 of 5; setup +20.4 ps,
  hold +10.2 ps; cells_added 372 of 578, cells_removed 122 of 493,
  cells_moved 0, cells_resized 0, nets_rerouted 1,395 of 2,462.
- Patched synthesis: no count or read-data end point is among its 20
  worst paths, which end in the unchanged corrector logic (-83.9 ps at
  ``u_pwl.dose_hi17[21]``; the base's own synthesis misses there too, and
  the flow repairs it). OpenSTA on that netlist with the flow
  constraints and no wires: ``u_regs.limit_count`` +206.9 ps,
  ``u_regs.resp_rdata`` +249.3 ps.

The first release run of 1.4 (commit f6f7e73) hung all 21 registers on
one leaf, as release 1.3 did; that leaf's clock slew reached 69.7 ps at
the typical corner against sign-off's 60 ps, and the ECO top failed its
clocks check (40 of 44). The spread over several leaves then needed the
hold repair on the scan links between them.

No repair cells
===============

The replay on the top of release 1.4 placed 83 repair cells. Its log
(``eco_layout.log``) gives the causes:

1. Setup: the copied cone of ``u_regs.resp_rdata[1]`` missed by 239.0 ps
   on the router's extraction before the repair. The path is 14 cells
   from ``u_regs.hit_seg`` through the corrector bank's field mux; its
   last gates sat up to 56 um from the register, since the neighbour
   mean drew them towards the new limit registers, which the mean in
   turn drew towards ``u_pwl``. Cells whose mean fell inside a
   partition were legalised up to 32 um away.
2. Limits: laypnr's ``repair_design`` inserted 63 of the 83 buffers: 6
   slew misses, 14 long wires, and nets over the partitions that it
   sharpens. Sign-off's electrical check judges only the slew and load
   limits.
3. Hold: one scan link between new registers on different leaves missed
   by 3.0 ps to 7.0 ps; the hold repair then padded every end below its
   10 ps aim with 19 to 20 delay cells.

Changes (commits 3075e0f, 69af1da, 710416f):

1. Timing-driven seeds (``eco_place.tcl``, method step 6). On the top of
   release 1.4: -239.0 ps before the repair with the plain mean; -160.3
   ps with weights on the nets that new cells drive; -134.9 ps with the
   weights also on base nets that new cells load. Without the second
   kind, a base path lost 34.8 ps to the new loads on
   ``u_regs.hit_pole``, which sizing of new cells cannot mend.
2. Each new register stitched behind a register of its own leaf (method
   step 8): hold on the new links +5.2 ps to +10.0 ps before any repair.
3. Repair by sizing only (method step 10). The bar
   ``ECO_REPAIR_CELLS_MAX`` is 0 again, and ``eco_frozen.tcl`` bounds
   cells_added by C + ``ECO_REPAIR_CELLS_MAX`` (open item 3 below).

Trials (``make eco-route``, router's extraction, flow constraints):

==========================================  =============  =============  =============
Figure                                      1.4 top        new top,       new top,
                                            (release 1.4)  4 threads      8 threads
==========================================  =============  =============  =============
Worst slack on placement estimates          -91.8 ps       +60.5 ps       +26.8 ps
Setup before the repair                     -134.9 ps      +11.0 ps       +18.0 ps
Setup after the repair                      +5.8 ps        +9.9 ps        +18.0 ps
Hold after the repair                       +5.6 ps        +9.8 ps        +7.7 ps
Repair cells added / resized                0 / 8          0 / 4          0 / 2
==========================================  =============  =============  =============

"New top" is the top rebuilt on the partition of run ``pole_grid_4``
(``runs/pole_grid_4.rst``). The 4-thread column was run before commit
69af1da (weights only on the nets that new cells drive); the 8-thread column is the top with
the input port buffers of commit 23f38f9. The last gave: 21 registers
on 9 leaves; chains 668 to 687 flops; copy 260 cells and 13 inverters
(97 base nets reused, 13 as complements); 294 cells added, 123 swept.
Sign-off (``--only frozen,clocks,slack,electrical,routing,equiv``, SIGNOFF
FAIL as a run of six checks without the goals): the six checks pass;
setup +51.3 ps, hold +6.2 ps; cells_added 294 of 294, cells_removed 123
of 478, cells_resized 0, cells_moved 0, nets_rerouted 1,668 of 2,148.
The release run's figures are in ``runs/release_1_4.rst``.

Open items
==========

1. Slew and load limits: the repair sizes a new cell's driver where its
   net comes within 10% of the slew limit, but cannot change a base
   driver: base nets that new cells load reached 295 ps to 319 ps
   against 320 ps in the trials, reported and left. Sign-off's
   electrical check passes (25 of 25).
2. The sizing-only repair has no fallback: where sizing cannot close
   setup, the stage still passes (it adds no cell) and sign-off's slack
   check fails. On the top of release 1.4 sizing took the layout from
   -134.9 ps to +5.8 ps; on the new top no sizing was needed for setup.
   The placement weights (margin 150 ps, gain 20) were set on one top
   and kept.
3. The bound on cells_added is C + ``ECO_REPAIR_CELLS_MAX``: with the bar
   at 0 it is met with equality (294 of 294) whenever the copy is as
   counted. The bound on nets_rerouted still rests on the allowance of
   one moved neighbour per touched net, an assumption and not a count.
4. End points whose RTL the patch does not touch: the splice
   (``eco-splice``) keeps the base's logic for each register group that
   eqcheck proves equal to the patched synthesis from reset. Points that
   are not register pins (macro pins, output ports) are not candidates,
   and a group whose proof gives no answer keeps the patched logic, so
   such points would still be copied. ``scripts/eco_scripts.mk``'s
   ``eco-eq-rtl`` proves the patched RTL against ``ECO_NETLIST`` with the
   synthesis' hints; where the splice keeps base logic, those hints do
   not describe the kept cones. It passed in the release run of commit
   1055f3c (step eco-scripts).
5. The ``[frozen]`` except list holds the swept cell names of one layout
   (765 in the first try, 124 in the second, 123 on the new top). A new
   ECO layout needs
   ``make eco-frozen`` and a new copy of its block.
6. Gate-level shift, TAP, BIST and reset runs of the project's own
   scripts on the ECO's final netlist passed in the release run of
   commit 1055f3c (step eco-scripts: eco-shift-top, eco-shift-top-4s,
   eco-tap-top, eco-bist-top, eco-reset-x-top, each with its failing
   case where it has one).
