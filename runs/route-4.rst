Fourth pass: both levels rebuilt, a spine that routes, the top through routing
============================================================================

Every result was rebuilt from the committed files on a new machine. The partition went from
RTL to views and its whole sign-off; the top then went through global routing without
overflow for the first time, on a taller spine and with a new output stage in the write-back.

Partition
---------

Flow of commit 67f5cf2 (the partition's scripts and settings are the same at d79d6e0), eight
threads, 1 h 25 min from RTL to views. The ECO buffered four ports, repaired setup from
-20.6 ps to +10.1 ps on its own extraction, and routed its changes clean in 24 minutes.

``signoff run signoff/wge_partition.toml --record`` with six jobs, 24 minutes::

    FAIL  electrical   10 of 13 items passed, 397 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]
            fail slew/func/SS: 2 pins over; worst _82740_/A2 0.3406 ns (at most 0.32), _82737_/Y 0.3387 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst _82740_/A2 0.3406 ns (at most 0.32), _82737_/Y 0.3387 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 401 s
    PASS  drc          3 of 3 items passed, 1177 s
    PASS  gatesim      20 of 20 items passed, 1259 s
    PASS  mutants      2 of 2 items passed, 1435 s
    SIGNOFF FAIL wge_partition (not signed off): 26 passed; failed: electrical

Setup is +3.1 ps and hold +6.2 ps; ``runs/signoff.csv`` holds the figures. Two slew pins are
left (340.6 ps, three at 355 ps in route-3). The new miss is scan_in[0]: the chain stitching
of 9f5a85e puts the port straight on its first flop's SI, hold needed no buffer there, and the
ECO's port check counts a flop as a plain load, so the port got none. Both stand in
``signoff/pending``.

The slew pins are not a gap between the two extractions: the flow's own extraction of the
final database reads ``_82740_/A2`` at 340.6 ps as well. The pin read 308.9 ps when the ECO
repaired, on the detailed route's wires, and grew when the ECO's routing redrew the 8,205 nets
around its changed cells (one net went from 244 to 312 ps). Commit 8db7371 changes the ECO
twice: a port that reaches a flop pin directly gets its own buffer, and after repair the driver
of every net with a pin within 15 ps of the 320 ps limit goes one size up (a cell with one size
takes its SLVT twin). The margin was chosen from a count on this database::

    margin (ps)    0    5   10   12   15   20   25   30
    pins           6   25   41   58   73  120  172  214
    nets           3   10   14   21   25   37   45   53

We ran that ECO on a copy of the route-4 detailed route (scratch build, six threads): 26 cells
changed (one port buffer, 22 drivers one size up, three to SLVT), 235 cells and 354 nets in
all, detailed routing 38 minutes with no violation. Sign-off's electrical and timing checks
on its final database (``--only electrical,timing``):

.. list-table::
   :header-rows: 1

   * - item
     - route-4
     - with the ECO of 8db7371
   * - slew at SS
     - 2 pins over, 340.6 ps
     - none over, worst 314.5 ps
   * - ports without a buffer
     - scan_in[0]
     - none
   * - setup at SS
     - +3.1 ps
     - +0.1 ps
   * - hold at FF
     - +6.2 ps (worst corner)
     - -4.5 ps at 8 SRAM inputs

The new hold miss is not on a changed path. The ECO clears the wires of every net within 1 um of
a changed cell, and one of them was the leaf clock net of ``u_psum.u_psum0.u_ram``
(``clknet_4_15__leaf_clk_core_regs``). Its new route delays the SRAM's clock by 11 ps at FF,
and the ECO timed hold on the old clock wires. Commit 05b4a03 keeps clock nets out of that
ring (220 clock nets kept their wires, 8,501 others were cleared). A second trial on a fresh
copy of the same detailed route routed the ECO in 29 minutes (14,323 markers after the first
pass, none after the fourth) and passed sign-off's electrical and timing checks:

.. list-table::
   :header-rows: 1

   * - corner
     - setup, func (ps)
     - hold (ps)
   * - SS
     - +5.8
     - +21.7
   * - TT
     - +140.2
     - +17.1
   * - FF
     - +189.0
     - +4.8

Slew is at most 314.4 ps, no port meets logic without a buffer, and only the three rows of
``signoff/pending`` failed, since nothing fails under them any more. The detailed router
still redrew 20 of the 491 clock nets while it cleared its markers, so the ECO cannot promise
untouched clock wires. The other sign-off checks were not run on that copy, and the partition
of record is still the route-4 database with its two misses; the next build of the partition
takes both ECO changes from the start.

The project's own checks on the routed partition:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-floorplan CHECK_STAGE=11_final``
     - PASS: core 213.25 x 106.65 um (2.00:1), macro pairs facing with 10, 10 and 25 um
       channels, 493 pins south on M5, 567 of 1,701 M6 tracks free (33.3%), 4 chains over all
       7,942 scan flops
   * - ``scripts/scan_shift.py wge_partition``
     - PASS: 4 chains (1,986, 1,986, 1,986 and 1,984 flops), no mismatch
   * - ``scripts/clock_report.sh wge_partition``
     - SS: mean insertion 296.8 ps, skew 76.5 ps over 7,942 registers, 53.7 ps over the 468
       port registers; SRAM clock pins 28.2 to 56.5 ps after the register mean

Top spine
---------

On the 54.27 um spine of route-3, global routing had not cleared its overflow at the
write-back in 49 extra iterations. The spine carries the buses and the top's cells, and the
bus term in the floorplan script had given the buses every M4 and M6 track. We placed the top
twice with early partition views (abstract and Liberty written from the partition's clock
tree database, for this comparison only) and ran one pass of global routing with the top's
layer adjustments on each placement:

.. list-table::
   :header-rows: 1

   * - spine
     - die (um)
     - placement WNS (ps)
     - overflow after one pass
     - after extra iterations
   * - 81.27 um (buses on two thirds of the tracks)
     - 895.95 x 305.30
     - +0.6
     - 452 (439 vertical, in the spine's middle)
     - 0, in 51 s
   * - 108.27 um (half)
     - 895.95 x 332.30
     - +0.2
     - 477
     - 0, in 49 s

Commit d79d6e0 takes the 81.27 um spine (2.93:1). The partitions are unchanged.

Write-back output stage
-----------------------

The worst path of both placements was still out_ready to the 266 output flops (12 levels,
203 ps of wire, +0.6 ps with ideal clocks; -90.4 ps after the tree in route-3). Commit d79d6e0
gives the write-back two output registers, written in turn while empty from the pick queue
and read in turn onto the stream, so that out_ready steers only the read side (three flops
and the sent flag). The top bench passed 14 of 14 with coverage, at 16,523 tile cycles as
before. Placement of the top then had out_ready to ``u_writeback.sent_reg`` as its worst path
(4 levels, +4.5 ps).

Top
---

Commit d79d6e0, eight threads, the partition views above. Placement met setup with ideal
clocks (+4.5 ps). The tree's branch balance put 1,354 pads and left 261 clk_core branches
within 6.9 ps; the trunk balance then oscillated (gaps +5.9, -19.8, +30.2, -92.0, +4.5 ps),
because the first register pad also unloaded the port's net and gave a pad delay of 6.6 ps
for the next round's count. It ended with six pads on each side and the registers at 975 ps
of insertion, about 60 ps more than in route-3.

Repair after the tree then removed 28 buffers, among them the repeaters of a 400 um net from
partition 7's xo_col_valid to the crossbar, whose slew reached 1,783 ps (-334.4 ps after
repair, TNS -133,599). At global routing repair removed 208 more and stopped at -355.4 ps.
Commit 67eba46 makes setup repair keep its repeaters (``-skip_buffer_removal`` at the tree,
global route and ECO), and the tree was built again:

.. list-table::
   :header-rows: 1

   * - stage (67eba46)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - notes
   * - placement (d79d6e0)
     - +4.5
     - 0
     - -24.4
     - ideal clocks
   * - clock tree, after repair
     - -31.8
     - -672
     - -88.6
     - hold repair stopped on the inbound stream
   * - global route, after repair
     - -49.4
     - -601
     - -39.3
     - 0 overflow after the first routing
   * - detailed route, first pass
     - n/a
     - n/a
     - n/a
     - 108,227 markers; stopped in the second pass

Global routing now cleared its overflow in its first call, but with the layer adjustments of
route-3 (0.15 on M2 down to 0.05 on M7) it put 505,000 of 1,414,000 um of wire on M2 and only
24,000 on M7. The first pass of detailed routing took 57 minutes and left 108,227 markers,
mostly shorts and end-of-line spacing on M2 to M4::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0  11512    821  12041    210   4481    163   1223     32    751     15     41
    eolKeepOut           0  16677      0   8082      0  10912      0   3254      0    974      0     93

The partition, with 0.3 on M2 down to 0.1 on M6, had 14,588 after its first pass. We stopped the
run. On the tree's database, global routing with the partition's adjustments (and 0.1 on M7)
left no overflow after 2 minutes of extra iterations, where 0.45, 0.35 and 0.25 on M2 to M4 had
not cleared after 5 minutes. Commit b7b9ffb takes the partition's adjustments for the top, and
global routing restarts from the same tree.

The inbound stream's input delay counts from the register nearest the mean arrival, and with
about 980 ps of insertion the 5% derates leave a narrow window: at FF the entry registers need
about 80 ps of hold delay, which costs about 280 ps of the 400 ps that setup leaves at SS, and
hold repair stacked three HB4xp67 on some inputs (``in_data[209] -> u_ingest.g_entry[0].data[209]_reg``,
-63.4 ps at SS on the tree's database). The cure is less insertion: a clock entry nearer the
middle of the die, or at least a trunk balance that does not overshoot.

Clock arrival after global routing
----------------------------------

Global routing with the partition's adjustments (commit b7b9ffb) made timing much worse than
with the lower ones: -272.6 ps and TNS -160,878 ps after the first routing, against -150.1 ps
and -47,543 ps, and -173.3 ps after repair (out_ready to ``u_writeback.sent_reg``). The
tree had been balanced on placement estimates, with clock wires taken at M5's resistance, while
the router puts clock nets on any layer from M2 to M7. We measured the mean clock arrival at
SS on top-e's tree database, once on placement estimates and once after global routing:

.. list-table::
   :header-rows: 1

   * - parasitics
     - top registers, mean (p10 to p90)
     - partition clock pins
   * - placement, clock wires as M5
     - 980.9 (962.8 to 1000.8)
     - 712.5 to 714.1
   * - global route, adjustments of route-3
     - 1,123.7 (1,075.1 to 1,189.1)
     - 789.4 to 904.3
   * - global route, partition's adjustments
     - 1,163.2 (1,076.7 to 1,287.3)
     - 893.4 to 994.8

The stage itself (top-f) ended at -175.7 ps setup, TNS -25,060 ps and -36.8 ps hold after
repair, and went on into detailed routing. Its first pass had 28,047 markers at 40% (top-e had
39,301 there); we stopped it at that point, since the tree has to be balanced again before the
top's routing can close.

So the routed tree is 140 to 180 ps slower than the one that was balanced, its registers spread
over 114 to 210 ps instead of 38, and the eight partition pins over 100 ps. Every path between
a partition and the top and most paths inside the top see that skew, which explains the TNS.
The tree must be routed on the layers that its balance assumes. Keeping the clock nets on M4 to
M7 in the same probe brought the register mean to 1,059.7 ps but left the partition pins 737.0
to 886.4 ps apart, so a layer range alone does not restore the balance. The next pass should
balance the tree again on routed parasitics, before repair at global routing, and bring the
insertion down with a clock entry nearer the middle of the die.

Trunk balance
-------------

Commit 75f0d44 counts the trunk's pads with the pad delay that the branch balance measured
(24.3 ps) and stops when the gap is under half a pad. On top-e's placement (run top-g, scratch
build, eight threads) the first gap of 5.9 ps then ended the balance with no trunk pads, and
the registers stayed at 873.6 ps of insertion instead of 975.4 ps:

.. list-table::
   :header-rows: 1

   * - after the tree and repair
     - top-e (67eba46)
     - top-g (75f0d44)
   * - register insertion, SS (ps)
     - 975.4
     - 873.6
   * - trunk pads
     - 11
     - 0
   * - WNS (ps)
     - -31.8
     - -1.3
   * - TNS (ps)
     - -672
     - -3
   * - hold (ps)
     - -88.6
     - -29.1

What is left at the tree is the inbound stream (``in_valid`` and ``in_data`` to the ingest
entries, -1.3 ps, with hold buffers in the path) and hold on the same ports. Global routing of
top-g still moved the clock: -221.4 ps and -176.9 ps hold after its first routing, and -137.0 ps,
TNS -13,174 ps and -10.2 ps hold after repair (top-f: -175.7 ps, -25,060 ps and -36.8 ps). Its
worst paths after repair::

    slack     levels bufs  cell_ps  wire_ps  start -> end
    -136.9    4      3     189      229      out_ready -> u_writeback.sent_reg
    -106.4    14     5     370      19       in_data[206] -> u_ingest.in_ready_reg
    -91.9     6      3     198      152      out_ready -> u_writeback.output_full[1]_reg

The read side of the new output stage stands where the output select pulls it, about 200 um
from the out_ready pin, so out_ready still crosses the write-back on a wire. Placing those few
flops beside the pin, with the select's drive copied for the output registers, is the next
change there.

Throughput on the top's netlist
-------------------------------

``scripts/netlist_throughput.sh`` on the netlist written from top-e's tree database (taps left
out), the partitions as RTL: the workload takes 16,523 cycles on the netlist and on the RTL.
The audit (``scripts/audit_cells.py``) found no withdrawn cell in either level's netlist, placed
database, the routed partition or top-e's tree database; the SLVT share is 0.3% in the routed
partition and 2.0% in the top after its tree.

Mutants
-------

``signoff run signoff/wge_top.toml --only lock,design,bench,coverage,mutants`` on the RTL of
d79d6e0: bench 14 of 14, coverage 100% of lines and branches, mutants 28 of 30 (bar 26) and
18 of 20 in control logic (bar 14). The RTL change gave a new draw. Three survivors are those
of mutants-2. The new one is ``wge_column_reader.sv:129``, the lend condition stuck at 1 for
``entry_parity``: every thief's entry then takes the parity of each new lend. Reading the code,
that changes a result only when two lends of different chunk parity are open at once, with
the older one still reading; the bench has no such case yet, and no test has been written for
it.

Not run in this pass
--------------------

The top's detailed routing to the end, its ECO, final database, GDS, views and sign-off run,
and the project's own scripts on the routed top (flat timing, clock report, scan shift,
floorplan check at ``11_final``). The partition was not rebuilt with the flow changes of
67eba46 and 8db7371, so its database of record is the one above.
