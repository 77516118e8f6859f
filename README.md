# tangerine-hce: six-pole heating correction engine

`hce_top` corrects the dose of every shot of a variable-shaped-beam mask
writer for resist heating. Heating is a sum of six exponential decays, each
with its own Gaussian spread. Each pole keeps a 64 x 64 heat map of the
current subfield in a hardened partition `hce_pole`, placed six times with
eight 128 x 64 SRAMs each. The top holds the shot queues, the pole sum, the
piecewise-linear dose corrector, the AXI4-Lite registers, the memory BIST
controller and the TAP. The target is ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![Partition, routed](doc/img/hce_pole_final.png)

The picture is the routed partition `hce_pole` (run `pole_route_5`, see
`runs/`); the top's pictures are in `doc/img/`.

**Status: not signed off.** Both levels are routed to GDS with no router
violations and positive slack in the flow's per-mode reports. The
partition's whole sign-off run (run 2, `runs/signoff_hce_pole.rst`) failed
only `gatesim` and `clocks`; fixes for both have landed and wait for a
rerun. The top has no whole sign-off run yet. Open items are listed in
`signoff/pending`. Layout figures come from commit 635e318
and each figure names its run.

## Targets and results

| Target (statement of work) | Required | Measured | Source | State |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C, partition | 1.0 GHz, every mode | setup +19.6 ps, hold +8.8 ps | run `pole_route_5` (flow); sign-off slack 72 of 72 | closed in the flow; whole run pending |
| Clock, top | 1.0 GHz, every mode | setup +38.8 ps, hold +9.2 ps | run `top_route_5` (flow) | open: no whole sign-off run |
| Router violations | 0 | 0 partition, 0 top | `pole_route_5`, `top_route_5` | closed in the flow |
| Sparse rate | 4 cycles/shot within 2% | 4.000 | bench `test=workload` | closed |
| Dense rate | at most 24 cycles/shot | 24.000 | bench `test=dense` | closed |
| Windows sharing a word but no cell | 4 cycles/shot | 22.9 | bench `test=wordshare` | open (DR-11) |
| Memory BIST, one instance | under 50,000 cycles | 9,330 (upper bound), also on the routed netlists | bench `test=bist`, `tests/gatesim` | closed |
| Loop, read to write-back | at most 24 cycles | 23 | specification, stage table | closed |
| Partition cells (estimate) | about 25,000 | 25,395 synthesized | sign-off run 2 | as estimated |
| Top cells (estimate) | about 14,000 | 12,730 synthesized | `synth-top` | as estimated |
| Partition utilization | 56% | 57.0% | sign-off run 2 | closed |
| Channels between partitions | at most 10 um | 8.86 um | `scripts/check_layout.tcl` | closed |
| Partition aspect | at most 1.5:1 | 1.0 (119.88 um square die) | `scripts/check_layout.tcl` | closed |
| Partition chains | 8, within 2% | 8 x 799, shift passes on the routed netlist | `check_layout.tcl`, `make shift-pole` | closed |
| Top chains | none longer than a partition chain | 670 to 671 | `scripts/measure_chains.tcl` | closed; top shift through the TAP fails (pending `shift-top`) |
| SLVT share | at most 32% of cells | 7.3% partition, 8.9% top (placed) | `scripts/measure_cells.tcl` | open on the final layouts |
| Hold buffers | under 8% of cell area | 0.01% partition (placed) | `scripts/measure_cells.tcl` | open on the final layouts |
| Static IR drop | 1.4% partition, 1.0% top, 2.4% summed | 0.50% partition | sign-off run 2 | partition closed; top and sum open |
| Coverage, mutants | 90%, 85% / 70% | lines 99.4%, branches 99.1%, mutants 96.7% / 80% (partition); top passes | sign-off | closed |
| Sign-off, both levels, every mode | SIGNOFF PASS | partition FAIL (gatesim, clocks); top not run | `signoff run` | open |

## Build and test

The test command is `make test`. It runs, as separate steps with a closing
count:

1. `model-test`: the reference model's own tests.
2. `front-top`, `front-pole`: sign-off's lock, design, bench, coverage and
   mutant checks at each level.
3. `place-pole`: synthesis, floorplan and placement of the partition.
4. `check-layout-pole`: the floorplan and scan targets of that placement.
5. `early-pole`, `early-top`: sign-off's early checks of constraints and taps.

`.ci/run` checks that the machine's tools are present and calls `make test`.
`make sim` runs the bench in the simulator on its own (`tb/run_bench.sh`,
optionally with a seed for a random start).

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools listed with
their versions in `tools/README.rst`. It also uses OpenROAD-flow-scripts
with its ASAP7 platform, OpenROAD, Verilator, Python 3 and Tcl.

## Repository

| Folder | Content |
|---|---|
| `spec/` | the specification |
| `doc/` | plan, interface, design review, measurements, pictures |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the top-level bench and its models |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and hook scripts |
| `tools/` | tool-specific make include, synthesis script, versions |
| `scripts/` | project checks and measurements |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | run table and run records |
