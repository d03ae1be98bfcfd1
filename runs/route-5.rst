Fifth pass: the partition signed off, the top's clock balanced on routed estimates
=================================================================================

The partition was rebuilt with the ECO changes of the last pass and passes its whole sign-off.
The top was placed again with out_ready's flops beside the pin, and its clock tree is now
balanced a second time at global routing.

Partition
---------

Commit 91e0c6e, eight threads, main build. The tree and global routing came out the same as in
route-4 (same database content), so ``make`` reran only the ECO, the final stage and the views:
35 minutes in all. The ECO buffered five ports (scan_in[0] among them), repaired setup from
-20.6 ps on its own extraction, sized up six drivers near the slew limit, and its detailed
routing ended with no violation after 22 minutes. The views' LEF is unchanged from route-4, and
the slow view's mean insertion moved from 257.6 to 258.4 ps.

The first ``signoff run signoff/wge_partition.toml --record`` (six jobs) failed only on the three
pending rows, since nothing failed under them any more. With the rows removed, the second run::

    PASS  electrical   13 of 13 items passed, 228 s
    PASS  slack        36 of 36 items passed
    SIGNOFF PASS wge_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - route-4
     - route-5
   * - sign-off
     - FAIL (electrical)
     - PASS
   * - setup at SS (ps)
     - +3.1
     - +5.8
   * - hold (ps)
     - +6.2
     - +4.8
   * - cell area (um2)
     - 6,942.8
     - 6,944.2
   * - wire (um)
     - 356,700
     - 356,644

Own checks on the new final database, run by hand outside ``make`` (whose stage keys now
differ, see below): floorplan check at 11_final PASS (utilization 56.6%, 567 of 1,701 M6
tracks free and unused, 4 chains holding all 7,942 scan flops); scan shift PASS (4 chains,
longest 1,986); cell audit PASS (57,649 cells, SLVT 0.3%); clock report, mean insertion
297.6 ps at SS and 174.4 ps at FF, 77.6 ps of register skew at SS and 54.2 ps at the port
registers. Picture: ``pictures/wge_partition-route-5.png``.

Later commits change scripts that every level runs (place.tcl, cts.tcl, groute.tcl and the new
clock_balance.tcl) and add settings to their stages, so the partition's stage keys change and
``make`` will rebuild it from placement. The new code runs only where a level sets
PORT_CELLS, CTS_ROUTED_TOLERANCE or CLOCK_ROUTE_LAYERS, which the partition does not. We rebuilt
the partition at 71b770c in a scratch build from its scan database through global routing: the
placed and tree databases came out byte for byte the same as route-5's, and the global-routing
log the same line for line apart from times, but the global-route database differs from
route-5's in one record of 24 bytes that we did not identify (same instances, nets and routing
guides, at six and at eight threads alike). So the partition's stages after global routing at
HEAD have not been shown to repeat route-5, and its final stage (whose rename finds no net in
the partition) was not rerun.

Top: placement and clock tree (top-h)
-------------------------------------

Main build, eight threads, on the route-5 partition views. The first placement (22a716d)
stopped in check_placement with a vector range error on the new port region; bb08481 removes
the region once detailed placement has made its cells legal, and placement then passed: +5.0 ps
setup and -25.3 ps hold with ideal clocks, TNS 0. out_ready's four flops stand in the 30 um
region at (863.8, 136.9) um, and after global routing no out_ready path is among the ten worst.

The tree stage (bb08481, the pad balance now in ``flow/clock_balance.tcl``) padded 259 of 261
branches in three rounds (733 pads), built 22 trunk buffers and left the sides 0.7 ps apart
with no trunk pad, at 833.9 ps of register insertion. Repair took it from -129.5 ps setup and
-91.0 ps hold to -40.7 ps, TNS -529 ps, and +8.8 ps hold.

Top: clock balance at global routing
------------------------------------

A probe on top-g's tree database compared each clock net's wire delay at SS on placement
estimates and after global routing. The mean change over 2,684 clock nets was +1.2 ps, but some
nets were far off: the west trunk nets of about 96 um came out 20 to 29 ps slower each, one
225 um trunk branch 60 ps slower than its twin's 26 ps, one repeater net of the tree 102 ps, and
the write-back's gated branches 30 to 50 ps. Such offsets add up along a branch and no single
setting removes them, so global routing now measures every branch again on the routed
estimates and pads the early ones, then the partition clock pins, then the two sides, as the
tree stage does on placement estimates.

.. list-table::
   :header-rows: 1

   * - global routing
     - clock nets on M2 to M7 (bb08481)
     - clock nets on M4 to M7 (6a50f16)
   * - after the first routing
     - -321.5 ps, TNS -88,835 ps, hold -292.9 ps
     - -274.2 ps, TNS -53,923 ps, hold -104.2 ps
   * - branch target at SS (95th percentile)
     - 1,145.4 ps
     - 984.5 ps
   * - branch pads
     - 1,130
     - 674 (227 branches early, three rounds)
   * - partition clock pins
     - stopped here (no arrival on a padded pin)
     - 620.5 to 696.5 ps, then 694.2 to 702.1 ps (12 pads)
   * - sides
     -
     - 30.8 ps apart, then 5.8 ps (1 pad)
   * - after the balance
     -
     - -239.9 ps, TNS -17,293 ps, hold -79.3 ps
   * - after repair
     -
     - -16.5 ps, TNS -77.5 ps, hold -12.6 ps

On M2 to M7 the routed tree was 320 ps later than its placement estimate (1,145 ps against
827 ps); with the clock nets held to M4 to M7 it is 157 ps later, and half the pads serve. The
first balance also found that repair_design stops with EST-0104 (inconsistent parasitics
state) after pads have been routed incrementally; placement estimates made once more before
the routed ones let it run (6a50f16). Global routing left no overflow (1,576,886 um of wire,
M2 at 40.8% of its capacity, M7 at 3.1%), and the design area is 196,061 um2 (73% of the core
with the partitions). Top-g, the last pass's best, ended global routing at -137.0 ps, TNS
-13,174 ps and -10.2 ps hold.

The worst paths after repair are logic paths, not the clock::

    slack  levels bufs  cell_ps  wire_ps  start -> end
    -16.5  17     13    643      184      g_partition[3].u_partition/xo_col_none -> u_column_path.xi_col_data[468]_reg
    -15.2  10     6     538      145      u_sum_path.read_entry[9]_reg -> g_partition[4].u_partition/xi_sum_data[52]
    -12.8  18     15    664      182      g_partition[3].u_partition/xo_col_thief[1] -> u_column_path.xi_col_data[271]_reg
    -6.3   4      4     455      14       in_data[248] -> u_ingest.g_entry[1].data[248]_reg

Mutants
-------

The survivor of route-4, ``wge_column_reader.sv:129``, now has a bench case. Read from the
draw's own mutated netlist, the mutant makes one register, ``entry_parity[3]`` of partition 1,
copy the parity of partition 1's current lend candidate every cycle, so it shows when thief 3
reads a lent column of partition 1 while partition 1's candidate has moved to the other chunk.
The new ``overlapping`` case (``model/gen_cases.py``, run at the end of the steal run) makes
partition 0 lend full rows to every idle partition at once, so that the thieves come back
together and take partition 1's last rows of one chunk and its first rows of the next. On the
RTL the ten bench runs pass; on a hand-made copy of the mutant the steal run fails on the
overlapping tile (dW row 10, block 0, slot 7) with the default seed and with seeds 2, 3 and 7, and the other nine pass.
The steal run grows by 10,700 cycles (bench total 30.1 s of simulation). The case relies on the
scheduler serving the lowest thief first and on equal row lengths, which the bench cannot see
inside the design, and only partition 1 is the victim. ``signoff run signoff/wge_top.toml --only lock,design,bench,coverage,mutants`` at 71b770c
(same RTL, so the same draw as route-4): bench 14 of 14, coverage 100%, mutants 28 of 30 (bar
26, one proved equivalent, one set aside) and 19 of 20 in control logic (bar 14; 18 in
route-4). The three survivors left are those of mutants-2: ``wge_lane_array.sv:62``,
``wge_load_sender.sv:135`` and ``wge_row_control.sv:136``, still without a test.

Own checks on the top's global-route database
---------------------------------------------

Run by hand on top-h's ``8_groute.odb``, since the top has no final database yet:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan check (``CHECK_STAGE=8_groute``)
     - FAIL first: chains 1, 2, 4 and 5 had 2,432 flops "not on clk_core". The check traced a
       clock back at most 32 cells, and the top's tree is now exactly 32 deep (tree, clock gate,
       two rounds of pads). With 128 (commit 636308c) it passes: 631 pins on their sides, spine
       83.3 um with all 62,142 cells, 10,544 scan flops on 9 chains.
   * - cell audit
     - PASS, 56,257 cells, SLVT 3.4% (1,400 cells went to SLVT in the setup repair at global
       routing)
   * - scan shift (``scripts/scan_shift.py wge_top``)
     - FAIL first: every chain "loops at net scan_out[p]". Each partition's last scan output
       drives a net that synthesis named ``scan_out[p]``; the floorplan's port buffers moved
       the port to a new net, and write_verilog then wrote the old net as the port's own bit.
       The final stage now renames such nets (eight in the top, none in the partition). On a
       netlist written with them renamed the check passes: 9 chains, 74,080 flops, longest
       9,254.
   * - throughput (``scripts/netlist_throughput.sh``)
     - PASS, 16,523 cycles on the netlist written from the database, as on the RTL

Top: detailed routing (top-h)
-----------------------------

Detailed routing started from top-h's global route at 05:08 with eight threads. Its first pass
took 60 minutes and left 70,165 markers, mostly end-of-line and short markers on M2 to M4
(top-e had 108,227 with the route-3 adjustments)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1890      0   1523      0    325      0    164      0
    EOL                  0   2576      0   1532      0   1275      0    398      0     88      0     26
    Metal Spacing        6   1590      0   3324      0   2047      0   1455      0   1795      0     82
    Short                0   5715    362   7203     92   2415    143    898     16    724     18     78
    eolKeepOut           0  11721      0   4589      0   6855      0   1926      0    882      0     84

The second pass took 76 minutes and left 44,933 markers, a third fewer, still mostly on M2 to
M4 (short and end-of-line keep-out markers). At that rate the run would have needed many more
hours, so we stopped it in its third pass to land this pass; the build keeps the global-route
database, and the next detailed route starts from there once the changes below are judged.

A third of the wire is on M2 (495,076 of 1,450,450 um), as at global routing, where M2 carried
41% of its capacity and M7 3%. A probe on the same database with 0.5 on M2 and 0.35 on M3
(0.3 and 0.25 in the flow) moved a fifth of M2's demand (891,885 to 699,222) to the layers
above, most of it to M4, and left 505 overflow after one congestion iteration, where the flow
allows more. That is the first change to judge at global routing before the next detailed
route.

The picture of top-h after global routing (``pictures/wge_top-top-h-groute.png``, cells grey,
flops blue) shows the spine's cells in islands: the crossbar and scheduler at the centre, the
write-back's slot registers towards the east end, and little between them. The spine's rows are
11.6% full (floorplan check), but placement packs cells to its target density of 0.65, so the
islands' wiring crowds M2 and M3. A lower density for the top is the second change to judge at
global routing.

Not run in this pass
--------------------

The top's detailed routing to the end, its ECO, final database, GDS, views and
``signoff run signoff/wge_top.toml``, and the project's own scripts that need a routed top
(flat timing in both modes at SS and FF, the top's clock report, its floorplan check and scan
shift at ``11_final``). The partition's stages after global routing were not rerun at HEAD.
