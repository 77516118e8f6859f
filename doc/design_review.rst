=============
Design review
=============

The plan was reviewed before any RTL was written, by readings that worked
concrete cases through it: one for ordinary operation, one for limits, errors
and mode changes, one for the budgets. A second reading of the plan against
the statement of work added the cases DR-11 to DR-15. Each row gives the
failing case, its severity, the fix as built (or the reason for none), the
test or run that shows it, and its state. A state of "open" means that the
evidence does not yet exist or does not yet pass.

Findings of the first review
============================

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix as built
     - Test or run
     - State
   * - DR-1
     - At four lanes with staggered row writes, shot A writes grid row 10
       while shot B, issued five slots later, reads grid row 42 in the same
       cycle: both row bank 2, one port.
     - High
     - Shots issue only at slot phase 0, stalls included. Each shot reads all
       its words in one cycle and writes them in one cycle 23 cycles later
       (specification, stage table). Reads fall on slot phase 3, writes on
       phase 2.
     - Assertion in ``pole_mem`` (no bank read and written in one cycle);
       bench run ``test=wordgap`` and every other run.
     - Closed on RTL; seen to fail with a loop of 24 (run record ``probe_dr1``)
   * - DR-2
     - A dependent shot waited for the last staggered write: 25 to 28 cycles
       per shot at four lanes, above the 24-cycle loop.
     - High
     - A dependent shot issues on the first slot whose read edge follows the
       earlier write: 24 cycles per shot. Lanes = 2 is not used.
     - Bench run ``test=dense``, figure ``dense_cycles_per_shot``, goal at
       most 24.
     - Closed on RTL (24.000)
   * - DR-3
     - An in-flight table of six entries gives one shot per 4.33 cycles.
     - Medium
     - Seven entries, issue to write. An entry stops counting for overlap 24
       cycles after its issue.
     - Bench run ``test=workload``, figure ``sparse_cycles_per_shot`` within
       2% of 4; ``test=wordgap`` with overlaps five and six slots back.
     - Closed on RTL (4.000)
   * - DR-4
     - A word touched every 10 time units with 1,024-unit bins never decays
       if its time is reset on every touch.
     - High
     - The word time advances by ``index << shift`` and carries the
       remainder; it becomes ``t`` only when the index saturates. Entry 0 is
       fixed at 1.0.
     - Model test against floating-point decay, dense and sparse touches,
       1,000 touches (``model/test_model.py``).
     - Closed (29 model tests pass)
   * - DR-5
     - An amplitude folded into both 1-D Gaussian factors is applied
       squared.
     - High
     - Unit-amplitude Gaussian table and a per-pole amplitude register,
       applied once.
     - Model test with unequal amplitudes; every bench case loads unequal
       amplitudes.
     - Closed (model and bench)
   * - DR-6
     - An AXI master on the other phase of a 500 MHz clock sees 1.0 ns, not
       2.0 ns.
     - High
     - ``aclk`` is an input port, ``clk`` divided by two with aligned rising
       edges; the AXI budgets count against it; the configuration bus is
       re-timed into ``clk``.
     - Top constraints with ``clk`` and ``aclk`` related; the bench drives
       ``aclk`` from its own divide-by-two of ``clk``.
     - Closed: top sign-off slack passes every mode and corner with
       ``clk`` and ``aclk`` related
   * - DR-7
     - An internal divider forced open in capture passes both capture
       pulses to ``aclk``.
     - Medium
     - No internal divider. The tester drives ``aclk`` at 500 MHz in capture
       and BIST.
     - Capture-mode timing of ``aclk`` paths at 2.0 ns in sign-off.
     - Closed: top sign-off slack passes capture and BIST with ``aclk`` at
       2.0 ns
   * - DR-8
     - Without ``trst_n`` the instruction register may power up as
       SCAN_SHIFT and hold ``scan_en`` high in use.
     - High
     - ``trst_n`` resets the TAP to Test-Logic-Reset with IDCODE and every
       test control inactive. ``rst_n`` does not reset the TAP.
     - Every bench run starts from a random state with ``trst_n`` and
       ``rst_n``; gate-level runs from random and all-ones starts.
     - Closed: sign-off gate simulation of both levels' final netlists from
       three random starts and all ones; the four-state reset check
       (``make reset-x``) passes on both
   * - DR-9
     - A partition at 2.0% and a top at 1.0% each pass 2.4%; their sum is
       3.75% at 1.25 times the load.
     - High
     - The 2.4% is divided before the grids are designed (DR-15). The
       project's own check adds each instance's worst drop to the top's drop
       at its supply pins, for all six positions. Capture has its own
       analysis and current map.
     - Drop check per instance, seen to fail on a grid with straps removed.
     - Closed: all 12 functional sums within 2.4%, worst 0.511%, and all
       12 capture sums, worst 2.113% (VDD at ``u_pole0``), with the
       partition's M5 straps every 2.7 um (release run 1.1,
       ``runs/release_1_1.rst``, ``runs/pole_grid_3.rst``)
   * - DR-10
     - 500 ps output delay against an east-end clock arrival of 290 to
       400 ps.
     - Not adopted as stated
     - Port budgets count from the mean clock arrival; registers on port
       paths are held within 30 ps of it.
     - Sign-off's clock check at every corner.
     - Closed: top sign-off clocks passes (44 of 44); each instance lies
       within 10.9 ps of the top's mean arrival (``measure-clock``)

   * - Id
     - Failing case
     - Severity
     - Fix as built
     - Test or run
     - State
   * - DR-11
     - Shots at ``cx`` = 2, 6, 10 in one row have windows that share a
       memory word but no cell. Requirement 1 gives each four cycles; the
       word-based overlap check holds each for 24.
     - High
     - The scheduler compares cells. The partition rereads each shot's
       words on the free slot phases, takes the write of the shot one slot
       earlier by bypass, decays the cells outside the window and merges
       them into its write-back (specification, "Shared words"; review
       SW-1 to SW-7 below). The result depends on which sharing shots were
       in flight, and the model computes it from the issue timing.
     - Bench run ``test=wordshare``: 4.000 cycles a shot over 1,091 shots,
       1,090 of them sharing a word with a shot in flight; locked goal
       ``wordshare_rate_vs_lanes`` 1.000 against 1.02.
     - Closed on RTL
   * - DR-12
     - A one-cycle ``rst_n`` sampled on a ``clk`` edge without an ``aclk``
       edge drops the configuration request on the ``clk`` side, while the
       AXI slave waits for it and never raises RVALID.
     - High
     - ``hce_rst`` registers ``rst_n`` and stretches it to at least three
       ``clk`` cycles, so an ``aclk`` edge always samples it. Every ready and
       valid output stays low until both domains have left reset.
     - Bench run ``test=resets`` (one-cycle reset during an AXI read).
     - Closed on RTL
   * - DR-13
     - Input wrapper cells that always hold in capture never capture the
       spine nets and never launch transitions into the deposit multiplier,
       so a slow spine wire passes production test.
     - Medium
     - Partition port ``wrap_hold``, from bit 9 of the TAP's TESTCTRL
       register. Capture with it set tests an instance alone; with it clear
       it tests the connections and the paths from input wrappers.
     - Bench run ``test=tap`` (a write in SCAN_CAPTURE with ``wrap_hold``
       set); no capture pattern run on the netlists, since the project has
       no ATPG.
     - Closed on RTL; capture patterns not run
   * - DR-14
     - ``scan_in[15:8]`` loads all six partitions alike, so each full adder
       of the pole sum sees only 000 or 111 and a stuck input of its carry
       gate cannot be detected.
     - Medium
     - A load mask per instance in TESTCTRL bits [8:3] ANDs each
       partition's scan inputs, so any subset loads data while the others
       load zeros.
     - Gate-level shift through the TAP on the routed top with a mask that
       loads one instance alone (``make shift-top``, 192 of 192).
     - Closed
   * - DR-15
     - The plan lets each level use the whole 2.4% static drop. A partition
       at 2.0% and a top at 0.8% both pass and their sum fails.
     - High
     - The limit is divided before the grids are designed, tightened in
       each level's sign-off configuration, for functional and capture
       analyses. The summed check of DR-9 stays. First division: 1.4% for
       the partition and 1.0% for the top. Revised division (release 1.2):
       0.82% for the partition and 1.58% for the top, in proportion to the
       capture drops that the final grids give (partition 0.70% with M5
       straps every 2.7 um; top 1.45% with M7 packed and M8 and M9 at their
       widest straps, limited by lateral spreading from the 50 um bumps),
       with about 0.12% of margin at each level. The failing case behind the
       revision: at release 1.1 the top's capture drop was 1.453% (VDD)
       against 1.0%, while every one of the 12 summed capture drops lay
       within 2.4% (worst 2.113%) and the partition used 0.697% of its
       1.4%.
     - Sign-off ``ir`` at each level; the project's summed drop check.
     - Sign-off closed at both levels: partition 0.29% (VDD) and 0.30%
       (VSS), top 0.26% and 0.18% (release run 1.1). Capture against the
       revised division: partition 0.660% (VDD) and 0.697% (VSS) against
       0.82%; top 1.453% (VDD) and 1.205% (VSS) against 1.58% (layouts of
       release 1.1; release 1.2 figures in its release record)

Review of the shared-word rule (DR-11)
======================================

The rule that lets a shot share a memory word but no cell with a shot in
flight (specification, sections "Overlap", "Shared words", "Write-back merge
in the partition" and "Issue timing") was reviewed before its RTL was
written. The review had no part in writing the rule. It read the statement
of work and the changed specification and worked these cases through the
rule with numbers (decay shift 4, ``E[n]`` = round(4096 x 0.9^n)): shots at
``cx`` 2, 6, 10 in one row; the sharer 1 to 6 slots back; both sides of one
window shared with different shots; different rows of one side shared with
different shots; a chain in which A1 and A2 fill a word and B overlaps A1 by
cell while A2 is in flight; both grid edges; a subfield start; saturated
decay indices and times near the wrap; input gaps and output stalls. It found
no lost deposit and no bank with two accesses in a cycle, except as SW-4
states. The table gives each finding and what was done with it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix as built
     - Test or run
     - State
   * - SW-1
     - The merge needs up to 8 decayed cells and 4 decay-table lookups a
       cycle, 512 reread flops and the bypass muxes. The read-path decay is
       about 28% of the partition's generic gates today, so the merge adds
       an estimated quarter to half of that again, in an outline fixed at
       RTL freeze at 56.8% utilization.
     - High
     - Four outside-cell lanes per row, since a row has at most four cells
       outside the window. The partition is synthesized and placed in its
       frozen outline before the rule is taken as built.
     - Synthesis: 25,403 to 35,393 cells, 6,765 to 7,960 um2 (+17.7%).
       At the frozen outline the partition places at 63.4% and routes at
       65% with no DRC violation (run ``pole_grid_2``).
     - Closed; utilization above the 56% that sized the outline
   * - SW-2
     - Whether a result is merged depends on the exact issue cycle, and the
       first text did not fix the slot phase after reset, the queue latency,
       the credit count's edge, the output queue's first acceptance (edge 20,
       not 19), the halt latency, or the start of a subfield clear (28
       cycles after the last issue, not 24).
     - High
     - "Issue timing" states each in edges. Rule 5 states that the result
       depends only on which sharing shots issued less than 24 cycles
       earlier. The reference model computes issue cycles from these rules,
       and the bench compares the RTL's issue cycle of each shot with the
       model's.
     - Bench: every timed run compares each shot's edge at ``shot_in``
       and ``shot_out`` with the model's; seen to fail on one moved edge
       and on cases timed with 17 credits.
     - Closed on RTL
   * - SW-3
     - With a saturated decay index, taking the word time from the later
       shot's own read drops up to ``2^k - 1`` time units of decay from the
       cells outside its window: word 1000 x 4 at time 0, A at ``t`` = 1100
       saturates and writes time 1100; B at 1115 would write time 1115 where
       the sequential reading gives 1100, and a later touch at 1116 then
       differs by about 10%.
     - Medium
     - Rule 3c: the word time is Decay step 2 applied to the latest content,
       which equals the sequential reading's time in every case.
     - Bench runs ``test=saturate`` and ``test=wordshare`` (merge cases
       with saturated indices in the earlier, the later and both shots);
       a model with the word time from the shot's own read fails the model's
       replay of these cases.
     - Closed on RTL
   * - SW-4
     - The first stage table named the edge-22 bypass for rows 1 and 2
       only. Row 3 of B at (cx 6, cy 10), reread at edge 21, shares row 12,
       word 1 with A2 at (cx 2, cy 13) issued one slot earlier, whose write
       at edge 22 would be lost.
     - Medium
     - The reread data register of rows 0 and 3 takes the edge-22 write's
       data where bank and address match, in the same cycle as the index
       stage of rows 1 and 2.
     - Bench run ``test=wordshare``, merge cases: different rows of one
       side shared with different shots, sharer one slot back.
     - Closed on RTL
   * - SW-5
     - Rules 1 and 3b named no writer but shots, so a shot after a subfield
       start would read literally the old subfield's word. The argument for
       at most one sharing writer in flight left out that two shots in
       flight share no cell.
     - Low
     - Both rules name the subfield clear as a writer; the argument states
       the missing step.
     - Bench case: subfield start with a sharer in flight.
     - Closed in the specification
   * - SW-6
     - The reread adds a third access per touched bank per slot, +50% macro
       activity, although it matters only for words written since the read.
     - Low
     - Not adopted. Gating the reread needs a per-word flag from the
       scheduler, a new partition port after freeze. Sign-off's power
       counts each macro at its fixed 1.5 mW (requirement 7), so the extra
       reads do not show in its figures; they are listed.
     - None.
     - Listed
   * - SW-7
     - A shot now looks up the decay table twice, so a table write between
       the lookups can mix entries within one shot.
     - Low
     - The specification says each lookup uses the old or the new entry;
       tables are written while the engine is idle.
     - None needed.
     - Closed in the specification

Review of revision 2 (limit events register)
============================================

The review had no part in writing the text. It ran on the text before the
revision 2 RTL was reviewed or committed: a first draft of the RTL change
existed, for a trial of the physical change, and the review did not read
it. Its findings were recorded here, and the text corrected, before the
RTL patch was committed. It read the changed text of revision 2
(specification, sections "Stage table", "Resets", "AXI4-Lite registers",
"Limit events register (revision 2)", "TAP" and "Revisions"; Engine
interfaces, sections "Identification", "Limit events register" and "Limit
events: requests that meet") with the RTL of ``hce_regs``, ``hce_axi``,
``hce_pwl``, ``hce_tap``, ``hce_top``, ``hce_rst``, ``hce_sched``,
``hce_sum`` and ``hce_mbist``. It also read the Test description, the
Integration notes, the model and the bench for the values that revision 2
changes. It worked these cases through the text by reading, without
simulation:

a. a read, then a clear, while shots are in flight; clears that meet an
   event at one edge;
b. the count at 65534 and 65535, with and without a count clear;
c. a read in the first cycles after reset;
d. a core reset in mid-traffic;
e. successive shots at both limits, and factors exactly at 0 and 65535;
f. a subfield start, halt, BIST, and knowing that every event is in;
g. AXI corner cases: ignored bits, partial ``wstrb``, a read at the edge of
   an event, a read and a clear;
h. the identification values, revision 1 at byte address 0x000C, the top
   chain lengths and ``trst_n``.

It reported the 17 findings in the table. The cases that came out right:

1. A clear of a flag meeting that flag's event leaves the flag 1; a clear
   of the other flag takes effect; a count clear meeting an event gives 1;
   a write of 0x7 meeting an event leaves its flag 1 and the count 1.
2. 65534 plus an event gives 65535; 65535 plus an event stays 65535 and
   sets the flag; 65534 or 65535 with an event and a count clear gives 1;
   a count clear alone gives 0.
3. A read after reset waits until the initial clear has ended and returns
   0; no shot can reach edge 18 before that read's sample edge.
4. A core reset drops the shots between edges 16 and 18 and any read or
   clear in progress, and leaves the register 0.
5. Factors of 0 and then 65535 on shots 4 cycles apart set low, then high,
   and count 2; the event comes from the same registered factor that sets
   the dose.
6. The subfield clear makes no event; the start shot counts with the factor
   for ``s`` = 0; no shot issues after the edge that sets halt; under halt,
   no shot in flight means every event is in (edge 26 follows edge 18); a
   BIST run issues no shot.
7. Bits [31:3] of a write are ignored and a write of 0 changes nothing; a
   partial ``wstrb`` gets SLVERR in ``hce_axi`` and never reaches
   ``hce_regs``; a read at the edge of an event returns the value without
   it; a read and a clear never meet; all fields of a read come from one
   edge.
8. 0x4843_4502 and 0x2EC0_6001 carry the revision in the stated bits;
   revision 1 returns SLVERR with 0 at 0x000C; about 20 added flip-flops
   keep the top chains (at most 669) below a partition chain (838);
   ``trst_n`` leaves the register alone.

Each row gives the case, the finding, its severity, the fix and its state.
A state of "open" means that the fix is not yet made, with the reason.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 8 28 20

   * - Id
     - Case
     - Finding
     - Severity
     - Fix
     - State
   * - RV2-1
     - a, g
     - The text covered a clear and an event at one edge, and a read after
       a clear, but not an event between a read's sample edge and a later
       clear's write edge. Software that reads low = 1 and then writes 0x7
       loses such an event from both the flag and the count.
     - Medium
     - The outcome is stated, with two safe ways: clear only with halt set
       and no shot in flight, or keep the count and compare successive
       reads.
     - Closed in the specification ("Limit events register (revision 2)",
       after the requests that meet) and in Engine interfaces ("Limit
       events: requests that meet", new row)
   * - RV2-2
     - f
     - The procedure read 0x000C after the last shot left at ``shot_out``,
       which an AXI host may not see. One status read without halt can
       show the input queue empty and no shot in flight and still miss a
       shot that has just issued: status sampled at ``I + 1`` after the
       issue edge ``I``, the next read sampled near ``I + 15``, the event at
       ``I + 18`` (counted from the RTL for a master that holds its valid
       and ready high; not measured).
     - Medium
     - The procedure's step 4 has a register-only way: input queue 0, set
       halt, read the status register until no shot is in flight. The text
       states that one status read without halt does not bound the
       events. Specification item 12 states the same.
     - Closed in Engine interfaces ("Limit events register", procedure)
       and the specification (item 12)
   * - RV2-3
     - f
     - The specification, Engine interfaces and Test description said that
       the engine clears the memories when BIST mode ends. The RTL has no
       such clear: ``hce_sched`` clears only at reset and for a start shot,
       ``hce_shotq`` raises ``shot_in_ready`` as soon as BIST mode and the
       run end, and the macros keep the last march background. The
       statement of work does not ask for the clear. Revision 2's items 5
       and 13 relied on it. This is a correction of revision 1's text to
       its RTL, found by this review; the design is unchanged.
     - Medium
     - The documents state what both revisions do: every word of a tested
       instance holds 0x0000_0000_FFFF_FFFF after a run (cells 4095, 4095,
       255, 0; time 0), other instances keep their contents, and the next
       subfield starts with ``start`` set, whose clear sets every word to
       0. A shot issued after BIST without ``start`` reads, decays and
       deposits on those words, and its dose is bounded but not
       meaningful; a start shot whose clear ran before BIST mode began
       issues without a new clear. BIST is started only with the input
       queue empty, no shot in flight and no clear running. Items 5 and 13
       no longer name the clear. The Integration notes did not state the
       clear and are unchanged on this point.
     - Closed in the specification ("Memory BIST", items 5 and 13,
       "Revisions" item 3), Engine interfaces ("Shot streams", "Test
       access") and Test description ("Memory BIST", steps 1 and 8)
   * - RV2-4
     - scan
     - "Across other operations" covered reset, subfield start, halt and
       BIST, not SCAN_SHIFT or SCAN_CAPTURE. The register and its edge-17
       stage are in the top's chains and hold arbitrary values after shift
       or capture.
     - Medium
     - New item: scan changes the register and the event stage like every
       chain flip-flop; the register is defined again only after
       ``rst_n``.
     - Closed in the specification (item 14) and Engine interfaces (new
       row)
   * - RV2-5
     - h
     - Integration notes and Test description still gave revision 1 alone:
       the IDCODE 0x1EC0_6001 and version 0x1, the ``rst_n`` row without
       the limit events register, and the top chain table (668 and 669
       flip-flops, 5,347 in all).
     - Medium
     - The IDCODE and reset entries give the revision 2 value, marked
       "revision 2", with revision 1's kept. The chain table stays as
       measured for revision 1; one sentence says that revision 2 adds its
       flip-flops to the nearest top chains and that its chain table is in
       the change order's run record. Neither document names the AXI
       identification value.
     - Closed in Integration notes ("The engine in the ASIC", item 4;
       "Resets") and Test
       description ("Data registers", "State walks", top chains). The
       chain lengths of revision 2 are open until the change order is run
   * - RV2-6
     - h
     - The model, the testbench and the ``regs`` case are revision 1: the
       model's identification 0x4843_4501 and no register at 0x000C, the
       cases expecting SLVERR at 0x000C, the bench's identification and
       IDCODE. The untimed model cannot check the one-edge cases.
     - Medium
     - The model, bench and cases of revision 2 are patches that the build
       applies to a copy; they will live in the folder ``eco/``. The
       repository's own model and bench stay at revision 1. Bench
       assertions for the one-edge cases belong in those patches.
     - Open: the patches are not written yet
   * - RV2-7
     - d
     - "0 from the first edge of the core reset" can be read as the edge
       that samples ``rst_n`` low (``E0``); the registered reset acts at
       ``E0 + 1``, and an event at ``E0`` lands and is cleared at
       ``E0 + 1``. Not visible over AXI.
     - Low
     - Item 10 names ``E0`` and ``E0 + 1`` and states the event at ``E0``.
     - Closed in the specification (item 10)
   * - RV2-8
     - d
     - The text did not say whether the edge-17 event stage resets.
     - Low
     - Item 3 states that it resets with the core reset.
     - Closed in the specification (item 3)
   * - RV2-9
     - g
     - Engine interfaces item 5, "as it stood in one ``clk`` cycle after
       its address handshake", reads as exactly one cycle after; the RTL
       samples several cycles later.
     - Low
     - "In a single ``clk`` cycle, which falls after its address handshake
       and before ``s_axi_rvalid`` rises."
     - Closed in Engine interfaces ("Limit events register", item 5)
   * - RV2-10
     - g
     - The row "A read and a clear" of Engine interfaces mixed cycles and
       edges.
     - Low
     - The row uses the specification's wording: at or after the clear's
       write edge and before the read's sample edge.
     - Closed in Engine interfaces
   * - RV2-11
     - b
     - Not stated: that 65535 means 65535 or more, that the flags and the
       count hold until a clear of that field or the core reset, and that
       a read clears nothing.
     - Low
     - One sentence each at the field tables.
     - Closed in the specification and Engine interfaces
   * - RV2-12
     - f
     - "The register keeps its value" for BIST and halt hides that shots in
       flight when a run starts or halt is set still add events.
     - Low
     - "BIST neither sets nor clears the register; shots already issued
       still add their events", and the same for halt.
     - Closed in the specification (items 12 and 13) and Engine interfaces
   * - RV2-13
     - f
     - "Shots issued before halt took effect": the issue decision uses halt
       as registered the cycle before, so a shot can issue at the halt
       write's own edge.
     - Low
     - "Every shot that issues counts; the last that can issue does so at
       the write edge that sets halt."
     - Closed in the specification (item 12) and Engine interfaces
   * - RV2-14
     - a
     - A count clear meeting an event gives 1. The outcome is clear, but
       "the event wins" then reads differently for the count (the clear
       still acts) than for a flag.
     - Low
     - The row is kept. A sentence states the reading: the event is never
       lost; a clear of its flag has no effect, a clear of the count takes
       effect and the event is then counted.
     - Closed in the specification and Engine interfaces
   * - RV2-15
     - e
     - The text did not say that events never meet at one edge; the update
       relies on shots issuing at least one slot apart.
     - Low
     - "At most one event reaches the register per edge."
     - Closed in the specification (item 4) and Engine interfaces (item 3)
   * - RV2-16
     - map
     - RW1C was a new type in a column that otherwise held RO and RW.
       "Tables and corrector registers keep their contents" can be read as
       covering the limit events register.
     - Low
     - The types are defined under the register map; "Resets" names the
       pole tables and the corrector segment registers.
     - Closed in the specification
   * - RV2-17
     - h
     - "Revision 1 is the frozen design of release 1.2" while the
       repository holds release records 1.0 and 1.1 only.
     - Low
     - The sentence is kept: release 1.2 is recorded before the change
       order is built.
     - Open until the release record of 1.2 is in the repository

Review of the 1.1 GHz speed grade
=================================

Entries SG-1 to SG-4 record four failing cases of the speed grade's first
plan and the fixes taken into the Implementation plan, section "Speed
grade 1.1 GHz". Each row gives the failing case, its severity, the fix,
the evidence that exists and the evidence still to run, and its state. A
state of "open" means that the evidence does not yet exist or does not
yet pass. The re-timing and sign-off runs at 0.909 ns named below ran on
release 1.4's layouts (run ``grade_1``) and on trial layouts of the speed
grade (run ``grade_2``); no release run of 1.5 has been made.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix as built
     - Test or run
     - State
   * - SG-1
     - A register stage added between issue and output moves every
       handshake edge after it. A third stage in the slope multiply puts
       the shot into the output queue at edge 19, not 18, so every
       ``shot_out`` edge lies one cycle off the model's issue timing
       (specification, section "Issue timing"). Inside the loop it also
       makes ``D`` = 24, a multiple of the slot (DR-1).
     - High
     - No handshake edge moves. Stages are added only for early work, the
       tables, BIST, and AXI within its ordering rules.
     - Evidence: the bench on the locked cases at 0.909 ns with no
       handshake off its edge. Run on the RTL of release 1.4 (commit
       7c6e7c9): ``signoff run signoff/hce_top.toml --only design,bench
       -j 4``. Design 14 of 14, bench 17 of 17 items; 12 of 12 runs
       BENCH PASS; the runs applied ``clk`` at 0.91 ns and ``aclk`` at
       1.82 ns. 5,163 ``shot_in`` and 5,163 ``shot_out`` handshakes
       timed, 0 off their expected cycles. Sparse 4.000, dense 24.000,
       word-sharing 4.000 cycles a shot; BIST at most 9,340 cycles
       (release 1.4: 9,330). Verdict SIGNOFF PARTIAL: two checks run. To
       run: the same bench on the RTL of release 1.5.
     - Open: passes on release 1.4's RTL and in the trials' bench runs
       (full partition sign-off of trial x-r1: bench 15 of 15); the
       release run is to come
   * - SG-2
     - The first plan took loop-carried stages for early work: the decay
       factor (edge 5, from the word time read), the corrector's segment
       (edge 14, from the heat sum) and the merge's bypass (edge 22, from
       the previous shot's write data). Their operands exist only after
       the read or the write of the loop, so an added stage there moves
       the loop or a handshake edge (SG-1).
     - High
     - Only the weights and the requested dose are early. Loop-carried
       stages close by structure or by moving time from a loop stage with
       room. The specification's stage table gets a budget at 0.909 ns
       and marks each stage class's operands early or loop-carried
       (specification, section "Stage table").
     - Evidence: the re-timing record ``grade_1`` listing those stages;
       sign-off setup at 0.909 ns with ``D`` = 23 and a dense rate of
       24.000. Exists: the budget in the specification; the re-timing of
       release 1.4's partition (412 failing end points, worst -65.8 ps;
       ``u_decay`` at edge 5 -55.7 ps, ``u_merge`` -56.8 ps) and top
       (-26.2 ps at ``u_pwl``, edge 14); the dense rate 24.000 at 0.909
       ns on release 1.4's RTL (SG-1); record ``grade_1`` (the loop's 23
       stages at 0.909 ns); on trial layouts (run ``grade_2``) sign-off
       setup passes at every loop stage with ``D`` = 23 (partition 72 of
       72, top and ECO top 84 of 84). Not run: the release run.
     - Open
   * - SG-3
     - A division of the 2.4% that leaves one level a margin of 0.03%.
       The first draft's 0.62% for the partition and 1.78% for the top
       grid left the partition 0.027% above its capture drop scaled to
       1.1 GHz (0.593%), while release 1.4's logic change alone had raised
       that drop by 36% on one grid.
     - Medium
     - 0.64% inside the partition and 1.76% in the top grid, in
       proportion to release 1.4's capture drops scaled by 1.1 (0.59% and
       1.63%): each share is 1.08 times its drop. The partition's M5
       straps stay at least every 1.35 um. The summed check stays 2.4%.
     - Evidence: the capture drop of each level and the 12 sums at 1.1
       GHz with 1.65 mW a memory; the project's capture-drop check seen
       to fail on a grid with M5 straps every 2.7 um. Exists: the locked
       limits and the capture-drop check at the new shares and 1.65 mW a
       memory (commit d9d92e0). At 1.0 GHz the check failed on the 2.7
       um grid against 0.82% (partition 0.907% VDD, 0.947% VSS; release
       1.4's first release runs). Run ``grade_1``: release 1.4's layouts
       at 1.1 GHz, partition 0.593%, top 1.630%, sums worst 2.133%, 24 of
       24 items. Run ``grade_2``: a trial partition with M5 straps every
       2.7 um fails the check (0.923% VDD, 0.930% VSS against 0.64%);
       with M5 every 1.35 um and M6 every 2.7 um it passes (0.531%,
       0.507%). Not run: the top's share and the sums on the release
       layouts.
     - Open
   * - SG-4
     - The constraints gave the ports shares of the period, 40% in and
       50% out. At 0.909 ns the shot ports get 364 ps and 455 ps, and
       capture's AXI inputs get 727 ps at 1.818 ns, against 400 ps,
       500 ps and 900 ps in the statement of work.
     - Medium
     - The port entries of the locked limits cover ``func``, ``capture``
       and ``bist``. The constraints state 400 ps, 500 ps and 900 ps in
       ps in all three modes (commit d9d92e0).
     - Evidence: sign-off's ``sdc`` check in capture at the new limits.
       Exists: on release 1.4's layouts, with the constraints of commit
       7c6e7c9, the check passed 40 of 40 items on the top and on the
       ECO top, ``input_delay`` and ``output_delay`` in capture holding at
       three corners; those runs' verdict is SIGNOFF FAIL, on setup
       slack. At the new limits release 1.4's ECO top misses the 500 ps
       output budget of ``shot_in_ready`` by 3.8 ps (sign-off slack,
       ``output_setup``, func, capture and bist). To run: the check in
       the sign-off of release 1.5's layouts.
     - Closed in the constraints; open until release 1.5's sign-off
