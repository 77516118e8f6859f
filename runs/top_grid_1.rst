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

Changes (``flow/scripts/top_pdn.tcl``, ``flow/scripts/top_bumps.tcl``):

1. M8 and M9, which carry only power, are a dense mesh of both nets:
   2.0 um straps (the layer's widest) 1.0 um apart, a 6.0 um pitch per
   pair, so each net has a third of each layer. A bump's pad lies over two
   or three straps of its own net, and the feed points sit on each of them.
2. Over the partitions, M7 is packed: 0.544 um straps at a 1.28 um pitch
   per pair, joined to the partitions' M6 pins below (V6 arrays) and to
   the M8 mesh above. The top routes no signal on M7 there.
3. In the spine and channels, M5 straps of 0.216 um at a 2.7 um pitch and
   M7 straps at a 5.4 um pitch.

Results on the final layouts (run ``top_route_8``, the flow of the commit that
carries this record; capture analysis at 0.63 V):

=====================================  ================  ====================
Figure                                 Before            After
=====================================  ================  ====================
Top drop, VDD, worst node              7.13%             1.19% (own cells)
Top drop, VSS, worst node              9.43%             1.25% (own cells)
Top drop at a partition, worst         9.42% (VSS)       1.07% (VSS, u_pole0)
Summed with the partition, worst       10.79%            2.43% (VSS, u_pole0)
Summed items within 2.4%               0 of 12           11 of 12
Setup, slow / hold, fast (flow)        +26.1 / +10.1 ps  +42.5 / +9.8 ps
Router violations                      0                 0
Hold buffers, share of cell area       4.77%             3.36%
=====================================  ================  ====================

Still open: the top's own drop is above its 1.0% goal on both nets, and
the VSS sum at ``u_pole0`` is 0.032 points above 2.4%. Not tried: a finer
bump pitch (the statement of work sets 50 um) and a change to the
partition's grid, which is signed off. The figures are the router's static
solver at random-fill capture; sign-off's own drop does not run at the top
(``signoff/pending``).
