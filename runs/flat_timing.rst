=====================================================
Flat timing across the hierarchy: final layouts
=====================================================

``make flat-sta`` timed the engine flat in OpenSTA 3.1.0 (``sta``), one
mode and one corner a session, four threads, three sessions side by side.
The top's final netlist was linked with ``u_pole0`` to ``u_pole5`` bound to
the partition's final netlist, not its abstract. The top's parasitics were
read once and the partition's once per instance (``read_spef -path``).
Each session read the mode's constraints with ``clock_tree_built`` at 1, so
every clock is propagated and the port budgets count from the mean arrival.
The script is ``scripts/flat_sta.tcl``; the targets are in
``scripts/flat.mk``. Figures below are copied from the run's summaries in
``build/flat``.

Inputs
======

* Top: the final layout of 18:00 UTC on 2026-12-22 (third top flow run of
  that day), ``6_final.v`` sha256 c453501a8ea9, ``6_final.spef``
  ad4946200273.
* Partition: the final layout of 17:19 UTC, ``6_final.v`` 8a6a2f24e2cb,
  ``6_final.spef`` ff9e2954f67d.
* The four checksums were the same after the last session.
* Liberty: ASAP7 AO, INVBUF, OA, SEQ and SIMPLE in LVT, RVT and SLVT (SS
  for slow, TT for typical, FF for fast) and ``fakeram7_128x64``, whose one
  view serves every corner.

Result
======

The target fails. Setup and hold are met in every mode and corner, and
every instance's parasitics are annotated. The miss is the clock gate
check in func, bist and shift (below): those sessions leave registers
untimed.

=======  =======  ========  =========  ========  =========  =============  ===========  ======
Mode     Corner   Setup     Setup TNS  Hold      Hold TNS   Unconstrained  Gates cut    Exit
=======  =======  ========  =========  ========  =========  =============  ===========  ======
func     slow     +19.7 ps  0          +9.9 ps   0          11,586         102          1
func     typical  +247.4    0          +13.9     0          11,586         102          1
func     fast     +291.0    0          +8.8      0          11,586         102          1
capture  slow     +19.7     0          +9.9      0          0              0            0
capture  typical  +247.4    0          +13.9     0          0              0            0
capture  fast     +291.4    0          +8.8      0          0              0            0
shift    slow     +551.2    0          +25.8     0          41,160         2,507        1
shift    typical  +666.1    0          +16.5     0          41,160         2,507        1
shift    fast     +722.8    0          +10.0     0          41,160         2,507        1
bist     slow     +19.7     0          +9.9      0          11,586         102          1
bist     typical  +247.4    0          +13.9     0          11,586         102          1
bist     fast     +291.0    0          +8.8      0          11,586         102          1
=======  =======  ========  =========  ========  =========  =============  ===========  ======

"Gates cut" counts clock gates that pass the clock while the constants
disable their rising arc. Every unconstrained endpoint of func and bist
lies in the partitions (1,931 each); in shift, 6,840 lie in the top and
5,720 in each partition.

Annotation
==========

Every driver with a load is annotated, in the top and in each instance.
Drivers with no load are counted apart and not judged: 10 in the top and
400 in each partition, all ``CON`` outputs of ``FAx1`` cells whose net has
no load pin. A net with no load has no wire, so the extractor writes no
parasitics for it.

Clock gate miss
===============

1. OpenSTA disables an unconditional timing arc when a conditional arc of
   the same pins is true under the constants.
2. The ASAP7 ``ICGx*`` cells carry the CLK to GCLK rising arc only in the
   unconditional arc. Their two falling arcs have conditions:
   ``ENA + !ENA*SE`` and ``!ENA*!SE``.
3. Where the constants set ENA or SE to 1, the first condition is true, so
   the rising arc is dropped. GCLK then carries only the falling edge of
   ``clk``. The registers behind the gate launch and capture nothing.
   Their fan-out ends show as unconstrained. Their own data pins need not:
   in shift, ``u_axi.req_wdata[1]/D`` has an arrival from ``s_axi_wdata[1]``
   but no check, and is not in the unconstrained count. The count is
   therefore a lower bound of what goes untimed.
4. func and bist (``test_mode`` at 0): 17 gates per partition, the input
   wrapper registers ``u_wrap.core_iss_*``, ``core_dose_value``,
   ``core_cfg_*`` and ``core_bist_*``. The constants set their ENA to 1.
5. shift (``scan_en`` at 1): SE is 1 on 2,507 of 2,518 gates, 263 in the
   top and 374 in each partition. Most of the scan chains' shift paths are
   therefore untimed in the shift sessions.
6. capture (``test_mode`` at 1, ``scan_en`` at 0) sets neither pin, so
   nothing is cut and no endpoint is unconstrained.

The script names every such gate in ``MODE_CORNER_gates.txt``. The limit is
0; the design, the constraints and the kit's views are unchanged.

Diagnostic, not a mode: the same flat run with the flow constraints
(``hce_top_flow.sdc``, no case analysis) cut no gate and left no endpoint
unconstrained. It met setup by +19.7 ps (slow) and +224.8 ps (fast,
``u_pole2/scan_lockup_6_end`` to ``scan_out[14]``, whose budget is 0 in that
file), and hold by +9.9 ps (slow) and +8.8 ps (fast). Its clocks and
uncertainties are func's. This bounds the wrapper paths that func and bist
leave out; it does not replace those sessions.

Worst paths
===========

Three worst of each check. Register names are shown without their
``$_DFF...`` suffix. The three worst are often one path in three instances.

func, capture and bist (capture's figures where they differ):

=====  ======  =================  ======================================================================
Check  Corner  Slack              Path
=====  ======  =================  ======================================================================
setup  slow    +19.7 ps (x3)      ``u_pole0``, ``u_pole3``, ``u_pole1``: ``u_weights.weight[30]`` to
                                  ``u_deposit.gen_mult[1].u_mult.part_q[78]``
hold   slow    +9.9 ps            ``s_axi_wdata[1]`` to ``u_axi.req_wdata[1]`` (aclk)
hold   slow    +17.0 ps           ``shot_in_data[39]`` to ``u_shotq.u_fifo.g_entry[10].data_q[39]``
hold   slow    +17.3 (17.4) ps    ``shot_in_data[39]`` to ``u_shotq.u_fifo.g_entry[2].data_q[39]``
setup  fast    +291.0 (291.4) ps  ``u_mbist.running`` to ``shot_in_ready``
setup  fast    +291.5 ps          ``scan_lockup_5_667`` to ``u_rst.axi_open`` (aclk)
setup  fast    +310.6 (311.1) ps  ``u_outq.head_valid`` to ``shot_out_valid``
hold   fast    +8.8 ps (x3)       ``u_pole0``, ``u_pole2``, ``u_pole3``: ``u_wrap.cfg_rdata[8]`` to
                                  ``u_tables.gen_decay[49].entry_q[1]``
=====  ======  =================  ======================================================================

shift (registers behind the 2,507 cut gates are not in these figures):

=====  ======  =================  ======================================================================
Check  Corner  Slack              Path
=====  ======  =================  ======================================================================
setup  slow    +551.2 ps          ``u_pole0/scan_lockup_2_end`` to ``scan_out[10]``
setup  slow    +560.8 ps          ``u_pole5/scan_lockup_0_end`` to ``scan_out[8]``
setup  slow    +561.3 ps          ``u_pole2/scan_lockup_6_end`` to ``scan_out[14]``
hold   slow    +25.8 ps (x3)      ``u_pole1``, ``u_pole2``, ``u_pole4``: ``u_ctrl.mark[7]`` to
                                  ``u_decay.index_pos_q[0]``
setup  fast    +722.8 ps          ``u_pole2/scan_lockup_6_end`` to ``scan_out[14]``
setup  fast    +733.0 ps          ``u_pole2/scan_lockup_7_end`` to ``scan_out[15]``
setup  fast    +738.0 ps          ``u_pole0/scan_lockup_2_end`` to ``scan_out[10]``
hold   fast    +10.0 ps (x3)      ``u_pole0``, ``u_pole1``, ``u_pole2``: ``u_ctrl.mark[7]`` to
                                  ``u_decay.index_pos_q[0]``
=====  ======  =================  ======================================================================

Against the flow's own reports
==============================

The top flow's final reports (``make report-final-top``, 18:00 UTC, same
top layout) time the top with the partition's abstract. Flat minus flow:

=======  ======  ==========  ==========  =======  ==========  ==========  =======
Mode     Corner  Setup flow  Setup flat  Diff.    Hold flow   Hold flat   Diff.
=======  ======  ==========  ==========  =======  ==========  ==========  =======
func     slow    +26.1 ps    +19.7 ps    -6.4     +6.8 ps     +9.9 ps     +3.1
func     fast    +272.5      +291.0      +18.5    +10.1       +8.8        -1.3
capture  slow    +26.1       +19.7       -6.4     +6.8        +9.9        +3.1
capture  fast    +272.5      +291.4      +18.9    +10.1       +8.8        -1.3
shift    slow    +512.5      +551.2      +38.7    +6.8        +25.8       +19.0
shift    fast    +696.8      +722.8      +26.0    +10.1       +10.0       -0.1
bist     slow    +26.1       +19.7       -6.4     +6.8        +9.9        +3.1
bist     fast    +272.5      +291.0      +18.5    +10.1       +8.8        -1.3
=======  ======  ==========  ==========  =======  ==========  ==========  =======

1. Slow setup, -6.4 ps: the flat worst lies inside the partition, which the
   abstract does not show. The partition's own final report
   (``make report-final-pole``) has the same path at +19.6 ps.
2. Fast hold, -1.3 ps: the flat worst lies inside the partition; the
   partition's own final report has the same path at +8.8 ps. The flow's
   top worst is ``u_regs.bp_table[9][1]`` to ``u_regs.offset_table[10][9]``.
3. Slow hold, +3.1 ps: the same path in both, ``s_axi_wdata[1]`` to
   ``u_axi.req_wdata[1]``. Its input delay counts from the reference
   register at aclk's mean arrival, whose latency is 471.8 ps flat against
   468.8 ps in the flow. The capture clock, 547.4 ps, is the same.
4. Fast setup, +18.5 ps: the same path in both, ``u_mbist.running`` to
   ``shot_in_ready``. The output delay counts from the reference register at
   clk's mean arrival: 272.0 ps flat; 236.7 ps plus 16.8 ps of reconvergence
   credit in the flow. Flat, the mean takes in the partitions' registers;
   the top flow sees each partition as a block and leaves it out.
5. shift: not comparable. The flat shift figures leave out the registers
   behind the 2,507 cut gates. The flow's slow shift hold path,
   ``s_axi_wdata[1]`` to ``u_axi.req_wdata[1]`` at +6.8 ps, is among those
   the flat shift session did not time.

Bad inputs
==========

``make flat-sta-bad`` passed: each bad run failed on the item it names.

1. Partition netlist missing: ``FAIL file FLAT_POLE_V``.
2. ``u_pole3`` read without its parasitics: ``FAIL annotation u_pole3``,
   32,180 drivers with loads unannotated and 45 partial. The top also
   failed, with 111 partial drivers on nets that enter ``u_pole3``.
3. func constraints copied to ``build/flat/bad`` with ``clk`` at 600 ps:
   ``FAIL setup``, worst -591.4 ps.

Session time
============

Each session took about 2.3 minutes of wall time; three sampled at 1 min
54 s held 3.2 GB each. The
figure that the script prints, from reading the Liberty to the last
report, was 101 to 141 s. Reading the constraints took most of it. The
twelve sessions took 8 min 29 s, three at a time, while a sign-off run
shared the machine.

Known limits
============

1. The mean arrival in OpenSTA counts the memories' clock pins among the
   registers. It names no macros without a layout database.
2. On the top layout of 17:21 UTC, the root buffer and its net were both
   named ``clk_root``. OpenSTA read the net's nodes as pins of the
   instance and left that net partly annotated. The top layout of 18:00 UTC
   has one ``clk_root`` in its name map and reads clean.

Flow constraints session
========================

The target now also runs the flow's constraints (``flow``), which hold no
test control constant. OpenSTA then cuts no clock gate, and every path is
timed at the functional clocks, shift paths included (at 1.0 GHz in place
of 100 MHz, which is stricter for setup and the same for hold). Same
layouts as above, second run of ``make flat-sta``:

=========  ==========  ==========  =============
Corner     Setup       Hold        Gates cut
=========  ==========  ==========  =============
slow       +19.7 ps    +9.9 ps     0 of 2,518
typical    +168.3 ps   +13.9 ps    0 of 2,518
fast       +224.8 ps   +8.8 ps     0 of 2,518
=========  ==========  ==========  =============

The func, shift and bist sessions still fail their clock-gate item, and
stay listed in ``signoff/pending`` (``flat-sta``). The flow session bounds
the paths that they leave out; it does not replace them.

Run on the redrawn top grid
===========================

``make flat-sta`` again on layouts ``pole_route_6`` and ``top_route_8``
(the top's grid of run ``top_grid_1``), two sessions side by side while
the top's sign-off run shared the machine:

=========  ==========  ==========  ==========  ==========  ==============
Mode       Setup slow  Hold slow   Setup fast  Hold fast   Gates cut
=========  ==========  ==========  ==========  ==========  ==============
func       +19.7 ps    +18.7 ps    +274.3 ps   +8.8 ps     102 (fails)
shift      +581.4 ps   +25.8 ps    +742.8 ps   +10.0 ps    2,507 (fails)
capture    +19.7 ps    +18.7 ps    +274.3 ps   +8.8 ps     0
bist       +19.7 ps    +18.7 ps    +274.3 ps   +8.8 ps     102 (fails)
flow       +10.9 ps    +18.7 ps    +244.1 ps   +8.8 ps     0
=========  ==========  ==========  ==========  ==========  ==============

The typical corner of the flow session gives +186.1 ps and +16.5 ps.
The flow session's worst slow setup path (+10.9 ps) starts at the TAP's
``test_mode`` register, which every sign-off mode holds constant; the worst
path of every sign-off mode lies inside the partition (+19.7 ps).

Run on layout top_route_9
=========================

``make flat-sta`` on ``pole_route_6`` and ``top_route_9`` (the second top
grid of run ``top_grid_1``), one session at a time:

=========  ==========  ==========  ==========  ==========  ==============
Mode       Setup slow  Hold slow   Setup fast  Hold fast   Gates cut
=========  ==========  ==========  ==========  ==========  ==============
func       +19.7 ps    +4.1 ps     +267.6 ps   +8.3 ps     102 (fails)
shift      +558.5 ps   +24.4 ps    +722.3 ps   +10.0 ps    2,507 (fails)
capture    +19.7 ps    +4.1 ps     +267.4 ps   +8.3 ps     0
bist       +19.7 ps    +4.1 ps     +267.6 ps   +8.3 ps     102 (fails)
flow       -28.6 ps    +4.1 ps     +223.8 ps   +8.3 ps     0 (setup fails)
=========  ==========  ==========  ==========  ==========  ==============

Every sign-off mode meets setup and hold flat. Slow hold is 4.1 ps flat
against sign-off's 8.4 ps on the top alone. The flow session fails setup
at the slow corner (-28.6 ps, TNS -257.0 ps): the three worst paths run
from the TAP's ``test_mode`` register on ``tck`` to the memories of
``u_pole0``, a static test control that every sign-off mode holds
constant. The session's report lists three paths, so the other failing
endpoints were not read. The flow session no longer bounds the paths that
the cut gates leave untimed.
