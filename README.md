# tangerine-hce: six-pole heating correction engine

`hce_top` corrects the dose of every shot of a variable-shaped-beam mask
writer for resist heating. Heating is a sum of six exponential decays, each
with its own Gaussian spread. Each pole keeps a 64 x 64 heat map of the
current subfield in a hardened partition `hce_pole`, placed six times with
eight 128 x 64 SRAMs each. The top holds the shot queues, the pole sum, the
piecewise-linear dose corrector, the AXI4-Lite registers, the memory BIST
controller and the TAP. Release 1.4 is signed off in ASAP7 at 1.0 GHz (SS,
0.63 V, 100 C). Main holds the limits of the 1.1 GHz speed grade (`clk`
0.909 ns, `aclk` 1.818 ns); release 1.5 is not made: section "Speed
grade 1.1 GHz".

![ECO top at 1.1 GHz, routed](doc/img/hce_top_eco1_final.png)

The ECO top at 1.1 GHz (`make pictures-eco` after the run of commit
3d8a4f5, from the ECO's final DEF, sha256 1247ca15bde1): the change order
ECO 1 on the top, six partitions, the spine and channel cells, and the
VDD straps on M8 and M9. The top before the ECO is
`doc/img/hce_top_final.png` (DEF 36cfcafe3eda) and the partition
`doc/img/hce_pole_final.png` (DEF a49a95bf01f4), both drawn as steps of
that run; captions in `doc/img/README.rst`.

**Status: main at the commit that carries this README; figures from the
run of commit 3d8a4f5.** `make signoff HCE_CORES=8
SIGNOFF_FLAGS=--record` from a clean checkout of 3d8a4f5 with an empty
`build/` (09:44 to 11:42 UTC on 2026-12-25): 34 of 35 steps passed; `eco-scripts`
failed on the ECO top's flat timing. Sign-off at 1.1 GHz:

1. Partition: SIGNOFF PASS (28 checks). Setup +14.0 ps, hold +12.3 ps,
   25.197 mW and 485.3 nJ on the workload (goals 40.0 mW and 510.0 nJ),
   static drop 0.113%.
2. Top before the ECO: SIGNOFF PASS (29 checks). Setup +42.8 ps, hold
   +7.3 ps. Flat timing of both netlists: slow setup +5.9 ps, fast hold
   +8.1 ps in every mode.
3. ECO top `hce_top_eco1`: SIGNOFF OPEN (28 checks pass; open: electrical
   and clocks, the two rows of `tb/pending`). Setup +6.4 ps, hold
   +0.5 ps, `[frozen]` 5 of 5 (851 cells added, 950 removed, 4,258 nets
   rerouted, none moved). Its flat timing misses slow setup by 5.6 ps
   (`make eco-scripts`; section "Speed grade 1.1 GHz", open item 3).
4. Capture drop at 1.1 GHz (`make capture-ir`, `make eco-capture-ir`):
   partition 0.448% (VDD) and 0.500% (VSS) against its 0.64% share, top
   1.706% and 1.268% against 1.76%, summed at most 2.153% against 2.4%.
5. Equivalence, gate-level shift, TAP, BIST and reset runs, the hand-off
   views and their checks, and the ECO's bench, equivalence and mutants
   pass (steps of the run). Excerpts of the three sign-off runs:
   `runs/signoff_reset_ordering_1.rst`; figures: `runs/signoff.csv`,
   `runs/runs.csv`.

No release bars (`signoff run --release`) were run. Release 1.4 (1.0 GHz)
stays the last signed-off release; release 1.5 (1.1 GHz) is not made.

The change of this run (section "Reset ordering and the test_mode
check"): the register file takes an AXI request only once both clock
domains are out of reset, the test_mode assertion measures time, and the
flow's bound on test_mode to the memories is the assertion's window,
9,090 ps. Two bench runs that failed before it pass in both revisions.

Release 1.4, signed off at 1.0 GHz in the release run of commit 1055f3c
(`runs/release_1_4.rst`; SIGNOFF PASS for the partition, the rebuilt top
and the ECO top, and the release bars), is the partition's power
recovery: a clock gate in front of
each memory, and the pipeline's data stages loaded only with a valid row
(`runs/pole_power_1.rst`). The partition draws 22.94 mW on the bench's
workload (release 1.3: 44.37 mW; goal at most 40.0 mW), and the engine
139.84 mW (release 1.3: 268.61 mW). The partition's grid has M5 straps
every 1.35 um, which brought its capture drop within its share
(`runs/pole_grid_4.rst`). The top was rebuilt from its unchanged RTL on
the new partition, and ECO 1 replayed on it by its own scripts, copying
only the 22 end points that the patch changes and adding no repair cell
(`runs/eco_1.rst`). Release notes: `doc/release_1_4.rst`; earlier
releases 1.3 (commit 754f678, rebuilt as the release notes 1.4 say), 1.2
(ed2cb25), 1.1 (694bc32) and 1.0 (dd719e8).

"Top" in the table of release 1.4 is the released ECO top
`hce_top_eco1`; release 1.3's figures, where they differ, follow in
brackets.

## Reset ordering and the test_mode check

Three faults of the top, mended in one change (commits b8b71e4 and
3d8a4f5; run record `runs/reset_ordering_1.rst`):

1. A register write cut by a one-cycle `rst_n` on an `aclk` edge ran
   after the reset: the register file left reset two `clk` edges before
   the AXI side dropped the request. The register file now takes a
   request only while `both_out` is high. Both revisions take the mend.
2. The test_mode assertion in `hce_top` counted `clk` edges, so it fired
   on scan entry and exit with the clocks stopped as the test description
   gives them, and it counted the initial clear's wait as memory use. It
   now measures time: no `clk` edge that uses a memory within
   `TEST_MODE_SETTLE_PS` (9,090 ps) of a test_mode change, either way.
3. The flow's bound on the test_mode paths to the memories was half a
   `tck` period (10,000 ps), looser than its reason. It is now
   `TEST_MODE_SETTLE_PS`, which the flow's constraints read from
   `rtl/hce_top.sv`. `make test-mode-bound` times it flat on the final
   layouts: worst +8,228.4 ps (arrival 811.6 ps), 48 memories; it fails
   on a copy with the figure at 500 ps.

Two bench runs outside the design description (`+test=cut_write`,
`+test=scan_cycle`; `make sim`, `make eco-bench`) failed on both
revisions before the change and pass after it. The new assertion fails
on two bad inputs (scan entered with shots streaming; the initial clear
3 ns after a change). The ECO's route on the new top needed two changes
of its scripts (padding of the new cells, and routing the nets of the
router's violations again); the ECO then met setup and hold at sign-off.

## Speed grade 1.1 GHz (release 1.5, not made)

**Status: the partition and the top before the ECO give SIGNOFF PASS at
1.1 GHz in the run of commit 3d8a4f5; the ECO top is open on two checks;
no release bars, no release 1.5.** The figures in the numbered list
below come from earlier trials, recorded in `runs/grade_1.rst` and
`runs/grade_2.rst`. Main holds the locked 1.1 GHz limits (`signoff lock` passes): `clk`
0.909 ns in func, capture and bist, `aclk` 1.818 ns (550 MHz), 1.65 mW a
memory, the static drop divided 0.64% inside the partition and 1.76% in
the top grid (sum 2.4%), the shot ports 400 ps in and 500 ps out and AXI
900 ps in func, capture and bist, and the partition's workload energy at
most 510.0 nJ. The function, LANES = 4, the rates in cycles, the loop
D = 23, every shot handshake edge, the outline, the pins and the macro
placement are release 1.4's.

1. Release 1.4's layouts re-timed at 0.909 ns (`runs/grade_1.rst`):
   partition -65.8 ps (412 end points), top -26.2 ps, ECO top -39.7 ps,
   flat -68.8 ps and -75.0 ps. The layouts were repaired at 1.0 ns.
2. The same RTL placed and repaired at 0.909 ns (trial x-g0) meets setup
   at every stage of both levels and in flat timing (slow +18.9 ps, fast
   hold +10.0 ps).
3. Changes made on main: the weights' table lookups in a stage of their
   own, the dose input cells holding the dose, the weights in lane
   order (7220bc5); partition hold margin 15 ps; the partition view's
   clock tree path and the clock measurement corrected
   (`runs/clock_2.rst`); partition M6 straps every 2.7 um; ECO 1's
   corrector word taken at the decode edge, and the ECO's difference
   matching clock gates by their registers and reusing only base nets of
   drive 2 or more. Partition clock trunks on M5 and M6 were tried and
   taken back: they cut the tree from 371 to 202 cells but took the top's
   capture drop to 1.822% against its 1.76% share.
4. Trial partition (x-c4, main at f9b943b): sign-off timing 72 of 72
   (setup +14.0 ps, hold +12.3 ps), capture drop 0.448% / 0.500% against
   0.64%; its top: sign-off timing 84 of 84, capture drop 1.706% /
   1.267% against 1.76%. Trial x-c2 (M6
   every 2.7 um with the M5-M6 trunks): partition sign-off timing 72 of
   72, 25.436 mW, 489.93 nJ against 510.0 nJ.
5. Trial sign-offs of x-f1 (the M5-M6 trunks) ran until the disk filled:
   partition 18 checks pass (slack 72 of 72, bench, coverage, power); top
   22 pass (slack 84 of 84, clocks, sdc); ECO top frozen 5 of 5 and slack
   84 of 84, but electrical fails on one copied pin's slew (0.328 ns
   against 0.32 ns, `runs/grade_2.rst`, section "The ECO's slew").

CI (`.ci/run` from a fresh clone with an empty HOME) passed 13 of 13
steps on commit de1672b in 616 s (on 3d8a4f5 in 689 s); the commit after
it changes this README only.

Pictures of trial x-f2 (main at fbb74a4, not a release run):
`doc/img/grade2_hce_pole_final.png`, `doc/img/grade2_hce_top_final.png`,
`doc/img/grade2_hce_top_eco1_final.png` (captions in
`doc/img/README.rst`). The ECO top's two open checks stand in
`tb/pending`.

Open for release 1.5 (figures of the run of commit 3d8a4f5):

1. ECO top, electrical: 11 pins over the 320 ps slew limit at the slow
   corner (worst `eco1__16543_/B1`, 378.4 ps), inputs of copied cells fed
   by base drivers or ports. The ECO's repair sizes only its own cells
   and adds none. Reading partition outputs through the base's buffers
   crowded the router (trial x-f2, 529 DRC violations) and was not
   adopted.
2. ECO top, clocks: clock slew 77.9 ps against 60 ps at the typical
   corner on 22 clock pins of leaves that took new registers (three at
   most a leaf). Two at most a leaf broke setup (`runs/reset_ordering_1.rst`).
3. ECO top, flat timing (`make eco-scripts`): slow setup -5.6 ps (TNS
   -12.8 ps) on the base path `u_pwl.sl14[7]` to `u_pwl.slope_lo15[23]`
   and `[24]`, whose launch clock arrives 106 ps after its capture clock;
   hold +0.5 ps. Its launch leaf, `clknet_leaf_86_clk_root_y`, took three
   new registers (`u_regs.limit_count[11]` to `[13]`, the worst clock-slew
   pin among them). Sign-off's slack check on the ECO top passes (+6.4 ps).
   The top before the ECO meets flat timing (+5.9 ps).
4. Instances' clock arrival against the top's mean at the slow corner
   (`make measure-clock`): -14.8 ps to -6.9 ps; u_pole1 and u_pole4 lie
   outside the 10 ps goal, all within the 30 ps allowed.
5. No release bars and no release record 1.5.

Hand-off notes (`doc/integration.rst`, section "Speed grade 1.1 GHz:
hand-off notes"):

1. `aclk` is `clk` divided by two, 550 MHz at 1.1 GHz: the ASIC's AXI
   master runs at 550 MHz.
2. The memories' clock gates save 18.4 mW a partition (release 1.4,
   `runs/pole_power_1.rst`) because this memory's Liberty charges its
   clock pin on every edge with no condition on `ce_in`. A production
   memory's Liberty usually charges a disabled cycle far less, so the
   saving belongs to this model; the figure is to be measured again with
   the production memory's views. The gates stay.

### Release 1.4 at 1.0 GHz

Release 1.4 stays buildable from its commit: `git checkout 1055f3c` into a
clone with an empty `build/`, then `make signoff HCE_CORES=8`. That checkout
holds the 1.0 GHz limits (`clk` 1.0 ns, `aclk` 2.0 ns, 1.5 mW a memory,
drop shares 0.82% and 1.58%), and its constraints and flow; the limits of
later commits do not apply to it. Its records (`runs/release_1_4.rst`)
were written after that commit and are read from main.

## Targets and results (release 1.4, 1.0 GHz)

| Target (statement of work) | Required | Measured | Source | State |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C, partition | 1.0 GHz, every mode | setup +25.2 ps, hold +10.0 ps [1.3: +26.6 ps, +9.4 ps] | sign-off slack | closed |
| Clock, top | 1.0 GHz, every mode | setup +51.3 ps, hold +6.2 ps [1.3: +50.0 ps, +8.4 ps]; rebuilt top before the ECO +64.8 ps, +6.4 ps | sign-off slack | closed |
| Partition power on the bench's workload (release 1.4 goal) | at most 40.0 mW, typical corner | 22.940 mW [1.3: 44.365 mW] | sign-off power, goals; `runs/pole_power_1.rst` | closed |
| Engine power on the workload | the top's own power does not rise; the total falls by six times the partition's saving | 139.84 mW [1.3: 268.61 mW], a fall of 128.77 mW against six times the saving, 128.55 mW; top's own 2.20 mW [1.3: 2.4 mW] | sign-off power of the ECO top | closed |
| Flat timing, both netlists, every register | every mode and corner | ECO top: setup +16.0 ps (slow), hold +9.3 ps (fast); top before the ECO: +22.2 ps, +9.3 ps [1.3: +17.6 ps, +8.8 ps] | `make eco-scripts`, `make flat-sta` | closed |
| DRC, LVS, routing | clean | clean at every level | sign-off drc, lvs, routing | closed |
| Hand-off views against the signed-off database | manifest check; abstract within a derived tolerance of flat timing | partition 105, ECO top 89, top before the ECO 89 manifest items; abstract 102 of 102, LEF against GDS 25 of 25 | `make handoff-check`, `make abstract-check`, `runs/handoff.rst` | closed |
| Sparse rate | 4 cycles/shot within 2% | 4.000 | bench `test=workload` | closed |
| Dense rate | at most 24 cycles/shot | 24.000 | bench `test=dense` | closed |
| Windows sharing a word but no cell (DR-11) | 4 cycles/shot (goal 1.02 x 16/lanes) | 4.000 (1.000) | bench `test=wordshare` | closed |
| Memory BIST, one instance | under 50,000 cycles | 9,330; also on the routed netlists | bench `test=bist`, `make gatesim-record` | closed |
| Loop, read to write-back | at most 24 cycles | 23 | specification, stage table | closed |
| Partition cells (estimate) | about 35,400: the partition's synthesis with the DR-11 logic (plan, section Levels and sizes; first estimate 25,000) | 35,750 synthesized, 39,623 placed [1.3: 35,385, 40,049] | sign-off size | within 1% of the corrected estimate |
| Top cells (estimate) | about 13,400 (plan, section Levels and sizes; first estimate 14,000) | 13,500 synthesized, 22,478 placed [1.3: 13,609, 23,636] | sign-off size | corrected estimate, from the 1.2 synthesis |
| Cells, all levels (estimate) | about 226,000 (plan, section Levels and sizes; first estimate 164,000) | 227,931 [1.3: 225,850] (sign-off levels: synthesized logic cells of the top and the six partitions) | sign-off levels | within 1% of the corrected estimate |
| Partition utilization | 56% sized the outline, which requirement 6 fixes at RTL freeze | 56.8% at freeze; the frozen outline holds the DR-11 logic and the power changes, every other partition target met | flow, `scripts/check_layout.tcl` | outline held (plan, section Partition floorplan) |
| Channels between partitions | at most 10 um | 8.86 um | `scripts/check_layout.tcl` | closed |
| Partition aspect | at most 1.5:1 | 1:1 (119.88 um square) | `scripts/check_layout.tcl` | closed |
| Partition chains | 8, within 2% | 6 x 840 and 2 x 841, flushed on the routed netlist | `make gatesim-record` (shift-pole), `make measure-chains` | closed |
| Top chains | none longer than a partition chain | at most 687 (chain 6 with the 21 new registers) against 840; flushed through the TAP | `make eco-scripts` (measure, shift-top) | closed |
| SLVT share | at most 32% of cells | 12.98% partition, 8.51% top [1.3: 11.20%, 10.20%] | `make measure-cells`, `make eco-scripts` | closed |
| Hold buffers | under 8% of cell area | 2.34% partition, 4.24% top [1.3: 2.62%, 5.83%] | `make measure-cells`, `make eco-scripts` | closed |
| Clock skew at registers | within the port budgets | sign-off 18.0 ps partition, 50.5 ps top; port skew 10.5 ps and 43.2 ps; instances within 21.3 ps of the top's mean (30 ps allowed) | sign-off clocks, `make eco-scripts` | closed |
| Static drop, partition | 0.82% (locked limit) | 0.095% (VDD), 0.096% (VSS) [1.3: 0.293%, 0.296%] | sign-off ir | closed |
| Static drop, top | 1.58% (locked limit) | 0.192% (VDD), 0.121% (VSS) [1.3: 0.251%, 0.162%] | sign-off ir | closed |
| Static drop, summed, functional | at most 2.4% | 12 of 12 within, worst 0.209% [1.3: 0.511%] | `make capture-ir`, `make eco-capture-ir` | closed |
| Static drop at capture, partition | 0.82% (DR-15) | 0.457% (VDD), 0.539% (VSS) [1.3: 0.660%, 0.697%] | `make capture-ir`, `make eco-capture-ir` | closed |
| Static drop at capture, top | 1.58% (DR-15) | 1.483% (VDD), 1.147% (VSS) [1.3: 1.453%, 1.205%] | `make capture-ir`, `make eco-capture-ir` | closed |
| Static drop at capture, summed | at most 2.4% | 12 of 12 within, worst 1.941% [1.3: 2.113%] | `make capture-ir`, `make eco-capture-ir` | closed |
| Control outputs after reset | never unknown | all known, RTL and routed netlists | `make reset-x` | closed |
| Coverage, mutants | 90%, 85% / 70% | partition 100% / 100%, 100% / 85%; rebuilt top 99.4% / 95.6%, 86.7% / 85%; ECO top 99.4% / 95.7%, 86.7% / 85% | sign-off, `make eco-mutants`, `make scan-en-mutant` | closed |
| Sign-off | SIGNOFF PASS at each level | PASS for the partition (28 checks; release bars 29), the top before the ECO (29; release bars 30) and the ECO top (30; release bars 31) | `signoff run` | closed |
| ECO on the signed-off top | cells_moved 0; added, removed and rerouted within bounds derived before the run; no repair cell; only the patch's end points copied | `[frozen]` 5 of 5; cells_moved 0, cells_resized 0, cells_added 294 of 294, cells_removed 123 of 478, nets_rerouted 1,668 of 2,148; 22 end points copied, all of them the patch's (294 cells with the 21 registers) [1.3: 58 points, 678 cells]; 0 repair cells [1.3: 240] | sign-off frozen, goals; `runs/eco_1.rst` | closed |

## Open items

`tb/pending` held no row at release 1.4; it now lists the ECO top's two
open checks at 1.1 GHz (section "Speed grade 1.1 GHz"). The items below
are release 1.4's.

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
   test of its own (`tests/scan_en`), the others are on the bench's
   list (`tb/README.rst`).
4. Not run: ATPG capture patterns, a launch-on-capture run on the
   netlists, dynamic drop.
5. The DR-11 result depends on which sharing shots were in flight; the
   model computes it from the issue timing, as in 1.3.
6. Power was judged on routed databases with sign-off's power check; the
   project's estimate before routing gave no figure (its traced
   simulation ran out of memory) and is not in the repository.

## RTL freeze and the change after it

The RTL was frozen at commit 5cb34d5 with the partition outline: 119.880 um
x 119.880 um (aspect 1:1), core 117.72 um x 117.72 um, placed six times in
a top of 379.944 um x 268.920 um, north row R0 at y = 147.960 um, south
row mirrored (FS) at y = 1.080 um. One change followed, for a failing goal:
DR-11 (commit a2b35a7). Shots whose windows share a memory word but no cell
now issue one slot apart; the partition rereads each shot's words on the
free slot phases and merges the cells outside its window into its
write-back (specification, sections "Shared words" and "Write-back merge in
the partition"; review SW-1 to SW-7 in `doc/design_review.rst`). It adds
17.7% of synthesized area inside the frozen outline.

Release 1.4 changed the partition's RTL after freeze for power, each
commit naming its reason (the power table of `runs/pole_power_1.rst`):
clock gates in front of the memories (7df1c5c), the row delay line's data
stages loaded only behind a valid row (ab78028), and the other pipeline
data stages loaded only with their row (c4a02c1). The outline, the pins
and the memory placement are unchanged; the bench passes unchanged.

Commit b8b71e4 changed the top's RTL for a fault: the register file takes
an AXI request only while both clock domains are out of reset (section
"Reset ordering and the test_mode check"). The test_mode assertion in
the same file changed too; it has no logic in the netlist. The partition's
RTL, the outline, the pins and the memory placement are unchanged.

Revision 2 came after the sign-off of release 1.2, as an ECO on its routed
top (`runs/eco_1.rst`). `rtl/`, `model/` and `tb/` stay revision 1; the
RTL, model and bench patches lie in `eco/`, and the ECO's stages in
`flow/eco.mk`, with its sign-off configuration `signoff/hce_top_eco1.toml`.

## Build and test

The test command is `make test`. It runs thirteen steps in two lanes side
by side, each lane in turn, with a closing count:

1. Lane 1, `front`: sign-off's lock, design, bench, coverage and mutant
   checks at both levels, five jobs a level.
2. Lane 2, in turn:
   1. `model-test`: the reference model's own tests.
   2. `sim`: the bench in Verilator, the design description's twelve runs
      and the two that it leaves out (`cut_write`, `scan_cycle`;
      `tb/README.rst`, "Runs").
   3. `formal`: the k-induction proofs on `hce_sched` (`tests/formal`).
   4. `scan-en-mutant`: the scan enable test of the RTL's clock gates
      (`tests/scan_en`), on the design and on its mutant, which must fail.
   5. `flat-sta-icg`: the flat timing script on its small clock-gate case.
   6. `place-pole`: synthesis, floorplan and placement of the partition.
   7. `check-layout-pole`: the floorplan and scan targets of that placement.
   8. `early-pole`, `early-top`: sign-off's early checks of constraints and
      taps.
   9. `eq-pole`: the partition's flow to GDS, and the equivalence proof of
      its final netlist against the RTL.
   10. `shift-pole`, `reset-x-pole`: the routed partition's chains flushed
      in simulation, and its control outputs known after reset (four
      states).

`.ci/run` checks that the machine's tools are present and calls `make test`
(616 s, 10.3 minutes, on 15 cores from a fresh clone of commit de1672b
with an empty HOME: 13 of 13 steps passed; earlier 689 s on 3d8a4f5).

`make power-breakdown-pole` writes the partition's power by unit and by
cell class, and the clock gating that the workload sees, from a sign-off
run of the partition (`runs/pole_power_1.rst`).

`make signoff` is the release run. It builds the partition and the top
from the committed files to GDS, then the change order ECO 1 on that top,
and runs 35 steps in two lanes side by side (`Makefile`,
`SIGNOFF_LANE_1` and `SIGNOFF_LANE_2`):

1. The sign-off command on the partition, the top before the ECO and the
   ECO top, in turn.
2. The project's own scripts on the partition and the top before the ECO: equivalence, gate-level
   shift, TAP and BIST runs with their record, four-state shift and reset,
   cell shares, chains, clocks, cell growth, capture drop and its sum
   across the levels, flat timing and the test_mode bound
   (`test-mode-bound`), pictures, and the partition's power
   breakdown with its failing case (`power-breakdown-pole`,
   `power-breakdown-bad`).
3. The ECO's own checks: the patched model and bench (`eco-func`), its
   mutants (`eco-mutants`), equivalence of its final netlist
   (`eco-equiv`), and the project's scripts on its database
   (`eco-scripts`, `eco-capture-ir`).
4. The hand-off views of the partition, the top before the ECO and the
   ECO top, with
   their manifests and checks (`handoff`, `handoff-check`,
   `abstract-check`).

`make signoff SIGNOFF_FLAGS=--record` also records the sign-off figures
(`runs/signoff.csv`) after a change that moves them. `make handoff` writes
the views of each level into `build/handoff/` with a manifest
(`doc/integration.rst`, section Views); `build/handoff/hce_top_eco1` holds
the ECO top's. The flow's targets (`make final-pole`, `make final-top`)
build the revision 1 top; the ECO's patches (`eco/`) are applied to a
copy, and its stages (`flow/eco.mk`) write under `build/eco/` only.
Release 1.3 is rebuilt from its commit, 754f678 (`doc/release_1_4.rst`,
section "How to rebuild release 1.3").
`make sim` runs the bench on its own.

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools listed with
their versions in `tools/README.rst`. It also uses OpenROAD-flow-scripts
with its ASAP7 platform, OpenROAD, OpenSTA, Verilator, KLayout, Python 3,
Tcl, and ImageMagick (`magick`, for the pictures).

## Documents

| Document | Content |
|---|---|
| `spec/hce.rst` | the specification |
| `doc/interface.rst` | ports, registers and what happens when requests meet |
| `doc/test.rst` | test description: chains, TAP, BIST, sequences |
| `doc/integration.rst` | integration notes and the hand-off views |
| `doc/design_review.rst` | review findings DR-1 to DR-15, SW-1 to SW-7 and, for revision 2, RV2-1 to RV2-17 |
| `doc/measurements.rst` | the project's own measurements and pictures |
| `doc/release_1_4.rst`, `doc/release_1_3.rst`, `doc/release_1_2.rst`, `doc/release_1_1.rst`, `doc/release_1_0.rst` | release notes |
| `runs/pole_power_1.rst` | the partition's power: measurement, causes, changes and savings |
| `runs/` | run table (`runs.csv`) and records |

## Repository

| Folder | Content |
|---|---|
| `spec/` | the specification |
| `doc/` | plan, interface, integration, test, design review, measurements, release notes, pictures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench and its models (locked), and the open items (`tb/pending`) |
| `model/` | the bit-exact reference model with its issue timing, and the case generator |
| `tests/cases/` | generated bench cases, and the flat timing script's clock-gate case |
| `tests/gatesim/` | gate-level shift, BIST, TAP and reset runs |
| `tests/scan_en/` | the scan enable test of the RTL's clock gates, and its mutant |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations, hook scripts, hand-off |
| `tools/` | tool-specific make include, synthesis script, versions |
| `scripts/` | project checks and measurements, flat timing, capture drop, hand-off checks |
| `eco/` | revision 2: RTL, model and bench patches, and their tests |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | run table and run records |
