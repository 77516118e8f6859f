=====================================================
Flat timing across the hierarchy: final layouts
=====================================================

``make flat-sta`` timed the engine flat in OpenSTA 3.1.0 (``sta``), one
mode and one corner a session, four threads, two sessions side by side
(``FLAT_PARALLEL=2``). The top's final netlist was linked with ``u_pole0``
to ``u_pole5`` bound to the partition's final netlist, not its abstract.
The top's parasitics were read once and the partition's once per instance
(``read_spef -path``). Each session read the mode's constraints with
``clock_tree_built`` at 1, so every clock is propagated and the port
budgets count from the mean arrival. The script is ``scripts/flat_sta.tcl``;
the targets are in ``scripts/flat.mk``. Figures below are copied from the
run's logs and summaries in ``build/flat``.

Since this run the script applies each mode's constants where they select
the function, and leaves the clock gates' ENA and SE free (section "Mode
constants"). It judges a new item: every register clock pin carries a clock
at its active edge.

Inputs
======

* Top: the final layout of 21:48 UTC on 2026-12-22 (``top_route_9``),
  ``6_final.v`` sha256 e760b9ac2830, ``6_final.spef`` 25499a51c122.
* Partition: the final layout of 17:19 UTC (``pole_route_6``),
  ``6_final.v`` 8a6a2f24e2cb, ``6_final.spef`` ff9e2954f67d.
* The four checksums were the same after the last session.
* Constraints: ``constraints/hce_top_func.sdc``, ``_shift``, ``_capture``,
  ``_bist`` and ``_flow``; the flow file with the test_mode exception of
  section "Flow constraints session".
* Liberty: ASAP7 AO, INVBUF, OA, SEQ and SIMPLE in LVT, RVT and SLVT (SS
  for slow, TT for typical, FF for fast) and ``fakeram7_128x64``, whose one
  view serves every corner.

Result
======

The target passes: all 15 sessions exit 0, each with every item passed (31
items; 30 in flow, which leaves no pin free and so has no false path to
judge). Every register clock
pin carries a clock in every session, and setup and hold are met in every
mode and corner.

=======  =======  ========  =====  =======  =====  =============  =========  ====
Mode     Corner   Setup     TNS    Hold     TNS    Unconstrained  Unclocked  Exit
=======  =======  ========  =====  =======  =====  =============  =========  ====
func     slow     +19.7 ps  0      +4.1 ps  0      0 (2,609)      0          0
func     typical  +196.5    0      +8.2     0      0 (2,609)      0          0
func     fast     +267.4    0      +8.3     0      0 (2,609)      0          0
shift    slow     +561.1    0      +4.1     0      0 (2,507)      0          0
shift    typical  +665.6    0      +8.2     0      0 (2,507)      0          0
shift    fast     +723.8    0      +8.3     0      0 (2,507)      0          0
capture  slow     +19.7     0      +4.1     0      0 (2,507)      0          0
capture  typical  +196.5    0      +8.2     0      0 (2,507)      0          0
capture  fast     +267.4    0      +8.3     0      0 (2,507)      0          0
bist     slow     +19.7     0      +4.1     0      0 (2,609)      0          0
bist     typical  +196.5    0      +8.2     0      0 (2,609)      0          0
bist     fast     +267.4    0      +8.3     0      0 (2,609)      0          0
flow     slow     +19.7     0      +4.1     0      0              0          0
flow     typical  +165.6    0      +8.2     0      0              0          0
flow     fast     +223.8    0      +8.3     0      0              0          0
=======  =======  ========  =====  =======  =====  =============  =========  ====

"Unconstrained" counts the endpoints that ``check_setup`` reports, outside
the clock gate enables left free; the figure in brackets is those enables,
which the false path through the free pins leaves with no timed path (see
"Mode constants", item 6). "Unclocked" counts register clock pins with no
clock at their active edge, out of 43,898 (43,792 flops, 58 latches, 48
memories). No clock gate has its rising arc disabled by a constant in any
session (0 of 2,518).

Mode constants
==============

Why the constants are not applied at the roots:

1. The mode files hold the test controls by ``set_case_analysis`` at the
   TAP's buffer outputs, ``u_tap.u_test_mode_buf.u_buf/Y`` and
   ``u_tap.u_scan_en_buf.u_buf/Y``. The constants reach the SE of 2,507 of
   the 2,518 clock gates, and through the wrapper hold the ENA of 17 gates
   per partition. The other 11 gates clock the TAP's own registers on
   ``tck``; a tie cell holds their SE low.
2. OpenSTA disables an unconditional timing arc when a conditional arc of
   the same pins is true under the constants ("Disabled by constant").
   ``sta_cond_default_arcs_enabled`` does not change that.
3. The ASAP7 ``ICGx*`` cells carry the CLK to GCLK rising arc only in the
   unconditional arc. Their two falling arcs have conditions:
   ``ENA + !ENA*SE`` and ``!ENA*!SE``. Where a constant sets ENA or SE to 1,
   the first condition is true, so the rising arc is dropped. GCLK carries
   only the falling edge of ``clk``, and the registers behind the gate
   launch and capture nothing.
4. With the constants at the roots, the last run (section "Earlier runs")
   left the registers behind 102 gates untimed in func and bist, and behind
   2,507 gates in shift.

How the script applies them (``FLAT_CONSTANTS=function``, the default):

1. While the mode file is read, each ``set_case_analysis`` is recorded as a
   root. After each one the script sets every root, follows the logic
   values along wires and combinational arcs to find the cone of pins that
   the roots hold at 0 or 1, and marks as free each pin of the cone from
   which the value reaches a clock gate's ENA or SE.
2. It then removes the roots and sets the same value on each pin of the
   cone that is not free and takes its value from a free pin (or is a root
   that reaches no gate). These are the pins where the constants select the
   function: scan flops' SE, the collars' test_mode inputs, the wrapper
   hold, the scan output gates and the like. The values spread from there
   to the rest of the cone as before.
3. This happens before the file's port budgets are taken, so the mean clock
   arrival counts the registers behind the gates.
4. The ``constants`` item checks that every pin of the cone outside the
   free part keeps the value that the mode gives it, and that no clock gate
   enable keeps a mode constant.
5. Paths through the free pins stay untimed, as the constant left them: a
   false path runs through the free pins.
6. The free clock gate enables are the only endpoints that the false path
   leaves with no timed path, and ``check_setup`` counts them as
   unconstrained. The script counts them apart.

=========  =====  =========  ================  ==========  =========================
Mode       Roots  Cone pins  Constants placed  Free pins   Free gate enables
=========  =====  =========  ================  ==========  =========================
func       2      58,928     17,284            7,591       2,609 (2,507 SE, 102 ENA)
shift      2      58,242     17,267            7,414       2,507 SE
capture    2      58,796     17,267            7,414       2,507 SE
bist       2      58,928     17,284            7,591       2,609 (2,507 SE, 102 ENA)
flow       0      0          0                 0           0
=========  =====  =========  ================  ==========  =========================

Of the 17,284 constants placed in func, 15,556 are on scan flops' SE pins.
Every pin of each cone outside the free part kept its mode value (0 off).
The lists are in ``MODE_CORNER_constants.txt``.

With the registers behind the gates timed, shift's worst slow hold path is
``s_axi_wdata[1]`` to ``u_axi.req_wdata[1]`` at +4.1 ps (+24.4 ps before,
when that register's gate, ``clockgate$_1``, was cut). Shift's setup
figures moved by a few ps, since the mean arrival that the scan port
budgets count from now takes in the registers behind the gates.

Flow constraints session
========================

The flow's constraints (``hce_top_flow.sdc``) hold no test control
constant. On these layouts the session failed setup at the slow corner by
28.6 ps (TNS -257.0 ps) before the exception below. The path:

1. Launch: ``u_tap.test_mode_q`` on the falling edge of ``tck``; capture:
   each memory's ``ce_in`` on ``clk``.
2. The path runs through the TAP's root buffer, ten buffers of the spine,
   two buffers at the partition's input, the collar's gate
   (``ram_ce = func_ce & ~test_mode``, an ``AO331`` and an inverter) and
   three hold buffers to ``ce_in``: 978.6 ps to
   ``u_pole0/u_mem.gen_bank[0].u_collar.u_ram/ce_in``.
3. It is timed at the functional period because the clock file bounds every
   ``tck`` to ``clk`` path at one ``clk`` period
   (``set_max_delay 1000 -ignore_clock_latency``), a bound meant for the
   synchronised BIST start and mode. With 50 ps of the memory's setup, the
   required time is 950 ps.
4. 13 endpoints failed, all memory chip enables in ``u_pole0`` and
   ``u_pole3``. Every sign-off mode holds test_mode by case analysis and
   never times this path.

The design and the clock file are not wrong: test_mode is a static control,
and the one-cycle bound is right for the synchronised transfers. The flow
file now carries an exception: paths through the test_mode root to the 48
memories are bounded at half a ``tck`` period (10,000 ps). Its reason:

1. The TAP changes test_mode only on a ``tck`` falling edge, at Update-IR or
   in Test-Logic-Reset, or at ``trst_n`` (the specification, section
   "TAP").
2. The engine runs no shot, subfield clear or BIST run while it changes. An
   assertion in ``rtl/hce_top.sv`` checks this in the RTL bench: at each
   ``clk`` edge that sees test_mode changed, the memories have been idle for
   4 edges and stay idle for 10 (the bound). "Idle" means no issue, no shot
   in flight, no subfield clear and no BIST run, or the core in reset.
3. The ``tap`` run changes test_mode four times (twice with the engine idle,
   twice in reset), and the assertion held. All 14 bench runs passed with it.
   In a scratch copy of the bench that issues SCAN_CAPTURE and then BYPASS
   with shots streaming (plusarg ``+tm_glitch``), it failed at 16,203.5 ns:
   "test_mode changed to 1 with the memories in use (idle for 0 edges)".

With the exception, the memory paths meet the bound by 8,971.4 ps. Every
other test_mode path keeps the one-cycle bound; the worst, to
``u_pole0/clockgate$_10/ENA``, meets it by 94.3 ps. The flow session meets
setup by +19.7 ps. At the top alone the partitions are blocks with no
memory, so the exception binds no path in the top flow.

Annotation
==========

Every driver with a load is annotated, in the top and in each instance.
Drivers with no load are counted apart and not judged: 10 in the top and
400 in each partition, all ``CON`` outputs of ``FAx1`` cells whose net has
no load pin. A net with no load has no wire, so the extractor writes no
parasitics for it.

Worst paths
===========

Three worst of each check. Register names are shown without their
``$_DFF...`` suffix. The three worst are often one path in three instances.
func, capture and bist share these paths:

=====  ======  =============  ======================================================================
Check  Corner  Slack          Path
=====  ======  =============  ======================================================================
setup  slow    +19.7 ps (x3)  ``u_pole2``, ``u_pole5``, ``u_pole3``: ``u_weights.weight[30]`` to
                              ``u_deposit.gen_mult[1].u_mult.part_q[78]``
hold   slow    +4.1 ps        ``s_axi_wdata[1]`` to ``u_axi.req_wdata[1]`` (aclk)
hold   slow    +20.0 ps       ``s_axi_wdata[9]`` to ``u_axi.req_wdata[9]``
hold   slow    +23.2 ps       ``s_axi_wdata[6]`` to ``u_axi.req_wdata[6]``
setup  fast    +267.4 ps      ``u_mbist.running`` to ``shot_in_ready``
setup  fast    +280.5 ps      ``scan_lockup_5_667`` to ``u_rst.axi_open`` (aclk)
setup  fast    +282.7 ps      ``u_rst.core_open`` to ``shot_out_valid``
hold   fast    +8.3 ps        ``s_axi_wdata[1]`` to ``u_axi.req_wdata[1]``
hold   fast    +8.8 ps (x2)   ``u_pole0``, ``u_pole2``: ``u_wrap.cfg_rdata[8]`` to
                              ``u_tables.gen_decay[49].entry_q[1]``
=====  ======  =============  ======================================================================

shift:

=====  ======  =============  ======================================================================
Check  Corner  Slack          Path
=====  ======  =============  ======================================================================
setup  slow    +561.1 ps      ``u_pole2/scan_lockup_6_end`` to ``scan_out[14]``
setup  slow    +572.3 ps      ``u_pole2/scan_lockup_7_end`` to ``scan_out[15]``
setup  slow    +575.4 ps      ``u_pole5/scan_lockup_5_end`` to ``scan_out[13]``
hold   slow    +4.1 ps        ``s_axi_wdata[1]`` to ``u_axi.req_wdata[1]`` (aclk)
setup  fast    +723.8 ps      ``u_pole2/scan_lockup_6_end`` to ``scan_out[14]``
hold   fast    +8.3 ps        ``s_axi_wdata[1]`` to ``u_axi.req_wdata[1]``
hold   fast    +8.8 ps (x2)   ``u_pole0``, ``u_pole2``: ``u_wrap.cfg_rdata[8]`` to
                              ``u_tables.gen_decay[49].entry_q[1]``
=====  ======  =============  ======================================================================

flow: setup at slow as func; at fast +223.8 ps,
``u_pole2/scan_lockup_6_end`` to ``scan_out[14]``, whose budget is 0 in
that file. Hold as func.

Against sign-off's per-level timing
===================================

Read from the last whole sign-off runs, ``build/signoff/hce_top`` (verdict
OPEN on its pending items) and ``build/signoff/hce_pole`` (PASS); sign-off
was not run for this note.

1. At both levels and in every mode: 0 register clock pins without a clock,
   0 unconstrained endpoints, 0 registers clocked in no mode. Timed
   endpoints: 47,736 in the top, 55,122 in the partition.
2. The partition's func and bist sessions time the input wrapper registers
   behind ``clockgate$_6`` and ``clockgate$_9``, two of the 17 gates whose
   ENA the func constants hold at 1: setup ``iss_y[11]`` to
   ``u_wrap.core_iss_y[11]`` +215.4 ps (TT) and +257.6 ps (FF); hold
   ``iss_t[5]`` to ``u_wrap.core_iss_t[5]`` +14.9 ps (TT).
3. The top's shift session times ``u_axi.req_wdata[1]``, clocked through
   ``clockgate$_1``, whose SE the shift constants hold at 1: hold
   ``s_axi_wdata[1]`` to ``u_axi.req_wdata[1]`` +8.4 ps (SS), +13.0 ps (TT).
4. Sign-off's per-level timing therefore times the registers behind gates
   whose ENA or SE a constant holds; it does not meet the arc that OpenSTA
   3.1.0 drops.
5. On the test case of ``tests/cases/flat_icg``, with its constraints as
   written, the router keeps the gate's unconditional arc and times ``u_launch``
   to ``u_capture`` (setup +927.1 ps, hold +35.6 ps); ``openroad`` 26Q2 and
   ``sta`` 3.1.0 disable it and find no path to ``u_capture``. Which tool
   sign-off runs was not looked into.

Test case and bad inputs
========================

``make flat-sta-icg`` passed. On ``tests/cases/flat_icg`` (one
``ICGx1_ASAP7_75t_R`` with ``set_case_analysis 1`` on ENA, one flop
launching and one capturing behind the gate):

1. Constants as written (``FLAT_CONSTANTS=sdc``): ``FAIL register clocks``,
   1 of 2 register clock pins without a clock at its active edge
   (``u_capture/CLK rise``), and ``FAIL clock gates`` (``u_icg``); exit 1.
2. Constants where they select the function: 17 items passed, hold path
   ``u_launch`` to ``u_capture`` +35.6 ps; exit 0.

``make flat-sta-bad`` passed: each bad run failed on the item it names.

1. Partition netlist missing: ``FAIL file FLAT_POLE_V``.
2. ``u_pole3`` read without its parasitics: ``FAIL annotation u_pole3``,
   32,180 drivers with loads unannotated and 45 partial. The top also
   failed, with 111 partial drivers on nets that enter ``u_pole3``.
3. func constraints copied to ``build/flat/bad`` with ``clk`` at 600 ps:
   ``FAIL setup``, worst -635.0 ps.

Session time
============

The 15 sessions took 20 min 58 s, two at a time. The figure that the
script prints, from reading the Liberty to the last report, was 143 to
175 s, against 101 to 141 s before: moving the constants and the register
clock item add about 35 s. A func session run by hand held 3.6 GB.

Known limits
============

1. The mean arrival in OpenSTA counts the memories' clock pins among the
   registers. It names no macros without a layout database.
2. The ``constants`` item has not been seen to fail: no bad input moves a
   constant off its mode value. The ``register clocks`` and ``clock gates``
   items were seen to fail on the test case.
3. The script moves only ``set_case_analysis`` values of 0 and 1; a mode
   file with ``set_logic_zero``, ``set_logic_one`` or a transition value
   would be applied as written (none does). A gate cut that way would fail
   the ``register clocks`` item.
4. The false path runs through every free pin, so a clock gate enable that
   a mode holds constant is not timed in that mode, as before. The flow
   session, with no constants, times those enables at 1.0 GHz.

Earlier runs
============

Before this run the script applied the constants as written, and judged
"Gates cut" (gates that pass the clock while a constant disables their
rising arc). Each run failed that item in func and bist (102 gates) and in
shift (2,507 gates); setup and hold were met in every sign-off mode.

* Top layout of 18:00 UTC (``6_final.v`` c453501a8ea9) with the same
  partition: slow setup +19.7 ps and hold +9.9 ps in func, capture and bist;
  shift +551.2 ps and +25.8 ps; 11,586 unconstrained endpoints in func and
  bist, 41,160 in shift. The flow session met setup by +19.7 ps.
* ``top_route_8``: slow setup +19.7 ps and hold +18.7 ps in func, capture
  and bist; flow +10.9 ps, its worst path from ``test_mode``.
* ``top_route_9`` (the layout of this run): slow setup +19.7 ps and hold
  +4.1 ps in func, capture and bist; shift +558.5 ps and +24.4 ps; flow
  -28.6 ps on the test_mode paths above.

Release run
===========

The release run (``runs/release_1_0.rst``) ran ``make flat-sta`` on the
final netlists of layouts ``pole_route_7`` and ``top_route_10`` (commit
dd719e8, with the DR-11 merge logic). All 15 sessions pass. Every session
finds 45,780 register clock pins (45,674 flops, 58 latches, 48 memories)
and none without a clock at its active edge.

=======  =========================  =========================
Mode     Setup slow / typ / fast    Hold slow / typ / fast
=======  =========================  =========================
func     +19.8 / +181.0 / +254.1    +4.9 / +2.0 / +0.6
capture  +19.8 / +181.0 / +254.1    +4.9 / +2.0 / +0.6
bist     +19.8 / +181.0 / +254.1    +4.9 / +2.0 / +0.6
shift    +547.6 / +677.1 / +735.8   +4.9 / +2.0 / +0.6
flow     +19.8 / +177.1 / +235.8    +4.9 / +2.0 / +0.6
=======  =========================  =========================

Times in ps. The worst setup path runs inside each partition, from the
merge's bypass flag ``u_reread.hit_q[0]`` to its table entry register
``u_merge.factor_q[38]``. The worst hold path, at every corner, is
``shot_in_data[81]`` into the input queue (0.6 ps at fast): the port
budget leaves little hold margin there, and sign-off's own top run gives
+8.7 ps hold with its port model.

Release run 1.1
===============

The release run of 1.1 (``runs/release_1_1.rst``) ran ``make flat-sta`` on
the final netlists of layouts ``pole_route_8`` and ``top_route_13`` (commit
694bc32). All 15 sessions pass. Every session finds 45,782 register clock
pins (45,674 flops, 60 latches, 48 memories) and none without a clock at
its active edge.

=======  =========================  =========================
Mode     Setup slow / typ / fast    Hold slow / typ / fast
=======  =========================  =========================
func     +2.2 / +190.5 / +259.1     +14.1 / +10.6 / +7.6
capture  +2.2 / +190.5 / +259.1     +14.1 / +10.6 / +7.6
bist     +2.2 / +190.5 / +259.1     +14.1 / +10.6 / +7.6
shift    +542.7 / +663.1 / +729.2   +14.1 / +10.6 / +7.6
flow     +2.2 / +163.1 / +229.2     +14.1 / +10.6 / +7.6
=======  =========================  =========================

Times in ps. The worst setup path, at slow, is the top's: from the
corrector bank's ``u_regs.bp_table[1][0]`` to the dose corrector's
``u_pwl.sl14[14]``, which the top's routed repair closed
(``runs/pole_grid_3.rst``); the top's own sign-off run gives it +13.1 ps.
The worst hold path is ``shot_in_data[53]`` into the input queue (7.6 ps
at fast).

Flat timing against the top's sign-off on one cone
==================================================

On the layouts of release 1.1 the flow's final report and flat timing gave
the breakpoint cone (``u_regs.bp_table[1][0]`` to ``u_pwl.sl14[14]``)
+2.2 ps at the slow corner, and the top's sign-off gave it +13.1 ps. The
path was timed again on that layout in the router, with the flow's
constraints, once with each set of parasitics:

======================================  ==============  ==============
Parasitics                              Data arrival    Slack
======================================  ==============  ==============
Flow's ``6_final.spef``                 1465.40 ps      +2.26 ps
Sign-off's ``parasitics/SS.spef``       1448.52 ps      +13.14 ps
The router's extraction, cut            1465.40 ps      +2.26 ps
resistances set as sign-off sets them
======================================  ==============  ==============

1. The cause is the extraction. Same layout, same constraints, same
   derates and clock pessimism removal (40 ps on this path): the flow's
   parasitics make the data path 16.9 ps slower and the capture clock
   5.6 ps slower, for 10.9 ps less slack.
2. Sign-off extracts the final layout with OpenROAD's extractor and the
   platform's rules, after it sets the cut layers' resistance (V1 to V3
   17.2 ohm, V4 and V5 11.8, V6 and V7 8.2, V8 and V9 6.3). The flow's
   final step and the routed repair extract in the router, which prices
   the nets that decide timing exactly and the rest by a quicker estimate.
   Setting the same cut resistances in the router left its figure
   unchanged, so the gap is in the extractors, not in the cut values.
3. Flat timing reads the flow's parasitics (``6_final.spef`` of both
   levels), so it shares the flow's figure.
4. The partitions' clock pin loads and the derates are the same in all
   three: the capture path's clock to ``u_pwl.sl14[14]`` runs only through
   top buffers, and the launch through the two clock gates.

Which to trust: sign-off's figure decides, since its extraction is the
one the project signs off with. The flow's and flat timing's figures are
the safer guide while closing, because on this path they read 11 ps
worse: a layout that meets setup in the flow's final report meets it in
sign-off. Since ``top_route_15`` (``runs/top_route_15.rst``) the cone no
longer binds: the flow's final report gives the top +73.4 ps and sign-off
+80.3 ps.
