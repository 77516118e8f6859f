===================
Release notes, 1.3
===================

Release 1.3 of the six-pole heating correction engine ``hce_top``:
revision 2 of the specification, made as an engineering change order
(ECO 1) on the signed-off top of release 1.2. The released database is the
ECO top ``hce_top_eco1`` (``build/eco/hce_top_eco1_final.*``, from ``make
eco-final``) with the partitions of release 1.2, which the change does not
touch: their database, abstract and views stand. The release run is
recorded in ``runs/release_1_3.rst``.

What changed since 1.2
======================

1. A limit events register at 0x000C: low and high flags for shots whose
   corrector factor came out 0 or 65535, and a saturating count; write-1
   clears; an event wins over a clear of its flag (specification, section
   "Limit events register (revision 2)"; Engine interfaces).
2. Identification 0x4843_4502 over AXI, IDCODE 0x2EC0_6001 through the TAP.
3. The change was reviewed as text before its RTL patch was committed
   (design review, section "Review of revision 2"; RV2-1 to RV2-17).
4. How it was made (``runs/eco_1.rst``): the patched RTL (``eco/rtl.patch``)
   is synthesized with the project's synthesis; the 21 new registers and
   the 58 changed end points (35 by the patch, 23 by synthesis alone) are
   found by name, and the unchanged ones proved equal; their fan-in cones
   are copied into the routed 1.2 top (678 cells), dead gates swept (765),
   new cells placed in free sites with every existing cell locked (0
   moved), the new registers hung on the nearest clock leaves and stitched
   into chain 6 (689 flops, no lockup), setup repaired on the new logic
   alone, touched nets routed again. ``rtl/``, ``model/`` and ``tb/`` stay
   revision 1; the flow's targets still rebuild release 1.2 unchanged
   (final DEFs equal to 1.2's, sha256 c7d12add5b98 partition and
   7be5574d89b3 top).
5. The scan chain order of revision 2: chain 6 of the top holds the 21 new
   registers behind ``u_regs.req_ack`` (test description, section Scan
   chains; the hand-off's ``chain_order.txt``).

What each level's sign-off gave
===============================

From one ``make signoff`` on a clean checkout of commit 754f678, 32 of 32
steps passed:

1. ``hce_pole``: SIGNOFF PASS; setup +26.6 ps, hold +9.4 ps, static drop
   0.296%. Release bars (``signoff run --release``): SIGNOFF PASS, 29
   checks.
2. ``hce_top`` of 1.2: SIGNOFF PASS; setup +80.3 ps, hold +8.5 ps.
3. ``hce_top_eco1``: SIGNOFF PASS, 30 checks, ``[frozen]`` 5 of 5 (1.2
   top's final DEF as start; placement, pins, outline and clock tree kept
   except the 765 swept cells and the 21 new registers); setup +50.0 ps,
   hold +8.4 ps, static drop 0.251%; goals cells_added 939 of 1,398,
   cells_removed 765 of 1,540, cells_moved 0, nets_rerouted 4,305 of
   8,422. Release bars (``signoff run --release``): SIGNOFF PASS, 31
   checks.

Hand-off
========

``make handoff`` writes ``build/handoff/hce_pole`` (the 1.2 partition's
views), ``build/handoff/hce_top`` (the 1.2 top, for reference) and
``build/handoff/hce_top_eco1`` (the released top: GDS, LEF, Liberty per
corner, netlist, SPEF per corner, SDC per mode, chain order), each with
its manifest; ``make handoff-check`` passed 105, 89 and 89 items. The ECO
top's views carry the design's name, ``hce_top``.

What is open
============

See ``runs/release_1_3.rst``, section "Open".
