# tangerine-hce: six-pole heating correction engine

`hce_top` corrects the dose of every shot of a variable-shaped-beam mask
writer for resist heating. Heating is a sum of six exponential decays, each
with its own Gaussian spread. Each pole keeps a 64 x 64 heat map of the
current subfield in a hardened partition `hce_pole`, placed six times with
eight 128 x 64 SRAMs each. The top holds the shot queues, the pole sum, the
piecewise-linear dose corrector, the AXI4-Lite registers, the memory BIST
controller and the TAP. The target is ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![Top, routed](doc/img/hce_top_final.png)

The picture is the routed top `hce_top` with its six partitions (run
`top_route_9`, see `runs/`); the partition's pictures and both congestion
views are in `doc/img/`.

**Status: not signed off.** The partition `hce_pole` is signed off: its
whole sign-off run gives SIGNOFF PASS (`runs/signoff_hce_pole.rst`). The
top `hce_top` is not: its whole sign-off run gives SIGNOFF OPEN
(`runs/signoff_hce_top.rst`): every check passes except those on the
pending list. Sign-off's power and static drop do not run at the top,
because the locked top limits name a memory that lies inside the
partitions. The project's own capture drop stands in and passes with a
small margin, and windows that share a memory word (DR-11) run at 22.9
cycles a shot against 4. Every open item stands in
`signoff/pending` with its reason. Figures come from the layouts of commit 06dca9f (partition run `pole_route_6`, top run `top_route_9`); flat timing from commit 3a52ac5; each
names its run.

## RTL freeze

The RTL is frozen at commit 5cb34d5 (`rtl/`, `design.json`,
`designs/hce_pole.json`). After freeze, an RTL change needs a reason from a
report, a review or a failing test, named in its commit message. The
partition outline is fixed at freeze: 119.880 um x 119.880 um (aspect 1:1),
core 117.72 um x 117.72 um, placed six times in a top of
379.944 um x 268.920 um, north row R0 at y = 147.960 um, south row
mirrored (FS) at y = 1.080 um.

## Targets and results

| Target (statement of work) | Required | Measured | Source | State |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C, partition | 1.0 GHz, every mode | setup +24.9 ps, hold +8.9 ps | sign-off, `pole_route_6` | closed |
| Clock, top | 1.0 GHz, every mode | setup +30.3 ps, hold +8.4 ps | sign-off, `top_route_9` | closed |
| Flat timing, both netlists | every mode and corner | setup +19.7 ps, hold +4.1 ps | `make flat-sta`, `runs/flat_timing.rst` | slack met in every mode; clock-gate item open (tool) |
| DRC, LVS, routing | clean | 0 and 0 at both levels | sign-off drc, lvs, routing | closed |
| Sparse rate | 4 cycles/shot within 2% | 4.000 | bench `test=workload` | closed |
| Dense rate | at most 24 cycles/shot | 24.000 | bench `test=dense` | closed |
| Windows sharing a word but no cell | 4 cycles/shot | 22.9 | bench `test=wordshare` | open (DR-11) |
| Memory BIST, one instance | under 50,000 cycles | 9,330, also on the routed netlists | bench `test=bist`, `make bist-top` | closed |
| Loop, read to write-back | at most 24 cycles | 23 | specification, stage table | closed |
| Partition cells (estimate) | about 25,000 | 25,395 synthesized, 29,777 placed | sign-off | as estimated |
| Top cells (estimate) | about 14,000 | 12,812 synthesized, 21,795 placed | sign-off | as estimated |
| Placed instances, all levels | about 164,000 | 165,113 | sign-off levels | as estimated |
| Partition utilization | 56% | 56.8% | sign-off placement | closed |
| Channels between partitions | at most 10 um | 8.86 um | `scripts/check_layout.tcl` | closed |
| Partition aspect | at most 1.5:1 | 1:1 (119.88 um square) | `scripts/check_layout.tcl` | closed |
| Partition chains | 8, within 2% | 8 x 799, flushed on the routed netlist | `make shift-pole` | closed |
| Top chains | none longer than a partition chain | 670 to 671; flushed through the TAP, 192 of 192 | `make measure-chains`, `make shift-top` | closed |
| SLVT share | at most 32% of cells | 9.0% partition, 13.6% top | `make measure-cells` | closed |
| Hold buffers | under 8% of cell area | 3.68% partition, 5.89% top | `make measure-cells` | closed |
| Clock skew at registers | within the port budgets | 18.6 ps partition, 21.7 ps top; instances within 15.0 ps of the top's mean | sign-off clocks, `make measure-clock` | closed |
| Static drop, partition | 1.4% (goal) | 0.50% sign-off; 1.36% at capture | sign-off ir, `make capture-ir` | closed |
| Static drop, top | 1.0% (goal) | 0.96% at capture; sign-off's does not run | `make capture-ir` | closed in the project's analysis; sign-off open |
| Static drop, summed | at most 2.4% | 12 of 12 within at capture, worst 2.310%; functional sum not run | `make capture-ir` | capture closed; functional open |
| Control outputs after reset | never unknown | 12 top and 3 partition outputs known, RTL and routed netlists | `make reset-x` | closed |
| Coverage, mutants | 90%, 85% / 70% | partition 100% / 100%, 96.7% / 80%; top 99.3% / 94.8%, 86.7% / 85% | sign-off | closed |
| Sign-off | SIGNOFF PASS at each level | partition PASS; top OPEN | `signoff run` | open |

## Open items

Each item stands in `signoff/pending` with its figure and reason.

1. DR-11: windows that share a memory word but no cell wait for the earlier
   shot's write-back (22.9 cycles a shot against 4). The fix needs the
   earlier shot's decayed word forwarded and its cells merged into the
   later write-back; it is not built.
2. The top's power and static drop in sign-off: the locked top limits give
   `fakeram7_128x64` 1.5 mW under `[power]`, and sign-off stops, since the
   memories lie inside the hardened partitions. This misstates the top's
   case; the partition's run judges power with that figure.
3. The summed drop at the functional workload cannot run without
   sign-off's drop at the top. At random-fill capture the top drops 0.96%
   against its 1.0% goal and every sum lies within 2.4% (worst 2.310%),
   with 0.28 mV to spare at the top (`runs/top_grid_1.rst`).
4. Flat timing (tool): OpenSTA drops the rising arc of an ASAP7 clock gate
   that a constant holds open, so func, bist and shift leave some
   registers untimed. The session on the flow's constraints, with no
   constant, fails setup by 28.6 ps on paths from the static `test_mode`
   register to the memories.
5. Not run: capture patterns on the netlists (no ATPG in the project), and
   dynamic drop.

## Build and test

The test command is `make test`. It runs, as separate steps with a closing
count:

1. `model-test`: the reference model's own tests.
2. `front-top`, `front-pole`: sign-off's lock, design, bench, coverage and
   mutant checks at each level.
3. `place-pole`: synthesis, floorplan and placement of the partition.
4. `check-layout-pole`: the floorplan and scan targets of that placement.
5. `early-pole`, `early-top`: sign-off's early checks of constraints and taps.
6. `eq-pole`: the partition's flow to GDS, and the equivalence proof of its
   final netlist against the RTL.
7. `shift-pole`, `reset-x-pole`: the routed partition's chains flushed in
   simulation, and its control outputs known after reset (four states).

`.ci/run` checks that the machine's tools are present and calls `make test`
(about 13 minutes on 15 cores).

`make signoff` rebuilds both levels from the committed files to GDS, runs
the sign-off command on the partition and then on the top, and runs the
project's own scripts: equivalence, gate-level shift, BIST, TAP and reset
runs, cell shares, chains, clocks, capture static drop and its sum across
the levels, flat timing, pictures and hand-off views. `make handoff` writes
GDS, LEF, netlist, SPEF, SDC by mode and one Liberty view per corner of
each level into `build/handoff/`. `make sim` runs the bench in the
simulator on its own (`tb/run_bench.sh`, optionally with a seed for a random
start).

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools listed with
their versions in `tools/README.rst`. It also uses OpenROAD-flow-scripts
with its ASAP7 platform, OpenROAD, OpenSTA, Verilator, Python 3 and Tcl.

## Repository

| Folder | Content |
|---|---|
| `spec/` | the specification |
| `doc/` | plan, interface, integration, test, design review, measurements, pictures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench and its models |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases |
| `tests/gatesim/` | gate-level shift, BIST, TAP and reset runs |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations, hook scripts, hand-off |
| `tools/` | tool-specific make include, synthesis script, versions |
| `scripts/` | project checks and measurements, flat timing, capture drop |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run table and run records |
