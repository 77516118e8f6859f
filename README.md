# tangerine-hce: six-pole heating correction engine

`hce_top` corrects the dose of every shot of a variable-shaped-beam mask
writer for resist heating. Heating is a sum of six exponential decays, each
with its own Gaussian spread. Each pole keeps a 64 x 64 heat map of the
current subfield in a hardened partition `hce_pole`, placed six times with
eight 128 x 64 SRAMs each. The top holds the shot queues, the pole sum, the
piecewise-linear dose corrector, the AXI4-Lite registers, the memory BIST
controller and the TAP. The target is ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).

![Top placement](doc/img/hce_top_place.png)

The picture is the top's global placement with the six partitions as
abstracts (run `top_place_5`, see `runs/`).

**Status: not signed off.** The RTL, the bench and both levels' placements
exist; routing, GDS and the whole sign-off runs are open. The table below
gives what is closed and what is open, with the run and commit of each
figure.

## Targets and results

| Target (statement of work) | Required | Measured | Source | State |
|---|---|---|---|---|
| Clock, SS 0.63 V 100 C | 1.0 GHz | placed partition WNS +21 ps without scan outputs | run `pole_place_2` | open (not routed) |
| Sparse rate | 4 cycles/shot within 2% | 4.000 | bench `test=workload` | closed on RTL |
| Dense rate | at most 24 cycles/shot | 24.000 | bench `test=dense` | closed on RTL |
| Windows sharing a word but no cell | 4 cycles/shot | 22.9 | bench `test=wordshare` | open (DR-11) |
| Memory BIST, one instance | under 50,000 cycles | 9,330 (upper bound) | bench `test=bist` | closed on RTL |
| Loop, read to write-back | at most 24 cycles | 23 | specification, stage table | closed on RTL |
| Partition cells (estimate) | about 25,000 | 25,403 synthesized | run `pole_place_2` | as estimated |
| Top cells (estimate) | about 14,000 | 12,663 synthesized | run `top_place_5` | as estimated |
| Partition utilization | 56% | 54.3% placed, before the tree | `scripts/check_layout.tcl` | open (final layout) |
| Channels between partitions | at most 10 um | 8.86 um | `scripts/check_layout.tcl` | closed (placed) |
| Partition aspect | at most 1.5:1 | 1.0 (119.88 um square die) | `scripts/check_layout.tcl` | closed |
| Partition chains | 8, within 2% | 8 x 799 | `scripts/check_layout.tcl` | closed (placed) |
| Top chains | none longer than a partition chain | 670 to 671 | `scripts/measure_chains.tcl` | closed (placed) |
| SLVT share | at most 32% of cells | 7.3% partition, 8.9% top | `scripts/measure_cells.tcl` | open (final layout) |
| Hold buffers | under 8% of cell area | not measured after the tree | `scripts/measure_cells.tcl` | open |
| Static IR drop | 2.4% at the workload (1.4% partition, 1.0% top) | not measured | sign-off `ir` | open |
| Sign-off, both levels, every mode | SIGNOFF PASS | not run on a routed layout | `signoff run` | open |

Figures are from commit `see git log` of this README's last change; each
names its run.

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
