==========================================================
Runs top_route_1 and top_route_2: the spine's horizontal tracks
==========================================================

The first runs of ``hce_top`` past placement, from the RTL at commit
92168ee (heats registered at the spine, corrector compare and difference in
one stage, core reset registered, scan outputs gated, ``hce_check_arm``
gone in synthesis: no cell of it is in the netlist). The partition is the
final abstract of pole_route_3. Global route is judged with the router's
congestion reports and a probe script that routes a saved database once
and counts overflowing gcell edges in 20 um columns.

Synthesis: 13,012 cells, 5,440 registers, 48,655 um2 with the six
partitions; estimate 7 ps short of 1.0 GHz.

Placement faults fixed first
============================

1. Pins: ``pin_rows.tcl`` placed the pins ``PLACED``. The placement stage
   no longer sees ``FOOTPRINT_TCL`` (ORFS erases floorplan variables), so
   it ran ``place_pins``, which moved 166 of the top's 350 pins and 104 of
   the partition's 157. The pins are now ``FIRM``; ``place_pins`` finds 0
   pins to place. ``check_layout.tcl``: 0 of 350 and 0 of 157 on the
   wrong edge.
2. The TAP's ``u_tap.u_scan_en_buf.u_buf`` and
   ``u_tap.u_test_mode_buf.u_buf`` are ``dont_touch`` from before the
   floorplan; both are in the placed and final DEF.
3. Every chain end has the ``AND2`` of the latch and ``scan_en``.
4. ``supplies.tcl`` finds every cell on ``VDD`` and ``VSS`` after each
   insertion step (19,519 cells after stitching, 27,984 after global route).

top_route_1: regions on the shot queues
=======================================

The placement of top_place_5, with inclusive regions holding ``u_shotq`` in
the west 30% of the spine and ``u_outq`` in the east 30%.

* Clock tree and repair: setup WNS -84.4 ps (flow SDC), hold +2.3 ps.
* Global route, first pass: 187,648 tracks over on 77,425 gcell edges;
  30 extra passes did not reduce it. The run was stopped.

A probe of the placed database gave 10,343 overflowing edges, all in the
spine: 4,521 in x 60 to 120 um and 5,755 in x 240 to 320 um, the two
regions. The reports name the queues' nets (``shot_out_data``, FIFO entry
and clock-gate leaf nets). The spine is 27 um tall and the partitions'
abstract blocks M1 to M6 over them, so all horizontal wiring of the top
runs on M2, M4 and M6 inside the spine: 13 to 17 tracks a gcell edge,
against 38 to 41 asked where the queues sit. Cell density there was only
25 to 45%; the queues' read and write buses are what crowd it.

Placements compared by the same probe (3_place, before the tree):

============================  ===============  ====================
Placement                     Overflow edges   Setup WNS, func,
                                               placed, ideal clocks
============================  ===============  ====================
regions, density 0.55         10,343           n/a
regions, density 0.35         12,111           n/a
no regions, density 0.55      895              -33.0 ps
no regions, density 0.45      614              -62.3 ps
============================  ===============  ====================

Without regions every placed miss is a partition ``scan_in`` pin; no
functional path misses. The flow now places the top without regions at a
density of 0.45 (``top_regions.tcl`` is gone).

top_route_2: free placement
===========================

* Clock tree: ``clk`` latency 244.7 to 505.1 ps (the upper end includes
  the partitions' insertion delay), 14.2 ps skew in the top's own tree;
  ``aclk`` 176.7 to 181.5 ps.
* After repair: setup WNS -84.4 ps, hold +2.3 ps (flow SDC). The worst
  path runs from lockup latch ``scan_lockup_4_669`` (clk) to the scan input
  of ``u_rst.axi_open`` (aclk).
* Global route: 668 tracks over after the first pass, 115 gcell edges after
  the incremental passes, at the spine's south edge next to the mouths of
  the south row's channels (x 180 to 260 um, y 120 to 130 um), M2, M4 and
  M6. Setup WNS -53.2 ps, TNS -95.0 ps, hold +9.6 ps.

A probe of that global-route database with 30 passes left 567 edges at the
platform's layer adjustment (0.25) and 5 edges, each one track over, at
0.15. ``top_grt_pre.tcl`` now sets 0.15 for M2 to M7.

With it (top_route_3): 3 edges one track over after the first pass, 1 edge
after the repairs (at the east channel's mouth, x 249 um), judged small
enough for detailed routing. Detailed routing ended with 0 violations and
0 antenna violations. The results of that layout and the misses it showed
are in ``runs/top_route_3.rst``.
