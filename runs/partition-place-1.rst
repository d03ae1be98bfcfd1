Partition, first placement
==========================

Run: ``make wge_partition-place`` on the partition RTL of the working tree at 21:20 on
22 December 2026 (the code committed as 2af960e, less a later split of the decoder's finish
stage), with the flow of commit 0114177. LANES was 8. Slow corner SS, 5% OCV, 30 ps setup
uncertainty, ideal clocks, scan flops in, no timing repair in the place stage yet.

What it showed
--------------

The synthesized partition is 63,478 cells, 9,788 of them flops, against the plan's 25,000
cells and about 4,000 flops. At 52% starting utilization the core is 222.6 x 111.5 um. The
six SRAMs fit the north edge with 44 um to spare, and the floorplan check passed every item.

.. code-block:: text

   Design area 13944 um^2 56% utilization.
   worst slack max -777.86
   worst slack min -9.48
   tns max -478364.81

The worst path starts at ``held_chunk[0]`` and runs through about 25 levels into the
decoder's ``block_nonempty`` registers. Three of its stages are HB1xp67 cells, which ABC
had picked as buffers with a fanout of ten each, at about 150 ps apiece.

Diagnosis and fix
-----------------

Two causes, one in each half. Synthesis was free to use the slow hold buffers as ordinary
buffers, so they are now in the synthesis don't-use list (on the lane alone this removed
735 of them and brought its slack to +276 ps). The decoder computed a row's block masks and
its finish condition in one cycle from a chunk select, which the RTL now splits over two
cycles. The place stage also gets repair_design and repair_timing.

Cell counts at the first synthesis
----------------------------------

From a scratch synthesis of the same RTL with the same don't-use list (before the buffering
and sizing of the flow):

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
   * - 8
     - 57,099
   * - 7
     - 55,650
   * - 6
     - 53,879

Every value is more than twice the planned 25,000, and 6 comes nearest, so LANES is set to
6. The lanes and their adders are less than half of the partition. Most of the rest is the
partial-sum bank and its returned-sum staging, which the next RTL round cuts.
