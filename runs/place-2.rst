Both levels placed, LANES=6
===========================

Run: ``make wge_partition-place wge_top-place`` on the RTL of commit 93a20ad, with the flow
as committed in 095d99d.
Eight threads, slow corner, 5% OCV, 30 ps uncertainty, ideal clocks, scan_en free.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - wge_partition
     - wge_top
   * - synthesized cells
     - 54,118 (8,004 flops)
     - 40,582 (10,272 flops)
   * - placed cells, taps aside
     - 55,027
     - 53,828
   * - core (um)
     - 213.68 x 106.65
     - 893.36 x 244.85
   * - utilization (cells and macros over core)
     - 56%
     - 89% (the partitions alone fill most of it)
   * - setup WNS / TNS (ps)
     - -11.1 / -21.3
     - -89.3 / -4,052
   * - hold WNS, not yet repaired (ps)
     - -9.8
     - -7.7

The partition is within the 56 ps target. Its three failing paths run from the partial-sum
bank's per-column index registers into the first stage of the FP32 adders, 20 to 21 levels
with about 920 ps of cell delay and 30 ps of wire, so logic depth dominates.

The top misses the target. Its worst paths, from the place stage's path summary:

.. code-block:: text

   -89.3  out_ready -> u_writeback.tile_sent_reg      14 levels after 500 ps outside, 180 ps of wire
   -74    out_ready -> u_writeback.beat_sent_reg
   -60    u_sum_path.read_pointer[4]_reg -> g_partition[7] xi_sum_data   25 levels
   -55    u_writeback.slot_full[6]_reg -> out_data                      24 to 28 levels

Diagnosis and next step
-----------------------

out_ready enters a round-robin choice before any register, and out_data is chosen after
the slot registers, so the top's stream ports carry logic on both sides of a long wire.
The fix is in the RTL: register out_ready, drive out_* straight from flops, and register
the selected return word before it leaves the centre of the spine.

The top is 3.6:1, wider than the plan's 3:1, because the partition is 213.7 um wide and the
spine needs only 25 um. Its height is set by the 363 west-edge pins at two tracks apart on
M4 and M6, not by the spine's cells (11.9 um at 50%).
