===============
Layout pictures
===============

The pictures in this folder are generated files. ``make pictures-pole`` and
``make pictures-top`` draw them with ``flow/scripts/picture.tcl`` in
openroad's GUI, headless (``save_image``), from each level's final database
``6_final.odb``, read as the DEF that the flow's final stage writes from it
(``6_final.def``; openroad cannot read the router's ``.odb``). Each picture is
drawn at a fine resolution, scaled to its width and reduced to 64 colours
by ImageMagick (``magick``). A strip under each picture names the level,
the database and the colour of each layer shown. The script fails a
picture over 400 kB, and the top's overview over 150 kB. openroad's GUI
exits with 0 whatever happens, so the script writes ``pass`` or ``fail``
to a status file (``build/LEVEL/picture_final.status``), which the targets
read.

The targets draw whatever run the build folder holds. The pictures of the
routed layouts here were drawn in the run of commit 3d8a4f5 at 1.1 GHz
(``make signoff HCE_CORES=8`` from a clean checkout, 2026-12-25; not a
release): ``pictures-pole`` and ``pictures-top`` as steps of that run,
from the final DEFs with sha256 a49a95bf01f4 (partition) and 36cfcafe3eda
(top before the ECO), and ``make pictures-eco`` in the same build after
the run, from the ECO top's final DEF, sha256 1247ca15bde1. Release 1.4's
pictures are in its commit, 1055f3c. The placed
pictures (section "Pictures of the placed layouts") are older; that
section says which runs drew them.

Layer colours, the same in every picture: M1 violet, M2 blue, M3 green,
M4 yellow, M5 cyan, M6 red, M7 pink, M8 orange, M9 grey. Cut layers (vias)
are not drawn; a via shows as the pads of its metal layers.

Partition hce_pole
==================

Run ``reset_ordering_1_run_pole`` (``runs/runs.csv``), database
``build/pole/orfs/results/asap7/hce_pole/base/6_final.odb``.

``hce_pole_final.png`` (800 x 832 px, 205 kB)
   The whole partition, 119.88 um square. The eight 128 x 64 SRAMs
   (``gen_bank[0]`` to ``gen_bank[7]``) are shaded dark blue by their M4
   obstruction. The standard cells show as grey texture between them. The
   supply straps of both nets run on M5 (cyan, vertical, one every
   1.35 um over the logic, ``runs/pole_grid_4.rst``) and M6 (red,
   horizontal, one every 2.7 um). The M1 and M2 rails of the rows are not drawn;
   ``hce_pole_zoom.png`` shows them.

``hce_pole_route_M4_M5_M6.png`` (1000 x 1032 px, 358 kB)
   Signal wires on M4 (yellow, horizontal), M5 (cyan, vertical) and M6
   (red, horizontal), with the SRAMs outlined. Clock, scan and reset nets
   are drawn with the signal nets; supply nets are not.

``hce_pole_zoom.png`` (1000 x 657 px, 78 kB)
   A window of 8.0 x 5.0 um at x 56.0 um, y 56.0 um, with M1, M2 and M3
   only. The cells show by their M1 pin shapes (violet). The long blue
   lines at a 0.27 um pitch are the rails over the row boundaries: M2
   drawn over M1. The short green bars along them are the M3 pads of the
   via stacks from the rails to the straps. The other blue (M2, horizontal)
   and green (M3, vertical) wires are signal routing.

``hce_pole_congestion.png`` (1000 x 1031 px, 254 kB)
   openroad's RUDY congestion estimate of the final placement over the
   whole partition, from blue (0%) to red (100%), with its legend. The
   SRAMs show as uniform, since RUDY takes their area as blocked.

Top hce_top
===========

Run ``reset_ordering_1_run_top`` (``runs/runs.csv``), database
``build/top/orfs/results/asap7/hce_top/base/6_final.odb``. The partitions
are drawn from their abstract (``build/pole/abstract/hce_pole.lef``).

``hce_top_final.png`` (800 x 598 px, 47 kB)
   The whole top, 379.944 x 268.920 um. The six partitions ``u_pole0`` to
   ``u_pole5`` are shaded dark blue by their M6 obstruction. The standard
   cells of the spine (the band between the two rows of partitions) and of
   the two vertical channels show as grey texture. The VDD straps run on M8
   (orange, horizontal) and M9 (grey, vertical). The VSS straps, two of
   three M9 straps, lie between them and are left out, so that the cells
   show; with them the two layers cover the die.

``hce_top_route_M4_M5.png`` and ``hce_top_route_M6_M7.png`` (1200 x 881 px, 77 kB and 59 kB)
   Signal wires on M4 (yellow) and M5 (cyan), and on M6 (red) and M7
   (pink), with the partitions outlined. The spine carries most wires; the
   east channel carries the wires to the south pins.

``hce_top_zoom.png`` (1000 x 657 px, 57 kB)
   A window of 8.0 x 5.0 um at x 186.0 um, y 132.0 um, in the spine near
   the clock root, with M1, M2 and M3 only, drawn as ``hce_pole_zoom.png``.

``hce_top_spine_density.png`` (1200 x 202 px, 27 kB)
   openroad's placement density heat map of the spine, in 5 um bins, with
   half the spine's height of partitions above and below it. The spine runs
   from y 120.96 um to y 147.96 um across the die. Fill cells are not
   counted: with them every bin of the rows would be full. Over the 372
   bins that lie wholly inside the spine the density is 37.3% on average
   and 73.3% at most, as the script prints them. The partitions
   count as full. The two ends of the spine are nearly empty.

``hce_top_congestion.png`` (1200 x 202 px, 58 kB)
   openroad's RUDY congestion estimate over the same window. RUDY takes the
   partitions as blocked.

Pictures of the placed layouts
==============================

``hce_pole_place.png`` and ``hce_top_place.png`` are drawn by
``make report-pole`` and ``make report-top`` from the placed layouts
(``3_6_place_repair_timing``) with instance outlines only. They are 1.15 MB
and 0.78 MB, over the sizes above, since those targets neither scale nor
reduce them. They were drawn in the working builds of 2026-12-22 (commits
635e318 and bf5036b), before the RTL freeze's later changes, and show the
placement of that time, not of release 1.4.


Change order top hce_top_eco1
=============================

Run ``reset_ordering_1_run_eco`` (``runs/runs.csv``), database
``build/eco/orfs/results/asap7/hce_top/base/6_final.odb``.

``hce_top_eco1_final.png`` (800 x 598 px, 47 kB; the README's picture)
  The ECO 1 top (revision 2) as ``hce_top_final.png`` draws the top
  before the ECO: partitions, spine and channel cells, VDD straps on M8
  and M9. Its 851 added cells sit in free sites of the spine; no existing
  cell moved.
``hce_top_eco1_route_M4_M5.png``, ``hce_top_eco1_route_M6_M7.png``
  Signal wiring of the ECO top by layer pair.
``hce_top_eco1_zoom.png``
  The same window of the spine as ``hce_top_zoom.png``.


Speed grade 1.1 GHz, trial x-f2
===============================

Trial x-f2 of run ``grade_2`` (``runs/grade_2.rst``): main at fbb74a4,
8 threads, drawn by ``make pictures-pole pictures-top pictures-eco`` in
that trial's clone and copied here under new names; not a release run.
The pictures above are of the later run of commit 3d8a4f5.

``grade2_hce_pole_final.png``
  The partition at 1.1 GHz (final DEF sha256 a49a95bf01f4): memories,
  cells, M5 straps every 1.35 um and M6 straps every 2.7 um.
``grade2_hce_top_final.png``
  The top on that partition (final DEF sha256 03b938be8787).
``grade2_hce_top_eco1_final.png``
  ECO 1 replayed on that top (final DEF sha256 fb091b75a3a1); it fails
  sign-off's slew and hold checks (``runs/grade_2.rst``).
