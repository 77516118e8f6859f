=====================================================
Runs top_place_4 and top_place_5: regions in the spine
=====================================================

Both runs place the top from the RTL at commit cc6fd47, which registers
the six heats at the spine before the sum (the fix asked for in
top_place_2). Timing is read from the placed database with the ``func``
constraints, slow corner, ideal clocks; ``capture`` gives the same figures.

top_place_4 kept the inclusive regions of top_place_2 on every unit. The
same netlist was then placed once without regions (top_place_4_free, a
comparison run only, in ``build/top/orfs_noreg``), and the regions were cut
down to the two shot queues (top_place_5), which the flow now uses.

=============================  =============  ==============  =============
Figure                         top_place_4    free            top_place_5
=============================  =============  ==============  =============
Regions                        every unit     none            shot queues
Setup WNS, all endpoints       -505.2 ps      -381.8 ps       -456.2 ps
Setup TNS, all endpoints       -33184.2 ps    -5461.1 ps      -6451.6 ps
WNS without scan_out           -346.5 ps      -126.2 ps       -117.9 ps
TNS without scan_out           -28346.0 ps    -1438.4 ps      -2017.1 ps
Hold WNS (ideal clocks)        +14.3 ps       +28.9 ps        +26.7 ps
Lockup latches                 11             10              10
=============================  =============  ==============  =============

A region holds a unit's registers, but its gates carry other names and
stay free. On every unit that pulled registers away from their logic, and
35 scheduler, 18 input queue and most corrector endpoints failed. With the
queues alone held at the ends, the units fall in data-flow order along the
spine (mean x of each unit's registers): ``u_shotq`` 70 um, ``u_sched``
134, ``u_tap`` 167, ``u_mbist`` 182, ``u_pwl`` 210, ``u_regs`` 231,
``u_sum`` 251, ``u_axi`` 252, ``u_outq`` 312.

Failing endpoints of top_place_5
================================

============================  =====  ==========
Endpoints                     Count  Worst
============================  =====  ==========
scan_out                      19     -456.2 ps
u_regs.resp_rdata             15     -117.9 ps
u_pwl.dose_hi17               11     -42.4 ps
u_pwl.d14                     8      -74.4 ps
u_pwl.dose_lo17               6      -62.8 ps
u_shotq.u_fifo                3      -13.4 ps
u_pole3/rst_n, u_pole0/rst_n  2      -16.7 ps
============================  =====  ==========

Two paths need an RTL change:

1. ``rst_n`` (400 ps input delay) runs through the read-data select of the
   register file into ``u_regs.resp_rdata``: the port, its buffer, then
   ``OR2`` with a fan-out of 15 and eight levels of select logic, arriving
   at 1054.9 ps against 928.7 ps. The raw port should not steer the read
   data; a registered reset would.
2. ``u_pwl`` edge 14: sixteen breakpoint compares of ``u_sum.sum_value``,
   the priority pick, the 16-way breakpoint select and the subtraction
   ``sum - bp_sel`` into ``u_pwl.d14`` take one cycle (30 cell levels;
   -346.5 ps in top_place_4, -74.4 ps here). Forming the sixteen
   differences beside the compares and selecting the difference, or a
   second stage, would remove it. ``u_pwl.dose_hi17`` and ``dose_lo17``
   (the dose product multiply) sit within 63 ps.

The scan outputs are a constraint matter, as in pole_place_1. At the top
they also include the partition scan-out select, whose control
``u_tap.testctrl`` is on ``tck``.

Not checked
===========

Clock tree, routing and drop at the top. The partitions' current is not in
their abstract, so the router's own drop analysis of the top would leave
them out; it has not been run.
