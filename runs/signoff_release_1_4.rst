=========================================
Sign-off report excerpts, release 1.4
=========================================

The check lines and verdict of each level's sign-off run in release 1.4's
build (``runs/release_1_4.rst``), copied from the runs' output without
their notes. The full reports (``build/signoff/NAME/report.json``) stay
in the build.

hce_pole
--------

From the release run, commit f6f7e73.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 19 s
  PASS  grid         7 of 7 items passed, 27 s
  PASS  size         2 of 2 items passed, 31 s
  PASS  structure    7 of 7 items passed, 36 s
  PASS  design       14 of 14 items passed, 41 s
  PASS  lvs          7 of 7 items passed, 128 s
  PASS  crossings    6 of 6 items passed, 319 s
  PASS  parasitics   3 of 3 items passed, 364 s
  PASS  electrical   25 of 25 items passed, 364 s
  PASS  slack        72 of 72 items passed, 366 s
  PASS  corners      17 of 17 items passed, 366 s
  PASS  equiv        6 of 6 items passed, 373 s
  PASS  macros       7 of 7 items passed, 598 s
  PASS  bench        15 of 15 items passed, 600 s
  PASS  coverage     3 of 3 items passed, 602 s
  PASS  constrained  33 of 33 items passed, 756 s
  PASS  clocks       20 of 20 items passed, 756 s
  PASS  exceptions   3 of 3 items passed, 756 s
  PASS  sdc          38 of 38 items passed, 756 s
  PASS  routing      5 of 5 items passed, 788 s
  PASS  rtl          7 of 7 items passed, 803 s
  PASS  power        3 of 3 items passed, 837 s
  PASS  drc          3 of 3 items passed, 882 s
  PASS  ir           2 of 2 items passed, 978 s
  PASS  gatesim      24 of 24 items passed, 1131 s
  PASS  mutants      2 of 2 items passed, 1244 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS hce_pole: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

hce_top (before the ECO)
------------------------

From the release run, commit f6f7e73.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 14 s
  PASS  size         2 of 2 items passed, 21 s
  PASS  structure    7 of 7 items passed, 24 s
  PASS  design       14 of 14 items passed, 27 s
  PASS  crossings    10 of 10 items passed, 103 s
  PASS  grid         7 of 7 items passed, 143 s
  PASS  equiv        6 of 6 items passed, 211 s
  PASS  macros       7 of 7 items passed, 280 s
  PASS  coverage     3 of 3 items passed, 297 s
  PASS  parasitics   3 of 3 items passed, 348 s
  PASS  electrical   25 of 25 items passed, 350 s
  PASS  corners      17 of 17 items passed, 352 s
  PASS  bench        17 of 17 items passed, 352 s
  PASS  slack        84 of 84 items passed, 353 s
  PASS  rtl          7 of 7 items passed, 469 s
  PASS  lvs          7 of 7 items passed, 486 s
  PASS  power        5 of 5 items passed, 688 s
  PASS  exceptions   3 of 3 items passed, 739 s
  PASS  constrained  33 of 33 items passed, 739 s
  PASS  clocks       44 of 44 items passed, 739 s
  PASS  sdc          40 of 40 items passed, 740 s
  PASS  gatesim      24 of 24 items passed, 812 s
  PASS  routing      6 of 6 items passed, 823 s
  PASS  ir           2 of 2 items passed, 955 s
  PASS  mutants      2 of 2 items passed, 2362 s
  PASS  drc          3 of 3 items passed, 2471 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS hce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

hce_top_eco1 (released top)
---------------------------

From the second run of the ECO's steps, commit 9af2780.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 35 s
  PASS  size         2 of 2 items passed, 47 s
  PASS  structure    7 of 7 items passed, 52 s
  PASS  frozen       5 of 5 items passed, 100 s
  PASS  design       14 of 14 items passed, 107 s
  PASS  equiv        6 of 6 items passed, 168 s
  PASS  grid         7 of 7 items passed, 242 s
  PASS  bench        17 of 17 items passed, 383 s
  PASS  crossings    10 of 10 items passed, 398 s
  PASS  macros       7 of 7 items passed, 414 s
  PASS  parasitics   3 of 3 items passed, 461 s
  PASS  electrical   25 of 25 items passed, 462 s
  PASS  slack        84 of 84 items passed, 470 s
  PASS  corners      17 of 17 items passed, 475 s
  PASS  coverage     3 of 3 items passed, 567 s
  PASS  lvs          7 of 7 items passed, 738 s
  PASS  power        5 of 5 items passed, 798 s
  PASS  rtl          7 of 7 items passed, 884 s
  PASS  routing      6 of 6 items passed, 1155 s
  PASS  exceptions   3 of 3 items passed, 1261 s
  PASS  constrained  33 of 33 items passed, 1261 s
  PASS  clocks       44 of 44 items passed, 1261 s
  PASS  sdc          40 of 40 items passed, 1262 s
  PASS  ir           2 of 2 items passed, 1414 s
  PASS  gatesim      24 of 24 items passed, 1427 s
  PASS  mutants      2 of 2 items passed, 2958 s
  PASS  drc          3 of 3 items passed, 3092 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        10 of 10 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS hce_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults
