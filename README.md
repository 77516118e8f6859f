# tangerine-hce: six-pole heating correction engine

`hce_top` corrects the dose of every shot of a variable-shaped-beam mask
writer for resist heating. Heating is a sum of six exponential decays, each
with its own Gaussian spread. Each pole keeps a 64 x 64 heat map of the
current subfield in a hardened partition `hce_pole`, placed six times with
eight 128 x 64 SRAMs each. The top holds the shot queues, the pole sum, the
piecewise-linear dose corrector, the AXI4-Lite registers, the memory BIST
controller and the TAP. The target is ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![Top of release 1.3, routed](doc/img/hce_top_eco1_final.png)

The released top of 1.3 (`make pictures-eco`, from the ECO's final DEF of
sha256 e4abd9b368d7, the one that the release run built and signed off):
the change order ECO 1 on the routed top of release 1.2 (layout
`top_route_15`), six partitions, the spine and channel cells, and the VDD
straps on M8 and M9. The 1.2 top is `doc/img/hce_top_final.png`; the other
pictures (signal wiring by layer, a window of the lower layers, congestion,
the spine's density, the partition, the ECO top by layer) are in `doc/img/`,
with captions.

**Status: release 1.3 is signed off.** It is the change order ECO 1
(revision 2: the limit events register, identification 0x4843_4502, IDCODE
0x2EC0_6001) made on the routed top of release 1.2, with the 1.2
partitions. One `make signoff` on a clean checkout of commit 754f678 (2 h
24 min, record `runs/release_1_3.rst`) rebuilt release 1.2 unchanged, made
the ECO, and passed 32 of 32 steps: SIGNOFF PASS for the partition, the 1.2
top and the ECO top, whose `[frozen]` check passed against the 1.2 top's
final DEF. The release bars pass for the partition and the ECO top
(`signoff run --release`: SIGNOFF PASS, in the release record). The ECO's
method and figures: `runs/eco_1.rst`. Sign-off report excerpts of each
level from that run: `runs/signoff_release_1_3.rst`. Release notes: `doc/release_1_3.rst`; earlier releases
1.2 (commit ed2cb25), 1.1 (694bc32) and 1.0 (dd719e8).

The table below is release 1.3, from that run (commit 754f678). "Top" is
the released ECO top `hce_top_eco1`; the 1.2 top's figures, where they
differ, follow in brackets.

## Targets and results

| Target (statement of work) | Required | Measured | Source | State |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C, partition | 1.0 GHz, every mode | setup +26.6 ps, hold +9.4 ps | sign-off slack, `pole_route_8` | closed |
| Clock, top | 1.0 GHz, every mode | setup +50.0 ps, hold +8.4 ps [1.2: +80.3 ps, +8.5 ps] | sign-off slack, ECO 1 on `top_route_15` | closed |
| Flat timing, both netlists, every register | every mode and corner | setup +17.6 ps (slow, inside the partition), hold +8.8 ps (fast); every register clocked; same on the 1.2 top | `make eco-flat-sta`, `make flat-sta`, `runs/flat_timing.rst` | closed |
| DRC, LVS, routing | clean | clean at every level | sign-off drc, lvs, routing | closed |
| Hand-off views against the signed-off database | manifest check; abstract within a derived tolerance of flat timing | partition 105, ECO top 89 (1.2 top 89) manifest items; abstract 102 of 102 (latency-free bounds on the data-path view), LEF against GDS 25 of 25 | `make handoff-check`, `make abstract-check`, `runs/handoff.rst` | closed |
| Sparse rate | 4 cycles/shot within 2% | 4.000 | bench `test=workload` | closed |
| Dense rate | at most 24 cycles/shot | 24.000 | bench `test=dense` | closed |
| Windows sharing a word but no cell (DR-11) | 4 cycles/shot (goal 1.02 x 16/lanes) | 4.000 over 1,091 shots (1.000) | bench `test=wordshare` | closed |
| Memory BIST, one instance | under 50,000 cycles | 9,330; also on the routed netlists | bench `test=bist`, `make gatesim-record` | closed |
| Loop, read to write-back | at most 24 cycles | 23 | specification, stage table | closed |
| Partition cells (estimate) | about 35,400: the partition's synthesis with the DR-11 logic (plan, section Levels and sizes; first estimate 25,000) | 35,385 synthesized, 40,049 placed | sign-off size, `make measure-cells` | corrected estimate, from this synthesis |
| Top cells (estimate) | about 13,400: the top's synthesis with the four-level breakpoint compare (plan, section Levels and sizes; first estimate 14,000) | 13,609 synthesized, 23,636 placed [1.2: 13,422, 23,462] | sign-off size | corrected estimate, from the 1.2 synthesis |
| Cells, all levels (estimate) | about 226,000: six partitions and the top at their syntheses (plan, section Levels and sizes; first estimate 164,000) | 225,850 [1.2: 225,663] (sign-off levels: synthesized logic cells of the top and the six partitions) | sign-off levels | within 0.1% of the corrected estimate |
| Partition utilization | 56% sized the outline, which requirement 6 fixes at RTL freeze | 56.8% at freeze; 65% with the DR-11 logic in the frozen outline, every other partition target met | flow, `scripts/check_layout.tcl` | outline held (plan, section Partition floorplan) |
| Channels between partitions | at most 10 um | 8.86 um | `scripts/check_layout.tcl` | closed |
| Partition aspect | at most 1.5:1 | 1:1 (119.88 um square) | `scripts/check_layout.tcl` | closed |
| Partition chains | 8, within 2% | 4 x 838 and 4 x 839, flushed on the routed netlist | `make gatesim-record` (shift-pole) | closed |
| Top chains | none longer than a partition chain | at most 689 (chain 6 with the 21 new registers) [1.2: 669]; flushed through the TAP | `make eco-scripts` (measure, shift-top) | closed |
| SLVT share | at most 32% of cells | 11.20% partition, 10.20% top [1.2: 10.08%] | `make measure-cells`, `make eco-scripts` | closed |
| Hold buffers | under 8% of cell area | 2.62% partition, 5.83% top [1.2: 5.86%] | `make measure-cells`, `make eco-scripts` | closed |
| Clock skew at registers | within the port budgets | sign-off 15.4 ps partition, 49.1 ps top (all clocks and corners); top `clk` registers 27.4 ps [1.2: 20.4 ps]; instances within 14.6 ps of the top's mean [1.2: 13.6 ps] (30 ps allowed) | sign-off clocks, `make measure-clock`, `make eco-scripts` | closed |
| Static drop, partition | 0.82% (locked limit) | 0.293% (VDD), 0.296% (VSS) | sign-off ir | closed |
| Static drop, top | 1.58% (locked limit) | 0.251% (VDD), 0.162% (VSS), same on the 1.2 top | sign-off ir | closed |
| Static drop, summed, functional | at most 2.4% | 12 of 12 within, worst 0.511% | `make capture-ir`, `make eco-capture-ir` (same figures) | closed |
| Static drop at capture, partition | 0.82% (DR-15) | 0.660% (VDD), 0.697% (VSS) | `make capture-ir`, `make eco-capture-ir` (same figures) | closed |
| Static drop at capture, top | 1.58% (DR-15) | 1.453% (VDD), 1.205% (VSS) | `make capture-ir`, `make eco-capture-ir` (same figures) | closed |
| Static drop at capture, summed | at most 2.4% | 12 of 12 within, worst 2.113% | `make capture-ir`, `make eco-capture-ir` (same figures) | closed |
| Control outputs after reset | never unknown | all known, RTL and routed netlists | `make reset-x` | closed |
| Coverage, mutants | 90%, 85% / 70% | partition 100% / 100%, 100% / 85%; top 99.4% / 95.5%, 90% / 85% [1.2: 99.4% / 95.4%]; ECO's new logic 25 of 25 mutants caught | sign-off, `make eco-mutants` | closed |
| Sign-off | SIGNOFF PASS at each level | PASS for the partition, the 1.2 top and the ECO top | `signoff run` | closed |
| ECO on the signed-off top | cells_moved 0; added, removed and rerouted within bounds derived before the first run | `[frozen]` 5 of 5; cells_moved 0, cells_added 939 of 1,398, cells_removed 765 of 1,540, nets_rerouted 4,305 of 8,422 | sign-off frozen, goals; `runs/eco_1.rst` | closed |

## Open items

No target is open. These remain, with their best figures:

1. Mutants: of the eleven survivors of sign-off's earlier draws, two now
   fail a bench run, two are proved equal at `hce_sched`'s outputs (`make
   formal`), and seven rest on readings of the RTL (`tb/README.rst`). In
   the release 1.3 run, nine survive (three in the partition's draw, six
   in each top's), all of them on that list: two proofs, seven readings.
2. The DR-11 result depends on which sharing shots were in flight; the
   model computes it from the issue timing. The stalls, resets, tap and
   bist runs use the workload case, in which no shot shares a word with any
   of the six before it, so their results do not depend on timing.
3. Flat timing reads the flow's parasitics, which read the top's former
   breakpoint cone 11 ps worse than sign-off's extraction
   (`runs/flat_timing.rst`); sign-off decides.
4. Not run: capture patterns from an ATPG tool, a launch-on-capture run on
   the netlists, dynamic drop. A smaller merge (decaying only the window
   cells on the read path, about 470 um2 less) was built and benched but
   not placed; it is not in the release.
5. The ECO's new count logic misses setup by 160.3 ps in the patched
   synthesis; the ECO repairs it with 240 cells (`runs/eco_1.rst`). An RTL
   change of the count would take that path off the ECO; none is made.
6. The ECO copies the cones of 23 end points whose RTL the patch does not
   touch, since synthesis of the whole top chose other logic for their
   unreachable states; no sequential proof keeps their old logic.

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

Revision 2 came after the sign-off of release 1.2, as an ECO on its routed
top (`runs/eco_1.rst`). `rtl/`, `model/` and `tb/` stay revision 1; the
RTL, model and bench patches lie in `eco/`, and the ECO's stages in
`flow/eco.mk`, with its sign-off configuration `signoff/hce_top_eco1.toml`.

## Build and test

The test command is `make test`. It runs eleven steps in two lanes side by
side, each lane in turn, with a closing count:

1. Lane 1, `front`: sign-off's lock, design, bench, coverage and mutant
   checks at both levels, five jobs a level.
2. Lane 2, in turn:
   1. `model-test`: the reference model's own tests.
   2. `formal`: the k-induction proofs on `hce_sched` (`tests/formal`).
   3. `flat-sta-icg`: the flat timing script on its small clock-gate case.
   4. `place-pole`: synthesis, floorplan and placement of the partition.
   5. `check-layout-pole`: the floorplan and scan targets of that placement.
   6. `early-pole`, `early-top`: sign-off's early checks of constraints and
      taps.
   7. `eq-pole`: the partition's flow to GDS, and the equivalence proof of
      its final netlist against the RTL.
   8. `shift-pole`, `reset-x-pole`: the routed partition's chains flushed
      in simulation, and its control outputs known after reset (four
      states).

`.ci/run` checks that the machine's tools are present and calls `make test`
(11.8 minutes on 15 cores from a fresh clone of commit 7315b36 with an empty HOME: 11 of 11 steps passed; 19.1 minutes before the two lanes, at commit 95c963a).

`make signoff` is the release run. It rebuilds release 1.2 from the
committed files to GDS (partition and top), then the change order ECO 1 on
the 1.2 top, and runs 32 steps in two lanes side by side (`Makefile`,
`SIGNOFF_LANE_1` and `SIGNOFF_LANE_2`):

1. The sign-off command on the partition, the 1.2 top and the ECO top, in
   turn.
2. The project's own scripts on the 1.2 layouts: equivalence, gate-level
   shift, TAP and BIST runs with their record, four-state shift and reset,
   cell shares, chains, clocks, cell growth, capture drop and its sum
   across the levels, flat timing, pictures.
3. The ECO's own checks: the patched model and bench (`eco-func`), its
   mutants (`eco-mutants`), equivalence of its final netlist
   (`eco-equiv`), and the project's scripts on its database
   (`eco-scripts`, `eco-capture-ir`).
4. The hand-off views of the partition, the 1.2 top and the ECO top, with
   their manifests and checks (`handoff`, `handoff-check`,
   `abstract-check`).

`make signoff SIGNOFF_FLAGS=--record` also records the sign-off figures
(`runs/signoff.csv`) after a change that moves them. `make handoff` writes
the views of each level into `build/handoff/` with a manifest
(`doc/integration.rst`, section Views); `build/handoff/hce_top_eco1` holds
the ECO top's. The flow's targets (`make final-pole`, `make final-top`)
still rebuild release 1.2 unchanged: the ECO's patches (`eco/`) are applied
to a copy, and its stages (`flow/eco.mk`) write under `build/eco/` only.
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
| `doc/release_1_3.rst`, `doc/release_1_2.rst`, `doc/release_1_1.rst`, `doc/release_1_0.rst` | release notes |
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
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations, hook scripts, hand-off |
| `tools/` | tool-specific make include, synthesis script, versions |
| `scripts/` | project checks and measurements, flat timing, capture drop, hand-off checks |
| `eco/` | revision 2: RTL, model and bench patches, and their tests |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | run table and run records |
