=============================================================
Run top_ir_1: sign-off's static drop at the top, first runs
=============================================================

With the revised locked limits, sign-off's ``power`` and ``ir`` run at the
top. Each was run alone (``signoff run signoff/hce_top.toml --only power,ir
-j 4``) on the final layouts of runs ``pole_route_6`` and ``top_route_9``,
at the functional workload. Figures are from each run's ``ir/NET.log`` and
``ir/NET.voltage.csv``.

Baseline
========

Power 264.39 mW (each ``hce_pole`` counts with the 43.68 mW of its own
run). Drop VDD 1.3179% (9.22 mV), VSS 1.0734% (7.51 mV), against 1.0%. The
worst node of every partition lies at its centre: (189.972, 206.637) for
``u_pole1``.

Cause
=====

Sign-off's analysis draws each hardened partition's current at the centre
of each shape of its supply pins. The partition abstract gave each supply
net as 22 M6 straps, each across the whole partition (117.7 um). So each
strap's 2.8 mA entered at its midpoint, and the whole 62.4 mA of a
partition entered in one column at the partition's centre:

1. The V6 cuts on that column carry 2.2 to 3.2 mA each (``u_pole1``, x =
   189.972 um); every other V6 cut of the partition carries almost nothing.
2. The current then converges on that column along the M8 straps, which the
   analysis shows at 3.5 to 5.3 mA per segment near the bumps.

The partition's cells draw their current all along the straps, so the
baseline figure measures the column, not the grid.

Changes
=======

1. The partition abstract's VDD and VSS straps are written as abutting
   segments of 5.35 um (``flow/scripts/lef_supply_segments.py``, run by the
   ``abstract-pole`` target): 22 segments a strap, 484 shapes a net. The
   union of the shapes, the GDS and the grid are unchanged. The analysis
   then draws each partition's current at 484 points per net, spread as
   its cells are.
2. Each bump feeds its net's M9 straps at points every 2 um along the 16 um
   under its pad (``flow/scripts/top_bumps.tcl``), in place of three points
   6 um apart. A point stands for a 2 um square in the analysis, so the
   points cover the strap under the pad.

Both were first tried on the same layouts, with the abstract and sources
changed in a scratch copy of the configuration:

=========================  ==========  ==========
Case                       VDD         VSS
=========================  ==========  ==========
Baseline                   1.3179%     1.0734%
Segmented supply pins      0.33%       0.17%
Segments and pad feed      0.26%       0.16%
=========================  ==========  ==========

Per partition with both changes (VDD / VSS, mV): u_pole0 1.11 / 0.88,
u_pole1 1.50 / 0.79, u_pole2 1.22 / 0.69, u_pole3 0.87 / 0.85, u_pole4
1.31 / 0.78, u_pole5 1.12 / 0.64.

The figures that count are those of the next whole sign-off run, on layouts
built with both changes.
