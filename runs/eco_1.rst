==========================================================
Run eco_1: revision 2 in the routed top
==========================================================

The ECO's method, the derivation of its sign-off goals (written before
the first full sign-off run of ``signoff/hce_top_eco1.toml``), the figures
of the first try, and the full sign-off runs (section "Sign-off").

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
3. ``make eco-route``: ``flow/scripts/eco_layout.tcl`` in the layout tool
   on a copy of the base; writes ``build/eco/orfs/.../5_route.odb``, the
   new chain order ``scan_chains.txt`` beside it, and the records in
   ``build/eco/layout/``.
4. ``make eco-final``: the flow's final step (``do-finish do-gds``) on
   that layout: DEF, Verilog, SPEF, and the GDS merged with the
   partition's, copied to ``build/eco/hce_top_eco1_final.*``.
5. ``make eco-frozen``: the ``[frozen]`` table and the goals for
   ``signoff/hce_top_eco1.toml`` (``build/eco/frozen.toml``).
6. ``make eco-equiv``: eqcheck, the ECO's netlist against the patched
   synthesis. ``make eco-equiv-bad`` and ``make eco-check-bad`` are seen
   to fail (below).
7. ``make eco-report``: setup and hold by mode and corner of the base and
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
3. Find the change (``eco_diff.tcl``). Both netlists, the patched one and
   the one the base was built from (``build/top/synth/hce_top.v``), are
   cut at registers, macros and ports. eqcheck compares every end point
   (register and macro input pins, output ports) of the two cuts by
   name. Points found different move to the changed list; the check runs
   again until the rest is proved equal.
4. Copy the changed points' fan-in cones and the new registers' cones
   from the patched netlist, back to registers, macros, ports and
   constants. The copy stops earlier at a net whose logic the base
   already computes: a candidate shares a simulated value (512 random
   patterns) with a base net, and eqcheck proves the pair equal.
5. Rewire the changed pins to the new cones and sweep the logic left
   without a load (registers, macros and dont_touch cells stay).
6. Place the new cells at the mean of their neighbours and legalise them
   with every other cell locked, then check that no existing instance
   moved.
7. Hang each new register on the nearest leaf of the ungated clk tree
   (the patched netlist clocks all 21 from the clk port, behind no gate).
8. Put each new scan flop behind the nearest chain flop of its clock
   (same clock, so no new lockup latch), cut the link where it leaves the
   flop's functional loads, and check each chain against the shortest
   partition chain (838).
9. Destroy the touched nets' wires, close the incremental global route,
   route in detail.
10. Repair setup on the new logic alone (``tools/eco_repair.tcl``): every
    base cell is dont_touch and locked, and the top's barred cells stay
    barred. A rebuild and sizing without buffers, an incremental route,
    then laypnr's routed repair.
11. Put back each fill cell that no new cell overlaps, under its old name,
    fill the gaps, connect the supplies.
12. Check: placement, no existing cell moved, and the router's counts of
    rule violations, wiring faults and antenna violations
    (``tools/eco_check.tcl``). A fault stops the stage.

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
  cones differ as functions of the register outputs. The ECO copies them
  too, since sign-off's equivalence compares the layout with the patched
  netlist.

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
neighbours.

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

=======================================  =============  ============
Figure                                   Base (1.2)     ECO 1
=======================================  =============  ============
Sign-off setup, SS (func, capture, bist) +80.3 ps       +50.0 ps
Sign-off setup, SS (shift)               ..             +211.1 ps
Sign-off hold, FF                        +8.5 ps        +8.4 ps
Flow's final report, func slow, setup    +73.4 ps       +27.0 ps
Flow's final report, func fast, hold     +8.9 ps        +8.8 ps
Flow's final report, shift slow, setup   +169.0 ps      +154.8 ps
=======================================  =============  ============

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

Open items
==========

1. Slew and load limits: the layout session's extraction left 24 pins at
   or over their limits after the repair; sign-off's electrical check
   passes (25 of 25).
2. The repair is needed because the patched RTL's count logic misses
   setup in synthesis (-160.3 ps). A change of the RTL (the count's
   increment and saturation formed from ``limit_count`` itself, the clear
   applied after them) would take that path off the ECO.
3. The bounds on cells_added and nets_rerouted rest on two allowances,
   one repair cell per new cell and one moved neighbour per touched net,
   which are assumptions and not counts.
4. 23 end points (the MBIST counters and the TAP's test control register)
   are copied although the patch does not touch their RTL: synthesis of
   the whole top chose other logic for their unreachable states. A
   sequential proof could keep their old logic; none is made.
5. The ``[frozen]`` except list holds 765 cell names of this layout. A
   new ECO layout needs ``make eco-frozen`` and a new copy of its block.
6. Gate-level shift and TAP runs of the project's own scripts on the
   ECO's netlist passed in release 1.3's run (``runs/release_1_3.rst``).
