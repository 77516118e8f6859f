=====================================
Run pole_ir_1: partition drop estimate
=====================================

The router's own static analysis of the placed partition (pole_place_3),
run by ``make ir-pole``. The grid is fed at the M6 supply pins, as the top
will feed it. Power comes from the slow-corner views with 10% activity on
every net and input, since the workload's activity is not yet available.

=======  ==========  ==============  ========
Net      Power       Worst drop      Share
=======  ==========  ==============  ========
VDD      32.8 mW     3.28 mV         0.52%
VSS      32.8 mW     2.74 mV         0.43%
=======  ==========  ==============  ========

The partition's share of the static drop budget is 1.4%. The estimate
leaves 0.9 points, so the grid (M5 and M6 straps at 5.4 um) stays as it is
for now.

Not checked: sign-off's own drop analysis, which takes the workload's
activity, the typical corner and 1.5 mW for each memory; the capture-mode
current map; the top's drop at the partition pins. In the first attempt the
eight lockup latches drew no current (PSM-9092): they were added after the
grid's global connection. The stitching script now joins them.
