==========================================
Run signoff_hce_top_4: top sign-off
==========================================

``signoff run signoff/hce_top.toml -j 8 --record --out build/signoff/hce_top``
on layout ``top_route_9`` (the top grid of run ``top_grid_1``), after the
partition's whole run gave SIGNOFF PASS on ``pole_route_6``. Run time
about 40 minutes; drc and mutants take most of it.

Verdict: ``SIGNOFF OPEN hce_top (not signed off): 26 passed; open: power, ir, goals; not applicable: frozen, antenna, rebuilt, faults, record``

Every other check passes. Power, ir and the drop goal are open, each on its
pending row: the locked top limits give the memory ``fakeram7_128x64``
1.5 mW under ``[power]``, and at the top the memories lie inside the
hardened partitions, so sign-off stops ("must be a macro of the layout").
The project's own capture analysis stands in (``runs/top_grid_1.rst``).
Run 3, on ``top_route_8``, gave the same verdict (setup +51.9 ps, hold
+9.2 ps); that grid missed the capture drop goal.
The window-sharing goal (DR-11) fails, as listed.

Earlier runs on the way:

1. Run 1 (layout ``top_route_7``) stopped in rtl and equiv: ``[[inserted]]``
   held the scan enable buffer's output pin, and sign-off holds inputs
   only. It also failed structure (AXI response bit 0 constant, address
   bits [1:0] and write data bits [31:16] unread: listed with the register
   map's reason), crossings (the BIST start register had been renamed
   ``start_req_q``), and the tap run of the gate simulation (SCAN_SHIFT
   shifted the netlist's chains under a live engine).
2. Run 2 (same layout) failed the tap run again on the bench's
   quiet-output check during the sweep, and levels, since the partition's
   run was going at the same time and its report was missing.
3. The layout ``top_route_6`` before them could not be read at all: the
   clock root buffer and its net had one name.

Groups, in the order the run reported them::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 15 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  structure    7 of 7 items passed, 31 s
  PASS  design       14 of 14 items passed, 42 s
  PASS  grid         7 of 7 items passed, 155 s
  PASS  crossings    10 of 10 items passed, 244 s
  PASS  parasitics   3 of 3 items passed, 283 s
  PASS  electrical   25 of 25 items passed, 283 s
  PASS  corners      17 of 17 items passed, 286 s
  PASS  slack        84 of 84 items passed, 287 s
  PASS  macros       7 of 7 items passed, 287 s
  OPEN  power        0 of 1 items passed, 415 s
  OPEN  ir           0 of 1 items passed, 415 s
  PASS  equiv        6 of 6 items passed, 427 s
  PASS  lvs          7 of 7 items passed, 458 s
  PASS  bench        17 of 17 items passed, 498 s
  PASS  coverage     3 of 3 items passed, 551 s
  PASS  rtl          7 of 7 items passed, 583 s
  PASS  constrained  33 of 33 items passed, 706 s
  PASS  clocks       44 of 44 items passed, 706 s
  PASS  exceptions   3 of 3 items passed, 706 s
  PASS  sdc          40 of 40 items passed, 706 s
  PASS  routing      6 of 6 items passed, 758 s
  PASS  gatesim      24 of 24 items passed, 900 s
  PASS  mutants      2 of 2 items passed, 1940 s
  PASS  drc          3 of 3 items passed, 2011 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        3 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared

Figures (also in ``runs/signoff.csv``)::

  bench_lanes=4
  bench_sparse_cycles_per_shot=4
  bench_dense_cycles_per_shot=24
  bench_bist_cycles=9330
  bench_wordshare_cycles_per_shot=22.873
  synth_cells=12812
  die_area_um2=1.0217e+05
  core_area_um2=1.0066e+05
  cell_area_um2=3650
  wire_length_um=2.3423e+05
  period_ns=1
  setup_slack_ns=0.030345
  hold_slack_ns=0.008356
  timed_endpoints=47736
  exceptions=14
  excepted_endpoints=1040
  max_delays_ns=31
  sparse_rate_vs_lanes=1
