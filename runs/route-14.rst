Fourteenth pass: the top's rail stacks, and top-m's ECO to a sign-off run
========================================================================

The partition stayed at route-13. The top's detailed routing on top-m had left 1,350 router
markers, most of them in the write-back, and its ECO had not finished. This pass found the cause
in the power grid and built the top again from its grid stage (run top-n), and took top-m's own
routing through its ECO, final database and a whole sign-off run in a scratch build (run
top-m-eco), so that the top has a sign-off run on the current partition.

Where top-m's markers lay
-------------------------

Of the 1,350 markers that top-m's detailed routing left, 602 were shorts, 682 named VDD or VSS,
and 630 lay on M3. Counted by their distance from the nearest M7 pair (a VSS and a VDD strap
side by side, 1.16 um together, every 10.734 um), they sit on the pairs and nowhere else:

.. list-table::
   :header-rows: 1

   * - distance from the nearest pair (um)
     - markers with a supply net
     - markers between signal nets
   * - 0 (over the pair)
     - 662
     - 493
   * - up to 0.5
     - 20
     - 125
   * - 0.5 to 1.5
     - 0
     - 46
   * - over 1.5
     - 0
     - 4

The rails joined M7 by via stacks as wide as the strap: under each strap, every rail of its
supply (one every 0.54 um up the spine) had a 0.5 x 0.03 um pad on M3, M4, M5 and M6. With the
VSS and VDD straps of a pair 0.096 um apart (6563aba, for the partitions' drop), the two stacks
blocked the M3 and M5 tracks of a column 1.16 um wide every 0.27 um, so no vertical wire on
those layers could run in it, and the pins of the cells under it had to reach M3 outside it.
Top-j, with the straps of a pair 5.4 um apart, had 257 markers after six passes; top-k, on the
0.5 um pair of 0e623c3, 472; top-m 1,350.

2713c59 builds the stacks two cuts wide (``-max_columns 2``), so each pad is 0.1 um wide and a
pair leaves 0.5 um of tracks open between its two stacks. The partitions' current comes down
their own M6 to M7 vias, so the drop analysis of runs/route-9.rst is unchanged by it. Global
routing's capacity rose by 8% on M3 (2,336,898 to 2,519,284) and 7% on M5.

The same commit drops the shift-cycle bound on scan inputs from the top's functional SDC in the
flow's reading, so that placement, the tree and global routing time them at the core cycle, as
sign-off and the ECO do.

Run top-n
---------

2713c59 from the power grid stage, synthesis and floorplan of top-m, on route-13's views:

.. list-table::
   :header-rows: 1

   * - step
     - top-m setup / hold (ps)
     - top-n setup / hold (ps)
   * - placement
     - -2.2 / -38.9
     - -2.2 / -38.9
   * - global routing, after repair
     - -17.9 / +3.1 (TNS -146.3)
     - -30.4 / +9.1 (TNS -42.8)

Global routing had no overflow. Its worst path, g_partition[3].u_partition/xo_req to
u_scheduler.xi_req_valid[0]_reg, runs 21 levels with 10 buffers.

Its detailed routing went as follows, against top-m's:

.. list-table::
   :header-rows: 1

   * - iteration
     - top-m markers
     - top-n markers
   * - 0
     - 38,751
     - 27,469
   * - 1
     - 11,100
     - 6,192
   * - 2
     - 10,048
     - 4,303
   * - 3
     - 2,872
     - 2,057 at 60% of the iteration, where it was stopped
   * - 4
     - 1,760
     - not run
   * - 5
     - 1,350
     - not run

The kernel's out-of-memory killer stopped the router in its fourth iteration (0 to 3), holding
21.1 GB, while top-m-eco's sign-off run (below) and our flat timing ran beside it.
We had given the router the higher out-of-memory score so that the sign-off run would survive.
Each of top-n's iterations left 29 to 57% fewer markers than top-m's, but none of its markers
were written out, so where they lie is not known. Top-n's detailed routing has to be run again
from its global routing database, alone on the machine.

Run top-m-eco
-------------

Top-m's detailed routing database was copied to a scratch build at 57f2677 and taken through its
ECO, final database, views and a whole sign-off run, with ``wge_top.ECO_ROUTE_ROUNDS=1`` on make's
command line so that the ECO's local routing ran one round. The ECO read -128.9 ps setup and
-93.8 ps hold on its extraction. The clock balance found 259 of clk_core's 311 branches more than
10 ps early against a target of 934.5 ps (global routing had balanced them to 916.4 ps on its
estimates) and added 588 pads; after it the design read -41.8 ps and -21.4 ps, and the repair
ended at +10.3 ps and +10.0 ps with 1,644 cells new, moved or resized. The local round routed
3,568 nets with 56,670 held, and its router went 10,345, 3,930, 3,288 and 1,795 markers in its
first four iterations (0 to 3), 645 after iteration 16, 1,718 after 17 and 759 after 20, the last (2 h 3 min).
check_drc in the 199 squares of 20 um around the routed nets then found 1,854 markers that the
source database did not have, counting the source's router markers as new. The final database
carries them.

The project's own checks on top-m-eco's final database and views, run in the scratch build with
the commands of ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - cell audit
     - PASS: 57,990 cells in the final database and netlist, SLVT 3.4%; 36,469 synthesized
   * - floorplan check (11_final)
     - PASS: 10,544 scan flops on 9 chains, chain p through partition p's four chains
   * - scan shift
     - PASS, 9 chains
   * - clock report, SS
     - registers 1,012.4 ps mean, 67.9 ps skew (10,492); port registers at most 1.1 ps after the
       mean (514); partition clock pins 739.1 to 750.2 ps
   * - netlist throughput
     - PASS: 16,523 cycles on the RTL and on the final netlist
   * - flat timing
     - FAIL: func SS setup -106.9 ps, 156 endpoints, TNS -3,291.7 ps, worst
       u_sum_path.read_entry[2]_reg to partition 7's u_ports.sum_data[20]_reg; hold -15.6 ps
       at SS in both modes (partition 5's xo_sum_data[52] into the sum path, 49 endpoints);
       FF meets setup and hold (+2.3 ps)

``signoff run signoff/wge_top.toml -j 6 --record`` on top-m-eco, against route-13's partition
report, took about 2 h 37 min with six jobs; the drc check ended last, at 9,374 s, and
routing at 8,634 s::

    SIGNOFF FAIL wge_top (not signed off): 21 passed; failed: ir, slack, clocks, electrical;
    open: routing, drc, lvs, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - result on top-m-eco
   * - slack
     - setup -58.2 ps at func SS, u_writeback.pick_read_reg to g_output[0].u_output.q[159]_reg,
       28 of 23,059 endpoints; hold -8.1 ps at SS in both modes, partition 5's xo_sum_data[52]
       to u_sum_path.g_thief[5].g_entry[2].word[52]_reg, 23 endpoints; TT and FF pass; the
       output_setup row had nothing under it
   * - clocks
     - clock slew 98.0 ps at TT against 60 ps at 39 register clock pins; port skew passes and
       its row had nothing under it
   * - electrical
     - slew at SS 61 pins over 320 ps, worst _55077_/A1 at 368.8 ps; the capacitance row had
       nothing under it
   * - ir
     - 1.15% on VDD and 0.68% on VSS; the row had nothing under it
   * - lvs
     - 94 shorts, one of them joining VDD and VSS
   * - routing
     - no open net; 452 shorts; 1,757 markers under 25 rules, 933 of them corner spacing on M2
       to M4 and 531 shorts
   * - drc
     - 12 rules: corner-to-corner spacing on M2 (219) and M3 (656), and 22 of M4 to M6 spacing
       and bends and V4 and V5 spacing
   * - goals
     - bench_tile_cycles 16,523 against the locked 10,000, the pending row
   * - the other 21 checks
     - pass, among them equiv, gatesim, mutants, coverage, crossings, grid and placement

The drop at the bumps is 1.15% on VDD and 0.68% on VSS against the top's 1.5%, so the grid of
6563aba meets it at sign-off's power of 387 mW in all; our own analysis had read 1.30% and 1.02%.
The rows for capacitance, output budgets, IR drop and port skew were removed, and the other rows
carry these figures. runs/signoff.csv holds the run's figures.

The setup miss is the write-back's pick_read_reg to its output registers again, 58.2 ps short
where the ECO's repair had read +10.3 ps with the changed nets estimated from placement. On the
worst path two small cells drive long nets (_36600_, an OAI21xp5, 10.1 fF at 244 ps of slew, and
_37964_, a NOR4xp25, at 232 ps). We have not compared each net's routed length with its estimate,
so how much of the 68.5 ps came from the local round's detours is not known. The hold miss is a
partition output into the sum path at SS. The 94 shorts, one of them between VDD and VSS, lie in
a database that the ECO left with 759 router markers of its round and whatever it could not mend
of the source's 1,350. Of the routing check's 933 corner spacings and 531 rule shorts, 836 and
499 lie at x 300 to 450 um and 600 to 750 um, the two places where top-m's detailed routing had
left its markers; corner spacing against held wires is the local mode's known weakness. The
lvs shorts have not been matched to the markers one by one.

Not run, and known faults
-------------------------

- Top-n's detailed routing did not finish (above), so its ECO, final database and sign-off run
  have not been made. Its global routing database is kept in the build folder.
- Top-m-eco's ECO ran one local round instead of the three that ``flow/wge_top.mk`` sets, to bound
  its time; the round's router ended at 759 markers after 21 iterations, 0 to 20 (2 h 3 min).
- The count in 2713c59's message and in the comment in ``flow/pdn_top.tcl`` (1,331 markers within
  1.5 um of a pair) is wrong: the count is 1,346. The comment stays until the grid stage is next
  changed, since any edit of the script changes that stage's key and rebuilds the top from its
  grid.
