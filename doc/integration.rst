=================
Integration notes
=================

``hce_top`` is the heating correction engine of the mask writer's
data-path ASIC. The ASIC carries four engines, one per beam column. Each
engine takes its column's shot stream from the fracturing unit, corrects
the dose of every shot for resist heating, and passes the stream on to
the blanker formatter. These notes give what you need to place an engine:
its interfaces, clocks, resets, port budgets, supplies and views, and the
figures of its sign-off runs.

The engine in the ASIC
======================

The four engines are the same hard macro. No port joins one engine to
another.

=============  =========================================  ====================  =======
Interface      Ports                                      Connects to           Clock
=============  =========================================  ====================  =======
Shot input     ``shot_in_valid``, ``shot_in_ready``,      the fracturing unit,  clk
               ``shot_in_data[95:0]``                     this column's stream
Shot output    ``shot_out_valid``, ``shot_out_ready``,    the blanker           clk
               ``shot_out_data[95:0]``                    formatter, this
                                                          column
Registers      ``s_axi_*``, AXI4-Lite, 16-bit byte        the ASIC's register   aclk
               address, 32-bit data                       bus master
Test           ``tck``, ``tms``, ``tdi``, ``tdo``,        the ASIC's test       tck, clk
               ``trst_n``, ``scan_in[15:0]``,             access
               ``scan_out[15:0]``
Clocks, reset  ``clk``, ``aclk``, ``rst_n``               the clock generator
                                                          and reset controller
=============  =========================================  ====================  =======

1. The shot streams are valid/ready handshakes on ``clk``. Shots leave in
   the order they arrive, and only a reset drops them. A low
   ``shot_out_ready`` stops new issues; ``shot_in_ready`` falls when the
   16-shot input queue is full. The handshakes, rates and register map are
   in "Engine interfaces".
2. The outline is 379.944 um x 268.920 um. The shot input pins are on the
   west edge and the shot output pins on the east edge, both between
   y = 121.96 um and 146.96 um (M4 and M6). ``clk``, ``aclk``, ``rst_n``
   and the AXI write channels are on the south edge between x = 121.68 um
   and 129.53 um; the AXI read channels, the TAP and the scan ports between
   x = 250.41 um and 258.27 um (M5 and M7). Place the fracturing unit's
   output to the west of an engine and the blanker formatter to the east.
3. The engine uses every layer from M1 to M9 over its whole outline:
   signals up to M7, its power mesh on M8 and M9. Route no signal of the
   ASIC over it.
4. All four engines return the same IDCODE: 0x1EC0_6001 in revision 1,
   0x2EC0_6001 in revision 2. The ASIC's test access tells them apart by
   how it connects their TAPs.
5. Scan and BIST of the engine are in "Test description".

Views
=====

``make handoff`` writes the views of three levels: the partition
``hce_pole`` into ``build/handoff/hce_pole``, the top of release 1.2 into
``build/handoff/hce_top``, and the released top of 1.3, the ECO top
(revision 2), into ``build/handoff/hce_top_eco1``. Integrate revision 2
from ``hce_top_eco1`` and ``hce_pole``. The ECO top's files carry the
design's name, ``hce_top`` (``hce_top.gds``, ``hce_top_slow.lib`` and so
on); its manifest names the partition's sign-off run and the ECO's
(``signoff/hce_top_eco1.toml``). Every view comes from the last whole
sign-off run of its level (``build/signoff/LEVEL``); a run whose recorded
layout, constraints or RTL differ from the files now is run again first.

==================================  ======================================================
File                                What it is
==================================  ======================================================
``LEVEL.gds``                       the GDS that sign-off read; the top's holds the
                                    partitions' layout
``LEVEL.lef``                       ``hce_top``: the outline and pins, written from the DEF
                                    that sign-off read. ``hce_pole``: the abstract that the
                                    top was built and signed off with
``LEVEL_CORNER.lib``                the normal timing view of each corner (slow, typical,
                                    fast), each written in a session of its own from the
                                    DEF, sign-off's parasitics of the corner and the flow
                                    constraints without port drivers, with the clock
                                    propagated. The top's views hold the partitions by the
                                    abstract its sign-off run read
``hce_pole_CORNER_datapath.lib``    ``hce_pole`` only: the data-path view of each corner
                                    (library ``hce_pole_CORNER_datapath``, cell
                                    ``hce_pole``), written as the normal view but with the
                                    clock ideal and zero latency. Its arcs are data path
                                    only. Use it for the latency-free bounds alone
                                    (below)
``LEVEL.v``                         sign-off's netlist of that DEF, without fill and taps
``LEVEL_CORNER.spef``               sign-off's extraction of the corner. ASAP7 has one RC
                                    set, so within a level the three files are the same
``sdc/``                            the constraints of each mode (func, shift, capture,
                                    bist) as sign-off read them, and the clocks and ports
                                    files they source
``chain_order.txt``                 the scan chain order, from ``make chain-order``
``MANIFEST.sha256``                 the manifest
==================================  ======================================================

The constraints source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``,
by that path. It belongs to the sign-off tool and is not in the hand-off;
the manifest gives its sha256.

The manifest is tab-separated. ``run`` lines give each sign-off run's
report with its sha256 and verdict. ``source`` lines give each file the
views came from, with its sha256 and role (database, netlist, parasitics
of a corner, copy, liberty, constraints, helper). ``file`` lines give each
file of the folder with its sha256, the sha256 of the database (the DEF),
netlist and parasitics it came from (``-`` where none), and its origin.
``make handoff-check`` judges the three manifests against the folders, the
sign-off runs' ``report.json`` and run folders, ``signoff/LEVEL.toml``
and the committed constraints, and fails on any difference, a missing or
unlisted file, an unparsed line, a source that no run recorded, or a run
that predates the current layout, constraints or RTL.

``make abstract-check`` times the top with the partition's normal view,
with its data-path view and flat, in every mode and corner, and compares
the worst slack of each class of path across a partition's edge within a
tolerance derived from what a view leaves out (boundary nets, table
interpolation, and for the data-path view the ideal clock's slew); it also
checks the partition's LEF against its GDS (pins, layers, positions,
supply pins, obstructions). The results and the derivation are in
``runs/handoff.rst``. When you time ``hce_top`` with the partition's
views instead of its netlist, use them as follows:

1. Bounds that ignore clock latency: the data-path view. The top's
   constraints bound every ``tck`` to ``clk`` and ``clk`` to ``tck``
   transfer with ``set_max_delay -ignore_clock_latency`` (one ``clk``
   period: 1 ns, 10 ns in shift). The normal view holds the partition's
   clock latency in its check and clock-to-output arcs, and such a bound
   cannot remove it: timed with the normal view, these bounds' slack is
   overstated by 92 to 182 ps. Timed with the data-path view, they agree
   with the flat design within 10.5 ps (``make abstract-check`` on the
   release build), the view on the pessimistic side at ``scan_in``.
2. Everything else: the normal view. That is every path between related
   clocks, every hold check and the top's clock tree. The data-path view
   has no clock latency, and its ``clk`` pin capacitance is not the
   partition's clock load (2.18 fF against 8.25 fF at slow), so it
   misstates all of these.
3. Both views are written once for all modes, with the test controls
   free. A mode's constants at the partition's pins (``scan_en``,
   ``test_mode``) do not reach inside, so a view times paths that the
   constants block; this is pessimistic.

Timing the bounds that ignore clock latency flat, with the partition's
netlist and SPEF, serves as well. The flow's own abstract
(``build/pole/abstract``, which the top's flow and sign-off read) holds
the normal views only.

The views are valid together with the sign-off runs their manifest names.
The README says which commit was signed off and what is still open.

Clocks
======

1. ``clk`` is the core clock, 1.0 GHz in release 1.4. The speed grade
   of release 1.5 runs it at 1.1 GHz, 0.909 ns (section "Speed grade
   1.1 GHz: hand-off notes").
2. ``aclk`` is ``clk`` divided by two (500 MHz in release 1.4, 550 MHz at
   the 1.1 GHz grade) in the ASIC's clock
   generator, with its rising edges aligned to ``clk``'s at the engine's
   pins. The AXI master runs on the same ``aclk``. The engine times every
   transfer between ``clk`` and ``aclk`` as a path between related clocks
   and has no synchroniser there. Its constraints assume no skew between
   the two pins, and carry 60 ps of setup and 8 ps of hold uncertainty on
   those transfers.
3. ``tck`` is asynchronous to both, at most 50 MHz. The BIST start and
   status cross between ``tck`` and ``clk`` through two-flop synchronisers;
   the test control register is static while ``clk`` runs.
4. In test, the clock generator must let the tester drive ``aclk`` apart
   from the divider: at the shift rate with ``clk``'s edges (100 MHz) in
   shift, and at half the core clock aligned with ``clk`` in capture and
   BIST: 500 MHz in release 1.4, 550 MHz at the 1.1 GHz grade.
5. The engine delays ``aclk``'s tree to meet ``clk``'s mean arrival
   inside. Its insertion delays (functional mode, slow corner, extracted
   parasitics, ``make measure-clock`` on layout ``top_route_13``):

   =======  =========  ===================================  ========
   Clock    Registers  Insertion min / mean / max (ps)      Skew
   =======  =========  ===================================  ========
   clk      5,269      527.0 / 545.0 / 554.5                27.5 ps
   aclk     78         534.4 / 536.6 / 548.6                14.2 ps
   tck      60         238.3 / 239.6 / 240.4                2.1 ps
   =======  =========  ===================================  ========

   The partitions' registers arrive, on average, 6.0 ps to 14.9 ps before
   the top's mean.
6. The port budgets below count from the mean clock arrival at the
   engine's registers, not from the clock pin. Clock the ASIC's registers
   on these paths at the same arrival, about 530 ps after the edge at the
   engine's ``clk`` pin at the slow corner. The Liberty views carry the
   insertion delay of each clock.

Resets
======

===========  ============================  ============================================
Reset        Kind                          What it does
===========  ============================  ============================================
``rst_n``    synchronous to ``clk``,       Resets the ``clk`` and ``aclk`` logic. It is
             active low                    registered and stretched to at least three
                                           ``clk`` cycles, so any pulse of one cycle or
                                           more resets both domains. Drops every shot
                                           in the queues and in flight, and every AXI
                                           transaction in progress. Clears the BIST fail
                                           flags and the control register, and in
                                           revision 2 the limit events register. Keeps
                                           the decay, Gaussian and corrector tables.
                                           Leaves the TAP as it is.
``trst_n``   asynchronous, active low      Resets the TAP alone: Test-Logic-Reset,
                                           IDCODE selected, ``scan_en`` and
                                           ``test_mode`` off, TESTCTRL at 0x01F8. It
                                           leaves the MBIST instruction; a BIST run in
                                           progress goes on to its end. The shot
                                           streams and registers run on.
===========  ============================  ============================================

1. Assert ``trst_n`` at power-up and release it with ``tms`` high. Without
   it the instruction register can power up as a scan instruction and hold
   ``scan_en`` high in use.
2. With ``clk`` and ``aclk`` running, hold ``rst_n`` low for at least one
   ``clk`` cycle. The engine bench holds it for 16.
3. After the release the engine clears its memories. ``shot_in_ready`` and
   the AXI ready outputs stay low until the clear has ended: 140 cycles on
   the final netlists of layouts ``pole_route_8`` and ``top_route_13``
   (``make reset-x``). No control output is unknown from the release on.
4. Load the tables and the corrector over AXI, then send the first shot
   with the subfield start bit set. The tables are undefined after
   power-up until written.
5. In capture, the tester drives ``rst_n`` as data. It does not reset the
   TAP, so the test controls hold.

Port timing
===========

Budgets are the time outside the engine: for an input, its arrival after
the clock edge; for an output, the time it must be valid before the next
edge. They count from the mean clock arrival at the engine's registers
(above). The constraints take every driver as a ``BUFx4_ASAP7_75t_R`` and
every load as 5 fF. Minimum delays are 0 on every port.

==================================  =====  =======  =======  =======  ========
Ports                               Clock  func     bist     capture  shift
==================================  =====  =======  =======  =======  ========
``shot_in_valid``,                  clk    400 ps   400 ps   400 ps   4.0 ns
``shot_in_data``,
``shot_out_ready``, ``rst_n``
(in)
``shot_in_ready``,                  clk    500 ps   500 ps   500 ps   5.0 ns
``shot_out_valid``,
``shot_out_data`` (out)
``s_axi_*`` inputs                  aclk   900 ps   900 ps   800 ps   4.0 ns
``s_axi_*`` outputs                 aclk   900 ps   900 ps   1.0 ns   5.0 ns
``tms``, ``tdi``, ``trst_n`` (in),  tck    8.0 ns   8.0 ns   8.0 ns   8.0 ns
``tdo`` (out)
``scan_in`` (in)                    clk    400 ps   400 ps   400 ps   4.0 ns
``scan_out`` (out)                  clk    500 ps   500 ps   500 ps   4.0 ns
==================================  =====  =======  =======  =======  ========

1. Periods: ``clk`` 1.0 ns and ``aclk`` 2.0 ns in func, bist and capture;
   both 10 ns in shift; ``tck`` 20 ns in every mode.
2. The figures of the statement of work are 400 ps on shots in, 500 ps on
   shots out, 900 ps on AXI, 8 ns on the TAP and 4 ns on the scan ports
   in shift. Every other port and mode takes 40% of its clock's period on
   inputs and 50% on outputs.
3. ``trst_n`` is also held to one ``tck`` period (20 ns) to every TAP
   register, with no removal check, since ``tms`` is high at its release.
4. ``scan_out`` is 0 outside shift, so no functional or capture path ends
   at it.
5. The engine meets these budgets in every mode at the slow, typical and
   fast corners (release run ``release_1_1``).
6. At the 1.1 GHz grade the periods are 0.909 ns for ``clk`` and 1.818 ns
   for ``aclk`` in func, bist and capture. The shot ports keep 400 ps in
   and 500 ps out, and AXI 900 ps in and out, in all three modes,
   capture included (design review SG-4).

Supplies and power grid
=======================

1. The engine has one supply, ``VDD``, and one ground, ``VSS``: 0.63 V at
   the slow corner, 0.70 V at the typical and 0.77 V at the fast. It has no
   power switch and no level shifter.
2. Its grid: in each partition M1 and M2 rails and M5 and M6 straps, ending
   in M6 supply pins; in the top's spine and channels M1 and M2 rails, M5
   straps of 0.216 um at a 1.35 um pitch and M6 straps; M7 over the whole
   outline, packed over the partitions (0.544 um at a 1.28 um pitch); M8
   and M9 as a mesh of 2.0 um straps, 1.0 um apart. M8 alternates VDD and
   VSS. M9 carries VSS on two straps of three: VDD straps are centred at
   x = 9.296 um + 9 um n, VSS straps at 3.296 um + 9 um n and 6.296 um +
   9 um n.
3. The grid assumes the ASIC's bump array over the engine: a 50 um pitch,
   the first bump at (25, 25) um from the engine's lower-left corner, 8
   columns and 5 rows (x = 25 to 375 um, y = 25 to 225 um), 40 bumps. VDD
   and VSS alternate in a checkerboard, VDD at (25, 25) um. Each bump has a
   16 um pad and feeds every M9 strap of its net under the pad.
4. Sign-off's feed points lie every 2 um along each such strap under the
   pad, eight a strap: 272 on VDD and 528 on VSS (``flow/top/power_sources.toml``, written by
   ``flow/scripts/top_bumps.tcl`` from the built grid;
   ``flow/scripts/top_pdn.tcl`` draws the grid for this array and stops on
   any other pitch or first position).
5. The analyses take the bumps as ideal sources. The drop in the ASIC's
   grid, package and bumps up to the feed points is not in the engine's
   budget.

Static drop budget
------------------

The statement of work allows 3% per rail at 1.25 times the larger of the
sustained shot stream's power and at-speed capture from random scan fill.
At the engine's own power that is 2.4%. The engine divides it between its
levels, since their drops add: 1.58% for the top's grid from the bumps to
the partitions' supply pins, 0.82% inside the partition, and 2.4% summed
at each of the six instances. The division follows the capture drops that
the final grids give (0.70% in the partition, 1.45% in the top), with about
0.12% of margin at each level. A first division, 1.4% and 1.0%, failed the
top at capture (1.453%) while every sum lay within 2.4%. At the 1.1 GHz
grade the division is 0.64% inside the partition and 1.76% for the top
grid, 2.4% summed (Implementation plan, section "Speed grade 1.1 GHz").
The table below holds release 1.1's figures at 1.0 GHz.

================================  =========  =========  =========  =======================
Analysis                          VDD        VSS        Budget     Run
================================  =========  =========  =========  =======================
Partition, sign-off, workload     0.29%      0.30%      0.82%      ``release_1_1``
(44.37 mW, typical, 0.70 V)
Top, sign-off, workload           0.26%      0.18%      1.58%      ``release_1_1``
(268.41 mW)
Summed, workload, each instance   0.42% to   0.39% to   2.4%       ``release_1_1``
                                  0.51%      0.42%
Partition, random-fill capture    0.660%     0.697%     0.82%      ``release_1_1``
(71.69 mW, slow, 0.63 V)
Top, random-fill capture          1.453%     1.205%     1.58%      ``release_1_1``
(448.53 mW)
Summed, capture, each instance    1.58% to   1.44% to   2.4%       ``release_1_1``
                                  2.11%      1.90%
================================  =========  =========  =========  =======================

1. The release run (``runs/release_1_1.rst``) gives these figures, on
   layouts ``pole_route_8`` and ``top_route_13``.
2. At capture, all 12 sums lie within 2.4%; the worst is VDD at
   ``u_pole0``, 2.113%. The top's own share at capture is 1.453% against
   1.58%. The partition's M5 straps stand every 2.7 um
   to hold its capture drop (``runs/pole_grid_3.rst``).
3. Sign-off's top analysis draws each partition's current at the centres
   of the partition abstract's supply pin shapes; the abstract gives them
   as 5.35 um segments so that the current is spread as the cells are
   (``runs/top_ir_1.rst``).
4. Dynamic drop was not analysed.

Speed grade 1.1 GHz: hand-off notes
===================================

1. ``aclk`` is ``clk`` divided by two: 550 MHz (1.818 ns) at the 1.1 GHz
   grade, with rising edges aligned at the engine's pins. The ASIC's AXI
   master runs at 550 MHz, on the same ``aclk``.
2. The memories' clock gates save 18.4 mW of the partition's power
   (release 1.4, 18.37 mW; Run pole_power_1, section "Changes and their
   savings"). The saving comes from the Liberty of this memory,
   ``fakeram7_128x64``: it charges 1.345 pJ on its clock pin on every
   edge, with no condition on ``ce_in``. A production memory's Liberty
   usually charges a disabled cycle far less. The 18.4 mW therefore
   belongs to this model. Re-measure the saving with the production
   memory's views. The gates stay.

Abstract
========

You place the engine with its LEF and time it with its Liberty view of
each corner. The partitions are inside the engine's GDS and netlist; you
need no view of ``hce_pole``. The partition's own abstract served only to
place and time the engine's top.

Limits of the abstract, as ``make handoff`` wrote it for layout
``top_route_13``:

1. The LEF blocks M1 to M9 over the whole outline. Its ``VDD`` and ``VSS``
   pins are the ends of the M7, M8 and M9 straps at the die edge, 0.04 um
   deep. They name the nets; they do not show where the supply enters. Take
   the bump pattern and the M9 straps from "Supplies and power grid", or
   from the GDS.
2. The Liberty views model the engine's boundary: setup and hold from each
   input to its first register, clock to output, and the insertion delay
   of ``clk``, ``aclk`` and ``tck``. Paths inside the engine are its own
   sign-off's. The views carry no power.
3. One view per corner serves every mode. Time the boundary in shift,
   capture and BIST with the clocks of that mode (the hand-off's
   constraints by mode).
4. The memory ``fakeram7_128x64`` has one timing view for every corner.
   Timing through the memories, inside the partitions, is an estimate at
   the slow and fast corners. No boundary path passes through a memory:
   every partition port has a wrapper cell.
5. The views hold only for the layout that sign-off read.
6. The engine's views hold its clock latency in their check and
   clock-to-output arcs, as the partition's normal view does. A bound of
   yours that ignores clock latency (``set_max_delay
   -ignore_clock_latency``) and starts or ends inside the engine would be
   credited with that latency when timed with them. No data-path view of
   ``hce_top`` is written, and this was not measured at the engine's
   boundary: time such a bound with the engine's netlist and SPEF.

Sign-off figures
================

The figures of the signed-off runs, in one table, from the release run
(``runs/release_1_1.rst``: ``make signoff`` from a clean checkout of commit
694bc32; layouts ``pole_route_8`` and ``top_route_13``), unless the last
column names another run. They change with each sign-off run.

==================================  ==================  ==================  ======================
Figure                              ``hce_pole``        ``hce_top``         Other run
==================================  ==================  ==================  ======================
Verdict                             SIGNOFF PASS        SIGNOFF PASS
Die (um)                            119.880 x 119.880   379.944 x 268.920
Setup slack, slow, every mode       +26.6 ps            +13.1 ps
Hold slack, every mode              +9.4 ps             +8.9 ps
Cells, synthesized                  35,385              12,875
Cells, placed                       40,049              21,955
Cell area (um2)                     6,229.1             3,636.6
Wire length (um)                    281,587             238,384
Timed endpoints                     58,070              47,632
Timing exceptions                   10                  14
DRC, LVS violations                 0, 0                0, 0
Power, workload, typical            44.37 mW            268.41 mW
Static drop, sign-off, VDD / VSS    0.29% / 0.30%       0.26% / 0.18%
Static drop, random-fill capture    0.660% / 0.697%     1.453% / 1.205%     ``make capture-ir``
Cells, all levels                   \-                  225,116
Flat timing, both levels, setup     \-                  +2.2 ps, +7.6 ps    ``make flat-sta``
and hold
Drop summed at the instances        \-                  workload worst      ``make capture-ir``
                                                        0.511%; capture
                                                        12 of 12 within
                                                        2.4%, worst 2.113%
Memory BIST, one instance           \-                  9,330 cycles at     bench; ``gatesim_3``
                                                        most                on the final netlists
==================================  ==================  ==================  ======================

Open items stand in ``tb/pending`` with their reasons; the README
lists them.
