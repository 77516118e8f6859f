==========================================================
Run pole_power_1: partition power recovery on the workload
==========================================================

The partition ``hce_pole`` drew 44.37 mW on the bench's workload at the
typical corner in release 1.3 (sign-off figure ``power_mw``). The goal of
release 1.4 is at most 40.0 mW, with the function and every other target
unchanged. This record holds the measurement before any change, the
causes ranked with their expected savings, each change with its estimate
and its measured saving, and the before-and-after table.

How the figures are made
========================

- Power: sign-off's power check of the partition (``signoff run
  signoff/hce_pole.toml``, check ``power``): the workload run
  (``+test=workload``) on the final netlist with extracted parasitics, at
  the typical corner, 1.0 GHz. ``power_mw`` is the instances' Liberty power
  plus 1.5 mW for each memory (the statement of work, requirement 7).
- Breakdown: ``scripts/power_breakdown.py`` (``make power-breakdown-pole``)
  on the same run's ``power/instances.tsv``, ``activity/activity.tcl`` and
  ``report.json``, and the final netlist that the run judged. Synthesis
  flattens the partition: a cell without a unit prefix is charged to the
  unit whose registers, memories or ports its output reaches first; a
  clock-tree cell to the unit of the sinks it clocks. The classes are
  registers (flip-flops and the lockup latches), clock gates, clock
  buffers and inverters (every buffer or inverter fed from the clock port
  through the tree), hold buffers (the hold repair's ``hold<N>`` cells),
  other combinational cells, and memories. ``make power-breakdown-bad``
  runs it on a netlist with one cell statement cut short; it fails, as it
  must.
- Duty: a clock gate's duty is its gated clock's edges over the clock's;
  a register's hold share is one minus its output's toggles over the
  cycles.

The workload
============

``tests/cases/workload``: 822 configuration writes, then 1,200 shots at
the full rate of one shot every 4 cycles, issued at edges 16,134 to
20,930. The run lasts 21,166.6 ns, so the partition is busy for 4,800 of
21,167 cycles (22.7%) and idle through the configuration load.

Measurement before any change (release 1.3)
===========================================

Release 1.3's partition, rebuilt from commit e2e705a in an empty build
(final DEF sha256 c7d12add5b98, as released); sign-off run
``build/signoff/hce_pole`` of that build. Tables written by
``scripts/power_breakdown.py``.

Sign-off figures
----------------

======================  =========
Figure                  Value
======================  =========
power_mw                44.365
internal_power_mw       28.051
switching_power_mw      3.193
leakage_power_mw        1.121
clock_power_mw          4.272
sequential_power_mw     4.374
combinational_power_mw  1.101
macro_power_mw          34.618
workload_ns             21166.600
workload_energy_nj      939.061
======================  =========

The memories' figure, 34.618 mW, is their Liberty power (22.618 mW) plus
the fixed 8 x 1.5 mW. The standard cells draw 9.747 mW. The working
assumption before this measurement, that the memories draw only the fixed
12 mW and the logic and clock about 32 mW, is wrong: the memories' own
Liberty power is 70% of the instances' power.

By cell class
-------------

Liberty power of the instances (without the fixed 1.5 mW a memory).

===========================  =====  ===========  ============  ==========  ========
Group                        Cells  Internal mW  Switching mW  Leakage mW  Total mW
===========================  =====  ===========  ============  ==========  ========
memories                     8      21.543       0.044         1.031       22.618
registers                    6716   4.243        0.124         0.006       4.374
clock buffers and inverters  371    1.489        2.318         0.000       3.807
combinational                30504  0.368        0.614         0.073       1.056
clock gates                  479    0.377        0.079         0.010       0.465
hold buffers                 1979   0.031        0.014         0.000       0.045
sum                          40057                                         32.365
===========================  =====  ===========  ============  ==========  ========

By unit
-------

===========  ========  =========  =============  =====  ========
Unit         Memories  Registers  Clock network  Other  Total mW
===========  ========  =========  =============  =====  ========
u_mem        22.618    0.170      0.462          0.051  23.302
u_row_delay  0.000     1.707      0.991          0.018  2.717
u_deposit    0.000     0.551      0.567          0.249  1.368
u_decay      0.000     0.772      0.376          0.215  1.363
u_weights    0.000     0.498      0.283          0.208  0.988
u_merge      0.000     0.337      0.248          0.218  0.802
u_tables     0.000     0.012      0.693          0.011  0.717
u_wrap       0.000     0.167      0.213          0.009  0.388
u_reread     0.000     0.071      0.234          0.020  0.326
u_ctrl       0.000     0.073      0.150          0.006  0.229
u_interp     0.000     0.010      0.041          0.037  0.089
ports        0.000     0.005      0.013          0.058  0.076
===========  ========  =========  =============  =====  ========

The clock network is the unit's clock buffers, inverters and gates;
``ports`` holds cells that reach only the partition's outputs.

Clock gating as the workload sees it
------------------------------------

- Register clock pins: 6,716. Behind a clock gate: 3,640 (54.2%). On the
  ungated tree: 3,076.
- Clock gates: 479 (350 inferred by synthesis, the rest the RTL's table
  gates and the tree's copies).
- Memory clock pins: 8, on the ungated tree, every edge.

============  =====  ======================
Duty          Gates  Clock pins behind them
============  =====  ======================
0 to 0.05     195    1,999
0.05 to 0.25  267    1,529
0.25 to 0.75  0      0
0.75 to 1     17     101
============  =====  ======================

The 17 gates of duty 1 are the port wrapper's (``u_wrap``, enabled while
``wrap_hold`` is low, as in every functional run).

Registers on the ungated tree, with the mean share of cycles in which
they load the value they hold:

===========  =========  ==========
Unit         Registers  Hold share
===========  =========  ==========
u_row_delay  1,344      0.967
u_decay      579        0.960
u_deposit    374        0.947
u_weights    372        0.930
u_merge      260        0.968
u_mem        72         0.968
u_wrap       37         0.987
u_ctrl       24         0.891
u_reread     8          1.000
ports        5          0.951
u_interp     1          0.887
===========  =========  ==========

These are the pipeline's data stages, loaded every cycle from their
inputs whether the stage holds a row or not: the row delay line's 14
stages of 99 bits, the decay's index, multiplier and rounding stages,
the weights' and the deposit's multipliers, and the merge's index and
multiplier stages. They hold their value in 93% to 97% of cycles.

Memory clock pins
-----------------

================================  ===========  ==========  ===========
Memory                            Clock edges  ce_in duty  Internal mW
================================  ===========  ==========  ===========
u_mem.gen_bank[0].u_collar.u_ram  1.000        0.155       2.693
u_mem.gen_bank[1].u_collar.u_ram  1.000        0.159       2.693
u_mem.gen_bank[2].u_collar.u_ram  1.000        0.156       2.693
u_mem.gen_bank[3].u_collar.u_ram  1.000        0.160       2.693
u_mem.gen_bank[4].u_collar.u_ram  1.000        0.156       2.693
u_mem.gen_bank[5].u_collar.u_ram  1.000        0.161       2.693
u_mem.gen_bank[6].u_collar.u_ram  1.000        0.156       2.693
u_mem.gen_bank[7].u_collar.u_ram  1.000        0.160       2.693
================================  ===========  ==========  ===========

The memory's Liberty charges 1.345 pJ on each clock edge, with or
without an access (its clock pin's internal power has no condition on
``ce_in``): 2.69 mW at 1 GHz. The bench's memory model
(``tb/models/fakeram7_128x64.sv``) does nothing in a cycle with ``ce_in``
low.

Causes, ranked, with the expected saving of each fix
====================================================

1. Memory clock pins, clocked every cycle at a chip-enable duty of 0.16:
   21.54 mW. Fix: a clock gate in front of each memory, enabled by its own
   chip enable. Expected saving: 21.54 x (1 - 0.16) = 18.1 mW, less the
   eight gates' own power (about 0.01 mW).
2. The row delay line's data stages, 1,344 registers on the ungated tree:
   registers 1.707 mW and clock network 0.991 mW. Fix: each stage's data
   loads only when the stage before holds a valid row (a gate per stage,
   enabled by a registered valid bit). The rows are valid in 22.7% of
   cycles. Expected saving: (1.707 + 0.8 x 0.991) x (1 - 0.227) = 1.9 mW,
   taking 80% of the clock network as leaf buffers behind the new gates.
3. The other pipeline data stages (decay, weights, deposit, merge), about
   1,540 registers on the ungated tree: registers about 1.96 mW (1,540 at
   the row delay's 1.27 uW a register) and their share of the clock
   network. Fix: load each stage with the valid bit of the row it takes
   (the multipliers get an enable). Expected saving: 1.96 x (1 - 0.227)
   plus about 0.6 mW of clock network, 2.1 mW.
4. Clock buffers and inverters, 3.81 mW: they fall with items 1 to 3,
   since the leaves behind new gates stop with them. No separate fix.
5. Leakage, 1.12 mW, 1.03 mW of it the memories' Liberty leakage: not a
   lever at the typical corner.

Items 1 to 3 are all clock power of cycles in which a stage or a memory
does nothing; none changes a value that any output reads.

Changes and their savings
=========================

Each change was judged on the routed database of its own run with the
workload's activity on it (sign-off's power check alone, ``--only
power,slack,electrical``), 8 threads. The partition's flow from synthesis
to the routed database takes about 4 minutes, and the power check about
10 more.

Not done: an estimate at placement or clock-tree synthesis. A project
estimate of that kind (the workload run on the clock-tree netlist in
Verilator with its activity traced, then the layout tool's power report
with placement parasitics) was written outside the repository; its traced
simulation build ran out of memory three times (over 45 minutes, 8 GB
each, killed with signal 9) and gave no figure. It is not in the
repository. The estimates in the table are the ones written before each
change, from the release 1.3 breakdown.

=========================================  ============  ========  ========  ========  ================
Change                                     Run           Expected  Measured  power_mw  Setup / hold
=========================================  ============  ========  ========  ========  ================
none (release 1.3, rebuilt)                hce_pole      ..        ..        44.365    +26.6 / +9.4 ps
1. Memory clock gates (7df1c5c)            try-memgate   18.1 mW   18.37 mW  25.994    +33.8 / +6.8 ps
2. Row delay stages gated (ab78028)        try-rowdelay  1.9 mW    1.18 mW   24.810    +21.7 / +5.1 ps
3. Pipeline data stages gated (c4a02c1)    try-pipe      2.1 mW    2.13 mW   22.685    +31.9 / +2.1 ps
=========================================  ============  ========  ========  ========  ================

Each run is a sign-off folder ``build/signoff/RUN`` of the working
build; setup is the slow corner's, hold the fast corner's, over every
mode. Each change is applied on top of the ones before it.

1. The memory gates met the estimate. The memories' Liberty power fell
   from 22.618 to 4.496 mW; the gates and their enables add 0.05 mW.
2. The row delay fell short of its estimate by 0.7 mW. Its registers fell
   from 1.707 to 0.474 mW, as expected, but its clock network only from
   0.991 to 0.899 mW: synthesis gates each 98-bit stage in groups of about
   six registers (224 gates in all), and the tree still drives every gate
   on every edge. The clock gates' class rose from 0.465 to 0.724 mW.
   Fewer, larger gates (synthesis' ``-max_bits``) were not tried.
3. The pipeline stages met the estimate: their registers fell from 2.158
   to 0.686 mW. Register clock pins behind a gate rose from 54.2% to
   97.3%; 184 registers stay on the ungated tree (valid bits, row
   positions, the port wrapper's output flops and the memory requests).

After change 3 (run ``try-pipe``), by cell class:

===========================  =====  ========
Group                        Cells  Total mW
===========================  =====  ========
memories                     8      4.496
clock buffers and inverters  150    2.400
registers                    6730   1.673
combinational                29816  1.044
clock gates                  975    1.032
hold buffers                 1747   0.039
sum                          39426  10.685
===========================  =====  ========

With the 12 mW of the memories' fixed power, 22.685 mW: 17.68 mW
(39.9%) below release 1.3 and 17.3 mW below the goal.

Note: the memory clock gates' saving belongs to this memory's Liberty
=====================================================================

1. The memories' clock gates save 18.4 mW at 1.0 GHz (change 1, 18.37 mW
   measured in run ``try-memgate``).
2. The saving comes from this memory's Liberty. It charges 1.345 pJ on
   the clock pin on every edge, with no condition on ``ce_in`` (section
   "Memory clock pins").
3. A production memory's Liberty usually charges a disabled cycle far
   less. The 18.4 mW therefore belongs to this model.
4. The saving is re-measured with the production memory's views. That
   run has not been made.
5. The gates stay.
6. The same note is in Integration notes, section "Speed grade 1.1 GHz:
   hand-off notes".
