==========================================================
Sign-off report excerpts: release 1.3 run (commit 754f678)
==========================================================

The check lines and verdicts of the three whole sign-off runs of
release 1.3's ``make signoff`` (``runs/release_1_3.rst``), copied from
the step logs ``build/steps/signoff-pole.log``, ``signoff-top.log`` and
``signoff-eco.log`` of that run's build; notes and item lines are left
out. Layouts: partition ``pole_route_8``, 1.2 top ``top_route_15``, ECO
top ECO 1 on ``top_route_15`` (final DEF sha256 e4abd9b368d7).

hce_pole
--------

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 18 s
  PASS  grid         7 of 7 items passed, 27 s
  PASS  size         2 of 2 items passed, 32 s
  PASS  structure    7 of 7 items passed, 36 s
  PASS  design       14 of 14 items passed, 68 s
  PASS  lvs          7 of 7 items passed, 140 s
  PASS  equiv        6 of 6 items passed, 190 s
  PASS  crossings    6 of 6 items passed, 353 s
  PASS  parasitics   3 of 3 items passed, 378 s
  PASS  electrical   25 of 25 items passed, 380 s
  PASS  slack        72 of 72 items passed, 382 s
  PASS  corners      17 of 17 items passed, 382 s
  PASS  macros       7 of 7 items passed, 586 s
  PASS  routing      5 of 5 items passed, 701 s
  PASS  drc          3 of 3 items passed, 789 s
  PASS  bench        15 of 15 items passed, 852 s
  PASS  exceptions   3 of 3 items passed, 920 s
  PASS  constrained  33 of 33 items passed, 920 s
  PASS  clocks       20 of 20 items passed, 920 s
  PASS  sdc          38 of 38 items passed, 920 s
  PASS  coverage     3 of 3 items passed, 949 s
  PASS  power        3 of 3 items passed, 965 s
  PASS  rtl          7 of 7 items passed, 1035 s
  PASS  ir           2 of 2 items passed, 1098 s
  PASS  gatesim      24 of 24 items passed, 1207 s
  PASS  mutants      2 of 2 items passed, 1285 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS hce_pole: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

hce_top (release 1.2)
---------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 20 s
  PASS  size         2 of 2 items passed, 33 s
  PASS  structure    7 of 7 items passed, 36 s
  PASS  design       14 of 14 items passed, 46 s
  PASS  grid         7 of 7 items passed, 171 s
  PASS  bench        17 of 17 items passed, 292 s
  PASS  crossings    10 of 10 items passed, 305 s
  PASS  parasitics   3 of 3 items passed, 330 s
  PASS  electrical   25 of 25 items passed, 332 s
  PASS  corners      17 of 17 items passed, 336 s
  PASS  slack        84 of 84 items passed, 336 s
  PASS  macros       7 of 7 items passed, 343 s
  PASS  equiv        6 of 6 items passed, 404 s
  PASS  lvs          7 of 7 items passed, 538 s
  PASS  coverage     3 of 3 items passed, 649 s
  PASS  constrained  33 of 33 items passed, 754 s
  PASS  clocks       44 of 44 items passed, 754 s
  PASS  exceptions   3 of 3 items passed, 754 s
  PASS  sdc          40 of 40 items passed, 755 s
  PASS  power        5 of 5 items passed, 847 s
  PASS  routing      6 of 6 items passed, 924 s
  PASS  gatesim      24 of 24 items passed, 1015 s
  PASS  rtl          7 of 7 items passed, 1038 s
  PASS  ir           2 of 2 items passed, 1110 s
  PASS  mutants      2 of 2 items passed, 2280 s
  PASS  drc          3 of 3 items passed, 2314 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS hce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

hce_top_eco1 (released top)
---------------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 25 s
  PASS  size         2 of 2 items passed, 37 s
  PASS  structure    7 of 7 items passed, 40 s
  PASS  design       14 of 14 items passed, 68 s
  PASS  frozen       5 of 5 items passed, 81 s
  PASS  equiv        6 of 6 items passed, 123 s
  PASS  grid         7 of 7 items passed, 204 s
  PASS  crossings    10 of 10 items passed, 312 s
  PASS  parasitics   3 of 3 items passed, 358 s
  PASS  electrical   25 of 25 items passed, 358 s
  PASS  corners      17 of 17 items passed, 363 s
  PASS  slack        84 of 84 items passed, 364 s
  PASS  macros       7 of 7 items passed, 403 s
  PASS  bench        17 of 17 items passed, 446 s
  PASS  lvs          7 of 7 items passed, 500 s
  PASS  rtl          7 of 7 items passed, 503 s
  PASS  power        5 of 5 items passed, 514 s
  PASS  constrained  33 of 33 items passed, 830 s
  PASS  exceptions   3 of 3 items passed, 830 s
  PASS  clocks       44 of 44 items passed, 831 s
  PASS  sdc          40 of 40 items passed, 831 s
  PASS  coverage     3 of 3 items passed, 878 s
  PASS  routing      6 of 6 items passed, 907 s
  PASS  ir           2 of 2 items passed, 926 s
  PASS  gatesim      24 of 24 items passed, 1093 s
  PASS  mutants      2 of 2 items passed, 2264 s
  PASS  drc          3 of 3 items passed, 2426 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        10 of 10 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS hce_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
