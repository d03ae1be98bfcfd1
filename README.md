# Oronoco-WGE

Oronoco-WGE is a sparse weight-gradient GEMM engine for a training accelerator. It computes
dW = X^T x dY for one 64x64 output tile from FP8 E4M3 activations and FP8 E5M2 gradients,
skipping zero activations and zero gradient blocks, and reduces a 512-sample batch in
32-sample chunks into FP32 results. It is built on ASAP7 with a yield-restricted cell list
for 900 MHz, as eight copies of one hardened partition (`wge_partition`, six SRAMs each)
around a top level (`wge_top`) that parses the inbound stream, broadcasts the gradients,
moves queued rows from busy partitions to idle ones and sends the results out.

![Routed partition](runs/pictures/wge_partition-route-17.png)

The partition of run route-17 (flow of commit 8cb4fbc, its GDS drawn in KLayout): six SRAMs
along the north edge in facing pairs, the logic below them, pins on the south edge with the
port registers in a 6 um strip along it. `runs/pictures/wge_top-top-p-groute.png` shows the top
of run top-p at global routing: eight partitions around the 81 um spine, the ingest at the west
end, the crossbar at the centre, the write-back's slot registers towards the east end.

**Status: the partition is signed off; the top is not.** The partition, built from its RTL with
the current flow (run route-17, flow of 8cb4fbc), passed a whole `signoff run
signoff/wge_partition.toml --record` (SIGNOFF PASS, 27 checks passed, runs/route-17.rst), with setup +6.4 ps
and hold +6.1 ps, and the project's scan shift, floorplan, clock and cell-audit checks on its
final database.

The partition's port registers now stand at their pins, which the interface asks for; placed
freely, some had stood 100 um away, and those were the outputs that the top's views read
better than flat timing. `scripts/boundary_timing.sh` compares view-based and flat timing by
the worst setup and hold path through each partition pin. On top-p's global routing database
(estimated parasitics, route-17's partition) at SS, two setup pins read more than 5 ps better
in the views, at most 6.6 ps (xo_sum_data of partition 1, whose registers sit up to 30 um from
their pins). With every pin searched, the hold of scan_out[3] reads 44.7 ps better in the
views in every partition, where the two analyses count the top's scan_out budget from
different reference registers, and every other hold pin is within 2.8 ps. At FF one setup pin
reads 6.0 ps better, and no hold pin among the 1,402 under 80 ps (runs/route-18.rst). The
check stands in `signoff/pending`.

The top's last whole sign-off run is top-m-eco (runs/route-14.rst), on the old views: SIGNOFF
FAIL, 21 checks passed. Setup misses by 58.2 ps and hold by 8.1 ps at SS, slew at 61 pins and
clock slew at 39 register clock pins; lvs finds 94 shorts, the routing check 452 shorts and
1,757 markers, and drc 12 rules. IR drop (1.15% on VDD, 0.68% on VSS), capacitance, port skew
and output budgets pass. Every miss stands in `signoff/pending` with top-m-eco's figure. On the
current partition and flow the top (run top-p) has been routed in detail: -36.7 ps setup
(partition 7's xi_sum inputs) and +9.1 ps hold at global routing, no overflow, and 215 router
markers after six passes (top-m: 1,350), 213 of them in one pile of the clock balance's pad
buffers in the write-back (runs/route-18.rst). Its ECO, final database, sign-off and flat
timing are the next runs.

## Targets and results

Figures from the runs named; `runs/README.rst` holds the table of runs.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core 900 MHz (1.111 ns) at SS, 5% OCV, 30 ps | WNS >= 0 at sign-off | partition +6.4 ps (whole sign-off run, route-17; +6.6 ps at route-13); top -58.2 ps (whole sign-off run after the ECO, old views), -106.9 ps across the partitions' boundaries in flat timing; -36.7 ps at global routing on the current flow (top-p) | runs/route-17.rst, partition route-17 (8cb4fbc); runs/route-14.rst, top top-m-eco (36089b6, ECO at 57f2677); top-p (8cb4fbc) |
| hold at SS and FF | met | partition +6.1 ps (whole sign-off run, route-17); top -8.1 ps at SS (whole sign-off run after the ECO, old views), -15.6 ps across the boundaries in flat timing; +9.1 ps at global routing (top-p) | runs/route-17.rst; runs/route-14.rst, top-m-eco |
| the top's timing of a partition | not better than flat timing at the partition's pins (5 ps tolerance) | worst path through each pin, SS: setup 2 of 3,832 pins over the tolerance, at most 6.6 ps (xo_sum_data of partition 1); hold 8 of 3,832 pins, scan_out[3] at 44.7 ps (its budget's reference register differs between the analyses), every other pin within 2.8 ps; FF: setup 1 pin, 6.0 ps (the same xo_sum_data[26]), hold none of the 1,402 pins under 80 ps | `scripts/boundary_timing.sh` on top-p's global routing (estimated parasitics), route-17's partition, 04fd60c; runs/route-18.rst |
| throughput, 64x64 tile over 512 samples | at most 20,000 cycles below 8 lanes (10,000 at 8) | 16,523 cycles at LANES=6, on the RTL (bench at 71b770c) and on the top's final netlist (top-m-eco) | bench workload; `scripts/netlist_throughput.sh` on top-m-eco's final netlist |
| lane count | 6 to 8 | 6 (first synthesis: 57,099 cells at 8, 55,650 at 7, 53,879 at 6) | runs/partition-place-1.rst |
| partition size | about 25,000 cells | 54,371 cells and 7,945 flops synthesized, 57,773 cells routed | route-17 |
| top size | about 16,000 cells | 36,469 cells synthesized (d79d6e0, two output registers) | top-e |
| partition starting utilization | 52% | 52% by construction, 57% after the tree and repair | route-1 |
| channels between partitions | at most 12 um | 10.008 um, spine 81.27 um between the partition rows (floorplan log) | top-p, 8cb4fbc |
| withdrawn cells | none at either level | none in either netlist, the placed databases, the routed partition (route-17), the top's global routing database (top-p) or its last final database (top-m-eco) | `scripts/audit_cells.py`, route-17, top-p and top-m-eco |
| SLVT share | at most 35% | partition 0.3% routed (route-17), top 4.9% at global routing (top-p) and 3.4% after the ECO (top-m-eco) | `scripts/audit_cells.py`, route-17, top-p and top-m-eco |
| static IR drop | 1.0% partition, 1.5% top | partition passes (ideal supplies at its M6 pins); top 1.15% on VDD and 0.68% on VSS at the bumps (whole sign-off run on top-m-eco, grid of 6563aba) | signoff, route-13; runs/route-14.rst, top-m-eco |
| partition clock tree | SRAM clock pins on the register tree | mean insertion 276.7 ps at SS, skew 62.8 ps, port registers at most 15.7 ps after the mean | `scripts/clock_report.sh`, route-17 |
| top clock tree | balanced to the partitions' registers | balanced again on extraction in the ECO: the top's registers average 1,012.4 ps at SS with 67.9 ps of skew (the 514 port registers at most 1.1 ps after that mean), the partitions' registers about 995 to 1,006 ps (pins at 739.1 to 750.2 ps plus the view's 255.6 ps) | `scripts/clock_report.sh`, runs/route-14.rst, top-m-eco |
| coverage | 90% of lines and branches | 100% and 100% at both levels (partition: 930 lines, 342 branches, route-17's sign-off run) | `signoff --only coverage`, 71b770c; route-17 |
| mutants | 85% of 30, 70% of 20 | partition 27 of 30 and 19 of 20 with the leftover steal case (26 of 30 on route-17's sign-off run); the four survivors change nothing that the ports show, each with a proof in `make unit` | `signoff run --only design,bench,mutants` at 3360ead, runs/route-18.rst |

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
| `bash scripts/boundary_timing.sh` | the top timed with the partitions' Liberty views and again flat, compared by the worst setup and hold path through each partition pin (`make wge_top-estimate` writes the top's netlist and estimated parasitics of its global routing database for it) |
| `make boundary-selftest` | the boundary comparison on a good pair of tables and on three bad ones (`tests/cases/boundary`) |
| `bash scripts/clock_report.sh LEVEL` | insertion delay and skew per clock, at the port registers and SRAM pins |
| `bash scripts/netlist_throughput.sh` | the workload bench on the top's netlist with the partitions as RTL |
| `make model` | the Murphi runs of the steal protocol (about 6 minutes, outside CI) |
| `make unit` | unit benches of the lane, the FP32 adder, the wrappers and the load sender, and the proofs that five partition mutants change no output (SymbiYosys, `tests/formal/run.sh`) |
| `make cases-check` | regenerates the test cases and compares them with the committed ones |
| `make audit` | the cell audit of every netlist and database built |

`build/` holds every result and is rebuilt from the committed files. Each stage keeps a key
of its inputs' content and reruns only when that key changes.

## Known misses of the project's own checks

- The four-state run does not run on the RTL itself: Icarus 13 rejects its named struct
  patterns and its variable indexes into multi-dimensional packed arrays. It passes on
  Yosys's elaboration of the same RTL (`--elaborated`), which CI runs. A rewrite of those
  constructs, proved equivalent module by module, is the first change after freeze.
- Four mutants of the partition survive the bench in sign-off's draw, and no bench run can
  catch them, since none of them changes what the top's ports show: lane 3's clock gate with
  its test enable stuck at 1, the run decoder's block_nonempty[7] stuck at 1
  (wge_run_decoder.sv line 102), bit 3 of the lane array's hold count inverted
  (wge_lane_array.sv line 38), and the partial-sum bank's return_waiting[1] stuck at 0
  (wge_psum_bank.sv line 117). `make unit` proves that the first three change nothing that the
  rest of the partition reads, given what the units around them guarantee, and that the fourth
  never acts inside the engine. That one needs a returned block to arrive with no idle cycle
  after the one before, which the top's sum path never does. The partition's interface does
  not rule such an arrival out, so only a bench of the partition alone could reach it.
  Sign-off's own proof, which leaves every input free and starts from zeros, reports a
  difference for three of them and leaves the decoder's undecided, so all four stay in its
  count, and the check passes (27 of 30 and 19 of 20).
- `scripts/boundary_timing.sh` searches the worst hold path through every partition pin in the
  view-based analysis, but flat timing takes about 0.8 s a search on four threads, so with
  `--screen PS` it searches only the pins whose view-based hold slack is below that figure. On
  top-p every pin was searched at SS, and at FF only the 1,402 pins under 80 ps.
- The flat timing scripts count the partitions' registers into the mean clock arrival that the
  top's port budgets count from, where sign-off, reading the views, counts the top's own, so
  the two read the top's port paths against different reference registers (at scan_out[3] on
  top-p, 58 ps of setup and 44.7 ps of hold).
- The top's floorplan leaves each partition's last scan output on a net that carries the name
  of the top's scan_out port, and a netlist written straight from the database joins the two.
  Every netlist writer of the project renames that net first (flow/port_nets.tcl); the
  floorplan itself is mended at its next change, which rebuilds the top.
- Eight valid and credit inputs of the partition are not held at their pins: each goes through
  an AND2 (the register's synchronous reset) before its flop, and the placement's strip search
  stops at the first gate. On route-17 xi_wb_credit's register stands 72.6 um from its pin and
  ld_valid's 28.1 um; the xo_sum strip stands up to 14 um east of its pins.
