Third pass: whole sign-off of the partition, the top's clock branches and spine
==============================================================================

We ran the whole sign-off on the partition's route-2 database, and took the top through three
placements and clock trees, each after a fix that the one before called for.

Partition sign-off
------------------

``signoff run signoff/wge_partition.toml --record`` on the route-2 database (flow 6a21ce2),
six jobs, 42 minutes::

    OPEN  electrical   11 of 13 items passed, 526 s
    PASS  slack        36 of 36 items passed, 528 s
    PASS  drc          3 of 3 items passed, 2303 s
    PASS  mutants      2 of 2 items passed, 2539 s
    SIGNOFF OPEN wge_partition (not signed off): 26 passed; open: electrical

Every check passed but ``electrical``: 3 pins over the 320 ps slew limit at SS in both modes
(worst 355 ps at ``_82800_/A2``, driven by ``_82798_/Y`` at 14.6 fF of 23.0). Setup is
+9.1 ps and hold +7.2 ps at sign-off; ``runs/signoff.csv`` holds the recorded figures. The
ECO's own extraction had read those pins under the limit. A rerun of the ECO from route-1's
detailed route with slew repair aimed 15% under the limit, before and after timing repair
(commit d24df92), found 114 slew violations and 13 after timing repair, and inserted 171
buffers and 97 hold buffers (setup +11.6 ps, hold +10.0 ps on its own extraction). Its
incremental global routing, with 13,297 nets to reroute, then ran on one core for over an hour
with the decoder's clock net losing its non-default rule to congestion, and was stopped. The
change was withdrawn (c0e77d9), so the three pins stay in ``signoff/pending``.

Top
---

Placement with commit 9f5a85e. The route-2 top missed setup on two kinds of path. The partition
scan outputs of the eastern columns ran 700 um to scan_out pins on the west edge (-105.4 ps
at placement), and out_ready reached the 266 output flops through 12 levels and a NOR5xp2
(-283.1 ps after the tree), because synthesis had folded out_ready into each bit's slot select.
The scan ports of chains 2, 3, 6 and 7 now leave on the east edge, the output register is a
unit that synthesis maps apart (``wge_load_register``), and each chain takes the flops of one
clock net in one run. Placement then met setup with ideal clocks (+1.6 ps, out_ready to
``u_writeback.u_output.q[190]_reg``), and after the tree hold repair met 3,545 endpoints,
down from 9,805.

Clock branches. That tree (run on the route-1 floorplan, 24.57 um spine) showed why hold was
hard. Each clock gate's registers arrived within 10 ps of each other, but the gates' branches
did not agree, read at SS on the placed database:

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - mean arrival (ps)
   * - sum path entries (32 gates)
     - 76 each
     - 813 to 846
   * - ungated tree
     - 2,927
     - 890 (842 to 967)
   * - write-back quarters (64 gates)
     - 64 each
     - about 960
   * - ingest entries, gradient positions
     - 256 each
     - 978 to 985

Hold repair stopped at -80 ps on ``in_data -> u_ingest.g_entry[0].data[46]_reg``, which setup
also bounds. Commit 769d683 pads each early gate at its clock pin and each early ungated leaf
ahead of its leaf buffer, in rounds that measure one pad's delay, until every branch lies
within 10 ps of the latest::

    cts: SS, 253 branches, latest at 886.0 ps, 12.0 ps spread, 5 early by over 10 ps, 24.4 ps a pad
    cts: SS, 253 branches, latest at 886.0 ps, 9.4 ps spread, 0 early by over 10 ps, 24.4 ps a pad
    cts: 1396 branch pad buffers
    cts: SS, registers at 911.3 ps, block pins at 655.0 ps and their registers at 913.2 ps, gap -1.8 ps

Spine. Global routing of the route-2 top had not left its overflow iterations. The spine was
24.57 um tall, set by the west edge's pins, where the plan has about 60 um for the buses.
Commit d646659 sizes it also for half of all partition signal pins on one M4 and one M6 track
each (1,972 wires, 54.1 um), for a die of 895.95 x 278.29 um.

Runs of the top, all from the placed database on, eight threads, the route-2 partition views:

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - placement WNS / hold (ps)
     - tree, before repair (ps)
     - tree, after repair (ps)
     - hold buffers
     - global route, first pass
   * - route-2 (for comparison)
     - 6a21ce2
     - -105.4 / -42.1
     - -156.4 / -99.8
     - -283.1 / +7.8
     - 9,034
     - did not leave its overflow iterations
   * - top-a
     - 9f5a85e, 24.57 um spine
     - +1.6 / -41.4
     - -140.8 / -85.0
     - -98.2 / -79.1
     - 11 (hold repair stopped)
     - not run
   * - top-b
     - 769d683, 54.27 um spine, branch pads
     - +5.8 / -41.6
     - -146.1 / -204.0
     - -90.4 / +7.1
     - 3,164
     - 15,134 overflow; stopped at extra iteration 15 of 50
   * - top-c
     - 44e9a15, density 0.30
     - -0.3 / -41.7
     - -132.3 / -86.6
     - -174.4 / -78.3
     - 24 (hold repair stopped)
     - 11,382 overflow; stopped

In top-b the worst setup path after repair is ``out_ready -> u_writeback.u_output.q[201]_reg``
(13 levels, 7 buffers, 193 ps of wire). In top-c hold repair gave up on
``in_data[94] -> u_ingest.g_entry[1].data[94]_reg`` (-93.6 ps at SS, -69.4 ps at FF): the
input delay counts from a register at the mean arrival, and with 913 ps of insertion the 5%
derates open about 118 ps between that register's early clock and the entry register's late
one, beyond the common path. Its one hold buffer on ``in_data[14]``, which also feeds the parse
logic, cost 174 ps of setup there.

Global routing overflowed at the write-back's end in both (x = 650 to 750 um, 11,507 of 13,740
in top-c, horizontal on M2, M4 and M6), with the spine's rows 15% full. The top's horizontal
tracks lie only in the spine and on the partitions' free M6 tracks, and M7, the only vertical
layer over the partitions, carried under 4%. With the partition's layer adjustments (0.3 on
M2 down to 0.15 on M7) one pass left 11,382 (top-c) and 15,134 (top-b); with 0.15, 0.15, 0.1,
0.1, 0.05 and 0.05 it left 886 and 1,188. Lower density had not helped, so commit c0e77d9 keeps
0.65 and takes the lower adjustments, and the routed top continues from top-b's clock tree.

Global routing of top-b's clock tree with commit c0e77d9 (eight threads) went into the extra
iterations to remove overflow as well. After 49 of them (about 2 h 20 min) overflow was left,
the router took the non-default rule off a write-back clock net and began another round of
50::

    [INFO GRT-0102] Start extra iteration 49/50
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_writeback.g_partition\[4\].g_slot\[1\].g_quarter\[0\].u_clock_gate.gated_clk
    [INFO GRT-0102] Start extra iteration 1/50

We stopped it there, after 2 h 32 min. So the top again has no routed database, GDS, views or
sign-off run. ``pictures/wge_top-top-b-cts.png`` shows top-b after its tree: the write-back's slot
registers (blue, flops) stand in one block about 90 um long at the east end of the spine,
which is where the overflow sat.

What follows from this pass:

* The write-back's end needs more horizontal tracks than its part of the spine gives. Its 16
  slots of 256 bits and their 16-way output select stand together beside the out_ pins. The
  next run spreads them: either a spine that is taller at the east end, or the slots of each
  partition placed toward that partition along the spine, with the select in two levels.
* The out_ready paths need the output register beside the out_ pins (a region at the east end
  of the spine), which shortens the 193 ps of wire to the 266 flops.
* With about 900 ps of insertion, 5% derates alone cost the input ports' hold checks about
  118 ps beyond the common path. The clock enters at the west edge and runs 400 um to the
  middle before any branch (five repeaters, about 200 ps at SS). A clock pin on the north
  edge, at the channel between partitions 1 and 2, would take most of that off both trees.

Not run in this pass: detailed routing, ECO, final database, views and sign-off of the top, and
the project's own scripts on the routed top (flat timing, clock report, scan shift,
throughput, audit, floorplan check at ``11_final``).
