============
Measurements
============

Sign-off judges most targets of the statement of work. The scripts below
measure the targets that it leaves out. Each prints one line per item, ends
with ``N passed, N failed``, and exits non-zero on a miss or when it cannot
run. A missing input file, an unparsed line or a run with no judged item is
a failure. ``scripts/measure.mk`` holds the make targets: ``measure`` runs
all four, ``measure-bad`` runs each on a bad input and passes only when
every one of them fails.

The tables of this file come from runs ``pole_route_6`` and ``top_route_9``,
before the DR-11 merge logic, unless a section names another run. The
figures of the same scripts in the release runs are in
``runs/release_1_0.rst`` (layouts ``pole_route_7`` and ``top_route_10``),
``runs/release_1_1.rst`` (layouts ``pole_route_8`` and ``top_route_13``)
and the README.

The scripts read the routed layouts (``build/pole/hce_pole_final.def``,
``build/top/hce_top_final.def``) and their extracted parasitics where the
flow has written them, else the placed layouts. The routed figures below
come from runs ``pole_route_6`` and ``top_route_9`` (``runs/runs.csv``),
except where a table names ``top_route_8``.

Cell shares
===========

``scripts/measure_cells.tcl`` holds each level to the statement of work,
requirement 7: SLVT at most 32% of cells, and hold buffers under 8% of cell
area.

1. Cells are the core cells of the layout. Fill, decap, taps (LEF class
   ``CORE WELLTAP``) and macros are left out. The cell area is the sum of
   their LEF outlines.
2. The flavour comes from the master's suffix (``_SL``, ``_L``, ``_R``). A
   cell of no known flavour fails the item ``vt_known``.
3. Hold buffers are the instances that the router's hold repair inserts.
   That repair names each one ``hold`` followed by a number (for example
   ``hold2409``, a ``BUFx4_ASAP7_75t_R``), and no other step uses that name.

Routed results:

=========  =======  =============  ==============  ====================
Level      Cells    SLVT           Hold buffers    Hold share of area
=========  =======  =============  ==============  ====================
hce_pole   29,777   2,693 (9.0%)   2,238           3.68%
hce_top    21,795   2,958 (13.6%)  3,459           5.89%
=========  =======  =============  ==============  ====================

The top frees the kit's HB delay cells for hold repair (``flow/top/cells.mk``).
With BUFx2 and BUFx4 alone, run ``top_route_6`` needed 5,028 hold buffers,
11.05% of its cell area, and failed ``hold_area``.

Hold repair runs with the clock tree, so the hold share of a placed layout
says little. The figure that counts is the routed one.

Seen to fail: the partition's DEF with every RVT master changed to its SLVT
twin and every synthesized gate renamed ``hold<N>`` gave SLVT 80.6% and a
hold share of 44.8%, and failed ``slvt_share`` and ``hold_area``.

Scan chain lengths
==================

``scripts/measure_chains.tcl`` holds the top to the statement of work,
requirement 4: no top chain is longer than a partition chain.

1. Each chain is followed from ``scan_in[k]`` (k = 0 to 7) through the ``SI``
   pins of ``SDFH`` flops and the ``D`` pins of ``DLLx1`` lockup latches,
   passing buffers and inverters, to ``scan_out[k]``. A chain that does not
   reach its ``scan_out`` fails.
2. The partition run writes its eight lengths (``build/measure/pole/chains.txt``).
   The top run compares its longest chain with the shortest partition chain.

Routed results: every partition chain holds 799 flops. Top chains hold 670
or 671 flops, with one or two lockup latches. Every chain reaches its
``scan_out``.

Seen to fail: the top against a partition reference of 600 flops per chain
failed ``top_chain_length`` (671 against 600).

Clock insertion delay and skew
==============================

``scripts/measure_clock.tcl`` reports each level's insertion delay (minimum,
mean and maximum) and skew at the edge-triggered registers of every clock,
in the functional mode at the slow corner. Parasitics are estimated from
placement, or read from a SPEF (``MEASURE_POLE_SPEF``, ``MEASURE_TOP_SPEF``,
for example sign-off's extracted ones).

Judged items:

1. ``clock_tree``: the ``clk`` port's net feeds only buffers and inverters.
   A layout without a tree fails it, since no arrival is meaningful then.
2. At the top, ``flat_mean/u_poleN``: the arrival at each instance's ``clk``
   pin plus the partition's own mean register arrival (written by the
   partition run) lies within 30 ps of the top's mean register arrival.
   Spine paths run from a register of one level to a register of the other,
   and each level's port budget counts from its own mean arrival (the plan,
   section Clocking, item 4), so the two means must agree. Sign-off times
   each level alone and does not judge this.

The memory clock pins are printed against the partition's register mean.
Registers on port paths within 30 ps of their own level's mean is sign-off's
clock check, at every corner, and is not repeated here.

Registers of a clock's rising edge are counted. The TAP's falling-edge
registers, the memories and the partition instances are counted apart.

Routed results (functional mode, slow corner, extracted parasitics):

=========  =====  =========  ==================================  ========
Level      Clock  Registers  Insertion min / mean / max (ps)     Skew
=========  =====  =========  ==================================  ========
hce_pole   clk    6,293      230.4 / 237.5 / 249.0               18.6 ps
hce_top    clk    5,283      515.6 / 529.3 / 537.3               21.7 ps
hce_top    aclk   78         541.8 / 545.4 / 546.6               4.8 ps
hce_top    tck    60         237.8 / 240.1 / 243.8               6.0 ps
=========  =====  =========  ==================================  ========

Each instance's ``clk`` pin plus the partition's mean of 237.5 ps lies
between 15.0 ps and 8.3 ps before the top's mean (``flat_mean``, all
six pass against 30 ps). An earlier version counted the partition pins as
registers at the top (skew 251.6 ps) and the falling-edge registers half a
period late (``tck`` skew 10 ns); neither figure meant anything.

Seen to fail: both placed layouts fail ``clock_tree``.

Static drop summed across the levels
====================================

``scripts/measure_ir.tcl`` holds each of the six instance positions to the
plan, section Power, item 2: the partition's worst internal drop plus the
top's drop at that instance's supply pins, at most 2.4% of the supply, on
each rail. The plan divides it 1.4% to the partition and 1.0% to the top.

1. Inputs are voltage files, one per rail and level: sign-off's
   ``ir/NET.voltage.csv`` of each level's run, or the ``ir_NET.csv`` that the
   flow's ``ir-pole`` target writes. Both have one row per instance supply
   pin. ``MEASURE_POLE_IR`` and ``MEASURE_TOP_IR`` name the folders.
2. The partition's worst drop is its largest drop over all rows. The top's
   drop at an instance is its largest drop over that instance's rows.
3. A voltage beyond the supply means that the file was analysed at another
   supply, and that analysis fails. Sign-off's files are at its power
   corner (``MEASURE_SUPPLY``, 0.70 V), the capture files at the slow
   corner (``MEASURE_CAPTURE_SUPPLY``, 0.63 V).
4. At-speed capture from random scan fill has its own analysis at each level
   with its own current map (``MEASURE_POLE_CAPTURE_IR``,
   ``MEASURE_TOP_CAPTURE_IR``). Without both, the item ``capture`` fails.

The capture analysis is ``make capture-ir`` (``flow/scripts/ir_capture.tcl``;
its model is in ``runs/capture_ir.rst``). Every register output toggles with
probability 0.5 at each capture edge at 1.0 GHz, and each level writes its
own drop and current map per net.

Routed results at capture (0.63 V), layout ``top_route_9`` (run
``top_grid_1``):

=========  =========  =========  =============================================
Level      VDD        VSS        Summed at each instance (limit 2.4%)
=========  =========  =========  =============================================
hce_pole   1.199%     1.364%     goal 1.4%: pass
hce_top    0.956%     0.946%     goal 1.0%: pass, 0.28 mV to spare
sum        1.83% to   1.83% to   12 of 12 pass; worst VSS at ``u_pole0``
           2.16%      2.31%      2.310%
=========  =========  =========  =============================================

The functional sum needs sign-off's drop at both levels. The partition's
run gives 0.50%; the top's did not run then (a pending row), so the
functional part fails.

Seen to fail: the run without a capture analysis, the first top grid
(sums 6.2% to 10.8%, ``runs/capture_ir.rst``), and ``top_route_8`` (VSS at
``u_pole0`` 2.432%).

Cell growth from synthesis to the routed layout
===============================================

``scripts/measure_growth.tcl`` (``make measure-growth``, not part of
``measure``) counts each level's instances by kind in the stage databases
that the flow carries on: ``1_synth`` (the synthesized netlist read in),
``2_floorplan``, ``3_place``, ``4_cts``, ``5_1_grt`` and ``6_final``.
The router lists each database, one session at a time, and tclsh counts; both
levels take about 10 s. ``3_6_place_repair_timing`` is left out: it is a
side branch for the placed reports, and the clock tree starts from
``3_place``.

1. Cells are counted as in ``scripts/measure_cells.tcl``: fill, decap,
   taps, row ends and macros are left out and counted apart.
2. A cell whose name is in the synthesized database is synthesized. Its
   master against the synthesized one tells whether it is unchanged,
   threshold swapped (the same cell in another flavour), resized (another
   cell), or a flop swapped to its scan twin (``DFFHQN`` to ``SDFH``).
3. Tie cells go by their LEF class.
4. Every other cell goes by the name that the step that inserts it gives
   it; the prefixes are the rules at the head of the script. A copy of a
   synthesized cell (its name with ``_N`` added) that drives a clock net is
   counted with the clock tree.
5. A cell under no rule is counted as ``other`` and listed, and fails the
   item ``classified``. The item ``netlist_cells`` compares the instance
   count of ``1_synth`` with the synthesized netlist
   (``build/LEVEL/synth/LEVEL.v``).
6. For the inserted buffers of ``6_final`` the script follows each output
   through buffers and inverters and prints the first of: a macro pin, a
   port, a scan flop's ``SI`` pin, other logic.

Causes below are the flow step that runs at the stage where a kind first
appears, with the figures that step prints in its log
(``build/top/orfs/logs/asap7/hce_top/base/STAGE.log``, and the
partition's likewise). The tables are the script's output on the
databases of runs ``top_route_9`` and ``pole_route_6``; the log figures
were read by hand from the same runs' logs. The target counts whatever run
the build folder holds: after a later run it gives that run's figures.

Top ``hce_top``, run ``top_route_9``
------------------------------------

==========================================  =======  ===========  =======  =======  =======  =======
Kind (name prefix)                          1_synth  2_floorplan  3_place  4_cts    5_1_grt  6_final
==========================================  =======  ===========  =======  =======  =======  =======
synthesized, master unchanged               12,810   7,449        5,696    4,275    4,678    4,678
synthesized, threshold swapped              0        0            1,324    1,951    1,908    1,908
synthesized, resized                        0        0            418      1,211    845      845
synthesized flops swapped to scan flops     0        5,361        5,361    5,361    5,361    5,361
tie cells                                   2        80           23       23       23       23
clock tree buffers (``clkbuf_``)            0        0            0        579      579      579
clock root buffer (``clk_root``)            0        0            0        1        1        1
clock delay buffers (``aclk_delay``)        0        0            0        15       15       15
copies of the ``tck`` inverter              0        0            0        6        6        6
hold buffers (``hold``)                     0        0            0        1,503    3,459    3,459
design repair, slew (``load_slew``)         0        0            107      95       2,973    2,973
design repair, length (``max_length``)      0        0            26       23       24       24
design repair, wire (``wire``)              0        0            0        0        1        1
placement and timing repair (``rebuffer``)  0        0            1,753    1,664    1,629    1,629
timing repair, rebuilt logic (``remap``)    0        0            0        0        10       10
input port buffers (``input``)              0        0            163      163      163      163
output port buffers (``output``)            0        0            105      99       94       94
scan-end gates (``scan_out_gate_``)         0        0            8        8        8        8
scan-end buffers (``scan_out_gate_N_buf``)  0        0            8        8        8        8
lockup latches (``scan_lockup_``)           0        0            10       10       10       10
other                                       0        0            0        0        0        0
**cells**                                   12,812   12,890       15,002   16,995   21,795   21,795
tap cells (``TAP_TAPCELL_ROW_``)            0        735          735      735      735      735
row-end cells (``PHY_EDGE_ROW_``)           0        3,760        3,760    3,760    3,760    3,760
fill (``FILLER_``)                          0        0            0        0        0        52,430
partitions                                  6        6            6        6        6        6
==========================================  =======  ===========  =======  =======  =======  =======

The top grows by 8,983 cells, from 12,812 to 21,795:

1. Hold buffers, 3,459 (38.5% of the growth). The hold repair of
   ``repair_timing`` names them ``hold<N>``. It puts in 1,503 after the
   clock tree (``flow/scripts/cts_post.tcl`` repairs setup and hold at both
   corners, margin 10 ps) and 1,956 after global route (``5_1_grt.log``,
   RSZ-0032). 2,954 of the 3,459 feed a scan flop's ``SI`` pin: the shift
   paths of the scan chains, from one flop's output to the next flop's scan
   input with no logic between. 501 feed functional logic, 3 ports and 1 a
   partition pin.
2. Design repair buffers, 2,998 (33.4%): 2,973 ``load_slew``, 24
   ``max_length``, 1 ``wire``. ``repair_design`` puts in 133 after
   placement (``3_4_place_resized.log``: 10 slew violations, 82 long
   wires). After global route, with the global route's parasitics, it puts
   in 2,972 buffers in 2,686 nets and resizes 1,809 cells
   (``5_1_grt.log``, RSZ-0038). That log finds 239 long wires and names
   2,864 nets "into or over blocks that need sharper edges" (RSZ-9972). Of
   the final ``load_slew`` buffers, 631 feed partition pins, 199 ports, 225
   scan inputs and 1,918 other logic.
3. Placement and timing repair, 1,639 (18.2%): 1,629 ``rebuffer`` and 10
   ``remap``. The timing-driven global placement repairs the design inside
   the placer and keeps its 1,753 buffers (``3_3_place_gp.log``, GPL-1013:
   +5.75% cell area). The timing repair of the clock-tree stage removes 204
   buffers and puts in 94; that of the global-route stage removes 139 and
   puts in 7, and rebuilds 4 cones of logic into the 10 ``remap`` cells
   (RSZ-9903). 422 of the ``rebuffer`` buffers feed partition pins and 80
   ports.
4. Clock tree, 601 (6.7%). ``clock_tree_synthesis`` builds 579 ``clkbuf_``
   buffers: 535 for ``clk``, 15 for ``aclk`` and 29 for ``tck``
   (``4_1_cts.log``, CTS-0018). ``flow/scripts/top_clock_root.tcl`` adds
   the root buffer ``clk_root`` at the spine centre, and
   ``flow/scripts/cts_balance.tcl`` 15 ``aclk_delay`` buffers that delay
   ``aclk`` to ``clk``'s mean register arrival. The tree builder replaces
   the synthesized inverter ``_15051_`` (``tck`` inverted for the TAP's
   falling-edge registers) by 6 copies of it.
5. Port buffers, 257: 163 ``input`` and 94 ``output``. ``buffer_ports`` in
   global placement puts in 163 input and 146 output buffers
   (``3_3_place_gp.log``); 105 output buffers are left in ``3_place``, and
   the timing repairs leave 94.
6. Scan ends, 26. ``flow/scripts/scan_stitch.tcl``, after the first global
   placement, gates each of the 8 ``scan_out`` ports (``AND2x2``) and
   buffers it (``BUFx4``), and puts in 10 lockup latches (``DLLx1``): one at
   each chain's end and two inside chains 5 and 6.
7. Tie cells, 21 more. ``repair_tie_fanout`` in the floorplan gives each
   tied pin a tie of its own: 244 ``TIELO`` and 59 ``TIEHI`` in place of
   the 2 synthesized ones (``2_1_floorplan.log``). The scan swap moves 223
   clock gates' test enables to the scan enable and drops their ties, which
   leaves 80. Global placement takes out 8 with the buffers that it
   removes, and ``repair_design`` removes 49 whose loads a neighbour serves
   (``3_4_place_resized.log``, RSZ-9910).
8. Synthesized cells removed, 18: 11 buffers in global placement
   (``remove_buffers``, RSZ-0026), the ``tck`` inverter replaced in the
   clock tree, and 6 cells in the timing repair after global route.

Resizing changes no count. Of the 12,792 synthesized cells in ``6_final``,
845 are resized and 1,908 threshold swapped; the 5,361 scan flops are
counted apart.

Partition ``hce_pole``, run ``pole_route_6``
--------------------------------------------

==========================================  =======  ===========  =======  =======  =======  =======
Kind (name prefix)                          1_synth  2_floorplan  3_place  4_cts    5_1_grt  6_final
==========================================  =======  ===========  =======  =======  =======  =======
synthesized, master unchanged               25,394   19,002       13,981   13,442   13,467   13,467
synthesized, threshold swapped              0        0            4,339    4,166    4,131    4,131
synthesized, resized                        0        0            623      1,191    1,201    1,201
synthesized flops swapped to scan flops     0        6,392        6,392    6,392    6,392    6,392
tie cells                                   1        8            0        0        0        0
clock tree buffers (``clkbuf_``)            0        0            0        332      332      332
memory clock buffers (``hce_memclk_``)      0        0            0        8        8        8
hold buffers (``hold``)                     0        0            0        1,573    2,238    2,238
placement and timing repair (``rebuffer``)  0        0            1,273    1,740    1,740    1,740
timing repair, rebuilt logic (``remap``)    0        0            0        105      105      105
input port buffers (``input``)              0        0            102      102      102      102
output port buffers (``output``)            0        0            37       37       37       37
scan-end gates (``scan_out_gate_``)         0        0            8        8        8        8
scan-end buffers (``scan_out_gate_N_buf``)  0        0            8        8        8        8
lockup latches (``scan_lockup_``)           0        0            8        8        8        8
other                                       0        0            0        0        0        0
**cells**                                   25,395   25,402       26,771   29,112   29,777   29,777
tap cells (``TAP_TAPCELL_ROW_``)            0        714          714      714      714      714
row-end cells (``PHY_EDGE_ROW_``)           0        872          872      872      872      872
fill (``FILLER_``)                          0        0            0        0        0        39,130
SRAMs                                       8        8            8        8        8        8
==========================================  =======  ===========  =======  =======  =======  =======

The partition grows by 4,382 cells, from 25,395 to 29,777: 2,238 hold
buffers (1,573 after the clock tree, 665 after global route; 641 feed scan
inputs, 152 SRAM pins, 1,445 other logic), 1,740 ``rebuffer`` buffers
(1,273 from the timing-driven global placement, GPL-1013: +2.87% cell
area; the timing repair after the clock tree removes 1,430 buffers and puts
in 1,881), 105 ``remap`` cells (84 cones of logic rebuilt, RSZ-9903), 340
clock buffers (332 from the tree builder, 8 ``hce_memclk_`` copies of the
nearest leaf buffer for the SRAM clock pins, ``flow/scripts/cts_post.tcl``),
139 port buffers and 24 scan-end cells. 203 synthesized cells go (59 in
placement, 144 in the timing repair after the clock tree). The floorplan's
253 tie cells, less the 245 that the scan swap drops, leave 8, and
placement removes them. No design repair buffer (``load_slew``,
``max_length``) appears at any stage of the partition.

Seen to fail, on copies of the top's lists: an instance ``mystery_buf1``
(``BUFx2``) added to ``6_final`` failed ``classified`` (1 instance under no
rule, listed by name); the partition's netlist in place of the top's failed
``netlist_cells`` (12,818 against 25,403); a missing stage list stopped the
run (``could not run``). Each exited 1.

The layout pictures, each with the run and database it is drawn from, are
described in ``doc/img/README.rst``.
