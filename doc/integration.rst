Integration notes
=================

These notes are for the chip team that places ``wge_top`` in a compute tile. The ports,
stream formats and registers are in *Oronoco-WGE interface*, and the function in
*Oronoco-WGE specification*.

Hand-off views
--------------

The hand-off views of both levels (GDS, abstract LEF, Liberty for the slow, typical and
fast corners, netlist, SPEF and the SDC of each mode) are built under
``build/flow/LEVEL/views`` from a clean checkout by ``make LEVEL-views``. Each is written
from the level's routed and filled database (``11_final.odb``): the SPEF by OpenRCX, each
Liberty corner in a session of its own from that SPEF, and the abstract LEF with the
partition's reserved M6 tracks and its pin openings left free. In a partition's Liberty view,
each input's setup and hold is a table of the input's slew (5 to 320 ps) and the clock pin's slew
(5 to 120 ps), with the partition's own 5% OCV in it, and each clock-to-output arc is a table of
the clock pin's slew and the load, without derates. The view has one such arc for both analyses,
timed with the late delays inside, so the level above derates its early arcs by 0.89 in place of
0.95 (the lowest early over late ratio of the arcs is 0.943 at SS). Each view is checked against
the top's SDCs when it is written, and the build stops if they derate it by more than 0.95 times
that ratio. The clock pin's insertion is given at a slew of 30 ps. The partition's abstract
depends only on its floorplan and grid, and is written from its detailed routing database, as
are the timing views in ``build/flow/wge_partition/plan`` on which the top is placed and routed
before its ECO. The top's ECO, final database and views read the final views of the partition.
Figures that rest on the SRAM models are estimates, because those models have typical timing
only.

On the routed top (run top-p-eco, extracted parasitics) the final views read the worst setup and
hold path through every partition pin within 5 ps of flat timing at SS and FF, and where the two
differ by more, the view is the pessimistic one. A view gives an output's slew at the pin only,
so an output with a weak driver behind a long wire inside reads better in the view when the load
outside is large: on top-p before its ECO, xo_sum_data[26], driven by an INVx1 through about 30
um of wire, read 8.7 ps of setup better in the view at SS, with 21 fF on its driver and a hold
buffer outside. Keep the load at the xo_sum pins small, or time them flat
(``scripts/boundary_timing.sh``).

Clocks and resets
-----------------

``clk_core`` runs at 900 MHz and ``clk_apb`` at up to 100 MHz, with no phase relation
between them. Both clocks must run while either reset is applied, for at least the lengths
that the interface gives (32 clk_core cycles and 3 clk_apb cycles for rst_core_n, 4 clk_apb
cycles for rst_apb_n). ``clk_apb`` must run whenever ``clk_core`` runs, because after a core
reset in_ready waits for the copy of CTRL, which needs clk_apb. Both resets are synchronized
inside, so they may be driven from any source. A source should simply hold its first beat
until in_ready rises.

Streams
-------

The inbound stream and the dW stream are 256-bit valid/ready interfaces on clk_core with
the budgets below, counted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
   * - in_valid, in_data, in_last
     - arrive by 500 ps
   * - in_ready
     - needed by 445 ps before the edge
   * - out_valid, out_data, out_index, out_last
     - needed by 445 ps before the edge
   * - out_ready
     - arrives by 500 ps
   * - apb_*
     - 5 ns each way on clk_apb

The dW beats of a tile leave in an order that depends on the data, each tagged with its
row and block on out_index. A consumer that needs row order must reorder them. The engine
never drops or overwrites a result while out_ready is low, however long.

Scan
----

Shift mode runs both clocks at 100 MHz with scan_en at 1. Chains 0 to 7 are on clk_core
and chain 8 on clk_apb, so a tester shifts chain 8 with clk_apb. Every flop is on a chain,
and the clock gates are open while scan_en is 1.
