=====================================================
Run release_1_1: make signoff from a clean checkout
=====================================================

The release run of commit 694bc32: a fresh clone, ``build/`` a link to an
empty folder, ``make signoff HCE_CORES=8 SIGNOFF_FLAGS=--record`` on this
machine (15 cores, 47 GB), from 07:28 UTC on 2026-12-23. Layouts
``pole_route_8`` and ``top_route_13``.

How it ran
==========

1. ``final-pole`` to ``signoff-top`` ran in the step runner in order: both
   flows to GDS, the final reports, the partition's whole sign-off run,
   then the top's.
2. Once the layouts were written, the steps that read only them ran in a
   second runner beside the sign-off runs: ``measure-cells measure-chains
   measure-growth eq-pole shift-pole-4s shift-top-4s tck-gates reset-x
   flat-sta-icg flat-sta pictures-pole pictures-top``, then
   ``measure-clock``. ``capture-ir`` ran once the top's sign-off run had
   written its static drop.
3. When the top's sign-off run had ended, the first runner was stopped at
   its next step, and ``gatesim-record`` (with ``GATESIM_RUN=gatesim_3``)
   and ``handoff handoff-check abstract-check`` ran side by side. The
   record's top chain table came out "not traced": the chain files were
   already built by ``shift-top-4s``, so make did not run the tracer again.
   The chain files were removed and ``gatesim-record`` ran once more
   (08:43 UTC); that record is committed.
4. ``--record`` wrote each level's figures to ``runs/signoff.csv``, so the
   ``record`` check of this run is "not applicable"; the file is committed
   from this run. The lock check is not applicable in a clone outside the
   project's folder; ``signoff lock`` passes in the project.

A first release run of 1.1, from commit ca8b672, was set aside. Both
levels gave SIGNOFF PASS, but ``make measure-cells`` found the top's hold
buffers at 8.19% of cell area against the 8% target: the top's routed
repair had also padded ends that met hold narrowly (layout
``top_route_12``, ``runs/pole_grid_3.rst``). Its ``make handoff`` also
stopped in the chain order script, whose trace limit the routed repair's
repeaters exceeded; commit a4957c7 raised the limit. Commit 694bc32 makes
the routed repair for setup alone, and this run started again from an
empty ``build/``.

Verdicts
========

::

  SIGNOFF PASS hce_pole: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS hce_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Figures (sign-off)
==================

=====================  =================  ==============
Figure                 hce_pole           hce_top
=====================  =================  ==============
Setup slack            +26.6 ps           +13.1 ps
Hold slack             +9.4 ps            +8.9 ps
Power (workload)       44.37 mW           268.41 mW
Static drop VDD / VSS  0.29% / 0.30%      0.26% / 0.18%
Synthesized cells      35,385             12,875
Placed cells           40,049             21,955
Cells, all levels      ..                 225,116
Cell area              6,229.1 um2        3,636.6 um2
Wire length            281,587 um         238,384 um
Coverage, lines        100%               99.3%
Coverage, branches     100%               95.4%
Mutants, all           29 of 30           27 of 30
Mutants, control       16 of 20           17 of 20
Bench                  sparse 4.000, de   nse 24.000, wordshare 4.000, BIST 9,330 cycles
=====================  =================  ==============

The top's worst setup path runs from the corrector bank's
``u_regs.bp_table[1][0]`` to the dose corrector's ``u_pwl.sl14[14]``. The
top's drc ran the kit's deck on 206 of the die's 1,026 windows, as
sign-off draws them; 16 rules that stock blocks break too are not judged.

Project scripts
===============

========================  ======  ==============================================
Step                      Result  Figures
========================  ======  ==============================================
eq-pole                   pass    final netlist equal to the RTL
gatesim-record            pass    shift, TAP and BIST on the final netlists;
                                  ``runs/gatesim.rst`` (run ``gatesim_3``)
shift-pole-4s             pass    8 chains, 1,351 shift cycles at 10 ns
shift-top-4s              pass    192 of 192
tck-gates, reset-x        pass    11 clock gates on ``tck``, every SE constant;
                                  no control output unknown after reset
measure-cells             pass    SLVT 11.20% / 8.85%; hold buffers 2.62% /
                                  5.24% of cell area (partition / top)
measure-chains            pass    partition chains 838 and 839; top at most 669
measure-clock             pass    skew 17.5 ps partition, 27.5 ps top; the six
                                  instances 5.8 to 28.6 ps before the top's mean
                                  (30 ps allowed)
measure-growth            pass    partition 35,393 instances at synthesis
capture-ir                fail    partition 0.660% VDD, 0.697% VSS (goal
                                  1.4%); top 1.453% VDD, 1.205% VSS (goal
                                  1.0%); sums at capture 12 of 12 within
                                  2.4%, worst 2.113%; sums at the workload 12
                                  of 12, worst 0.511%
flat-sta-icg              pass    the clock-gate case
flat-sta                  pass    15 of 15 sessions; slow setup +2.2 ps,
                                  hold +7.6 ps at fast; every register clocked
pictures-pole, -top       pass    ``doc/img/``
handoff, handoff-check    pass    both levels' views and manifests, the
                                  partition's data-path views among them
                                  (105 and 89 items)
abstract-check            pass    102 of 102; LEF against GDS 25 of 25. The
                                  tck-to-clk bounds, timed with the data-path
                                  view: ``scan_in`` -13.88 ps from flat at slow
                                  (tolerance 42.25 ps); the normal view would
                                  have given +192.51 ps
========================  ======  ==============================================

Sign-off groups
===============

Partition::

  N/A   lock         [line shortened here: the locked copy lies outside the clone, so nothing was compared]
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 21 s
  PASS  grid         7 of 7 items passed, 29 s
  PASS  size         2 of 2 items passed, 34 s
  PASS  structure    7 of 7 items passed, 39 s
  PASS  design       14 of 14 items passed, 66 s
  PASS  lvs          7 of 7 items passed, 129 s
  PASS  equiv        6 of 6 items passed, 131 s
  PASS  crossings    6 of 6 items passed, 172 s
  PASS  macros       7 of 7 items passed, 219 s
  PASS  parasitics   3 of 3 items passed, 574 s
  PASS  electrical   25 of 25 items passed, 575 s
  PASS  corners      17 of 17 items passed, 577 s
  PASS  slack        72 of 72 items passed, 578 s
  PASS  rtl          7 of 7 items passed, 634 s
  PASS  coverage     3 of 3 items passed, 776 s
  PASS  bench        15 of 15 items passed, 779 s
  PASS  routing      5 of 5 items passed, 831 s
  PASS  drc          3 of 3 items passed, 887 s
  PASS  exceptions   3 of 3 items passed, 1014 s
  PASS  constrained  33 of 33 items passed, 1015 s
  PASS  clocks       20 of 20 items passed, 1015 s
  PASS  sdc          38 of 38 items passed, 1015 s
  PASS  gatesim      24 of 24 items passed, 1248 s
  PASS  power        3 of 3 items passed, 1255 s
  PASS  ir           2 of 2 items passed, 1297 s
  PASS  mutants      2 of 2 items passed, 1317 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS hce_pole: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Top::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   lock         [line shortened here: the locked copy lies outside the clone, so nothing was compared]
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 18 s
  PASS  size         2 of 2 items passed, 24 s
  PASS  structure    7 of 7 items passed, 26 s
  PASS  design       14 of 14 items passed, 34 s
  PASS  parasitics   3 of 3 items passed, 240 s
  PASS  electrical   25 of 25 items passed, 242 s
  PASS  slack        84 of 84 items passed, 246 s
  PASS  crossings    10 of 10 items passed, 248 s
  PASS  corners      17 of 17 items passed, 250 s
  PASS  grid         7 of 7 items passed, 268 s
  PASS  equiv        6 of 6 items passed, 328 s
  PASS  power        5 of 5 items passed, 425 s
  PASS  lvs          7 of 7 items passed, 451 s
  PASS  macros       7 of 7 items passed, 480 s
  PASS  bench        17 of 17 items passed, 512 s
  PASS  constrained  33 of 33 items passed, 620 s
  PASS  clocks       44 of 44 items passed, 620 s
  PASS  exceptions   3 of 3 items passed, 620 s
  PASS  sdc          40 of 40 items passed, 621 s
  PASS  ir           2 of 2 items passed, 644 s
  PASS  coverage     3 of 3 items passed, 644 s
  PASS  routing      6 of 6 items passed, 718 s
  PASS  gatesim      24 of 24 items passed, 802 s
  PASS  rtl          7 of 7 items passed, 883 s
  PASS  drc          3 of 3 items passed, 2008 s
  PASS  mutants      2 of 2 items passed, 2053 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS hce_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Report excerpts
===============

Worst items of slack and ir, from each level's ``report.json``::

  hce_pole setup/func/SS 0.026642 ns (at least 0), u_ctrl.deposit_cy[1]$_DFFE_PP_/QN to u_merge.factor_q[38]$_DFF_P_/D
  hce_pole hold/func/FF  0.009376 ns (at least 0), u_reread.reread_q[48]$_DFFE_PP_/QN to u_reread.reread_q[58]$_DFFE_PP_/SI
  hce_pole drop/VDD      0.29271 % (at most 1.4), 2.05 mV at u_mem.gen_bank[4].u_collar.u_ram (110.44, 108)
  hce_pole drop/VSS      0.29643 % (at most 1.4), 2.08 mV at u_mem.gen_bank[4].u_collar.u_ram (110.44, 107.616)
  hce_top  setup/func/SS 0.013106 ns (at least 0), u_regs.bp_table[1][0]$_DFFE_PP_/QN to u_pwl.sl14[14]$_DFF_P_/D
  hce_top  hold/func/FF  0.008866 ns (at least 0), u_outq.u_fifo.g_entry[12].data_q[37]$_DFF_P_/QN to u_outq.head_data[37]$_DFFE_PP_/SI
  hce_top  drop/VDD      0.25843 % (at most 1), 1.81 mV at clkbuf_leaf_12_clk_root_y (197.586, 134.73)
  hce_top  drop/VSS      0.17643 % (at most 1), 1.23 mV at clkbuf_3_1__f_clk_root_y (231.228, 137.16)

The partition's ir fed VDD and VSS over their 22 M6 pin shapes; the top's
fed them at the 272 and 528 points of ``flow/top/power_sources.toml``.

Not run
=======

1. ``signoff run --release``: the release bars allow nothing open, and the
   project's capture drop check fails on the top's share.
2. The step runner's own repeats of the steps that the second runner had
   already run, after ``signoff-top``: the runner was stopped there.
