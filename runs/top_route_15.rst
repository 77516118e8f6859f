=====================================================
Run top_route_15: the breakpoint compare as a tree
=====================================================

Layouts: partition ``pole_route_8`` (unchanged, views written again from
its final layout); top ``top_route_14`` (to global route) and
``top_route_15`` (to GDS). Flow runs of 2026-12-23, 8 threads.

Cause
=====

``top_route_11`` missed setup in the flow's final report by 53.6 ps, every
miss in one cone: the corrector bank's breakpoints ``u_regs.bp_table``
through the breakpoint compare to the dose corrector's edge-14 registers
``u_pwl.sl14``, ``d14`` and ``of14``. The routed repair
(``tools/route_repair.tcl``) closed it to +2.2 ps, and flat timing gave the
same +2.2 ps. The failing path of ``top_route_13`` (same tree and cone),
read again on its final layout:

1. Logic, 767 ps. The compare ``s >= bp[m]`` was the sign of the
   difference ``s - bp[m]``, and synthesis built that difference as a
   ripple chain of 14 full-adder carries (515 ps from the register's
   output to the chain's end). The one-hot select and the 16-way AND-OR
   followed it.
2. Skew, -31 ps. The bank registers are clocked behind two clock gates
   (``u_regs.u_seg_clkgate`` and an inferred gate per entry). Their mean
   arrival at the slow corner is 546.7 ps against 540.8 ps at ``sl14``
   and 542.4 ps at ``u_sched``: 5.9 ps late. The rest is the sign-off
   derates (+/-5%) on the branches below the last common buffer: five
   stages (204 ps late) to the bank against four (172 ps early) to
   ``sl14``. The 71 ps between the bank's late arrival and ``sl14``'s
   early arrival includes 40 ps of common path, which clock pessimism
   removal gives back.

Changes
=======

1. RTL (``rtl/hce_pwl.sv``): the compare is a tree of four levels of
   (greater, equal) pairs over the 15 bits. The differences are still
   formed beside it, for ``d``, and no longer feed the select. Registers,
   edges and the loop (D = 23) are unchanged. A proof of the new module
   against the old one (Yosys ``equiv_make``, ``equiv_simple -seq 2``,
   ``equiv_induct``) proved all 658 equivalence points. Sign-off's front
   end at the top passed on the change: lock, design, bench (17 of 17)
   and coverage.
2. Flow constraints (``constraints/hce_top_flow.sdc``): scan outputs get
   the time that shift mode leaves them, an output delay of -500 ps at
   the flow's period. With the old delay of 0 at 1 GHz, a partition's
   chain end (launched on the falling edge, 406 ps clock-to-output in
   the view) had 500 ps where shift gives 1000 ps, and it became the
   worst path once the compare was fast: ``scan_out[8]`` at -49.2 ps at
   global route in ``top_route_14``. Sign-off's modes are unchanged.
3. The routed repair now reports the routed layout before it repairs.

The clock tree is unchanged. The tree builder brings the gated registers
to the clock's register mean already (below); the derate share of the
skew follows from the depth of a gated branch.

Results
=======

=====================================  ============  ============
Figure                                 top_route_11  top_route_15
=====================================  ============  ============
Synthesized cells                      12,875        13,428
Setup after the tree (estimates)       ..            +56.2 ps
Setup at global route (estimates)      -62.8 ps      +65.6 ps
Setup, routed, before routed repair    -52.8 ps      +73.46 ps
Setup, routed, after routed repair     +2.9 ps       +73.46 ps
Setup, flow's final report             -53.6 ps      +73.42 ps
Hold, flow's final report              +10.1 ps      +8.93 ps
Sign-off setup, slow                   -42.8 ps      +80.3 ps
Sign-off hold, fast                    ..            +8.5 ps
Cell area (design area)                89,994 um2    90,132 um2
=====================================  ============  ============

1. ``top_route_11``'s routed-repair figure is that of ``top_route_13``,
   which is the same layout with the setup-only repair.
2. The routed repair of ``top_route_15`` resized no cell and added no
   buffer; one net was routed again. It stays as a safety net.
3. Sign-off figures: ``signoff run signoff/hce_top.toml --only
   slack,electrical,clocks``, all modes and corners. Worst setup: func,
   slow, ``u_sched.ent_age[4][2]`` to ``u_pwl.dose_hi17[23]``. Worst hold:
   fast, ``u_sched.g_entry[1].shot_q[82]`` to ``g_entry[3].shot_q[82]``
   (shift path).
4. Mean register arrivals after the tree of ``top_route_15`` (slow,
   estimates): bank breakpoints 565.6 ps, ``sl14`` 567.4 ps, ``u_pwl``
   566.1 ps, ``u_sched`` 564.3 ps.
5. The capture drop check (``make capture-ir``) on ``pole_route_8`` and
   ``top_route_15`` passes 24 of 24 against the revised division: top
   1.453% (VDD) and 1.205% (VSS) against 1.58%, partition 0.660% and
   0.697% against 0.82%, worst sum 2.113%.
