Fifteenth pass: the partition's timing views against flat timing
================================================================

On top-m-eco (runs/route-14.rst) flat timing read the path from u_sum_path.read_entry[2]_reg into
partition 7's u_ports.sum_data[20]_reg at -106.9 ps, while sign-off, which times each partition by
its Liberty view, read no setup path worse than -58.2 ps: the views read that boundary path at
least 48.7 ps better. This pass found why, writes the views again, and measures view-based
timing against flat timing at every top pin on a partition's net. The partition was built again
from its RTL on a new machine with its scan-input exception gone (runs route-15 and route-16),
and the top was built to global routing on the new views (run top-o).

Why the views read better
-------------------------

The views were written by ``write_timing_model`` alone, from the partition's SDC without input
drivers. We checked its behaviour on a small netlist of two buffers, a clock tree of two buffers,
a flop and an output buffer, in ``sta``:

- It leaves out every derate. The view with ``set_timing_derate -early 0.95 -late 1.05`` and the
  view without are the same file. The level above applies its own derates to a view's
  clock-to-output arcs as cell delays, but not to a setup or hold constraint, so the 5% OCV of the
  partition's own clock tree (265 ps at SS) and input paths was missing from every input.
- It gives each input one scalar setup and hold, at the slews of the session: no slew on the data
  pins and none on the clock pin. On the same small netlist the setup constraint of a rising input
  is 5.9 ps at a data slew of 5 ps and 46.5 ps at 160 ps.
- Its clock-to-output arcs are indexed by load alone, at the clock pin's slew of the session.
- A view holds one clock-to-output arc for both analyses, timed with the late delays inside. The
  early paths inside run faster: on the partition's clock tree database, without any derate,
  sc_done's driver switches at 400.0 ps late and 386.2 ps early at SS, most of the difference from
  the cells' lower pin capacitances (``rise_capacitance_range``) on the clock tree.

On the partition's clock tree database, the derated constraints come out 13.6 to 32.6 ps above
``write_timing_model``'s for setup and 14.2 to 25.2 ps above for hold, at equal slews.

The new views
-------------

``flow/timing_model.tcl`` still writes one corner in a session of its own. It reads the SDC's
clock, derates and case analysis, but not its port budgets and uncertainty, which belong to the
level above. It writes the output arcs with ``write_timing_model`` at four clock slews (5, 30, 60
and 120 ps), and takes each input's setup and hold from the slack of every path that starts at the
input, with derates, at five data slews (5 to 320 ps, the top's slew limit) and the four clock
slews. ``flow/view_tables.py`` joins them into one Liberty file, with setup and hold tables of the
data pin's and the clock pin's slew, and output arcs of the clock pin's slew and the load. A view
takes about one minute. The script also reports the lowest early over late clock-to-output
arrival; the top's SDCs derate the views' early arcs by 0.89 in place of 0.95, below the lowest
bound seen (0.8956 at SS on route-15's final views, 0.8962 on its plan views).

The clock pin's insertion (``min_clock_tree_path``, ``max_clock_tree_path``) first became a table
of the clock pin's slew too. With ideal clocks, as at the top's placement, OpenSTA subtracts it
from the required time at a block's pins and takes it at the slew of the still unbuffered clock
net. Extrapolated there it came to 1,591.5 ps, and the placement read -1,472.2 ps at
g_partition[7].u_partition/sc_steal_en and did not converge (8ed51ac). It now stays a scalar
at the 30 ps reference slew, and the same placement reads -2.1 ps after repair.

An attempt to measure the output arcs at each pin (arrival and transition by clock slew and
load, without derates) in place of ``write_timing_model``'s scaled driver tables made the
comparison below worse (289 setup pins more than 5 ps better than flat timing, against 53), and
was dropped.

Flat timing and the comparison
------------------------------

``scripts/boundary_timing.sh`` times the top in ``sta`` twice with the same top netlist,
parasitics and functional SDC: once with the partitions as their views, once linked flat from
their netlist and SPEF. It compares the slack at every top pin on a partition's net (the driver
of each partition input, the loads of each output) and fails where a view reads more than 5 ps
better than flat timing.

Two faults of our own turned up on the way. The top's estimated SPEF (``make
wge_top-estimate``) first lacked the clock nets, since ``estimate_parasitics`` skips ideal ones,
and OpenSTA then drops the partition's part of such a net too: flat timing clocked the partitions'
registers about 10 ps early against the views. A net across a partition's pin is otherwise timed
whole: on a small two-level netlist, OpenSTA gave the top's driver both levels' capacitance from
the two SPEF files (21.5 fF), so ``scripts/flat_timing.sh`` needs no joined SPEF.

On top-o's global routing database (placement-estimated parasitics of the top, with its clock
nets) and route-15's final partition, func mode:

.. list-table::
   :header-rows: 1

   * - corner and check
     - views of ``write_timing_model`` alone
     - new views
   * - SS setup, view minus flat, range (mean)
     - -105.5 to +119.9 ps (+24.6)
     - -126.2 to +109.5 ps (+0.6)
   * - SS setup, pins more than 5 ps better than flat
     - 4,365 of 4,377
     - 53
   * - SS hold, view minus flat, range (mean)
     - -161.4 to +55.4 ps (-11.1)
     - -152.6 to +63.8 ps (-5.9)
   * - SS hold, pins more than 5 ps better than flat
     - 751
     - 10
   * - worst flat setup, and the view's
     - -71.7 ps at g_partition[7]'s xo_col_none; view -63.3 ps
     - the same; view -73.7 ps
   * - worst flat hold, and the view's
     - -19.9 ps at g_partition[1]'s xi_col_data[45]; view -22.4 ps
     - the same; view -19.8 ps
   * - check
     - FAIL
     - FAIL

Both runs read the top's SDC with the early derate of 0.89 on the views. By port group, the new
views read the data inputs up to 3.1 ps better than flat timing for setup and within 2.6 ps for
hold, and the outputs 1 to 4 ps worse for setup and 3 to 12 ps worse for hold. The old views read
the inputs 11 to 119 ps better for setup. At FF the new views read setup -97.5 to +103.6 ps
against flat timing (147 pins more than 5 ps better) and hold -107.2 to +98.3 ps (9 pins), with
the same port groups behind the misses; the script skipped the FF comparison after the SS one
had failed, which is mended, and FF was compared by hand on the same sessions' tables. The old
views' FF comparison was not made.

The misses that remain are these groups of pins:

- xo_col_data: views up to 7.5 ps (SS, 28 pins) and 10.4 ps (FF, 118 pins) better than flat for
  setup. Not yet traced.
- xo_wb_row (25 pins at SS, 29 at FF): views up to 109.5 ps better than flat for setup. The port is driven by
  wire413, a BUFx12f that also feeds cells across the partition, over 103 fF of wire inside the
  partition, and the top takes it across the spine to the write-back. Neither
  ``write_timing_model``'s scaled driver table nor the measured arcs above describe that net.
- scan_out[3] (8 pins): up to 63.8 ps (SS) and 98.3 ps (FF) better than flat for hold, and about
  110 ps worse for setup. Its flop
  drives 119 fF of wire inside the partition.
- High-fanout inputs (ld_valid, sc_steal_en, xi_wb_credit and the valid bits): views up to 152.6
  ps worse than flat for hold. This is pessimism, which the check allows, but it costs the top
  hold buffers. We have not found its cause.

The first two come from the partition's outputs that are not driven from a flop beside their pin,
against the interface's rule; that is a partition layout change, left open.

Runs route-15 and route-16 (partition)
--------------------------------------

The partition was built from its RTL at fca623b's constraints (scan inputs timed at the core cycle
in every stage) with the flow of 8ed51ac, 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - notes
   * - placement, after repair
     - -4.8 (TNS -22.8)
     - -9.5
     - 52% starting utilization, 56% placed
   * - clock tree
     - +1.3
     - +10.0
     -
   * - global routing
     - -1.0 (TNS -1.6)
     - +8.3
     - no overflow
   * - detailed routing
     -
     -
     - 22,825, 3,804, 3,276, 158, 7 and 0 markers in six iterations
   * - ECO, extracted, before and after repair
     - -20.8, then +11.8
     - -3.2, then +10.0
     - route-15: 195 cells new, moved or resized, every net routed again, 0 markers

``signoff run signoff/wge_partition.toml --record -j 4`` on route-15::

    SIGNOFF FAIL wge_partition (not signed off): 26 passed; failed: electrical

    fail slew/func/SS: 2 pins over; worst _82826_/A2 0.3278 ns (at most 0.32), _82824_/Y 0.3262 ns

``runs/pictures/wge_partition-route-15.png`` is route-15's GDS, drawn in KLayout. Setup was
+7.8 ps and hold +0.8 ps at sign-off; drc, lvs, routing, gatesim, mutants and the other
checks passed. _82824_, an OAI21xp5, read under 305 ps at the ECO's repair, so the ECO's 15 ps
guard band left it alone, and the rerouting of every net lengthened its wire. e5f00de widens the
guard band to 40 ps. Run route-16 is route-15's detailed routing taken through the ECO again with
it: 61 nets within 40 ps of the limit, 60 drivers upsized.

Route-16's ECO read the same -20.8 ps and -3.2 ps on extraction and ended its repair at +11.8 ps
and +10.0 ps, with 241 cells new, moved or resized (195 on route-15). Its global routing of every
net again (``global_route -end_incremental``, FastRoute's maze rerouting on one thread) had not
ended after more than 75 minutes, where the whole of route-15's ECO took about an hour, and the run was
stopped. Its detailed routing, final database and sign-off run were not made, and why this global
routing ran so long was not found.

Run top-o (top, to global routing)
----------------------------------

The top was built on route-15's plan views (its detailed routing database) with the flow of
8ed51ac and the top SDCs of 4425654.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
   * - placement, after repair (ideal clocks)
     - -2.1
     - -61.4
   * - clock tree
     - -20.5 (TNS -261.4)
     - -82.8
   * - global routing, after repair
     - -30.6 (TNS -257.9)
     - -104.2

Global routing had no overflow (M2 40%, M4 39% of capacity);
``runs/pictures/wge_top-top-o-groute.png`` draws the global routing database's partitions
(green), flops (blue) and other cells (grey). The worst setup paths are in_data
through hold buffers into the ingest (-30.6 ps) and u_sum_path.read_entry[0]_reg into partition
7's xi_sum_data[51] (-24.1 ps). The hold miss is new: in_data[78] into
u_ingest.g_entry[0].data[78]_reg misses by 104.2 ps, because the ingest's gated branches are
clocked about 126 ps after the register that the port budgets count from. The balance at global
routing reported its latest branch at 1,029.2 ps against a target of 915.2 ps, and a branch later
than the target cannot be sped up by pads. Its hold repair inserted one buffer on those paths and
stopped (RSZ-0064). Top-n, on the old views, had read +9.1 ps at this stage.

The branches came out late in the clock tree stage already. There the balance
(``balance_branches`` in ``flow/clock_balance.tcl``) found 261 branches, the latest at its target
of 767.9 ps and the earliest 147.3 ps below it, and padded 260 of them at a first guess of 20 ps a
pad. The pads then measured 24.2 ps each, and the latest branch stood at 853.6 ps, 85.7 ps over
the target; the balance adds pads to early branches only. Global routing's balance, against the
0.95 quantile of the branches (915.2 ps), started with its latest branch at 1,004.3 ps and ended
at 1,029.2 ps, its pads measuring 24.9 ps against the first guess of 20. The pads' 25% over the
guess explains at most 22 ps of the tree stage's overshoot (seven pads for the earliest branch).
The latest branch sat at the target and needed none of its own, so it must have taken pads placed
for another branch, as a gated branch below a padded branch would. We have not traced which pads
made the ingest's branches late.

Top-o's detailed routing, ECO, views and sign-off were not run in this pass.

Not run, and open
-----------------

- The top's detailed routing, ECO and whole sign-off run on the new views. The top's pending
  rows still carry top-m-eco's figures, which rest on the old views.
- The FF corner of the boundary comparison, and the comparison on a routed top with extracted
  parasitics.
- The xo_wb_row and scan_out[3] outputs and the high-fanout inputs' hold pessimism (above).
- The ingest's late clock branches on top-o (above).
- The floorplan check's top selftest ran on top-o's placed database and passed; the partition's
  floorplan check and its selftest pass on route-15's placed database.
