=====================================================================
Run pole_grid_2: the partition's M5 straps widened for capture drop
=====================================================================

The DR-11 merge logic (reread, bypass, eight decay multipliers and four
table lookups) raised the partition from 25,403 to 35,393 synthesized cells
(area 6,765 to 7,960 um2) inside the frozen outline. Placed utilization
rose to 63.4%, final to 65%.

Both layouts below were built from the same RTL (commit a2b35a7, the merge)
in a scratch copy of the repository, to GDS, and judged with ``make
capture-ir-pole`` (random-fill capture at 0.63 V, 1.4% goal).

===================================  ===========  ===========  ===========
Partition grid                       Capture VDD  Capture VSS  Setup, flow
===================================  ===========  ===========  ===========
M5 straps 0.12 um, pitch 5.4 um      1.408%       1.302%       +19.4 ps
M5 straps 0.216 um, pitch 5.4 um     1.028%       0.982%       +17.3 ps
M5 straps 0.12 um, pitch 2.7 um      0.660%       0.697%       +17.6 ps
===================================  ===========  ===========  ===========

Capture power 71.35 mW with the wider straps. Both layouts routed with no
DRC violation in the flow.

Cause: the drop lies mostly in the via stacks from the M2 rails to the M5
straps. A stack onto a 0.216 um strap has more cuts than one onto a 0.12 um
strap (the same reasoning as the top's spine grid, run ``top_grid_1``).
The pitch stays 5.4 um, so M5 keeps its signal tracks between the straps.

The 0.216 um straps passed the partition's own sign-off (SIGNOFF PASS,
drc 3 of 3), but the top's sign-off drc then failed M4.W.3 at 1,846
places, all over the partitions' memories: the V4 vias from a 0.216 um
strap onto a memory's M4 pin (``VIA_via4_5_216_96``) leave M4 pieces
0.096 um tall, an even multiple of the layer's minimum width. A run of that
one rule of the kit's deck (KLayout, deep mode) on the top's merged GDS
finds the via cell with both orientations; on the top built with 0.12 um
straps at a 2.7 um pitch it finds none. That pitch doubles the via stacks
from the rails instead of widening each, and halves the capture drop.
M5 loses about another 4% of its tracks to the straps.

The partition with 0.12 um straps at a 2.7 um pitch routed clean (flow
setup +17.6 ps), but the top built on its abstract missed setup in the
flow by 53.6 ps, on a path inside the top from ``u_regs.bp_table[1][0]``
through a 15-stage full-adder chain to ``u_pwl.sl14[5]``, launched behind
two clock gates 71 ps later than its capture register. The top's RTL is
unchanged; only the partition's timing views, which the top's synthesis
reads, differ. The same top logic met the clock by 40.7 ps on the views
of the 5.4 um partition. The M9 pattern of the top made no difference to
that path (VSS, VSS, VDD and alternating both gave -53.6 ps).

Decision: the partition keeps 0.12 um straps at 5.4 um, whose layouts meet
the top's timing and DRC. Its capture drop stays at 1.408% (VDD) against
the 1.4% goal, and the sum with the top's capture drop exceeds 2.4% (open
item in the README). Three grids were tried: 0.216 um straps (top DRC),
0.12 um at 2.7 um (top timing), and the top's M9 rebalanced to alternate
the nets (top capture 1.189% VDD and 1.359% VSS against 1.448% and 1.205%;
the sum still over 2.4% with the partition at 1.408%).

Run ``pole_grid_3`` later took the 2.7 um pitch, and closed the top's
timing on those views with a repair on the routed layout.
