=====================================================================
Run pole_grid_4: partition M5 straps every 1.35 um
=====================================================================

Release 1.4 left the partition's share of the capture drop at 0.907%
(VDD) and 0.947% (VSS) against its 0.82% share (design review DR-15),
with the sums over the levels within 2.4% (worst 2.385%). This run finds
the cause and closes the share.

Cause
=====

The capture run of release 1.4 (``make capture-ir-pole``, random-fill
capture at 73.14 mW) was read point by point:

1. The worst pins sit at x = 80 to 82 um and y = 95.3 um and 62.9 um: in
   each case midway between two M5 strap pairs (2.7 um apart, at x = 79.7
   um and 82.4 um) and near midway between two M6 pairs (5.4 um apart).
2. The partition's tile map (six by six tiles of 19.6 um) puts 4.4 mW and
   4.9 mW in the two tiles at x = 78.5 to 98 um, y = 59 to 98 um: 2.4
   times the mean power density. The cells there are a normal mix (a box
   of 8 by 7 um around the worst pin holds 28 um2 of logic, 32 full
   adders among them, and 26 um2 of decap and fill), not a dense cluster.
3. The drop is therefore the grid's, between straps: the 0.018 um M1 and
   M2 rails carry each cell's current to the nearest M2-to-M5 via stack,
   up to 1.35 um away, and the M5 straps carry it to the M6 straps.

Trials
======

Each trial changed ``flow/scripts/pole_pdn.tcl`` alone and ran the
partition's flow from the floorplan (commit 028dffd, 4 threads; the
RTL and scripts of release 1.4), then ``make capture-ir-pole`` on its
final layout.

=================================  =============  =============  =============  =============
Figure                             release 1.4    e1             e2             e3
=================================  =============  =============  =============  =============
M5 strap pitch                     2.7 um         1.35 um        2.7 um         1.35 um
M6 strap pitch                     5.4 um         5.4 um         2.7 um         2.7 um
Capture drop VDD                   0.907%         0.457%         0.661%         0.387%
Capture drop VSS                   0.947%         0.539%         0.693%         0.405%
Capture power                      73.14 mW       73.63 mW       73.69 mW       74.02 mW
Global route usage M3 / M4         37.8% / 46.0%  45.2% / 50.8%  38.1% / 49.3%  45.2% / 53.4%
Global route usage M5 / M6         26.5% / 35.6%  26.6% / 37.7%  26.9% / 35.4%  26.4% / 37.2%
Router violations                  0              0              0              0
Setup, flow final report           +25.2 ps       +21.7 ps       +22.9 ps       +15.8 ps
=================================  =============  =============  =============  =============

The M5 straps halve the drop; M6 straps at twice the density take off a
quarter. The denser M5 grid costs M3 and M4 tracks (its M2-to-M5 via
stacks), not M5 ones. e1 is chosen: it meets the share with room (0.539%
against 0.82%) and keeps the M6 supply pins, and so the top's grid
connection, as they were. e3 is lower still but costs 6 ps of setup and
more M4.

Sign-off of e1
==============

``make signoff-pole HCE_CORES=6`` in the trial's clone (commit 028dffd
with the new grid): SIGNOFF PASS, every check.

=================================  ============  ============
Figure (sign-off)                  release 1.4   e1
=================================  ============  ============
Setup (SS)                         +31.9 ps      +25.2 ps
Hold (FF)                          +2.1 ps       +10.0 ps
Cell area                          6,226.9 um2   6,237.9 um2
Wire length                        292,409 um    298,098 um
Power (workload)                   22.685 mW     22.940 mW
Static drop                        0.155%        0.096%
=================================  ============  ============

The grid is committed as 930ee22. The release run rebuilds the partition,
the top and the ECO on it at 8 threads, and its figures stand in
``runs/release_1_4.rst`` (release 1.4, second release run).
