# Oronoco-WGE

Oronoco-WGE is a sparse weight-gradient GEMM engine for a training accelerator. It computes
dW = X^T x dY for one 64x64 output tile from FP8 E4M3 activations and FP8 E5M2 gradients,
skipping zero activations and zero gradient blocks, and reduces a 512-sample batch in
32-sample chunks into FP32 results. It is built on ASAP7 with a yield-restricted cell list
for 900 MHz, as eight copies of one hardened partition (`wge_partition`, six SRAMs each)
around a top level (`wge_top`) that parses the inbound stream, broadcasts the gradients,
moves queued rows from busy partitions to idle ones and sends the results out.

![Routed partition](runs/pictures/wge_partition-route-13.png)

The signed-off partition (run route-13, flow of commit 6f2bc83, its GDS drawn in KLayout): six SRAMs
along the north edge in facing pairs, the logic below them, pins on the south edge.
`runs/pictures/wge_top-top-m-eco.png` shows the top of run top-m-eco after its ECO: eight
partitions around the 81 um spine, the ingest at the west end, the crossbar at the centre, the
write-back's slot registers towards the east end.

**Status: neither level is signed off on the current flow.** The partition was signed off on run
route-13 (`signoff run signoff/wge_partition.toml --record`, SIGNOFF PASS, 27 checks passed,
flow of 6f2bc83, runs/route-11.rst). Built again from its RTL on a new machine with the scan
inputs timed at the core cycle in every stage (run route-15, flow of 8ed51ac), it passed 26 checks
and missed one: two pins at 327.8 ps against the 320 ps slew limit, after the ECO had rerouted
every net (setup +7.8 ps, hold +0.8 ps at sign-off). e5f00de widens the ECO's slew guard band to
40 ps; run route-16, route-15's routing through that ECO, was stopped in the ECO's global
routing, which had not ended after more than 75 minutes.

The partition's timing views were wrong at the boundary, which made the top's own timing of a
partition better than flat timing: `write_timing_model` leaves out the derates, gives each input
one setup and hold at no slew, and holds one clock-to-output arc for both analyses
(runs/route-15.rst). The views are now written with derated setup and hold tables of the input's
and the clock pin's slew (4425654, 8ed51ac), and the top's SDCs derate their early arcs by 0.89.
`scripts/boundary_timing.sh` compares view-based and flat timing at every top pin on a
partition's net. On top-o's global routing database (estimated parasitics, route-15's partition)
the new views read every data input within 3.1 ps of flat timing, where the old ones read the
inputs 11 to 119 ps better for setup; the check still fails on three groups of outputs
(xo_wb_row up to 109.5 ps better for setup, xo_col_data up to 10.4 ps, scan_out[3] up to 98.3 ps
better for hold), which stand in `signoff/pending`.

The top's last whole sign-off run is top-m-eco (runs/route-14.rst), on the old views: SIGNOFF
FAIL, 21 checks passed. Setup misses by 58.2 ps and hold by 8.1 ps at SS, slew at 61 pins and
clock slew at 39 register clock pins; lvs finds 94 shorts, the routing check 452 shorts and
1,757 markers, and drc 12 rules. IR drop (1.15% on VDD, 0.68% on VSS), capacitance, port skew
and output budgets pass. Every miss stands in `signoff/pending` with top-m-eco's figure. On the
new views the top has reached global routing (run top-o): -30.6 ps setup, no overflow, and a new
hold miss of 104.2 ps at in_data into the ingest, whose gated clock branches come out 114 ps
later than the balance's target. Its detailed routing, ECO and sign-off are the next runs.

## Targets and results

Figures from the runs named; `runs/README.rst` holds the table of runs.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core 900 MHz (1.111 ns) at SS, 5% OCV, 30 ps | WNS >= 0 at sign-off | partition +6.6 ps (whole sign-off run, route-13; earlier +5.8 ps at route-5, -19.2 ps at route-10); top -58.2 ps (whole sign-off run after the ECO), -106.9 ps across the partitions' boundaries in flat timing | runs/route-11.rst, partition route-13 (6f2bc83); runs/route-14.rst, top top-m-eco (36089b6, ECO at 57f2677) |
| hold at SS and FF | met | partition +5.2 ps (whole sign-off run, route-13); top -8.1 ps at SS (whole sign-off run after the ECO), -15.6 ps across the boundaries in flat timing | runs/route-11.rst, route-13; runs/route-14.rst, top-m-eco |
| the top's timing of a partition | not better than flat timing at the partition's pins (5 ps tolerance) | new views: every data input within 3.1 ps; 53 setup and 10 hold pins at SS over the tolerance, at xo_wb_row (up to 109.5 ps), xo_col_data (up to 10.4 ps at FF) and scan_out[3] (hold, up to 98.3 ps at FF); the old views 4,365 and 751 | `scripts/boundary_timing.sh` on top-o's global routing (estimated parasitics), route-15's partition; runs/route-15.rst |
| throughput, 64x64 tile over 512 samples | at most 20,000 cycles below 8 lanes (10,000 at 8) | 16,523 cycles at LANES=6, on the RTL (bench at 71b770c) and on the top's final netlist (top-m-eco) | bench workload; `scripts/netlist_throughput.sh` on top-m-eco's final netlist |
| lane count | 6 to 8 | 6 (first synthesis: 57,099 cells at 8, 55,650 at 7, 53,879 at 6) | runs/partition-place-1.rst |
| partition size | about 25,000 cells | 53,951 cells and 7,942 flops synthesized, 57,702 cells routed | route-13 |
| top size | about 16,000 cells | 36,469 cells synthesized (d79d6e0, two output registers) | top-e |
| partition starting utilization | 52% | 52% by construction, 57% after the tree and repair | route-1 |
| channels between partitions | at most 12 um | 10.002 um, spine 81.27 um between the partition rows (floorplan log) | top-e, d79d6e0 |
| withdrawn cells | none at either level | none in either netlist, the placed databases, the routed partition (route-13) or the top's final database (top-m-eco) | `scripts/audit_cells.py`, route-13 and top-m-eco |
| SLVT share | at most 35% | partition 0.3% routed (route-13), top 3.4% after the ECO (top-m-eco) | `scripts/audit_cells.py`, route-13 and top-m-eco |
| static IR drop | 1.0% partition, 1.5% top | partition passes (ideal supplies at its M6 pins); top 1.15% on VDD and 0.68% on VSS at the bumps (whole sign-off run on top-m-eco, grid of 6563aba) | signoff, route-13; runs/route-14.rst, top-m-eco |
| partition clock tree | SRAM clock pins on the register tree | mean insertion 294.0 ps at SS, skew 85.1 ps, port registers at most 52.8 ps after the mean | `scripts/clock_report.sh`, route-13 |
| top clock tree | balanced to the partitions' registers | balanced again on extraction in the ECO: the top's registers average 1,012.4 ps at SS with 67.9 ps of skew (the 514 port registers at most 1.1 ps after that mean), the partitions' registers about 995 to 1,006 ps (pins at 739.1 to 750.2 ps plus the view's 255.6 ps) | `scripts/clock_report.sh`, runs/route-14.rst, top-m-eco |
| coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff --only coverage`, 71b770c |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20; of the two survivors, the load sender's is killed by a unit bench outside sign-off's count and the lane gate's is proved equivalent where its outputs are read (runs/route-10.rst) | `signoff run --only mutants` on b0c33ec's bench; `make unit` |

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
read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, SymbiYosys with Yices, KLayout, Python 3, and the ASAP7
kit with its OpenROAD platform files (`$FLOW_HOME/platforms/asap7`). `make model` also needs
Debian's `rumur`.

## Commands

| command | does |
|---|---|
| `make ci` | the checks of every landing (the test command of `.ci/run`) |
| `make signoff` | both levels to GDS and views, `signoff run` at each level, and the project's own checks (`scripts/signoff.sh`) |
| `make wge_partition-views` | the partition from RTL to GDS and its hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make wge_top-views` | the same for the top, which reads the partition's views |
| `make LEVEL-STAGE` | one stage and those before it: synth, floorplan, pdn, taps, scan, place, cts, groute, droute, eco, final |
| `make check-floorplan`, `make check-floorplan-top` | the floorplan and scan targets of a level's database (`CHECK_STAGE=11_final` for the routed one) |
| `python3 scripts/scan_shift.py LEVEL` | a pattern through every scan chain of the level's netlist, in Verilator |
| `bash tests/fourstate/run.sh` | four-state Icarus run of the top through reset (`--elaborated` on Yosys's elaboration) |
| `bash scripts/flat_timing.sh` | both levels' netlists timed flat with each copy's SPEF, by mode and corner |
| `bash scripts/boundary_timing.sh` | the top timed with the partitions' Liberty views and again flat, compared at every top pin on a partition's net (`make wge_top-estimate` writes the top's netlist and estimated parasitics of its global routing database for it) |
| `bash scripts/clock_report.sh LEVEL` | insertion delay and skew per clock, at the port registers and SRAM pins |
| `bash scripts/netlist_throughput.sh` | the workload bench on the top's netlist with the partitions as RTL |
| `make model` | the Murphi runs of the steal protocol (about 6 minutes, outside CI) |
| `make unit` | unit benches of the lane, the FP32 adder, the wrappers and the load sender, and the proof of the lane clock-gate mutant (SymbiYosys) |
| `make cases-check` | regenerates the test cases and compares them with the committed ones |
| `make audit` | the cell audit of every netlist and database built |

`build/` holds every result and is rebuilt from the committed files. Each stage keeps a key
of its inputs' content and reruns only when that key changes.

## Known misses of the project's own checks

- The four-state run does not run on the RTL itself: Icarus 13 rejects its named struct
  patterns and its variable indexes into multi-dimensional packed arrays. It passes on
  Yosys's elaboration of the same RTL (`--elaborated`), which CI runs. A rewrite of those
  constructs, proved equivalent module by module, is the first change after freeze.
