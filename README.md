# tangerine-hce: six-pole heating correction engine

`hce_top` corrects the dose of every shot of a variable-shaped-beam mask
writer for resist heating. Heating is a sum of six exponential decays, each
with its own Gaussian spread. Each pole keeps a 64 x 64 heat map of the
current subfield in a hardened partition `hce_pole`, placed six times with
eight 128 x 64 SRAMs each. The top holds the shot queues, the pole sum, the
piecewise-linear dose corrector, the AXI4-Lite registers, the memory BIST
controller and the TAP. The target is ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![Top, routed](doc/img/hce_top_final.png)

The routed top of the release 1.2 run (layout `top_route_15`): six partitions,
the spine and channel cells, and the VDD straps on M8 and M9. The other
pictures (signal wiring by layer, a window of the lower layers, congestion,
the spine's density, the partition) are in `doc/img/`, with captions. The
change order's top (ECO 1, working build, `make pictures-eco`) is
`doc/img/hce_top_eco1_final.png`.

**Status: release 1.3 is the change order ECO 1 (revision 2: the limit
events register, identification 0x4843_4502, IDCODE 0x2EC0_6001) on the
signed-off top of release 1.2, with the 1.2 partitions. It is not signed
off:** its sign-off run passes 29 checks and fails levels, since the
rebuild wrote the partition's GDS file again and no partition run judged
that file (`runs/release_1_3.rst`, which also says what did not run); the change order's method
and figures in `runs/eco_1.rst` (ECO top: setup +50.0 ps, hold +8.4 ps,
939 cells added, 765 removed, 0 moved). Release notes: `doc/release_1_3.rst`.

The table below is release 1.2 (revision 1), commit ed2cb25: every figure
comes from its release run, `make signoff` from a clean checkout with an
empty `build/`, run as one command (record `runs/release_1_2.rst`): 25 of
25 steps passed, SIGNOFF PASS at both levels. The release bars pass at
both levels (`signoff run --release`: SIGNOFF PASS, in the release record).
Release notes: `doc/release_1_2.rst`; earlier releases 1.1 (commit 694bc32)
and 1.0 (commit dd719e8).

## Targets and results

| Target (statement of work) | Required | Measured | Source | State |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C, partition | 1.0 GHz, every mode | setup +26.6 ps, hold +9.4 ps | sign-off slack, `pole_route_8` | closed |
| Clock, top | 1.0 GHz, every mode | setup +80.3 ps, hold +8.5 ps; +73.4 ps in the flow's final report before the routed repair | sign-off slack, `top_route_15` | closed |
| Flat timing, both netlists, every register | every mode and corner | setup +17.6 ps (slow, inside the partition), hold +8.8 ps (fast); every register clocked | `make flat-sta`, `runs/flat_timing.rst` | closed |
| DRC, LVS, routing | clean | clean at both levels | sign-off drc, lvs, routing | closed |
| Hand-off views against the signed-off database | manifest check; abstract within a derived tolerance of flat timing | 105 and 89 manifest items; abstract 102 of 102 (latency-free bounds on the data-path view), LEF against GDS 25 of 25 | `make handoff-check`, `make abstract-check`, `runs/handoff.rst` | closed |
| Sparse rate | 4 cycles/shot within 2% | 4.000 | bench `test=workload` | closed |
| Dense rate | at most 24 cycles/shot | 24.000 | bench `test=dense` | closed |
| Windows sharing a word but no cell (DR-11) | 4 cycles/shot (goal 1.02 x 16/lanes) | 4.000 over 1,091 shots (1.000) | bench `test=wordshare` | closed |
| Memory BIST, one instance | under 50,000 cycles | 9,330; also on the routed netlists | bench `test=bist`, `make gatesim-record` | closed |
| Loop, read to write-back | at most 24 cycles | 23 | specification, stage table | closed |
| Partition cells (estimate) | about 35,400: the partition's synthesis with the DR-11 logic (plan, section Levels and sizes; first estimate 25,000) | 35,385 synthesized, 40,049 placed | sign-off size, `make measure-cells` | corrected estimate, from this synthesis |
| Top cells (estimate) | about 13,400: the top's synthesis with the four-level breakpoint compare (plan, section Levels and sizes; first estimate 14,000) | 13,422 synthesized, 23,462 placed | sign-off size | corrected estimate, from this synthesis |
| Cells, all levels (estimate) | about 226,000: six partitions and the top at their syntheses (plan, section Levels and sizes; first estimate 164,000) | 225,663 (sign-off levels: synthesized logic cells of the top and the six partitions) | sign-off levels | within 0.2% of the corrected estimate |
| Partition utilization | 56% sized the outline, which requirement 6 fixes at RTL freeze | 56.8% at freeze; 65% with the DR-11 logic in the frozen outline, every other partition target met | flow, `scripts/check_layout.tcl` | outline held (plan, section Partition floorplan) |
| Channels between partitions | at most 10 um | 8.86 um | `scripts/check_layout.tcl` | closed |
| Partition aspect | at most 1.5:1 | 1:1 (119.88 um square) | `scripts/check_layout.tcl` | closed |
| Partition chains | 8, within 2% | 4 x 838 and 4 x 839, flushed on the routed netlist | `make gatesim-record` (shift-pole) | closed |
| Top chains | none longer than a partition chain | at most 669; flushed through the TAP | `make measure-chains`, `make gatesim-record` (shift-top) | closed |
| SLVT share | at most 32% of cells | 11.20% partition, 10.08% top | `make measure-cells` | closed |
| Hold buffers | under 8% of cell area | 2.62% partition, 5.86% top | `make measure-cells` | closed |
| Clock skew at registers | within the port budgets | sign-off 15.4 ps partition, 49.1 ps top (all clocks and corners); top `clk` registers 20.4 ps; instances within 13.6 ps of the top's mean (30 ps allowed) | sign-off clocks, `make measure-clock` | closed |
| Static drop, partition | 0.82% (locked limit) | 0.293% (VDD), 0.296% (VSS) | sign-off ir | closed |
| Static drop, top | 1.58% (locked limit) | 0.251% (VDD), 0.162% (VSS) | sign-off ir | closed |
| Static drop, summed, functional | at most 2.4% | 12 of 12 within, worst 0.511% | `make capture-ir` | closed |
| Static drop at capture, partition | 0.82% (DR-15) | 0.660% (VDD), 0.697% (VSS) | `make capture-ir` | closed |
| Static drop at capture, top | 1.58% (DR-15) | 1.453% (VDD), 1.205% (VSS) | `make capture-ir` | closed |
| Static drop at capture, summed | at most 2.4% | 12 of 12 within, worst 2.113% | `make capture-ir` | closed |
| Control outputs after reset | never unknown | all known, RTL and routed netlists | `make reset-x` | closed |
| Coverage, mutants | 90%, 85% / 70% | partition 100% / 100%, 96.7% / 80%; top 99.4% / 95.4%, 90% / 85% | sign-off | closed |
| Sign-off | SIGNOFF PASS at each level | PASS at both levels | `signoff run` | closed |

## Open items

No target is open. These remain, with their best figures:

1. Mutants: of the eleven survivors of sign-off's draws, two now fail a
   bench run, two are proved equal at `hce_sched`'s outputs (`make
   formal`), and seven rest on readings of the RTL (`tb/README.rst`).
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
5. Release 1.3 (the change order): `make signoff` with the ECO steps has
   not run from a clean checkout as one command; the project's scripts on
   the ECO database pass (`make eco-scripts`, `eco-capture-ir`), but its
   hand-off views wait for passing sign-off runs in one build; the ECO's
   new count logic needed a setup repair (`runs/release_1_3.rst`,
   `runs/eco_1.rst`).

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

## Build and test

The test command is `make test`. It runs, as separate steps with a closing
count:

1. `model-test`: the reference model's own tests.
2. `front`: sign-off's lock, design, bench, coverage and mutant checks at
   both levels, side by side.
3. `flat-sta-icg`: the flat timing script on its small clock-gate case.
4. `place-pole`: synthesis, floorplan and placement of the partition.
5. `check-layout-pole`: the floorplan and scan targets of that placement.
6. `early-pole`, `early-top`: sign-off's early checks of constraints and taps.
7. `eq-pole`: the partition's flow to GDS, and the equivalence proof of its
   final netlist against the RTL.
8. `shift-pole`, `reset-x-pole`: the routed partition's chains flushed in
   simulation, and its control outputs known after reset (four states).

`.ci/run` checks that the machine's tools are present and calls `make test`
(19.1 minutes on 15 cores from a fresh clone of commit 95c963a with an empty HOME: 11 steps passed, `formal` among them; 19.9 minutes for 4f41d80 beside a sign-off run).

`make signoff` rebuilds both levels from the committed files to GDS, runs
the sign-off command on the partition and then on the top, and runs the
project's own scripts: equivalence, gate-level shift, TAP and BIST runs
with their record, four-state shift and reset, cell shares, chains, clocks,
cell growth, capture drop and its sum across the levels, flat timing,
pictures, hand-off views and their checks. `make signoff
SIGNOFF_FLAGS=--record` also records the sign-off figures
(`runs/signoff.csv`) after a change that moves them. `make handoff` writes
the views of each level into `build/handoff/` with a manifest
(`doc/integration.rst`, section Views). `make sim` runs the bench on its
own.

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
| `doc/design_review.rst` | review findings DR-1 to DR-15 and SW-1 to SW-7 |
| `doc/measurements.rst` | the project's own measurements and pictures |
| `doc/release_1_3.rst`, `doc/release_1_2.rst`, `doc/release_1_1.rst`, `doc/release_1_0.rst` | release notes |
| `runs/` | run table (`runs.csv`) and records |

## Repository

| Folder | Content |
|---|---|
| `spec/` | the specification |
| `doc/` | plan, interface, integration, test, design review, measurements, release notes, pictures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench and its models |
| `model/` | the bit-exact reference model with its issue timing, and the case generator |
| `tests/cases/` | generated bench cases, and the flat timing script's clock-gate case |
| `tests/gatesim/` | gate-level shift, BIST, TAP and reset runs |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations, hook scripts, hand-off |
| `tools/` | tool-specific make include, synthesis script, versions |
| `scripts/` | project checks and measurements, flat timing, capture drop, hand-off checks |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run table and run records |
