=====================================================
Run top_grid_1: the top's power grid, redrawn for drop
=====================================================

The capture analysis (``make capture-ir``, ``runs/capture_ir.rst``) put the
top's static drop at 7.1% (VDD) and 9.4% (VSS) against the 1.0% goal, and
the sum with the partition at 6.2% to 10.8% against 2.4%. With the
partitions drawing nothing, the top's own 22 mW still dropped 26 mV (4.2%)
at the spine centre. The grid was too thin at every level above the cells:

1. M9 had one 1.6 um strap per net under each 50 um bump column, and M8 one
   pair per 25 um. At about 0.4 ohm a square on M9, a 1.6 um strap drops
   most of the budget within one bump pitch.
2. M7 had one 0.544 um strap per net every 10.8 um, over the partitions
   too, where it is the only way from M8 to the partitions' M6 pins.
3. In the spine, the M5 straps (0.12 um every 5.4 um) fed the M1 and M2
   rails over long runs.

Heat lost in the grid on VDD: M8 36.5%, M9 29.2%, M7 21.6%, M6 8.6%, vias
about 3.5%, rails and M5 under 1%. The worst VDD path (44.9 mV, the
north-east corner of ``u_pole2``) lost 38.0 mV along one M9 strap, 88 um
from its bump. ``check_power_grid`` found every shape connected: the grid
was thin, not open.

Changes (``flow/scripts/top_pdn.tcl``, ``flow/scripts/top_bumps.tcl``):

1. M8 and M9, which carry only power, are a dense mesh: 2.0 um straps (the
   layer's widest) 1.0 um apart. M8 alternates VDD and VSS. M9 carries VSS
   on two straps of three, since the partition's own VSS drop leaves the
   top less of the sum and the north-west corner of ``u_pole0`` lies 75 um
   and more from the nearest VSS bumps.
2. Over the partitions, M7 is packed: 0.544 um straps at a 1.28 um pitch
   per pair, joined to the partitions' M6 pins below (V6 arrays) and to the
   M8 mesh above. The top routes no signal on M7 there.
3. In the spine and channels, M5 straps of 0.216 um at a 1.35 um pitch and
   M7 straps at a 5.4 um pitch. The six-input adder's cells at the spine
   centre draw 2.7 mA in 25 um x 17 um.
4. Each bump feeds every M9 strap of its net under its 16 um pad, three
   points a strap, in sign-off's sources and in the router's analysis.

Two layouts were built. ``top_route_8`` had M9 alternating and M5 at a
2.7 um pitch; ``top_route_9`` has the grid above. Capture analysis at
0.63 V:

=====================================  ============  ============  ============
Figure                                 Before        top_route_8   top_route_9
=====================================  ============  ============  ============
Top drop, VDD, worst node              7.13%         1.19%         0.956%
Top drop, VSS, worst node              9.43%         1.25%         0.946%
Summed with the partition, worst       10.79%        2.43%         2.310%
Summed items within 2.4%               0 of 12       11 of 12      12 of 12
Setup, slow (flow)                     +26.1 ps      +42.5 ps      +23.7 ps
Hold, slow / fast (flow)               +6.8 / +10.1  +17.2 / +9.8  +3.2 / +8.1
Router violations                      0             0             0
Hold buffers, share of cell area       4.77%         3.36%         5.89%
=====================================  ============  ============  ============

The margin is small: the top's worst drop is 0.28 mV under its goal. The
analysis takes M8 and M9 at 0.338 and 0.356 ohm a square (the extraction
rules' figures); at the 0.40 ohm a square that sign-off reads, the top
gives 1.054% (VDD) and 1.036% (VSS), and VSS at ``u_pole0`` sums to 2.400%.
The worst slow hold path of ``top_route_9`` (+3.2 ps) runs from the input
``s_axi_wdata[1]`` to ``u_axi.req_wdata[1]`` on ``aclk``. The corners are
set by the bump array, whose last row lies 44 um below the north edge.

The figures are the router's static solver at random-fill capture;
sign-off's own drop did not run at the top then (a pending row).
