============================================================
Runs pole_route_1 to pole_route_4: the partition to GDS
============================================================

The partition ``hce_pole`` from the RTL at commit 92168ee through clock
tree, routing and the final layout, at 1.0 GHz, 8 threads, seed 1.
Synthesis: 25,403 cells, 6,392 registers, 6,765.2 um2 with the memories;
estimate met by 6 ps. ``hce_check_arm`` leaves no cell.

Figures are the flow's own: ``stage_timing.tcl`` after the tree, the ORFS
metrics at global route and in the final report (flow SDC, slow and fast
corners, extracted parasitics at the end), and ``report-final-pole`` (each
sign-off mode, one corner a session, extracted parasitics, propagated
clocks).

Placement faults fixed first
============================

1. Pins: ``place_pins`` in the placement stage moved 104 of 157 pins,
   since ``pin_rows.tcl`` left them ``PLACED`` and ORFS erases
   ``FOOTPRINT_TCL`` before that stage. Pins are now ``FIRM``;
   ``check_layout.tcl`` on the placed DEF: 0 of 157 on the wrong edge,
   25 of 25 items pass.
2. Each chain end is the ``AND2`` of the end latch and ``scan_en``. Placed
   timing, ``func`` and ``capture``, ideal clocks: WNS +22.2 ps, TNS 0, hold
   +8.2 ps; pole_place_3 had -278.5 ps at the scan outputs.
3. ``supplies.tcl`` finds all cells on ``VDD`` and ``VSS`` after
   stitching, after the tree, after global route and before the final
   report.

The flow SDC and the scan outputs
=================================

The first clock tree run read the flow SDC with the scan ports on the
functional budgets (60% in, 65% out) and ``scan_en`` free. Repair then
ended at -436.6 ps on eight ends, all ``scan_en`` through the new gate to
``scan_out[k]``: a 600 ps input budget plus a 650 ps output budget. No
sign-off mode has that path (``scan_en`` is constant in ``func``, ``capture``
and ``bist``; ``shift`` runs at 100 MHz). The flow SDCs now give the scan
outputs no budget. (A later change had given the scan inputs none either;
see pole_route_4.)

Runs
====

================================  ============  ============  ============  ============
Figure                            pole_route_1  pole_route_2  pole_route_3  pole_route_4
================================  ============  ============  ============  ============
Change                            first run     memory gap    port buffers  scan_in budget
Tree latency (ps)                 247 to 259    229 to 243    238 to 251    232 to 247
Tree skew (ps)                    12.1          13.8          12.8          15.4
After tree: setup WNS (ps)        +3.4          +11.5         +11.0         +0.4
After tree: hold WNS (ps)         +10.0         +10.0         +10.0         +10.0
Global route: setup WNS (ps)      +14.2         +13.3         +17.9         +11.7
Global route: hold WNS (ps)       +10.0         +10.1         +10.3         +11.0
Global route overflow             0             0             1 edge        1 edge
Router violations                 6             0             0             0
Antenna violations                0             0             0             0
Final: setup WNS (ps)             +20.0         +20.8         +25.3         +17.9
Final: hold WNS (ps)              +6.3          +5.7          +8.9          +6.1
Final TNS (ps)                    0             0             0             0
Cell area with memories (um2)     7,931.8       7,877.8       7,928.8       7,902.9
================================  ============  ============  ============  ============

"1 edge" is one gcell edge one track over after the incremental passes;
detailed routing closed it.

pole_route_1: six violations at the memory stacks
-------------------------------------------------

Detailed routing left 6 violations after 11 rounds, all M4 ``Metal
Spacing`` at y = 54.0, 75.6 and 97.2 um on both stacks: the wire to each
memory's lowest M4 pin (``_06393_`` to bank 1, and so on) against the
obstruction of the memory below, which abutted it. ``pole_macros.tcl``
now leaves 0.48 um (ten M4 pitches, ``HCE_MEMORY_GAP``) between stacked
memories. pole_route_2 routed with 0 violations.

pole_route_2: no buffer at the scan outputs
-------------------------------------------

``signoff run --only slack,clocks,electrical`` on this layout: slack passed
(72 of 72 items); electrical failed ``port_buffers``: the eight
``scan_out`` ports met the new ``AND2`` with no buffer between. The stitch
comes after the flow's port buffering, so the stitch script now puts a
``BUFx4`` (``dont_touch``) between each gate and its port.

pole_route_3: modes at both corners
-----------------------------------

Final timing by mode, one corner a session: every mode met at both
corners (``func`` slow +25.3 ps, fast hold +8.9 ps).

The top's first routed layout (``runs/top_route_3.rst``) then missed the
``func`` mode at partition ``scan_in`` pins, whose budget the flow SDC had
dropped. Both flow SDCs now keep the scan inputs' budget and give only the
scan outputs none.

pole_route_4: the layout in use
-------------------------------

================  ============  ===========  ===========
Mode              Setup, slow   Setup, fast  Hold, fast
================  ============  ===========  ===========
func              +17.9 ps      +206.9 ps    +6.8 ps
capture           +17.9 ps      +206.9 ps    +6.8 ps
shift (100 MHz)   +770.0 ps     +870.2 ps    +6.8 ps
bist              +17.9 ps      +206.9 ps    +6.8 ps
================  ============  ===========  ===========

Hold at the slow corner is +20.7 ps in every mode. The tree and global
route added 2,199 and 673 hold buffers; most pad scan shift paths.
``check_layout.tcl`` on the final DEF: 25 of 25 items pass (57.0% utilization
against 56% +- 3, 0 of 157 pins off their edge, eight chains of 799).
``eq-pole`` proved the final netlist equal to the RTL (both jobs exit 0).

pole_route_5: memory clock buffers
----------------------------------

``signoff run --only slack,clocks,electrical`` on pole_route_4: slack
(72 of 72) and electrical (25 of 25) passed; clocks failed the clock-pin
slew at the typical corner: 73.1 ps against 60 ps at
``u_mem.gen_bank[5].u_collar.expect_bg_q[2]``, 144 of 6,400 pins, the
registers on the eight leaf nets that also carried a memory's clock pin.
``cts_post.tcl`` now drives each memory clock pin from a copy of its leaf
buffer, fed from that buffer's input.

pole_route_5: tree 231.7 to 247.1 ps; 1,573 and 665 hold buffers at the
tree and global route; 1 gcell edge one track over at global route; 0
router violations; final setup +19.6 ps, hold +8.8 ps (flow SDC), cell
area 7,870.6 um2 (56.8%). The same sign-off subset passed: clocks 20 of
20, slack 72 of 72, electrical 25 of 25. ``eq-pole`` passed on its final
netlist. This is the layout and abstract in use.
