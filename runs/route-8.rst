Eighth pass: the top's ECO on extracted parasitics, a whole sign-off run, and a new top grid
==========================================================================================

Top-j's ECO stopped in its first routing pass, and the top's only whole sign-off run was on a
database without it. This pass rebuilds the ECO around the two causes that the extraction
showed, runs it on top-j's routed database (run top-j-eco), runs the project's own checks and a whole
sign-off run on the final database, and redesigns the top's power grid for the next build.

Causes, read from top-j
-----------------------

Clock arrival. On extraction the top's register tree reached its registers 94 ps earlier than
the routed estimate that it had been balanced on, while the trunk to the partitions did not
move, so the partitions' registers ran about 100 ps after the top's (the ECO's first measure
below gives 101.7 ps). The tree's own branches
spread apart too: a write-back output register (g_output[1].u_output.q[57]) was clocked 140 ps
before the register that launched its 1,118 ps path.

Clock leaves. 37 leaves of the register tree had sinks more than 60 um apart (width and height
together), against the tree builder's cluster diameter of 50 um; clknet_leaf_104_clk_core_regs
spanned 280 um of the write-back. Its far register saw a 220 ps clock edge at SS, behind the
202 write-back pins over sign-off's 60 ps clock slew limit.

Wire clearing. The ECO cleared every net of every cell within 1 um of a changed cell, 21,877
nets besides the 4,145 changed ones, and its first routing pass did not end.

Fixes in the ECO
----------------

- 2f245d8, 061f069: on the extracted parasitics and before any repair, the ECO pads the tree's
  early branches against the 95% quantile of their clock, then the partitions' clock pins
  against the latest, then the early side of the two, with the same procedures and tolerances
  as global routing. It then splits every clock leaf wider than CLOCK_LEAF_SPAN (60 um) into
  groups, each but the first on a copy of the leaf buffer.
- 2f245d8: with ECO_CLEAR_RING at 0 (the top) only the changed nets lose their wires, and a
  stop on DRT-1231 clears the nets of the cells that the router names. The partition keeps its
  1 um ring.
- 2f245d8 first routed and extracted the split leaves in a round of their own. That round's
  first routing pass covered the whole die in 30 minutes and raised the 257 markers to 2,024,
  so two rounds would not end in useful time, and we stopped it. 061f069 makes one round and
  stops the top's ECO routing after iteration 3.

The ECO on top-j (run top-j-eco)
--------------------------------

The ECO ran on top-j's routed database (9_droute.odb, built at 92c73a0), at bc8d376
with make holding the top's earlier stages (``-o``), since 0e623c3 changes the top's power grid
stage. Eight threads. From the log::

    eco: before repair, on extracted parasitics
    worst slack max -150.48
    worst slack min -93.96
    tns max -27179.17
    eco: SS, clk_core, 261 branches, target 853.3 ps, latest 875.9 ps, 75.2 ps below the target
    eco: 205 branches early by over 10 ps, 20.0 ps a pad
    eco: 329 epad buffers
    eco: SS, block clock pins from 644.4 to 692.3 ps
    eco: SS, block clock pins from 691.4 to 699.6 ps
    eco: SS, registers at 851.2 ps, block pins at 694.5 ps and their registers at 952.9 ps, gap -101.7 ps
    eco: SS, registers at 945.5 ps, block pins at 693.3 ps and their registers at 951.8 ps, gap -6.3 ps
    eco: 37 clock leaves split, 44 leaf buffers added
    eco: after the clock changes
    worst slack max -112.78
    worst slack min -60.42
    tns max -4098.62

The clock changes alone took TNS from -27,179 to -4,099 ps. Repair then buffered 230 nets for
slew (305 buffers), resized 399 cells for setup (368 of them to a faster threshold), added 344
hold buffers and upsized 105 drivers near the slew limit::

    eco: after repair, on extracted parasitics where wires stand
    worst slack max 10.06
    worst slack min -7.01
    tns max 0.00
    eco: 1805 cells new, moved or resized; 2178 nets lose their wires

Hold repair ended at its 10 ps margin; the upsizing that follows it left -7.0 ps
(u_column_path.xi_col_data[14]_reg/SI). The routing ran iterations 0 and 1, 40 minutes each,
and left 18,718 and then 3,079 markers: 1,112 shorts, 1,038 metal spacing (248 of them on M1,
the same count after every ECO routing pass), 647 end-of-line keep-out, 149 cut spacing, 120
end-of-line and 13 others. The stage took 1 h 27 min. The picture is ``pictures/wge_top-top-j-eco.png``.

Earlier tries of this ECO, both stopped:

- 2f245d8 routed the split leaves in a round of their own first: its first pass took 30
  minutes and left 2,024 markers, against 257 before.
- 061f069, with routing to iteration 3, stopped on DRT-1231 in iteration 2 (a write-back
  register's D pin without an access point). The Tcl error carries only the message's number,
  so no cell was found and the fallback ring took the wires off 23,053 nets; we stopped it.
  bc8d376 reads the pins from the router's output and stops the top's ECO routing after
  iteration 1.

The clock report on the ECO's final database (``scripts/clock_report.sh``, the top's own
extraction) puts the top's registers at 953.9 ps mean at SS (933.1 to 1,120.7), its 514 port
registers within 24.0 ps, and the partitions' clock pins at 690.2 to 695.2 ps. With the
partition view's 258.4 ps of insertion from the pin, the partitions' registers sit at about 951
ps. The report's own column adds 297.6 ps, which is the partition's insertion with its SDC's
BUFx2 driving the clock port; route-7's table used that figure, so its 110 to 158 ps of
partition lag overstated the lag by about 39 ps.

Own checks on the final database
--------------------------------

Run from the worktree of the ECO's commit after ``make wge_top-views``, on the main build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - cell audit (``make audit``)
     - PASS: 58,268 top cells in the final database, SLVT 2.6%, no withdrawn cell; the
       partition as route-5 (57,649 cells, SLVT 0.3%)
   * - floorplan and scan targets at 11_final
     - PASS: all 10,544 scan flops on the 9 chains
   * - scan shift
     - PASS: 9 chains, 338 s
   * - clock report
     - run: registers 953.9 ps mean at SS, 187.6 ps of register skew, 24.0 ps at the 514
       port registers
   * - netlist throughput
     - PASS: 16,523 cycles on the top's final netlist, the same as on the RTL
   * - four-state run
     - PASS on Yosys's elaboration; on the RTL itself Icarus still rejects the named struct
       patterns (the listed miss)
   * - flat timing
     - FAIL, see below

Flat timing (``scripts/flat_timing.sh``, both netlists with each copy's SPEF):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup (ps)
     - worst hold (ps)
     - worst across a boundary (setup, hold)
   * - func, SS
     - -217.2, u_writeback.pick_read_reg to g_output[0].u_output.q[251]_reg
     - -5.1
     - -81.0 (crossbar to partition 3), -5.1
   * - func, FF
     - +200.2
     - -62.3, a write-back slot register to g_output[0].u_output.q[57]_reg
     - +300.6, -9.1
   * - shift, SS
     - +4,410.6
     - +3.6
     - +8,808.0, +8.8
   * - shift, FF
     - +4,678.1
     - -43.9, between two output register bits (q[59] to q[57] through SI)
     - +9,276.4, -9.1

Across the partitions' boundaries the ECO took setup from -164.0 to -81.0 ps and hold from
-100.7 to -9.1 ps. Inside the top it made the write-back's output registers worse: their
leaves were among those split, and the repair timed them on old parasitics (the cut leaves) and
on none (the new ones). After routing, the output registers' clock came earlier than the
repair had seen. The leaves should be split before routing, at the global-routing stage, where
the estimates stay consistent.

The first flat-timing run also failed on the partitions' sc_idle pins, which the top leaves open:
the SPEF reader warns twice about each, and the script took the second copy for an unexpected
pin. aa2c091's script counts each pin once and fails on a negative slack, which it printed
before without failing; the table is from its run.

Sign-off run
------------

``signoff run signoff/wge_top.toml --record -j 12`` ran on the final database from the worktree
of 1ee951c (bc8d376's flow, the ECO and final stages as above), with the pending list of that
commit: five rows that the ECO's database was expected to pass came off before the run
(equiv:macros, rtl:registers, rtl:macros and electrical:port_buffers, which it does pass, and
clocks:port_skew, which it does not; see below). Results:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, bench, coverage, structure, crossings, placement, macros, mutants,
       grid, parasitics, corners, power, sdc, constrained, exceptions, levels
     - PASS
   * - equiv, rtl
     - PASS, with the partitions' scan_in[0] held and the renamed flops listed (dc7052b)
   * - gatesim
     - OPEN, 0 of 20: the two partition assertions fire before the first reset, as on top-j
   * - lvs
     - OPEN: 151 shorts, from the router's 3,079 markers (22 on top-j)
   * - slack
     - FAIL: setup -217.2 ps at SS (u_writeback.pick_read_reg to
       g_output[0].u_output.q[251]_reg, 113 of 23,059 endpoints, TNS -6,829 ps); hold -4.6 ps
       at SS (in_data[126] to u_ingest.rows_left[4]_reg), -35.6 ps at TT and -62.3 ps at FF
       (a write-back slot register to g_output[0].u_output.q[57]_reg, 22 endpoints), in both
       modes; and output_setup -7.4 ps (u_writeback.output_read_reg to out_data[66]), an item
       that had no pending row
   * - electrical
     - FAIL: slew over 320 ps at 742 pins at SS (worst 514.4 ps), 32 at TT and 1 at FF (the
       input of the split leaf buffer clkbuf_split_42, 493.9 ps); capacitance over the
       library's 23.04 fF at 32 to 43 pins (load_slew17807/Y, 29.9 fF at SS), an item that
       had no pending row
   * - clocks
     - FAIL: port skew 166.8 ps at SS (at most 55.6 ps), since
       u_writeback.g_output[1].u_output.q[57]_reg is clocked at 1,121 ps through the split
       buffer clkbuf_split_42, against a mean of 954 ps (2 of 1,103 port registers over);
       clock slew 155.5 ps at TT at 15 pins (202 pins and 201.6 ps on top-j)
   * - ir
     - OPEN: 5.02% on VDD and 5.26% on VSS, the old grid's figures
   * - drc
     - OPEN: 15 of the deck's rules in the write-back window (x 646 to 696 um), M4 to M7
       spacing and bends, V3 spacing and width; the deck ran on 558 of the die's 2,790
       windows
   * - routing
     - FAIL: 939 shorts in the wires (an item that had no pending row), and the router's
       markers under 33 rules, most in the write-back window
   * - goals
     - OPEN: bench_tile_cycles 16,523, the row already pending
   * - record
     - FAIL: the run wrote 16 figures to runs/signoff.csv, so the pending row wge_top:record
       had nothing under it. The row is removed

The run took 1 h 41 min with twelve jobs, routing last (6,065 s)::

    SIGNOFF FAIL wge_top (not signed off): 20 passed; failed: routing, slack, clocks,
    electrical, record; open: gatesim, ir, drc, lvs, goals; not applicable: frozen, antenna,
    rebuilt, faults

Its figures: die 273,530 um2, the top's own cell area 8,575.5 um2, wire 1,534,630 um, power
387.3 mW, setup -217.2 ps, hold -62.3 ps. Sign-off's setup and hold figures equal our flat
timing's.

Our own clock report counts 514 port registers, and sign-off's port-skew check 1,103: the
output register that it names is not among ours, so our 24.0 ps did not predict its miss. The
row clocks:port_skew comes back with the new figure, and rows for output_setup and capacitance
are added, with one for the routing check's shorts.

The top's power grid
--------------------

Top-j's sign-off run dropped 5.02% on VDD and 5.26% on VSS, against the top's 1.5%. Its drop
analysis (OpenROAD's PSM, whose power grid netlist we wrote out for VDD) draws each
partition's current from the middle of each of the partition's 20 M6 straps. From there it
runs along thin M6 (2.4 ohm a um) to the nearest top M7 strap of its rail, which lay 0.3 to 3.1
um away depending on the partition, and along M7 to the M8 straps 25 um apart.

We judged grids in our own analysis: the power grid stage on top-j's floorplan database, then
PSM with sign-off's layer resistances, each partition at the 46.7 mW that sign-off's power
check gave it, the top's own cells at nothing, and each rail fed over all its M9 straps as
sign-off feeds it. Its figure for the old grid equals sign-off's.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - old: M7 pairs 10.8 um apart from the die's edge, M8 and M9 at 25 um
     - 5.02%
     - 5.26% (sign-off's)
   * - M8 and M9 at 10.8 um
     - 3.36%
     - 3.72%
   * - M7 pitch 10.734 um with a pair over each partition's middle, M8 and M9 at 10.8 um
     - 1.68%
     - 1.57%
   * - the same with M8 and M9 at 5.4 um (VDD and VSS 0.232 um apart on M7)
     - 1.03%
     - 0.96%
   * - the same with VDD and VSS 0.5 um apart on M7 (0e623c3)
     - 1.16%
     - 1.10%

0e623c3 takes the last grid: the M7 pitch is computed from the partitions' spacing (225.408 um,
21 pairs), and M8 and M9 are 1.6 um wide at 5.4 um, as dense as the 1.0 um spacing of wide
straps allows. It takes effect at the top's next build from the power grid stage, so the run
above still has the old grid.

Fed instead from 16 um bumps on a 50 um grid, VDD and VSS alternating, with three points on
each of its rail's M9 straps under a bump, the same analysis gives 2.24% (0.232 um pairs) and
2.37% (0.5 um pairs) on VDD, and 2.03% with bumps on a 40 um grid (0.232 um pairs). Sign-off feeds over the M9
straps, and no bump map is modelled yet; the specification says so.

Not changed, and why
--------------------

The two partition assertions that fire in gate-level simulation before the first reset need a
flag that records the first reset. We wrote it (a reset_seen register in wge_row_control and
wge_psum_bank, read only by the assertions) and synthesized the partition: the netlist changes
(225 more wires and other generated names), so the partition and then the top would have to be
rebuilt. It waits for the next full build, with the grid.

What follows
------------

- Split the clock leaves at global routing, before the routes exist, and balance and repair
  on estimates that hold after routing; the ECO then balances on extraction only.
- The ECO's slew upsizing runs after hold repair and took hold from its 10 ps margin to
  -7.0 ps; it belongs ahead of hold repair.
- Build the top again from its power grid stage with 0e623c3's grid, and model the bumps.
- The partition's first-reset flag for its assertions (gatesim), at the partition's next build.
- eco.tcl repeats groute.tcl's search for the block clock pins and the trunk head (13 lines);
  they belong in clock_balance.tcl, whose change rebuilds both levels from the tree.
