Seventh pass: room for the write-back's clock tree, and the top routed in capped stages
=====================================================================================

Top-i's detailed routing stalled at a few hundred markers, most of them in one window of the
write-back, and the stage saved nothing when it was stopped. This pass gives that window room
at placement and splits detailed routing between two stages that both save.

Cause
-----

We counted the cells of top-i in 50 x 20 um windows over the spine (5 um steps). After placement
the densest window, over the write-back's slot registers at x 665 um, held 46% cell area. After
the tree it held 58%: the 64 gated branches of the slot registers (one clock gate a quarter
slot) each got a three-level tree, and with the pads about 480 buffers joined the window. The
report written after top-i's sixth pass put 450 of its 535 markers in that window.

Fixes
-----

- 92c73a0: the top's placement density goes from 0.40 to 0.30. The spine's rows are about an
  eighth full, so only the register groups move apart.
- 92c73a0: the detailed-routing stage stops after the router's iteration DROUTE_PASSES (5 at
  the top, 64 at the partition as before) and saves. c076447: the ECO stage's routing, which
  finishes the markers, stops after its iteration 8 at the top and prints the count it leaves.

Placement density at global routing
-----------------------------------

Both targets ran from top-i's scan database on the route-5 partition views: top-j at 0.30 in
the main build with eight threads, top-j2 at 0.25 in a scratch build with four.

.. list-table::
   :header-rows: 1

   * - figure
     - top-i (0.40)
     - top-j (0.30)
     - top-j2 (0.25)
   * - densest 50 x 20 um window after placement
     - 46%
     - 35%
     - 29%
   * - densest window after the tree
     - 58%
     - 46%
     - not measured
   * - placement, ideal clocks
     - +3.2 ps, hold -25.3 ps, HPWL 1,281,944 um
     - -2.7 ps, hold -24.2 ps, HPWL 1,320,547 um
     - -1.9 ps, hold -24.9 ps, HPWL 1,347,772 um
   * - tree stage after repair
     - -0.1 ps, hold +2.4 ps, 511 pads
     - +0.6 ps, hold -13.9 ps, 1,165 pads
     - -0.1 ps, hold +8.7 ps, 1,114 pads
   * - global routing after repair
     - +0.2 ps, TNS 0, hold -4.3 ps
     - -14.4 ps, TNS -52.5 ps, hold -5.7 ps
     - stopped by GRT-0116
   * - global-route wire
     - 1,587,100 um
     - 1,648,041 um
     - n/a

Top-j2's incremental global routing after repair ended with congestion (GRT-0116), although
its first routing had no overflow at 22.4% use, so 0.25 was not taken further. Top-j's worst
paths after global routing run from in_data ports into the ingest's entry registers through
three hold buffers (HB4xp67). The ingest's gated branch reaches those registers 134 ps before
the reference register of the port budgets at SS, but 99 ps after it at FF, so hold at FF needs
about 100 ps of delay, which is 383 ps at SS.

Detailed routing (top-j)
------------------------

The stage ran iterations 0 to 5 of the router, six passes, since its -droute_end_iter counts from 0.

.. list-table::
   :header-rows: 1

   * - pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - markers, top-j
     - 34,725
     - 7,201
     - 6,388
     - 1,031
     - 454
     - 257
   * - markers, top-i
     - 33,694
     - 8,539
     - 7,898
     - 1,454
     - 769
     - 535
   * - minutes, top-j
     - 38
     - 51
     - 39
     - 40
     - 25
     - 21

The stage took 3 h 34 min and saved 9_droute.odb with 257 markers. Of these, 197 still lie in
the write-back's window (x 650 to 700 um, y 140 to 160 um), mostly shorts and spacing on M3
(136 of the 257 are on M3). The lower density took the first passes no faster, since their
markers are spread along the spine and over the partitions' free M6 tracks (2,627 M6 spacing
markers after the first pass).

ECO (stopped)
-------------

The ECO's extraction read much worse than global routing::

    eco: before repair, on extracted parasitics
    worst slack max -150.48
    worst slack min -93.96
    tns max -27179.17

The worst path runs from partition 3's xo_col_data[4] to the crossbar's
u_column_path.xi_col_data[4]_reg. On extraction the trunk reaches partition 3's clock pin at
689.7 ps (659 to 675 ps for the block pins at global routing), the block's clock-to-output arc
is 471 ps with a 242 ps slew into 19.7 fF of wire, the nine repeaters to the centre take
572 ps, and the capture register's leaf arrives at 739.9 ps. Repair took the design to
-53.4 ps, TNS -210.8 ps and -15.4 ps hold. It then changed 2,970 cells, and the nets of every
cell within 1 um of them lost their wires as well: 4,145 and 21,877 nets. The ECO's first
routing pass stood at 25,396 markers half way after 17 minutes, far from an end within the
hours left, and we stopped it at 19:37.

Next, in the ECO: balance the clock again on extracted parasitics before repair, and clear
wires only around the cells where the router reports DRT-1231, as the partition needed.

First whole sign-off run of the top
-----------------------------------

To see every check on the top once, its final stage was run on 9_droute.odb in a scratch build
(``make wge_top.FINAL_SOURCE=9_droute``, the ECO left out), and ``signoff run
signoff/wge_top.toml`` was started on that database with ten jobs. It is no sign-off of the
committed flow, and its figures stand as the top's misses in signoff/pending. Results:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, bench, coverage, placement, mutants, power, grid, parasitics,
       corners
     - PASS
   * - structure
     - FAIL: apb_pwdata[31:1] unread and not listed. Listed in a899af8; a structure run with
       the list passes 7 of 7
   * - gatesim
     - FAIL, 0 of 20: on the synthesized netlist wge_row_control.sv:394 fires at 10 ns in
       every test, on the final netlist wge_psum_bank.sv:367. Both assertions are enabled by
       the partition's local reset being high, which it is before the first reset in a gate
       netlist
   * - equiv
     - FAIL: the eight partitions' scan_in[0] differ from the synthesized netlist (scan
       stitched on the placed database)
   * - rtl
     - FAIL: 36 of 10,538 registers' next states differ from the RTL
       (u_ingest.word_count[1][*]), and 17 registers have no partner
       (u_ingest.word_count[0][5] and up); the same scan_in[0] pins
   * - crossings
     - FAIL: 133 crossings of the APB snapshot and CTRL copy handshakes have no [[crossing]]
       entry. Now listed in signoff/wge_top.toml (request and acknowledge as
       synchronizers, the held payload both ways as qualified); a crossings run with them
       passes 6 of 6
   * - lvs
     - FAIL: 22 shorts, one of them joining VDD, VSS and two signal nets (the GDS still holds
       the router's 257 markers)
   * - slack
     - FAIL: setup -150.5 ps at SS (partition 3's xo_col_data[4] to the crossbar, 525 of 23,059
       endpoints); hold -30.6 ps at SS, -73.0 ps at TT and -94.0 ps at FF (crossbar to
       partition 5's xi_col_data, 807 endpoints at FF), in both modes
   * - electrical
     - FAIL: 1,150 pins over the 320 ps slew limit (worst 425.8 ps at partition 6's
       xi_col_data[47]); scan_out[8] meets logic with no buffer, which the ECO adds

   * - macros, constrained, exceptions, sdc
     - PASS
   * - ir
     - FAIL: static drop 5.02% on VDD (35.1 mV, in partition 4 at (109.9, 55.1) um) and
       5.26% on VSS (36.8 mV, in partition 2), against the top's share of 1.5%
   * - drc
     - FAIL: 12 markers on M4, M5 and V4 spacing (M4.S.1, M4.S.2, M5.S.2, V4.S.1-2-3), eight
       of them in the write-back window at (667 to 669, 147 to 152) um and four of M4.S.2 near
       the crossbar at (366, 169) um
   * - clocks
     - FAIL: skew at the port registers 61.7 ps at SS (at most 55.6 ps), the ingest's
       entry_chunk registers 61.7 ps before the mean; clock slew at TT up to 201.6 ps (at
       most 60 ps) at 202 write-back register pins

   * - routing
     - FAIL: 4 of 23 items; the router's markers (shorts, cut shorts on V2 and V3, cut
       spacing on V3 and V4, end-of-line keep-out on M2 and M3 and more). Of the 192 places
       that its violation list gives, 135 lie in or beside the write-back window and the rest
       along the crossbar, x 300 to 600 um
   * - levels
     - PASS
   * - goals
     - OPEN: bench_tile_cycles 16,523, the row already pending
   * - record
     - ERROR: runs/signoff.csv has no row for wge_top. This run was not recorded, since its
       database is not the committed flow's

The run took about 1 h 50 min with ten jobs, and routing ended last (at 6,219 s)::

    SIGNOFF FAIL wge_top (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure,
    crossings, routing, ir, drc, lvs, slack, clocks, electrical, record; open: goals;
    not applicable: frozen, antenna, rebuilt, faults

Its figures: die 273,530 um2, core 268,170 um2, the top's own cell area 8,446.6 um2, wire
1,529,300 um, power 386.2 mW, 46,740 timed endpoints. Sign-off's setup figure equals the flow's
own extraction (-150.48 ps).

The IR drop is new information: the top's grid has not been judged before, and it needs more
straps or feed points, not only the ECO.

Own checks on that database
---------------------------

Run by hand in the scratch build: the top's views PASS; cell audit PASS (56,979 top cells,
SLVT 1.8%, no withdrawn cell); floorplan check at 11_final PASS (all 10,544 scan flops of the
top on its 9 chains); scan shift PASS (9 chains, 377 s). The clock report on the top's own
extraction explains the partition-to-top misses:

.. list-table::
   :header-rows: 1

   * - clk_core at SS (ps)
     - global routing, flow estimates
     - extracted
   * - top registers, mean
     - 926.1
     - 832.4
   * - partition clock pins
     - 659.1 to 674.9
     - 644.4 to 692.3
   * - partition registers (pin plus 297.6 inside)
     - 918.8 (mean)
     - 942.0 to 989.9

So on extraction the top's register tree is about 94 ps faster than the estimates that it was
balanced on, the trunk no faster, and the partitions' registers run 110 to 158 ps after the
top's. Skew among the top's registers is 116.7 ps, and 39.5 ps at its port registers.

Flat timing (``scripts/flat_timing.sh`` on the top's views and route-5's partition views) FAILS:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup (ps)
     - worst hold (ps)
   * - func, SS
     - -164.0, partition 3's xo_col_data[4] register to the crossbar
     - -42.3, crossbar to partition 5's column_data[11] register
   * - func, FF
     - +157.2
     - -100.7, crossbar to partition 5's column_data[39] register
   * - shift, SS
     - +4,410.7
     - -42.3, as in func
   * - shift, FF
     - +4,678.2
     - -100.7, as in func

Each of the four runs also reported the partitions' sc_idle pins as present in the top's SPEF but not
connected in its netlist, which the script counts as an error and which we have not yet traced.

Partition at HEAD
-----------------

The partition was rebuilt from its scan database at 92c73a0 in a scratch build, with four
threads, through the final stage and its views. Its final database, DEF and netlist, its LEF
and its Liberty views at every corner came out byte for byte the same as route-5's. The SPEF
differs only in its date line, and the GDS in its time stamps. Its ECO repaired to +10.1 ps
setup on the flow's extraction, and its routing ended with no marker. So route-5 stands for
HEAD's partition, and the main build's partition keys were brought up to date without a rebuild.

What follows
------------

- The ECO balances the clock again on extracted parasitics before it repairs, or the tree is
  built on wire estimates that match the extraction. The extracted register tree is 94 ps
  faster than the estimate.
- The ECO clears wires only where the router needs it (DRT-1231), not within 1 um of every
  changed cell: at the top that took 26,022 nets off.
- The top's power grid: 5.0% and 5.3% static drop against 1.5%.
- The write-back still holds three quarters of the markers. Its 64 gated branches need fewer
  buffers (one leaf buffer or none for a quarter slot) or more room.
- gatesim: the two partition assertions must wait for a first reset, not only for rst_n high.
- equiv and rtl: list the partitions' scan_in[0] as inserted at layout, and find why 36
  registers of u_ingest.word_count[1] differ from the RTL and 17 of u_ingest.word_count[0] have
  no partner.
