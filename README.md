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
port registers in a 6 um strip along it. `runs/pictures/wge_top-top-p-eco.png` shows the top's
final database of run top-p-eco: eight partitions around the 81 um spine, the ingest at the west
end, the crossbar at the centre, the write-back's slot registers towards the east end.

**Status: the partition is signed off; the top is not.** The partition, built from its RTL with
the current flow (run route-17, flow of 8cb4fbc), passed a whole `signoff run
signoff/wge_partition.toml --record` (SIGNOFF PASS, 27 checks passed, runs/route-17.rst, and
again on its rewritten GDS, runs/route-19.rst), with setup +6.4 ps and hold +6.1 ps, and the
project's scan shift, floorplan, clock and cell-audit checks on its final database.

The top's own timing of a partition is compared with flat timing by
`scripts/boundary_timing.sh`, by the worst setup and hold path through each partition pin, with
flat timing counting the top's port budgets from the top's own registers as sign-off does. On
top-p-eco's final database (extracted parasitics, route-17's views) at SS, with every pin
searched, no pin reads more than 4.6 ps of setup or 2.5 ps of hold better in the views than
flat (tolerance 5 ps), and at FF none more than 3.7 ps of setup or 0.8 ps of hold. Route-17's
plan views, on which the top is placed and routed, read xo_req of every partition 10.4 to
12.8 ps better than flat at SS (cause not traced). On top-p's routed database before its ECO,
xo_sum_data[26] of partition 1 read 8.7 ps (SS) and 6.8 ps (FF) better in the views: a weak
port driver whose wire's slew the view can't carry (runs/route-19.rst). The check stands in
`signoff/pending`.

The top (run top-p-eco: top-p routed on route-17's plan views, then its ECO on the final views)
is not signed off. Flat timing reads setup -27.9 ps at SS (32 endpoints, inside the
write-back; -23.8 ps across the boundary into partition 7) and meets hold in both modes at SS
(+2.6 ps) and FF (+0.8 ps); top-m-eco had read -106.9 and -15.6 ps. Its whole sign-off run
gives SIGNOFF FAIL with 23 checks passed. Slack fails on the same -27.9 ps setup path (24
endpoints; hold +0.3 ps), electrical on slew at 39 pins (15 leaf clock buffers on one net driven
from 90 um away, up to 410.7 ps), and clocks on clock slew at 11 register pins (123.0 ps at TT).
The ECO's four local routing rounds left 659 new markers, mostly corner spacing against held
wires. Routing fails on 590 markers, every one inside the windows that those rounds checked,
and 35 shorts, drc on 5 rules (499 of 504 markers corner-to-corner spacing) and lvs on 23
shorts; IR drop, levels and goals pass (runs/route-19.rst). Every miss stands in
`signoff/pending`.

## Targets and results

Figures from the runs named; `runs/README.rst` holds the table of runs.

| target | specification | measured | run, commit |
|---|---|---|---|
| clk_core 900 MHz (1.111 ns) at SS, 5% OCV, 30 ps | WNS >= 0 at sign-off | partition +6.4 ps (whole sign-off run, route-17, and again on its rewritten GDS); top -27.9 ps (sign-off's slack check after the ECO, on the final views, 24 endpoints, inside the write-back), the same in flat timing, -23.8 ps across the partitions' boundaries | runs/route-17.rst, partition route-17 (8cb4fbc); runs/route-19.rst, top top-p-eco (top-p of 8cb4fbc, ECO at 87423aa, flat timing at e95f93f) |
| hold at SS and FF | met | partition +6.1 ps (whole sign-off run, route-17); top +0.3 ps in sign-off (whole run after the ECO), flat timing +2.6 ps at SS and +0.8 ps at FF | runs/route-17.rst; runs/route-19.rst, top-p-eco |
| the top's timing of a partition | not better than flat timing at the partition's pins (5 ps tolerance) | worst path through each pin on top-p-eco's final database: SS setup at most +4.6 ps and hold at most +2.5 ps over 3,832 pins, every pin searched; FF setup at most +3.7 ps and hold +0.8 ps, every pin searched; route-17's plan views at SS, xo_req of every partition +10.4 to +12.8 ps; on top-p before its ECO, xo_sum_data[26] of partition 1 +8.7 ps (SS) and +6.8 ps (FF) | `scripts/boundary_timing.sh` at e95f93f, route-17's final views; runs/route-19.rst |
| throughput, 64x64 tile over 512 samples | at most 20,000 cycles below 8 lanes (10,000 at 8) | 16,523 cycles at LANES=6, on the RTL (bench at 71b770c) and on the top's final netlist (top-p-eco) | bench workload; `scripts/netlist_throughput.sh` on top-p-eco's final netlist |
| lane count | 6 to 8 | 6 (first synthesis: 57,099 cells at 8, 55,650 at 7, 53,879 at 6) | runs/partition-place-1.rst |
| partition size | about 25,000 cells | 54,371 cells and 7,945 flops synthesized, 57,773 cells routed | route-17 |
| top size | about 16,000 cells | 36,469 cells synthesized (d79d6e0, two output registers), 59,209 in top-p-eco's final database | top-e; `scripts/audit_cells.py`, top-p-eco |
| partition starting utilization | 52% | 52% by construction, 57% after the tree and repair | route-1 |
| channels between partitions | at most 12 um | 10.008 um, spine 81.27 um between the partition rows (floorplan log) | top-p, 8cb4fbc |
| withdrawn cells | none at either level | none in either netlist, the placed databases, the routed partition (route-17) or the top's final database (top-p-eco) | `scripts/audit_cells.py`, route-17 and top-p-eco |
| SLVT share | at most 35% | partition 0.3% routed (route-17), top 4.9% after the ECO (top-p-eco) | `scripts/audit_cells.py`, route-17 and top-p-eco |
| static IR drop | 1.0% partition, 1.5% top | partition passes (ideal supplies at its M6 pins); top 0.85% on VDD and 1.09% on VSS at the bumps (sign-off's ir check on top-p-eco, grid of 6563aba) | signoff, route-13; runs/route-19.rst, top-p-eco |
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
  top-p-eco and on top-p's routed database before its ECO every pin was searched at both
  corners; the plan views were compared with the screen at 150 ps.
- The top's floorplan leaves each partition's last scan output on a net that carries the name
  of the top's scan_out port, and a netlist written straight from the database joins the two.
  Every netlist writer of the project renames that net first (flow/port_nets.tcl); the
  floorplan itself is mended at its next change, which rebuilds the top.
- Eight valid and credit inputs of the partition are not held at their pins: each goes through
  an AND2 (the register's synchronous reset) before its flop, and the placement's strip search
  stops at the first gate. On route-17 xi_wb_credit's register stands 72.6 um from its pin and
  ld_valid's 28.1 um; the xo_sum strip stands up to 14 um east of its pins.
