=====================================================================
Run pole_grid_3: partition M5 straps every 2.7 um, top repaired routed
=====================================================================

Run ``pole_grid_2`` left the partition's capture drop at 1.408% against its
1.4% share, and 5 of the 12 capture sums over 2.4%. Of the three grids it
tried, 0.12 um M5 straps at a 2.7 um pitch fixed the drop and routed clean;
only the top built on that partition missed setup. This run takes that grid
and closes the top.

Layouts: partition ``pole_route_8``; top ``top_route_11`` (the flow of
commit 3ed71f8 without its routed repair), ``top_route_12`` (commit 3ed71f8,
routed repair with a hold margin) and ``top_route_13`` (commit 694bc32,
routed repair for setup alone). Each was built with 8 threads, in
``build/`` or by a release run from a clean checkout.

Partition
=========

``flow/scripts/pole_pdn.tcl`` now places the 0.12 um M5 straps every 2.7 um
(offset 0.3 um) in place of every 5.4 um. Nothing else changed: outline,
pins, M6 straps and supply pins are those of ``pole_route_7``.

=============================  ==================  ==================
Figure                         pole_route_7        pole_route_8
=============================  ==================  ==================
Setup, flow final report       +19.4 ps            +17.6 ps
Setup, sign-off                +27.9 ps            +26.6 ps
Hold, sign-off                 +9.3 ps             +9.4 ps
Cell area, sign-off            6,106.2 um2         6,229.1 um2
Power, sign-off (workload)     43.75 mW            44.37 mW
Static drop, sign-off (VDD)    0.56%               0.29%
Capture drop VDD / VSS         1.408% / 1.302%     0.660% / 0.697%
Capture power                  70.82 mW            71.69 mW
=============================  ==================  ==================

The partition's own sign-off run passed every check but ``record``, whose
cell area moved by 2.01% against the 2% band of ``runs/signoff.csv``; the
release run records the new figures. The 0.216 um straps of ``pole_grid_2``
broke M4.W.3 at the memories' M4 pins in the top's GDS. A run of that one
rule of the kit's deck (KLayout, deep mode) on the GDS of ``top_route_12``
finds nothing.

Top
===

The top's RTL is unchanged, but its synthesis reads the partition's timing
views, so the new views gave a new netlist and layout. ``top_route_11``
missed setup in the flow by 53.6 ps (sign-off, ``--only slack``: -42.8 ps,
40 endpoints). Every miss lies in one cone: from the corrector bank's
breakpoint ``u_regs.bp_table[1][0]`` through the breakpoint compare
(a 15-stage carry chain) to the dose corrector's edge-14 registers
``u_pwl.sl14``, ``d14`` and ``of14``. The router's failing-path report
gives the worst: 767 ps of logic, 53 ps of wire and -31 ps of skew, since
the bank's registers are clocked behind two clock gates
(``u_regs.u_seg_clkgate`` and an inferred gate) and reach their clock
71 ps after the capturing registers. The global-route repair had left the
cone at -62.8 ps on estimates.

The top now repairs once more on its routed layout, after detailed routing
(``tools/route_repair.tcl``: the router's own repair on extracted
parasitics, with the platform's extraction rules). Rounds are kept only where they gain. The first version
also repaired hold to the flow's 10 ps margin. Hold already met that
margin, but the command then padded 2,196 ends that met hold narrowly with
2,007 delay cells, and ``make measure-cells`` found the top's hold buffers
at 8.19% of cell area against the 8% target (first release run of 1.1).
The repair now leaves hold as routed.

=================================  ============  ============  ============
Figure                             top_route_11  top_route_12  top_route_13
=================================  ============  ============  ============
Routed repair                      none          setup, hold   setup
Setup, routed, full extraction     -52.8 ps      +2.9 ps       +2.9 ps
Hold, routed, full extraction      +10.1 ps      +12.8 ps      +10.1 ps
Setup, final report                -53.6 ps      +2.3 ps       +2.2 ps
Setup, sign-off                    -42.8 ps      +13.1 ps      +13.1 ps
Hold cells                         3,192         5,199         3,192
Hold buffers, share of cell area   \-            8.19%         5.24%
Hold, sign-off                     \-            +12.8 ps      +8.9 ps
=================================  ============  ============  ============

Sign-off of ``top_route_11`` ran its slack check alone (``--only slack``).

Round 1 of the repair was kept; later rounds gained nothing and were
undone, and the router's checker found no violation in any round. A scratch
trial that first evened out the routed clock tree with the router
moved setup by 2 ps and cost 7 ps of hold, and is not in the flow.

Capture drop
============

``make capture-ir`` on ``pole_route_8`` and ``top_route_13`` (release run
``release_1_1``):

==========  ============  ============  ============  ============
Instance    VDD top       VDD sum       VSS top       VSS sum
==========  ============  ============  ============  ============
u_pole0     1.453%        2.113%        1.205%        1.902%
u_pole1     1.293%        1.952%        1.010%        1.707%
u_pole2     1.326%        1.986%        1.030%        1.727%
u_pole3     1.092%        1.751%        0.838%        1.535%
u_pole4     0.920%        1.580%        0.744%        1.441%
u_pole5     0.935%        1.595%        0.743%        1.440%
==========  ============  ============  ============  ============

All 12 sums lie within 2.4%. The partition's share passes. The top's share
fails: 1.453% (VDD) and 1.205% (VSS) against 1.0%.

Where the top's capture drop lies
=================================

Trials by hand on the layouts of release 1.0 (``pole_route_7``,
``top_route_10``), each run of the top's capture analysis with one group
of layers given a resistance of 1e-4 ohm a square. The drop at
``u_pole0`` (VDD), 9.10 mV with every layer at its value:

=====================================  ===========
Layers made ideal                      u_pole0 VDD
=====================================  ===========
M8, M9, V8                             0.15 mV
M7, V6, V7                             1.69 mV
M5, M6, V4, V5                         2.87 mV
M1 to M4, V1 to V3                     9.07 mV
=====================================  ===========

The drop is lateral spreading from the bumps through the upper mesh. M8
and M9 already carry 2.0 um straps (the LEF's MAXWIDTH) at 1.0 um spacing,
which the deck's M8.S.8 and M9.S.8 ask beside any edge of 1 um or more, so
each layer is two thirds metal. Two more trials changed little: 22 x 22 tiles for each
partition in place of 6 x 6 (1.371% at ``u_pole0``), and the bumps fed as
sign-off's points every 2 um along the straps under each pad in place of
16 um squares (1.717%). The top's
capture power is 448.5 mW (six partitions at 71.7 mW and 18.4 mW of the
top's own cells), against 268.4 mW at the functional workload, where
sign-off's drop at the top is 0.26%.

Open
====

1. The top's share of capture drop, 1.453% against 1.0% (``capture-ir`` in
   the pending list at the time). The sum, which the statement of work bounds, passes
   at every instance.
2. The routed repair is the router's own command. Another router would need its
   own post-route repair.
