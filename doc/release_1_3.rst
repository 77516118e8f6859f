===================
Release notes, 1.3
===================

Release 1.3 of the six-pole heating correction engine ``hce_top``:
revision 2 of the specification, made as an engineering change order
(ECO 1) on the signed-off top of release 1.2. The released database is the
ECO top (``build/eco/hce_top_eco1_final.*``, from ``make eco-final``) with
the partitions of release 1.2, which the change does not touch: their
database, abstract and sign-off run stand.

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
   found by name, and the unchanged ones
   proved equal; their fan-in cones are copied into the routed 1.2 top
   (678 cells), dead gates swept (765), new cells placed in free sites with
   every existing cell locked (0 moved), the new registers hung on the
   nearest clock leaves and stitched into chain 6 (689 flops, no lockup),
   setup repaired on the new logic alone, touched nets routed again.
   ``rtl/``, ``model/`` and ``tb/`` stay revision 1; ``make`` still
   rebuilds release 1.2 unchanged.

What each level's sign-off gave
===============================

1. ``hce_pole``: release 1.2's run and release bars, SIGNOFF PASS
   (``runs/release_1_2.rst``).
2. ``hce_top`` of 1.2: SIGNOFF PASS, release bars passed.
3. ``hce_top_eco1``: SIGNOFF FAIL on one check, levels (the partition's
   GDS file was written again by the rebuild, and no partition run judged
   that file); 29 checks pass, frozen and the ECO goals among them
   (``runs/release_1_3.rst``). The ECO is not signed off, and the tag
   ``v1.3`` is not set.

What is open
============

See ``runs/release_1_3.rst``, section "Open".
