==============================================================
Runs top_route_3 and top_route_4: scan inputs and the aclk tree
==============================================================

top_route_3 is the first routed top (free placement at a density of 0.45,
layer adjustment 0.15; ``runs/top_route_1.rst``), with the abstract of
pole_route_3. Its final layout was timed in each sign-off mode, one corner
a session, with extracted parasitics and propagated clocks
(``make report-final-top``).

top_route_3
===========

* Global route: 1 gcell edge one track over; setup WNS -92.5 ps, hold
  +10.6 ps (flow SDC).
* Detailed route: 0 violations, 0 antenna violations.
* Final (flow SDC): setup WNS -51.0 ps, TNS -100.6 ps, hold +9.8 ps.
* Final GDS: 78 MB, top cell ``hce_top`` with six instances of the
  partition's cell ``hce_pole`` (260 child cells), no orphan cells.

=========  ============  =============  ===========
Mode       Setup, slow   TNS, slow      Hold, fast
=========  ============  =============  ===========
func       -189.3 ps     -2,713.1 ps    +9.8 ps
capture    -189.3 ps     -2,713.1 ps    +9.8 ps
shift      +415.3 ps     0              +9.8 ps
bist       -189.3 ps     -2,713.1 ps    +9.8 ps
=========  ============  =============  ===========

Every failing end is a scan input:

1. 25 partition ``scan_in`` pins, worst ``u_pole0/scan_in[1]`` -189.3 ps.
   The path runs from the ``scan_in[9]`` port (400 ps budget), through
   seven ``BUFx2`` and ``BUFx3`` repeaters across the die and the
   ``scan_mask`` gate of ``hce_testctl``, to ``u_pole0`` at the far
   corner, arriving at 1437.8 ps against 1248.5 ps. The partition's view
   keeps the setup check of its ``scan_in``; ``scan_en`` held at 0 does not
   remove the SDFH's unconditional ``SI`` checks. The flow SDC had given
   the scan inputs no budget, so repair never saw these paths.
2. Three ``SI`` pins of ``aclk`` flops behind ``clk`` lockup latches, worst
   ``u_rst.axi_open`` -51.0 ps. The latch opens on the falling edge of
   ``clk`` (1500 ps), whose tree reaches it at 560 ps; ``aclk``'s tree
   reaches the flop at 150 to 200 ps. ``clk`` carries the partitions'
   insertion delay (the top's registers sit about 480 ps from the port);
   ``aclk``, clk divided by two with rising edges aligned, has a short tree
   of its own, so the half cycle shrank by some 330 ps.

Fixes, together in top_route_4:

1. Both flow SDCs keep the scan inputs' budget; only the scan outputs get
   none.
2. ``cts_balance.tcl`` puts ``BUFx2`` delay cells on the ``aclk`` port net
   after the tree until its mean register arrival is within half a cell of
   ``clk``'s. A trial on the top_route_3 tree took 13 cells from 312.9 ps
   apart to 12.4 ps; in top_route_4, 5 cells from 147.0 ps to 10.2 ps.

top_route_4
===========

With the abstract of pole_route_4.

* Clock tree: ``clk`` 240.2 to 493.2 ps (with the partitions' insertion),
  ``aclk`` 333.1 to 335.2 ps before the delay cells; after repair setup
  +0.4 ps, hold +10.0 ps.
* Global route: 10 gcell edges one track over, at the spine centre
  (x 190 um) and by the east channel's mouth (x 245 um); setup +35.2 ps,
  TNS 0, hold +10.4 ps.
* Detailed route: 0 violations, 0 antenna violations.
* Final: setup +38.0 ps, hold +9.0 ps (flow SDC); cell area 90,040.5 um2
  with the partitions, 26.4% of the core's free area in standard cells.

=========  ============  ===========  ===========
Mode       Setup, slow   Setup, fast  Hold, fast
=========  ============  ===========  ===========
func       +38.0 ps      +259.8 ps    +9.0 ps
capture    +38.0 ps      +259.8 ps    +9.0 ps
shift      +556.1 ps     +729.5 ps    +9.0 ps
bist       +38.0 ps      +259.8 ps    +9.0 ps
=========  ============  ===========  ===========

Hold at the slow corner is +24.8 ps. ``check_layout.tcl`` on the final DEF:
20 of 20 items pass, 0 of 350 pins off their edge.

Sign-off subset on top_route_4: ``signoff run --only
slack,clocks,electrical`` passed slack (84 of 84), clocks (44 of 44) and
electrical; it times the partitions by their views, not flat.

top_route_5
===========

The same flow with the abstract of pole_route_5. ``aclk`` took 6 delay
cells (17.4 ps left). Global route: 3 gcell edges one track over; setup
+21.9 ps, hold +10.6 ps. Detailed route: 0 violations. Final: setup
+38.8 ps, hold +9.2 ps (flow SDC), cell area 89,989.3 um2.

=========  ============  ===========  ===========
Mode       Setup, slow   Setup, fast  Hold, fast
=========  ============  ===========  ===========
func       +38.8 ps      +265.4 ps    +9.2 ps
capture    +38.8 ps      +265.4 ps    +9.2 ps
shift      +543.1 ps     +723.0 ps    +9.2 ps
bist       +38.8 ps      +265.4 ps    +9.2 ps
=========  ============  ===========  ===========

No sign-off run was made on this layout; the subset above was on
top_route_4.
