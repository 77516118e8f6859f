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
===================================  ===========  ===========  ===========

Capture power 71.35 mW with the wider straps. Both layouts routed with no
DRC violation in the flow.

Cause: the drop lies mostly in the via stacks from the M2 rails to the M5
straps. A stack onto a 0.216 um strap has more cuts than one onto a 0.12 um
strap (the same reasoning as the top's spine grid, run ``top_grid_1``).
The pitch stays 5.4 um, so M5 keeps its signal tracks between the straps.

Change: ``flow/scripts/pole_pdn.tcl``, M5 width 0.216 um.
