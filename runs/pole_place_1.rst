===========================================
Run pole_place_1: first partition placement
===========================================

The first placement of ``hce_pole`` from the synthesized RTL, at 1.0 GHz,
through global placement, scan stitching, repair and the post-placement
timing repair (ORFS stage ``3_6_place_repair_timing``). Timing is read from
the placed database with the sign-off mode constraints (``func`` and
``capture``), slow corner, ideal clocks, placement parasitics.

Inputs
======

* RTL as in the working tree at the run, 25,403 cells after synthesis
  (6,392 registers, 245 inferred clock gates, 8 memories), area
  6,765.2 um2 with the memories.
* Flow constraints ``constraints/hce_pole_flow.sdc``, 5% OCV and the
  memory's 10% derate, 30 ps setup uncertainty.
* Core 117.72 x 117.72 um, memories stacked on the west and east edges.

Results
=======

===========================  ==========  ==========
Figure                       func        capture
===========================  ==========  ==========
Setup WNS, all endpoints     -279.9 ps   -279.9 ps
Setup TNS, all endpoints     -2192.9 ps  -2192.9 ps
Setup WNS without scan_out   +19.1 ps    +19.1 ps
Setup TNS without scan_out   0           0
Hold WNS (ideal clocks)      +7.8 ps     +7.8 ps
===========================  ==========  ==========

Placement: final overflow 0.0989, design area 7,520 um2 (54% of the core,
cells, taps and memories, before the clock tree). 6,392 scan flops in eight
chains of 799 each, each ending in a ``DLLx1`` lockup latch. SLVT is 6.9% of
the placed instances.

The eight failing endpoints are the scan outputs. The lockup latch opens on
the falling clock edge, and the port budget leaves 320 ps of the cycle::

  Startpoint: scan_lockup_7_end (negative level-sensitive latch clocked by clk)
  Endpoint: scan_out[7] (output port clocked by clk)
   500.0  500.0   clock clk (fall edge)
    66.2  566.2 v scan_lockup_7_end/Q (DLLx1_ASAP7_75t_R)
    28.1  594.3 v rebuffer1976/Y (BUFx3_ASAP7_75t_SL)
    5.6   599.9 v scan_out[7] (out)
  -650.0  320.0   output external delay
          -279.9   slack (VIOLATED)

This is a constraint matter, not a layout one. The scan outputs carry
shifted data only, at the shift rate. The ``func`` and ``capture`` files
apply the functional output budget (65% of 1 ns) to them.

The worst internal path meets by 19.1 ps. It runs from the dose input
wrapper ``u_wrap.core_dose_value[0]`` through a fan-out of 13 and a
carry chain of the deposit multiplier into
``u_deposit.gen_mult[2].u_mult.part_q[59]`` (908.8 ps arrival, 42.1 ps
setup). No path needs an RTL change at this stage.

Not checked
===========

Hold with a clock tree, routing, drop and the sign-off checks have not run
on this placement. A second run from a clean floorplan gave the same
figures to the 0.1 ps.
