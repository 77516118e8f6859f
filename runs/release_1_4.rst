===================================================
Run release_1_4: release 1.4, the partition's power
===================================================

Release 1.4 is the partition with its power recovery
(``runs/pole_power_1.rst``) and its capture-drop grid
(``runs/pole_grid_4.rst``), the top rebuilt on the new partition abstract
(its input port buffers held, commit 23f38f9), and ECO 1 replayed on that
top by its own scripts with no repair cells (``runs/eco_1.rst``).

Release run
===========

1. A clone of commit 1055f3c with an empty ``build/`` (a link to an empty
   folder), on 15 cores and 47 GB.
2. ``make signoff HCE_CORES=8 SIGNOFF_FLAGS=--record``, one command, from
   09:25:33 to 12:04:58 UTC on 2026-12-24: 34 of 34 steps passed.
3. ``signoff run signoff/hce_pole.toml --release -j 4 --out
   build/signoff/release-hce_pole`` in a clone of commit b0dce01 beside
   the project (1055f3c plus the partition's ``runs/signoff.csv`` row),
   with ``build/`` the release build: SIGNOFF PASS, 29 checks.
4. ``signoff run signoff/hce_top_eco1.toml --release -j 8 --out
   build/signoff/release-hce_top_eco1`` and ``signoff run
   signoff/hce_top.toml --release -j 6 --out build/signoff/release-hce_top``,
   side by side, in a clone of commit d8be891 beside the project (the
   release commit plus the top's and the ECO top's ``runs/signoff.csv``
   rows and records), with ``build/`` the release build, from 15:08 UTC:
   SIGNOFF PASS for the ECO top, 31 checks (15:08 to 16:01 UTC), and
   for the top before the ECO, 30 checks (15:08 to 16:14 UTC).
5. ``make pictures-eco`` in the release build, after the run: the ECO
   top's pictures in ``doc/img/hce_top_eco1_*.png``, from its final DEF
   (sha256 24f5aa83c80a).
6. CI: ``.ci/run`` from a fresh clone of commit a7f3cf4 with an empty
   HOME, 16:23 to 16:37 UTC: 12 of 12 steps of ``make test`` passed in
   849 s.
7. The check lines of the six sign-off runs are in
   ``runs/signoff_release_1_4.rst``, written by
   ``scripts/signoff_excerpt.sh`` from their console logs.

Steps
-----

====================  ======  ==============  ==============================================
Step                  Result  Time (UTC)      Figure
====================  ======  ==============  ==============================================
eco-func              PASS    09:25 to 09:34  patched model and bench
final-pole            PASS    09:25 to 09:27  final DEF sha256 9e9a154e20bf
abstract-pole         PASS    09:27 to 09:28  one timing view a session, three corners
signoff-pole          PASS    09:28 to 10:00  SIGNOFF PASS, 28 checks
final-top             PASS    09:34 to 09:38  final DEF sha256 4da46daa4639
eco-final             PASS    09:38 to 09:45  final DEF sha256 24f5aa83c80a
flat-sta-icg          PASS    09:45
eq-pole               PASS    09:45 to 09:46
report-final-pole     PASS    09:46 to 09:47
pictures-pole         PASS    09:47 to 09:48
report-final-top      PASS    09:48
flat-sta              PASS    09:48 to 10:18  top before the ECO: setup +22.2 ps, hold +9.3 ps
signoff-top           PASS    10:00 to 10:51  SIGNOFF PASS, 29 checks
shift-pole-4s         PASS    10:18 to 10:19
shift-top-4s          PASS    10:19
tck-gates             PASS    10:19
reset-x               PASS    10:19
measure-cells         PASS    10:19           SLVT 12.98% partition, 8.55% top; hold buffers 2.34%, 4.27%
measure-chains        PASS    10:19           partition 6 x 840 and 2 x 841; top at most 669
measure-clock         PASS    10:19 to 10:20  instances within 21.8 ps of the top's mean (30 ps)
measure-growth        PASS    10:20
pictures-top          PASS    10:20 to 10:21
eco-equiv             PASS    10:21 to 10:22
eco-scripts           PASS    10:22 to 11:08  ECO top: flat setup +16.0 ps, hold +9.3 ps; SLVT 8.51%, hold buffers 4.24%; chains at most 687
signoff-eco           PASS    10:51 to 11:43  SIGNOFF PASS, 30 checks
eco-mutants           PASS    11:08 to 11:52
handoff               PASS    11:43 to 11:45
handoff-check         PASS    11:45           105, 89 and 89 items
abstract-check        PASS    11:45 to 11:49  102 of 102; LEF against GDS 25 of 25
gatesim-record        PASS    11:52 to 12:04  record gatesim_3 (``runs/gatesim.rst``)
capture-ir            PASS    12:04           24 of 24 sums within 2.4%
eco-capture-ir        PASS    12:04           24 of 24 sums within 2.4%
power-breakdown-pole  PASS    12:04           tables of section "Before and after"
power-breakdown-bad   PASS    12:04           the broken netlist failed, as it must
====================  ======  ==============  ==============================================

Sign-off figures
----------------

=====================================  ============  ============  ============
Figure (sign-off)                      hce_pole      hce_top       hce_top_eco1
=====================================  ============  ============  ============
Verdict                                PASS (28)     PASS (29)     PASS (30)
Release bars (``--release``)           PASS (29)     PASS (30)     PASS (31)
Setup slack, SS                        +25.2 ps      +64.8 ps      +51.3 ps
Hold slack, FF                         +10.0 ps      +6.4 ps       +6.2 ps
Power on the workload                  22.940 mW     139.79 mW     139.84 mW
Of it, the top's own                   ..            2.15 mW       2.20 mW
Cell area                              6,237.9 um2   3,666.2 um2   3,687.2 um2
Synthesized cells                      35,750        13,440        13,500
Placed cells                           39,623        22,307        22,478
Cells, all levels                      ..            227,871       227,931
Static drop, VDD / VSS                 0.095/0.096%  0.192/0.121%  0.192/0.121%
Clock skew at registers                18.0 ps       50.5 ps       50.5 ps
Coverage, lines / branches             100 / 100%    99.4 / 95.6%  99.4 / 95.7%
Mutants, all / control                 100 / 85%     86.7 / 85%    86.7 / 85%
=====================================  ============  ============  ============

ECO top: ``[frozen]`` 5 of 5; cells_added 294 of 294, cells_removed 123
of 478, cells_moved 0, cells_resized 0, nets_rerouted 1,668 of 2,148;
the repair added no cell and resized two of the new cells
(``build/eco/layout/changes.txt``). The splice proved 6,892 end points
unchanged and copied the 22 that the patch changes (21 new registers,
260 copied cells and 13 inverters of reused complements).

Capture drop (capture-ir, eco-capture-ir): partition 0.457% (VDD) and
0.539% (VSS) against 0.82%; top 1.483% and 1.147% against 1.58%; sums
worst 1.941% against 2.4%. Functional sums worst 0.209%.

Before and after
----------------

The partition's power by class from ``make power-breakdown-pole`` on each
sign-off run (``build/power/hce_pole_breakdown.rst``); "1.4, f6f7e73" is
the earlier run of this release, before the grid change.

=============================================  ================  ================  ================
Figure                                         Release 1.3       1.4, f6f7e73      1.4, 1055f3c
=============================================  ================  ================  ================
Partition power on the workload                44.365 mW         22.685 mW         22.940 mW
Of it, memories (Liberty + 12 mW)              34.618 mW         16.496 mW         16.497 mW
Of it, registers                               4.374 mW          1.673 mW          1.670 mW
Of it, clock buffers and inverters             3.807 mW          2.400 mW          2.697 mW
Of it, clock gates                             0.465 mW          1.032 mW          0.986 mW
Of it, other logic and hold buffers            1.101 mW          1.083 mW          1.090 mW
Registers / behind a clock gate                6,716 / 54.2%     6,730 / 97.3%     6,730 / 97.3%
Clock gates                                    479               975               975
Clock buffers and inverters                    371               150               255
Cell area                                      6,229.1 um2       6,226.9 um2       6,237.9 um2
Setup / hold, partition (sign-off)             +26.6 / +9.4 ps   +31.9 / +2.1 ps   +25.2 / +10.0 ps
Hold buffers, partition                        2.62%             2.25%             2.34%
SLVT, partition                                11.20%            12.02%            12.98%
Static drop, partition                         0.293% / 0.296%   0.155% / 0.155%   0.095% / 0.096%
Capture drop, partition                        0.660% / 0.697%   0.907% / 0.947%   0.457% / 0.539%
Capture drop, summed, worst                    2.113%            2.385%            1.941%
Engine power (ECO top)                         268.61 mW         138.43 mW         139.84 mW
=============================================  ================  ================  ================

The grid change of commit 930ee22 placed the partition again: the clock
tree came out with 255 buffers and inverters against 150, which costs
0.30 mW; the partition stays 17.06 mW under its goal.

By unit, release run (mW, Liberty power without the memories' fixed
part): u_mem 5.202, u_row_delay 1.338, u_deposit 1.021, u_decay 0.862,
u_weights 0.683, u_merge 0.446, u_tables 0.371, u_wrap 0.316, u_reread
0.289, u_ctrl 0.271, u_interp 0.085, ports 0.057.

Open
====

1. Clock arrival of the partition instances against the top's mean:
   +13.0 ps to +21.8 ps, within the 30 ps allowed (the earlier 1.4 run
   at commit f6f7e73: -1.3 ps to +6.6 ps). The rebuilt top's own tree
   came out 43 ps shorter (mean 496.8 ps against 540.1 ps) and the
   partitions' clock pins 20 ps earlier. The top's tree is balanced to
   the partition's slow timing view, whose clock tree path is 232 ps to
   238 ps at 20 ps to 40 ps of input slew, 24 ps to 30 ps below the
   partition's own mean register arrival (261.6 ps); the earlier view
   had the same kind of gap (248 ps to 255 ps against 271.8 ps), and
   that top's tree placed the pins 10 ps to 17 ps later than the view
   asked, which hid it. Sign-off's slack and clocks checks pass. No fix
   was made: the view's gap and the tree's spread were read from the
   logs, not traced to their source.
2. The partition's grid change (M5 straps every 1.35 um) came with a
   clock tree of 255 buffers and inverters against 150, which costs
   0.30 mW; the partition draws 22.94 mW against 22.685 mW before it.
   Not recovered.
3. Mutant survivors: the partition's three and the tops' seven are those
   of the earlier 1.4 run; one (the TAP's scan enable stuck at 0) has a
   test of its own (``tests/scan_en``), the others are on the bench's
   list (``tb/README.rst``).
4. Not run: ATPG capture patterns, a launch-on-capture run on the
   netlists, dynamic drop.
5. The DR-11 result depends on which sharing shots were in flight; the
   model computes it from the issue timing, as in 1.3.

Earlier runs of release 1.4 (commit f6f7e73)
============================================

How it ran
----------

1. A clone of commit f6f7e73 with an empty ``build/``
   (a link to an empty folder), on 15 cores and 47 GB.
2. ``make signoff HCE_CORES=8 SIGNOFF_FLAGS=--record``, one command, from
   02:01:37 UTC on 2026-12-24: the first release run (section "First
   run"). The ECO top's sign-off failed its clocks check, and the
   hand-off steps, which need every level's verdict, failed with it.
3. ``signoff run signoff/hce_pole.toml --release -j 4 --out
   build/signoff/release-hce_pole`` in a clone of commit 2e8cba4 beside
   the project, with ``build/`` the release run's build, from 02:36 UTC.
   2e8cba4 adds only the release run's partition row of
   ``runs/signoff.csv`` (and a record) to f6f7e73.
4. The ECO's clock and hold fix (section "The ECO's fix"), then the ECO's
   steps again in the same build (section "Second run of the ECO's
   steps").

First run
---------

====================  ======  =====================================================
Step                  Result  Time (UTC) and figure
====================  ======  =====================================================
final-pole            PASS    02:01 to 02:03; final DEF sha256 1fb5f9614804
abstract-pole         PASS    02:03
signoff-pole          PASS    02:03 to 02:24; SIGNOFF PASS, 28 checks
signoff-top           PASS    02:24 to 03:06; SIGNOFF PASS, 29 checks (rebuilt top)
signoff-eco           FAIL    03:06 to 03:49; clocks 40 of 44 (see below)
handoff               FAIL    03:49 to 03:51; the ECO top's verdict is FAIL
handoff-check         FAIL    not run: handoff did not pass
abstract-check        FAIL    not run: handoff did not pass
eco-func              PASS    02:01 to 02:08; patched model, 12 bench runs, limit_count
final-top             PASS    02:08 to 02:11; final DEF sha256 61753ac898c9
eco-final             PASS    02:11 to 02:14
flat-sta-icg          PASS    02:14
eq-pole               PASS    02:14 to 02:15
report-final-pole     PASS    02:15
pictures-pole         PASS    02:15 to 02:16
report-final-top      PASS    02:16
flat-sta              PASS    02:16 to 02:36
shift-pole-4s         PASS    02:36
shift-top-4s          PASS    02:36
tck-gates             PASS    02:36
reset-x               PASS    02:36
measure-cells         PASS    02:36; SLVT 12.02% partition, 7.02% top; hold 2.25%, 5.79%
measure-chains        PASS    02:36; top chains at most 669, partition chains 840
measure-clock         PASS    02:37; instances within 6.6 ps of the top's mean
measure-growth        PASS    02:37
pictures-top          PASS    02:37 to 02:38
eco-equiv             PASS    02:38 to 02:39
eco-scripts           PASS    02:39 to 03:18
eco-mutants           PASS    03:18 to 03:57
gatesim-record        PASS    03:57 to 04:08; record gatesim_3 (``runs/gatesim.rst``)
capture-ir            FAIL    04:08; partition capture drop 0.907% / 0.947% against 0.82%
eco-capture-ir        FAIL    04:08; the same partition figures
power-breakdown-pole  PASS    04:09; tables as in ``runs/pole_power_1.rst``, change 3
power-breakdown-bad   PASS    04:09; the broken netlist failed, as it must
====================  ======  =====================================================

The ECO top's clocks check failed on one item in each mode: clock slew
69.7 ps at the typical corner against 60 ps, at
``u_regs.limit_high_flag``, 18 of 5,457 clock pins over. The ECO hung all
21 new registers on one leaf of the clk tree, as in release 1.3; on the
rebuilt top that leaf had more sinks already. Every other check of the
ECO top passed (29).

Sign-off figures of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ==============  ==============
Figure                                 hce_pole        hce_top (1.4)
=====================================  ==============  ==============
Verdict                                SIGNOFF PASS    SIGNOFF PASS
Setup slack, SS                        +31.9 ps        +51.1 ps
Hold slack, FF                         +2.1 ps         +10.0 ps
Power on the workload                  22.685 mW       138.370 mW
Cell area                              6,226.9 um2     3,758.0 um2
Synthesized cells                      35,750          13,480
Placed cells                           39,418          23,346
Static drop, VDD                       0.155%          0.194%
Static drop, VSS                       0.155%          0.124%
Coverage, lines / branches             100% / 100%     99.4% / 95.6%
Mutants, all / control                 100% / 85%      86.7% / 85%
=====================================  ==============  ==============

The partition's release bars (``signoff run --release``): SIGNOFF PASS,
29 checks.

Mutant survivors of this release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Partition (three, all on the bench's list in ``tb/README.rst``): items 3
(``mult_valid_q``'s next value stuck at 1), 4 (bank 7's chip enable stuck
at 1) and 5 (``hold`` stuck at 0 for the dose cell). Item 4's reading
stands with the memory clock gates: with the chip enable stuck at 1 the
gate passes every edge, as the ungated clock did.

Rebuilt top (seven): items 6, 7, 8, 9, 10 and 11 of the list, and one new
one: the TAP's scan enable register stuck at 0 at the scan enable root
buffer (``rtl/hce_tbuf.sv``). It now has a test of its own,
``tests/scan_en`` (``make scan-en-mutant``, in ``make test``): SCAN_SHIFT
opens every RTL clock gate, so a table entry loads the held configuration
write data; the test passes on the design and fails on the mutant.

The ECO's fix
-------------

Commit 9af2780 changes the ECO's layout session and its repair
(``runs/eco_1.rst``, method, item 7):

1. Each new register hangs on the nearest leaf of the clk tree that holds
   fewer than three new registers: the 21 registers now sit on seven
   leaves.
2. With the registers on several leaves, the scan links between them
   missed hold by 6.9 ps at the fast corner in the layout session; the
   routed repair now mends hold as well as setup.
3. The repair adds 83 cells (64 before the hold repair, 53 in the first
   run); the stage stops above 100. The goal of no repair cell is missed.

Checked in the working build before the second run (same DEF, sha256
5d932225137f): ``signoff run signoff/hce_top_eco1.toml --only
clocks,frozen,slack,equiv,electrical,routing``, 6 of 6 passed; ``make
eco-frozen`` wrote the same ``[frozen]`` block and goals as before.

Second run of the ECO's steps
-----------------------------

In the release build, after a fast-forward of the clone to commit 9af2780
(the partition and the top before the ECO unchanged, so not rebuilt), the
ECO's steps of ``make signoff`` with the same settings, in two lanes
(a shell script outside the repository, whose steps are listed here): eco-final; then signoff-eco,
handoff, handoff-check and abstract-check in one lane, eco-equiv,
eco-scripts and capture-ir in the other; then eco-capture-ir.

====================  ======  =====================================================
Step                  Result  Time (UTC) and figure
====================  ======  =====================================================
eco-final             PASS    04:33 to 04:37; final DEF sha256 5d932225137f
signoff-eco           PASS    04:37 to 05:32; SIGNOFF PASS, 31 checks
eco-equiv             PASS    04:37 to 04:38
eco-scripts           PASS    04:38 to 05:24
capture-ir            FAIL    05:24; partition capture drop 0.907% / 0.947% against 0.82%
handoff               PASS    05:32
handoff-check         PASS    05:32; 105, 89 and 89 items
abstract-check        PASS    05:32 to 05:37; abstract 102 of 102, LEF against GDS 25 of 25
eco-capture-ir        FAIL    05:34; the same partition figures; sums pass
====================  ======  =====================================================

ECO top's sign-off figures
~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================================  ==============  ==============
Figure                                   Release 1.3     Release 1.4
=======================================  ==============  ==============
Verdict                                  SIGNOFF PASS    SIGNOFF PASS
Setup slack, SS                          +50.0 ps        +20.4 ps
Hold slack, FF                           +8.4 ps         +10.2 ps
Power on the workload                    268.61 mW       138.43 mW
Top's own power (less the partitions)    2.42 mW         2.32 mW
Cell area                                3,794.2 um2     3,784.4 um2
Synthesized cells                        13,609          13,487
Placed cells                             23,636          23,596
Cells, all levels                        225,850         227,918
Static drop, VDD                         0.251%          0.194%
Static drop, VSS                         0.162%          0.152%
Clock skew, all clocks and corners       49.1 ps         46.8 ps
Coverage, lines / branches               99.4% / 95.5%   99.4% / 95.7%
Mutants, all / control                   90% / 85%       86.7% / 85%
cells_added / bound                      939 / 1,398     372 / 578
cells_removed / bound                    765 / 1,540     122 / 493
cells_moved, cells_resized               0, 0            0, 0
nets_rerouted / bound                    4,305 / 8,422   1,395 / 2,462
Changed end points copied                58              22
Copied cells                             678             268
Repair cells                             240             83
=======================================  ==============  ==============

The engine's power fell by 130.18 mW; six times the partition's saving is
130.08 mW, and the top's own power fell by 0.10 mW. The ECO top's mutant
survivors are those of the top before the ECO (the same seven).

Project scripts on the ECO top (eco-scripts): equivalence of the patched
RTL, the synthesis and the final netlist, and the failing case; gate-level
shift of every chain, TAP with IDCODE 0x2EC0_6001 (revision 1's IDCODE
fails, as it must); SLVT 6.97% and hold buffers 5.76% of the top; top
chains at most 689 against the shortest partition chain of 840;
instances within 6.3 ps of the top's mean clock arrival; flat timing
setup +0.9 ps (slow, func) and hold +9.2 ps (fast).

Capture drop (eco-capture-ir): functional sums 12 of 12 within 2.4%,
worst 0.267%; capture sums 12 of 12 within 2.4%, worst 2.385% (u_pole0,
VDD); top share 1.478% (VDD) and 1.135% (VSS) within 1.58%; partition
share 0.907% (VDD) and 0.947% (VSS) over 0.82%.

Release bars of the ECO top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/hce_top_eco1.toml --release -j 8 --out
build/signoff/release-hce_top_eco1`` in a clone of commit 15adfd8 beside
the project, with ``build/`` the release build, from 05:34 UTC. 15adfd8
adds the second run's ``runs/signoff.csv`` rows, the pictures and the
gate-level record to 9af2780. Result: SIGNOFF PASS, 31 checks (06:24 UTC).

Before and after
----------------

=============================================  ================  ================
Figure                                         Release 1.3       Release 1.4
=============================================  ================  ================
Partition power on the workload                44.365 mW         22.685 mW
Of it, memories (Liberty + 12 mW)              34.618 mW         16.496 mW
Of it, registers                               4.374 mW          1.673 mW
Of it, clock buffers and inverters             3.807 mW          2.400 mW
Of it, clock gates                             0.465 mW          1.032 mW
Of it, other logic and hold buffers            1.101 mW          1.083 mW
Registers / behind a clock gate                6,716 / 54.2%     6,730 / 97.3%
Clock gates                                    479               975
Clock buffers and inverters                    371               150
Cell area                                      6,229.1 um2       6,226.9 um2
Setup / hold, partition (sign-off)             +26.6 / +9.4 ps   +31.9 / +2.1 ps
Hold buffers, partition                        2.62%             2.25%
SLVT, partition                                11.20%            12.02%
Static drop, partition                         0.293% / 0.296%   0.155% / 0.155%
Capture drop, partition                        0.660% / 0.697%   0.907% / 0.947%
Capture drop, summed, worst                    2.113%            2.385%
Engine power (ECO top)                         268.61 mW         138.43 mW
=============================================  ================  ================

By unit, release 1.4 (mW, Liberty power without the memories' fixed
part): u_mem 5.202, u_row_delay 1.255, u_deposit 0.954, u_decay 0.792,
u_weights 0.661, u_merge 0.485, u_tables 0.372, u_wrap 0.296, u_reread
0.290, u_ctrl 0.249, u_interp 0.077, ports 0.052 (release 1.3:
``runs/pole_power_1.rst``).

Open
----

1. The partition's share of the capture drop, 0.907% (VDD) and 0.947%
   (VSS) against 0.82% (DR-15); the sums pass (worst 2.385%).
2. The ECO's repair cells: 83 against none.
3. The release is not one clean run (sections above).
4. The partition's hold margin, +2.1 ps at the fast corner in sign-off;
   the flow's final report reads -0.5 ps in shift at the fast corner.
5. Not run: the release bars of the top before the ECO, ATPG patterns, a
   launch-on-capture run, dynamic drop.

