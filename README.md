# Oronoco-WGE

Oronoco-WGE is a sparse weight-gradient GEMM engine for a training accelerator. It computes
dW = X^T x dY for one 64x64 output tile from FP8 E4M3 activations and FP8 E5M2 gradients,
skipping zero activations and zero gradient blocks, and reduces a 512-sample batch in
32-sample chunks into FP32 results. It is built on ASAP7 with a yield-restricted cell list
for 900 MHz, as eight copies of one hardened partition (`wge_partition`, six SRAMs each)
around a top level (`wge_top`) that parses the inbound stream, broadcasts the gradients,
moves queued rows from busy partitions to idle ones and sends the results out.

![Placed partition](runs/pictures/wge_partition-place.png)

The placed partition (run place-2): six SRAMs along the north edge in facing pairs, pins on
the south edge. `runs/pictures/wge_top-place.png` shows the placed top (run place-3).

**Status: not signed off.** Both levels are complete in RTL and pass every run of the
self-checking testbench. Both are synthesized on the restricted cell list and placed. The
partition and the top both meet the placement timing target (within 56 ps at the slow
corner). Clock trees,
routing, GDS and a full `signoff run` are still ahead. Known misses are listed in
`signoff/pending`.

## Targets and results

Figures from the runs named; `runs/README.rst` holds the table of runs.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core 900 MHz (1.111 ns) at SS, 5% OCV, 30 ps | WNS >= 0 at sign-off; within 56 ps at placement | partition -0.8 ps (ci-1, bbb6600), top +7.5 ps (place-3, a3bba6e) at placement, ideal clocks | runs/ci-1.rst, runs/place-3.rst |
| throughput, 64x64 tile over 512 samples | at most 20,000 cycles below 8 lanes (10,000 at 8) | 16,522 cycles at LANES=6 on RTL | bench workload, 93a20ad |
| lane count | 6 to 8 | 6 (first synthesis: 57,099 cells at 8, 55,650 at 7, 53,879 at 6) | runs/partition-place-1.rst |
| partition size | about 25,000 cells | 54,118 cells, 8,004 flops | place-2 |
| top size | about 16,000 cells | 33,962 cells, 10,259 flops | place-3 |
| partition starting utilization | 52% | 52% by construction, 56% after placement | place-2 |
| channels between partitions | at most 12 um | 10 um | place-2 |
| withdrawn cells | none at either level | none in either netlist or placed database | `make audit`, place-2 and place-3 |
| SLVT share | at most 35% | partition 0.0%, top 0.2% (placed) | `make audit`, place-2 and place-3 |
| static IR drop | 1.0% partition, 1.5% top | not run yet | |
| hold at SS and FF | met | not repaired yet (-9.5 ps and -7.5 ps ideal at SS) | ci-1, place-3 |

The locked workload goal (`bench_tile_cycles` at most 10,000) is the requirement's figure at
8 lanes. LANES is 6, where the requirement's bound is 20,000, so that goal stands in
`signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `partition/`, `top/`, and `common/` wrappers for SRAMs, clock gates and synchronizers |
| `tb/` | the self-checking top-level testbench |
| `model/` | bit-exact reference model, case generator, Murphi model of the steal protocol |
| `tests/` | generated cases, unit benches, audit inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by make |
| `scripts/` | library derivation, cell audit, CI steps |
| `signoff/`, `designs/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, integration notes, design review, steal model |
| `runs/` | runs table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7
kit with its OpenROAD platform files (`$FLOW_HOME/platforms/asap7`). `make model` also needs
Debian's `rumur`.

## Commands

| command | does |
|---|---|
| `make ci` | the checks of every landing (the test command of `.ci/run`) |
| `make wge_partition-place` | the partition from RTL through placement |
| `make wge_top-place` | the top from RTL through placement |
| `make model` | the Murphi runs of the steal protocol (about 6 minutes, outside CI) |
| `make unit` | unit benches of the lane, the FP32 adder and the wrappers |
| `make cases-check` | regenerates the test cases and compares them with the committed ones |
| `make audit` | the cell audit of every netlist and database built |

`build/` holds every result and is rebuilt from the committed files.
