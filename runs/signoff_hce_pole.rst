==========================================
Run signoff_hce_pole_3: partition sign-off
==========================================

``signoff run signoff/hce_pole.toml -j 8 --record --out build/signoff/hce_pole``
on layout pole_route_6 (the flow's final layout of commit 01ea047 with the
pending list of the following commit). Run time 13 minutes.

Verdict: ``SIGNOFF PASS hce_pole: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``

The run before it, on the same layout, failed only ``clocks`` and
``gatesim``, each on a pending row that no longer matched a failure: the
typical-corner clock slew, the BIST fault selector and the TAP run's
assertion now pass. The rows were removed. The run before that, on the
layout of commit f5c724a, stopped in every netlist reader (rtl, structure,
crossings, equiv, power, ir, gatesim): the memory clock buffers' nets had
the instances' names (``hce_memclk_N``), which a Verilog netlist cannot
hold. The flow now names the nets ``hce_memclk_N_clk``; it was stopped
after 66 s.

Groups, in the order the run reported them::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 12 s
  PASS  grid         7 of 7 items passed, 19 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  structure    7 of 7 items passed, 26 s
  PASS  design       14 of 14 items passed, 38 s
  PASS  lvs          7 of 7 items passed, 77 s
  PASS  equiv        6 of 6 items passed, 120 s
  PASS  macros       7 of 7 items passed, 156 s
  PASS  parasitics   3 of 3 items passed, 248 s
  PASS  electrical   25 of 25 items passed, 248 s
  PASS  corners      17 of 17 items passed, 250 s
  PASS  slack        72 of 72 items passed, 250 s
  PASS  routing      5 of 5 items passed, 257 s
  PASS  crossings    6 of 6 items passed, 385 s
  PASS  bench        15 of 15 items passed, 391 s
  PASS  constrained  33 of 33 items passed, 521 s
  PASS  exceptions   3 of 3 items passed, 522 s
  PASS  clocks       20 of 20 items passed, 522 s
  PASS  sdc          38 of 38 items passed, 522 s
  PASS  coverage     3 of 3 items passed, 556 s
  PASS  power        3 of 3 items passed, 606 s
  PASS  drc          3 of 3 items passed, 621 s
  PASS  rtl          7 of 7 items passed, 627 s
  PASS  ir           2 of 2 items passed, 676 s
  PASS  gatesim      24 of 24 items passed, 686 s
  PASS  mutants      2 of 2 items passed, 753 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared

Figures (also in ``runs/signoff.csv``)::

  bench_lanes=4
  bench_sparse_cycles_per_shot=4
  bench_dense_cycles_per_shot=24
  bench_bist_cycles=9330
  bench_wordshare_cycles_per_shot=22.873
  synth_cells=25395
  die_area_um2=14371
  core_area_um2=13858
  cell_area_um2=4935.1
  wire_length_um=2.039e+05
  power_mw=43.678
  period_ns=1
  setup_slack_ns=0.0249
  hold_slack_ns=0.008898
  timed_endpoints=55122
  exceptions=10
  excepted_endpoints=0
