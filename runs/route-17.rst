Seventeenth pass: port registers at the partition's pins, the clock balance's branches
=====================================================================================

On top-o (runs/route-15.rst) the partition's views read three groups of outputs better than
flat timing: xo_wb_row (up to 109.5 ps for setup), xo_col_data (up to 10.4 ps) and scan_out[3]
(up to 98.3 ps for hold). Run route-16, route-15's routing taken through the ECO again, had
been stopped in the ECO's global routing after more than 75 minutes. And top-o's tree stage had
left its latest clock branch 85.7 ps over the balance's target. This pass found the cause of
each, rebuilt the partition from its RTL with the fixes (run route-17), and built the top to
global routing on its views (run top-p).

Port registers away from their pins
-----------------------------------

The interface has every signal port registered within a few microns of its pin, so that the
top's timing of a port does not depend on wires inside the partition. We measured, on
route-15's final database, the distance from each port's pin to its register through buffers
and inverters. 121 input and 71 output registers stood more than 10 um away, some about
100 um. The xo_col_data registers and their output inverters sat 35 to 80 um up, between the
pins and the activation SRAMs that feed them, so the INVx1 at each register drove 60 to 80 um
of wire to its pin. The xo_wb_row registers had also merged in synthesis with the write-back's
own copy of the row (the same D input), so the port register drove the write-back's logic
across the partition as well as its pin (wire413, a BUFx12f, with about 103 fF inside). Chain
3 was stitched from south to north and ended on an adder register 139 um from scan_out[3].

Three changes (14e5feb):

- Placement holds each signal port's register, with the buffers and inverters between it and
  the pin, in a strip 6 um deep along the stretch of the south edge that its pin group takes.
  706 cells in ten strips. The first try ran the strips from midpoint to midpoint between the
  groups' pins, which gave the three xi_req ports 1.2 um, and legalization stopped on
  u_ports.request_thief[2]_reg (DPL-0017). Each strip is now at least 5 um wide and wide
  enough for its cells at 30%, and strips that would overlap are pushed apart.
- The port registers keep their hierarchy through mapping, so they merge with no other unit's
  registers. No output net of the synthesized partition is read inside it any more (three
  were, xo_wb_row), for 414 more cells (54,371).
- Each chain starts at the flop nearest its scan_in pin and ends at the flop nearest its
  scan_out pin, 1.8 to 4.8 um from them on route-17's placement.

On route-17's placed database the farthest output register is 29.9 um from its pin
(xo_sum_data[27]; the narrow strips of the xi_req, xo_req, sc and reset pins pushed the
xo_sum strip 14 um east of its pins), and the farthest held input register 16.3 um
(xi_col_valid). Eight valid and credit inputs are not held: their registers have a synchronous
reset, so each port goes through an AND2 before its flop, and the strip's search stops at the
first gate. xi_wb_credit's register stands 72.6 um from its pin and ld_valid's 28.1 um. Both
are left for the next pass.

The ECO's global routing
------------------------

The partition's ECO takes the wires off every signal net but the clock nets and routes them all
again in detail. Route-16 gave those 57,545 nets to ``global_route -end_incremental``, which
runs FastRoute's incremental maze routing on one thread; its log showed congestion iterations
(``GRT-0273 Disabled NDR (to reduce congestion)`` on clock nets) and nothing after them for more
than 75 minutes, where route-15's whole ECO had taken about an hour. Why was not found. With
every net rerouted, nothing is gained by incremental routing, so with ECO_ROUTE all the ECO now
routes globally afresh, with the routing stage's layer adjustments: 30 s on route-17, no
overflow.

The clock balance's branches
----------------------------

We traced top-o's tree stage on its placement, in a scratch build, with the branches named.
The target, 767.9 ps, was the branch of wire14652, a repair buffer that clkbuf_leaf_159 drove
beside its own registers. Each was a branch of its own, and the leaf's three pads moved
wire14652's registers 71 ps. Two pads ahead of max_length14653, a repair buffer at the end of
a long clock wire, moved its registers 63 ps each against a guess of 20 ps. A buffer whose
output clocks registers directly now joins the branch below it, the first guess of a pad is
25 ps, and a branch padded before counts its pads at no less than it measured (e36bb10). The
same placement then balanced 259 branches to a target of 751.4 ps with the latest at 765.8 ps
(1,021 pads), where it had 261 branches, a target of 767.9 ps and the latest at 853.6 ps
(1,282 pads).

The ingest's hold miss at in_data (top-o: -82.8 ps after the tree stage, -104.2 ps at global
routing) is not the balance. In the path, the port budget's reference register and the
ingest register are clocked alike, within 5 ps at SS without derates. The 5% derate on about
950 ps of insertion, early for the reference pin and late for the capture, with no common-path
credit for a -reference_pin, takes about 90 ps of hold from every top input. The ECO buffers
such inputs at their registers for its hold repair; the stages before it do not.

Run route-17 (partition, from RTL)
----------------------------------

The partition was built from its RTL with the flow of 8cb4fbc (the ECO's log line aside, see that
commit) and 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - other
   * - placement
     - -5.7 (TNS -7.4)
     - -9.5
     - 706 port register cells in ten strips; 56% placed
   * - clock tree
     - -0.9
     - +10.0
     -
   * - global routing
     - -1.8
     - +10.0
     - no overflow
   * - detailed routing
     -
     -
     - 22,602, 3,545, 2,830, 146, 3, 3 and 0 markers in seven iterations
   * - ECO, extracted, before and after repair
     - -22.1, then +14.1
     - +3.7, then +10.0
     - 157 cells new, moved or resized, 47 drivers upsized for slew; global routing afresh in
       30 s; every net routed again to 0 markers in five iterations

The ECO's port registers came to a mean clock arrival of 275.9 ps at SS (297.6 ps on route-15)
and none was clocked more than 40 ps after it. The four scan_out ports got their own buffers,
since each chain's last flop also drives logic.

The first whole sign-off run failed one check only, because the pending row for route-15's
slew pins had nothing left under it::

    FAIL  electrical   13 of 14 items passed
        fail pending/slew/*: nothing fails under the pending row wge_partition:electrical:slew/*: remove the row
    SIGNOFF FAIL wge_partition (not signed off): 26 passed; failed: electrical

Setup was +6.4 ps and hold +6.1 ps, bench_tile_cycles 16,523. The row was removed and the
whole run made again on the same database (``signoff run signoff/wge_partition.toml --record
-j 4``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS wge_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +6.4 ps, hold +6.1 ps, cell area 6,924.9 um2, 46.6 mW. Mutants: 26 of 30 caught (at least
85%) and 19 of 20 of the control logic (at least 70%), on this netlist's draw. The five
survivors are listed in the README and have no test yet: row control's lent work count, lane
3's clock gate test enable stuck at 1, the run decoder's block_nonempty[7], the partial-sum
bank's return_waiting[1], and bit 3 of the lane array's hold count.

The project's own checks on route-17's final database: scan shift PASS (4 chains, 1,984 to 1,987
flops, no mismatch), floorplan check PASS, cell audit PASS (57,773 cells, SLVT 0.3%), and the
clock report: mean insertion 276.7 ps at SS with 62.8 ps of skew over 7,945 registers, the 466
port registers within -20.1 and +15.7 ps of that mean.

Run top-p (top, to global routing)
----------------------------------

The top was built on route-17's plan views (its detailed routing database) with the flow of
8cb4fbc and 6 threads. The partition is 0.054 um narrower than route-15's, so the top's
floorplan was made again: die 895.752 x 305.296 um, channels of 10.008 um.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - other
   * - placement (ideal clocks)
     - -2.9 (TNS -6.2)
     - -52.2
     -
   * - clock tree
     - -21.4 (TNS -177.0)
     - -15.5
     - 259 branches, target 814.4 ps, latest 828.9 ps at SS; 917 pads
   * - global routing, after repair
     - -36.7 (TNS -59.1)
     - +9.1
     - no overflow; 58,054 cells

Against top-o, the tree stage's hold went from -82.8 to -15.5 ps and global routing's from
-104.2 to +9.1 ps, so the ingest's input registers now meet hold before the ECO. The worst
setup paths run from the sum path's read entries to partition 7's xi_sum inputs (-36.7 and
-22.4 ps, about 200 ps of wire each), the farthest pair on the spine.

runs/pictures/wge_top-top-p-groute.png is top-p's global routing database: the partitions in
green, the spine's cells, its flops in blue.

The views against flat timing
-----------------------------

``scripts/boundary_timing.sh`` now also compares the partition's own side of each pin: the
view's pin, and in flat timing the leaf pins inside the partition on that pin's net, the worst
of them. A top pin's slack can come from a path to another load, which hid the partition's
difference there. On top-p's global routing (``make wge_top-estimate``, placement-estimated
parasitics with the clock nets) with route-17's final views, netlist and SPEF, the comparison
has 4,587 top pins and 3,928 partition pins, of which 8,323 are constrained (alike in both
analyses; the scan_en pins and unused inputs are not):

.. list-table::
   :header-rows: 1

   * - corner, check
     - rows more than 5 ps better in the views
     - top-o with route-15's partition (top pins only)
   * - SS setup
     - 4: xo_sum_data[26] and [29] of partition 1, up to +6.6 ps
     - 53: xo_wb_row up to +109.5 ps, xo_col_data
   * - SS hold
     - 18: scan_out[3] of every partition, +44.2 ps; xo_wb_row[1] of partition 3, +53.6 ps
     - 10: scan_out[3] up to +63.8 ps
   * - FF setup
     - 2: xo_sum_data[26] of partition 1, +6.0 ps
     - 147: xo_col_data up to +10.4 ps, xo_wb_row
   * - FF hold
     - 22: scan_out[3], +42.2 ps; xo_wb_index up to +37.6 ps; xo_wb_row up to +37.9 ps
     - 9: scan_out[3] up to +98.3 ps

So the setup misses are gone but for two pins of partition 1, whose registers sit up to 30 um
from their pins (above). We traced scan_out[3]'s hold path of partition 6 at FF in both
analyses. The partition's side agrees: 184.9 ps from the clock pin to the pin in the view and
191.4 ps in flat timing (u_psum.written[99]_reg, chain 3's last flop, and the port buffer). The
difference is the output budget's reference. scan_out[3] drives the top's scan_out[6] port,
whose budget counts from the register nearest the mean clock arrival. The view-based analysis
picks u_column_path.steal_count[1]_reg at 634.0 ps, while flat timing counts the partitions'
registers into the mean too and picks partition 7's u_loader.mask_bytes[235]_reg at 679.5 ps.
It is the same in every partition.

xo_wb_row[1] of partition 3 at SS is a fault of the comparison itself. Its rows hold the pin's
slack_min property, 302.3 ps in the view-based analysis and 248.6 ps flat. ``report_checks
-path_delay min -through`` that pin finds the same worst path in both, from the port register
to u_writeback.slot_tag[0][46]_reg, at 168.4 ps in the view-based analysis and 173.3 ps flat,
so the view reads it 4.9 ps worse, not 53.6 ps better. A pin's slack property is therefore not
always the worst path through it, and the comparison should take its slacks from the paths
themselves. The xo_wb_index rows were not traced. ``boundary_timing`` stays in signoff/pending
with these figures.

Not run, and open
-----------------

- The top's detailed routing, ECO, final database, views and whole sign-off run on route-17's
  partition, and flat timing on them. The top's pending rows still carry top-m-eco's figures.
- The boundary comparison on a routed top with extracted parasitics, and with slacks taken from
  the worst path through each pin rather than its slack property; xo_wb_index's hold
  differences were not traced.
- The eight valid and credit inputs whose registers the strips do not hold, and the xo_sum
  strip's offset from its pins.
- Tests for the five surviving mutants.
- The partition's tree stage ran with a clock_balance.tcl between two edits; that file's procs
  are not called for the partition. The stage was run again with the committed file on the same
  placement in a scratch build, and its database came out the same byte for byte, so the stamped
  keys of the tree, global routing and detailed routing stages were brought up to date without
  a rerun. The ECO ran with its earlier log line; its key was stamped again the same way.
