==============================================
Run top_place_2: the spine in data-flow order
==============================================

The top ``hce_top`` placed with the partition's placed abstract, at
1.0 GHz, through the post-placement timing repair. Timing is read from the
placed database with the ``func`` and ``capture`` mode constraints, slow
corner, ideal clocks and placement parasitics.

In the first run (top_place_1) the placer was free in the spine. It put
the output queue next to the input queue at the west (mean x of
``u_outq`` registers 149 um, of ``u_shotq`` 127 um) and the pole sum next to
the east partitions (254 um). This run adds inclusive regions
(``flow/scripts/top_regions.tcl``): input queue and scheduler in the west
35% of the spine, sum, corrector, registers, AXI, BIST and TAP in the
middle, output queue in the east 33%. Registers are grouped by their unit's
name; gates follow them.

Results
=======

===========================  ===============  ================
Figure (func and capture)    top_place_1      top_place_2
===========================  ===============  ================
Setup WNS, all endpoints     -370.8 ps        -395.2 ps
Setup TNS, all endpoints     -4114.0 ps       -7114.5 ps
Setup WNS without scan_out   +33.1 ps         -218.2 ps
Setup TNS without scan_out   0                -2237.5 ps
Hold WNS (ideal clocks)      +26.2 ps         +31.9 ps
Lockup latches in chains     56               96
===========================  ===============  ================

The scan outputs miss in both runs for the reason given in pole_place_1:
``scan_out[15:8]`` come from the partitions' end-of-chain lockup latches
(a falling-edge arc in the abstract) and ``scan_out[7:0]`` from the top's
own, against the functional output budget.

With the sum at the spine centre, the heat path from every partition to
``u_sum`` misses. The worst::

  u_pole5/heat_value[4] (hce_pole)                 197.2 ps, 34.1 fF on the pin
  seven buffers over the spine                     466.8 ps
  ripple of full adders of the six-input sum      1152.2 ps at u_sum.sum_value[13]/D
  required                                          933.9 ps
  slack                                            -218.2 ps

``hce_sum`` adds the six heats straight from the partition ports and
registers the total, so one cycle carries the partition's output, up to
130 um of spine wire and the whole six-input sum. The plan's stage budget
gives two cycles to "spine to top and six-input sum". This path needs an
RTL change: register the six heats on arrival at the spine, then sum in the
next cycle (the loop latency then grows by one edge, which the stage table
of the specification must show). In top_place_1 the same path met by
41.4 ps from ``u_pole2``, with the sum registers next to the east
partitions, against the plan's order. That was not tuned further.

Run top_place_3
===============

The same floorplan on the abstract of pole_place_2, with the dont-use list
held in every repair step. Setup WNS is -590.8 ps and TNS -8249.4 ps with
the scan outputs, and -237.3 ps and -3073.3 ps without them. The worst
internal path is again the heat sum, now from ``u_pole0`` to
``u_sum.sum_value[12]``. Hold WNS with ideal clocks is +30.5 ps. The chains
hold 104 lockup latches, since registers of ``clk`` and ``aclk`` alternate
along a stripe.

A further miss of -257.5 ps runs from the TAP's ``u_tap.testctrl[2]``
(``tck``) through the partition scan-out select to ``scan_out[12]``. The
select is static in test, so this is a constraint matter.

Not checked
===========

Clock tree, routing and drop. The repair in the floorplan and
post-placement steps of these two runs could use the platform's barred
``*xp*`` cells (HB1xp67 appeared as buffers); the flow now sets the
dont-use list in those steps too.
