Ninth pass: gate-level runs of the top, clock leaves split at global routing, and the bumps
==========================================================================================

Run top-j-eco's sign-off left four causes that this pass takes up: the top's gatesim failing
on two partition assertions, clock leaves split in the ECO on stale parasitics, the ECO's
slew upsizing after its hold repair, and an IR-drop analysis fed over every M9 strap instead
of at bumps. The top is rebuilt from its power grid stage with the grid of 0e623c3 (run
top-k).

Gate-level runs of the top
--------------------------

In every gatesim run of top-j-eco's netlists, ``wge_row_control.sv:394`` (synthesized netlist)
or ``wge_psum_bank.sv:367`` (final netlist) fired before the first reset. The partitions see
rst_core_n only after the top's synchronizer and reset pipeline have filled, and until then
their state is the random start. A first-reset flag in the RTL, kept out of synthesis with
``ifndef SYNTHESIS``, still changed the partition's synthesized netlist (54,356 cells against
53,957), so the fix went into the testbench instead (9c48846): it turns the design's
assertions off at time zero and on at the first rise of rst_core_n. ``signoff run
signoff/wge_top.toml --only bench,gatesim`` on top-j-eco's netlists then gave::

    PASS  bench        14 of 14 items passed, 214 s
    FAIL  gatesim      20 of 21 items passed, 500 s
            fail pending/*: nothing fails under the pending row wge_top:gatesim: remove the row

and the row was removed. No RTL or netlist changed.

Clock leaves at global routing
------------------------------

The leaf split moves from the ECO to global routing, ahead of the clock balance there, so
that the new leaf buffers are routed, estimated and padded with the rest of the tree before
repair (``split_clock_leaves`` in flow/clock_balance.tcl). The ECO now only balances the tree
again on extraction. The search for the block clock pins and the trunk head, which groute.tcl
and eco.tcl both carried, became two procedures there as well.

The first trial put each new leaf buffer at its group's middle, as the ECO had. On the top's
placement estimates ``clkbuf_split_43`` then clocked ``u_ingest.word_count[0][18]_reg``
147 ps after its leaf buffer, on a long input wire, and global routing's hold repair ran
1,490 iterations at -87.5 ps on that register, so we stopped it. With each copy halfway
between the leaf buffer and its group, the same stage reads 98 ps, and global routing ended
as follows (top-k, flow of 2f292f6)::

    groute: 37 clock leaves split, 44 leaf buffers added
    groute: SS, clk_core, 304 branches, target 932.1 ps, latest 998.1 ps, 82.9 ps below the target
    groute: 481 gpad buffers
    groute: after repair
    worst slack max -9.14
    worst slack min -39.97
    tns max -23.65

with no overflow on any layer. The setup misses are inbound ports whose registers carry four
hold buffers (in_data[52] to u_ingest.g_entry[0].data[52]_reg, 4 levels, 450 ps of cells).
The hold miss is u_ingest.word_count[0][18]_reg alone, the register that also stayed short
in top-j (-5.7 ps there, -13.8 ps after the tree). The branches above the 95% quantile were
not padded and still run up to 114 ps after it (1,046.3 ps after the pads), which is where
that register's capture edge lies.

.. list-table:: Global routing, top-j and top-k
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
   * - top-j (92c73a0, old grid)
     - -14.44
     - -52.47
     - -5.68
     - 0
   * - top-k (new grid, leaves split at global routing)
     - -9.14
     - -23.65
     - -39.97
     - 0

Branch arrivals on top-k's global routing database, on placement estimates: median 923 ps,
95% quantile 952 ps, 99% quantile 990 ps. The four latest branches (990 to 1,012 ps) are
the repeaters that the tree builder put on two wide leaves (wire14663 behind
clkbuf_leaf_105 in the write-back, wire14664 behind clkbuf_leaf_159 in the ingest) and the
copies that the split made of them, a stage deeper than every other leaf. A trial that split
the leaves in the tree stage instead, with the tree builder's repair of long clock nets run
after the split, left one branch 403 ps later than the rest before the balance, which then
placed 2,874 pads. We stopped it and kept the split at global routing.

The ECO's hold repair after upsizing
------------------------------------

On top-j-eco the slew upsizing came after hold repair and took hold from +10.0 to -7.0 ps.
A second hold repair now follows the upsizing. On the partition it finds nothing to repair:
its ECO stage, run again on route-5's routed database with the new script, gave a database
byte for byte equal to route-5's. The partition's tree stage ran again byte for byte equal
too. Its global routing stage ran again with a log equal to route-5's line for line, but
its database differed in a few bytes, at 4 and at 8 threads, and we have not run that stage
twice at one commit to see whether it repeats. The main build's partition keys were then
stamped again. A first attempt made the key targets without holding the databases, so make
ran the partition's tree and global routing stages again in the main build and began its
detailed routing. We stopped it after 22 minutes. The tree stage had given route-5's database
byte for byte, and route-5's global routing database was put back, so the main build holds
route-5's databases and views unchanged.

Bumps
-----

Sign-off fed the top's rails over every M9 strap, which hides the spreading from the bumps.
Sign-off now gets the bumps as power.sources (signoff/wge_top.bumps.toml, written by
scripts/bump_sources.tcl and checked by ``make check-bumps``). Our own PSM analysis, with each
partition at 46.7 mW and no other load, on the power grid stage of top-k:

.. list-table:: Static drop in our own analysis, grid of 0e623c3
   :header-rows: 1

   * - feed
     - VDD
     - VSS
   * - every M9 strap
     - 1.16%
     - 1.10%
   * - bumps on a 50 um checkerboard, points on the straps under each pad
     - 2.37%
     -
   * - each rail on its own 50 um grid, staggered
     - 1.89%
     -
   * - one rail's bumps over the partitions' middles
     - 1.64%
     - 1.63%
   * - the plan: columns over the middles, VDD 12.2 um above and VSS below each grid point, fed at the M8 and M9 crossings under each pad
     - 1.72%
     - 1.74%

The drop gathers at each partition's middle, where the analysis draws the partition's
current: bumps 12.5 um to the side of it read 2.19%. In an earlier form of the plan the feed
points lay anywhere on the straps under a pad, and the lower bump of each pair then fed almost
nothing (VSS 11.35%), so the points are now the rail's M8 and M9 crossings, where the grid has
vias. The generator fails on the old grid's database (``BUMPS-ERROR: no VDD via stack under the
bump at (53.511, 20.760)``).

The plan missed the top's 1.5% on this grid, so the grid was changed where the drop lies
(6563aba). Comparing feeds at the bumps and at every M8 and M9 crossing put about 0.4 to 0.5%
in the spreading from the bumps, and the rest between the partitions' M6 straps and M8. Each
change below was first tried alone, on the power grid stage only:

.. list-table:: Static drop at the bumps in our own analysis, grid variants
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - 0e623c3 (top-k)
     - 1.72%
     - 1.74%
   * - M7 pair straps 0.096 um apart instead of 0.5, each 0.32 um from the partition's middle
     - 1.51%
     - 1.19%
   * - M8 over the partitions' M6 straps (5.421 um pitch, off the track grid), so that M7 carries
       the current under 0.5 um to M8 instead of up to 2.3 um
     - 1.50%
     - 1.63%
   * - both (6563aba)
     - 1.30%
     - 1.02%

A pair 0.072 um apart, the wide-strap minimum, read 0.90% and 1.01%. We did not take it: half
of that gain comes from how the analysis joins a partition's M6 middle to a strap within about
50 nm of it, and it leaves no margin to the spacing rule. The grid of 6563aba takes 431 to 435
M7 tracks over a partition, against 440 to 456 before. It has not been routed or run through
the DRC deck yet.

Flat timing's check of SPEF pins
--------------------------------

A copy of top-j-eco's SPEF with one partition pin in a net's connections renamed
(``*86380:ld_data[0]`` to ``ld_data[1]``, which the netlist connects elsewhere) drew no
warning from the SPEF reader, so flat timing's check of unexpected open pins did not see it.
The run failed on its hold miss alone (func FF, -62.3 ps). So that check is still not shown
failing on any input, and the reader accepts a wrong connection silently.

Flat timing in shift mode
-------------------------

Flat timing in shift mode counted 56,672 unconstrained endpoints: the SI and D pins of the
lanes', adders' and decoder's registers in every partition, the psum SRAMs' write data, and
the top's sum path and ingest. All lie behind clock gates. Held at 1, scan_en holds each gate's
SE at 1, and OpenSTA then passes no clock edge through the gate. flat_timing.tcl now holds the
163 gates' SE pins at 0 in shift mode, so the clock passes each gate on its enable, and scan_en
stays at 1 everywhere else (the reader's warning 1521 on those pins is expected and passed
over). Moving the case from the port to the scan flops' SE pins also cleared the count, but it
freed scan_en in the logic that it feeds, so we kept the first form. On top-j-eco's views:

.. list-table:: Flat timing in shift mode, top-j-eco
   :header-rows: 1

   * - corner
     - unconstrained endpoints
     - hold WNS (ps)
     - across a boundary (ps)
   * - SS, before (route-8)
     - 56,672
     - +3.6
     - +8.8
   * - SS, with the gates' SE at 0
     - 0
     - -5.1 (partition 5's xo_sum_data[23] to the sum path)
     - -5.1
   * - FF, before (route-8)
     - 56,672
     - -43.9
     - -9.1
   * - FF, with the gates' SE at 0
     - 0
     - -62.3 (the write-back path that misses in func mode too)
     - -9.1

Detailed routing and the ECO of top-k
-------------------------------------

Detailed routing took 3 h 40 min at eight threads (20.2 CPU hours, 21.7 GB at its peak), with
22 minutes of it beside another eight-thread run. Its six passes left 36,838, 9,547, 7,986,
1,478, 695 and 472 markers, against top-j's 34,725 to 257, and no antenna violation. 320 of
the 472 markers lie between x = 600 and 700 um, in the write-back, most of them shorts (235 in
all), so that window is crowded before any ECO. ``runs/pictures/wge_top-top-k-droute.png``
shows the routed database (9_droute.odb, drawn by flow/picture.tcl): the write-back's slot
registers are the dense block towards the east end of the spine. The ECO started at 7f4d3da, whose eco.tcl is
HEAD's, with make holding top-k's earlier stages. On extraction, before its balance::

    eco: before repair, on extracted parasitics
    worst slack max -135.08
    worst slack min -101.78
    tns max -20594.87
    eco: SS, clk_core, 304 branches, target 890.3 ps, latest 945.1 ps, 82.5 ps below the target

against -150.5, -94.0 and -27,179 on top-j. The tree's registers again came some 40 ps earlier
on extraction than on the routed estimate it was balanced on (target 890.3 against 932.1 ps),
so the ECO's balance is still needed.

.. list-table:: The ECO before its routing, top-j-eco and top-k
   :header-rows: 1

   * - step
     - top-j-eco setup / hold / TNS (ps)
     - top-k setup / hold / TNS (ps)
   * - on extraction
     - -150.5 / -94.0 / -27,179
     - -135.1 / -101.8 / -20,595
   * - after the clock changes (top-j-eco: balance and leaf split; top-k: balance)
     - -112.8 / -60.4 / -4,099
     - -104.8 / -23.2 / -2,284
   * - after repair, upsizing and (top-k) the second hold repair
     - +10.1 / -7.0 / 0
     - +7.6 / +1.3 / 0
   * - cells new, moved or resized; nets that lose their wires
     - 1,805; 2,178
     - 1,358; 1,668

The balance placed 314 pads on branches, 6 ahead of partition clock pins and 3 between the
sides. Its routing passes were still running when this record was written, and no sign-off
run was made on top-k.

Not run
-------

No sign-off run on top-k, and none of the project's own checks on it. Global routing of the
leaf split with the repeaters taken out (56b9f41) ran on top-k's tree stage only, in a scratch
build.
