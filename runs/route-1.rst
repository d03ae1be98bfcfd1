First full pass
===============

The partition went from synthesis to GDS and its hand-off views, and through a whole
``signoff run``. The top was placed from those views, and its clock tree did not converge.

Partition
---------

Flow of commit aa1759b (stages to the ECO), with the fill and views of commit efc6c9b, eight
threads. Synthesis flattens the kept units after mapping (53,957 cells, 7,942 flops), and the
SRAMs' fast-corner timing is read for the first time (a Liberty copy kept its library name
before, STA-1140).

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - notes
   * - placement
     - 8 min
     - ideal clocks
     -
     -
     - 56% utilization
   * - clock tree and repair
     - 4 min
     - +0.78 (estimated)
     - 0
     - +9.68
     - 2,527 hold buffers, the SRAM clock pins on leaf buffers of the register tree
   * - global route and repair
     - 12 min
     - +0.44 (routed estimate)
     - 0
     - +7.10
     - no overflow, 457,053 um, 259 hold buffers
   * - detailed route
     - 93 min
     - -23.7 (extracted)
     - -56.1
     - -0.40
     - 22,695 markers after the first pass, 4,103 after the second, 0 after the sixth
   * - ECO
     - 25 min
     -
     -
     -
     - two inputs buffered at their registers, 96 hold buffers, 132 nets rerouted, 0 markers

The detailed router took 93 minutes at eight threads, with other simulations on the machine;
each of its first three passes took about 20 minutes.

Sign-off of the routed partition
--------------------------------

``signoff run signoff/wge_partition.toml -j 6 --record`` on the database above, with the
RTL of commit 7d590dd. The figures and items that failed:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup func SS -0.6 ps at one endpoint (u_decoder.parity_reg to
       u_decoder.found_second[2]_reg); hold met at SS and FF in both modes
   * - electrical
     - 52 pins over the 320 ps slew limit at SS (worst u_ports.xo_col_data[22]_reg/D, 423 ps);
       scan_out[0], scan_out[1], scan_out[2] and xi_wb_credit meet logic with no buffer
   * - structure
     - 11 unread inputs not listed (the reserved and last bits of the column word, and the
       upper chunk bits of a returned sum); listed with their reasons after the run, not rerun
   * - drc, lvs, routing, grid, placement, macros, parasitics, corners
     - pass (LVS traces the GDS's metal to the cells' pins; the kit has no LVS deck)
   * - power, ir
     - pass, 46.7 mW on the workload; IR with ideal supplies over the 20 M6 pin shapes of
       each rail
   * - bench, gatesim, coverage, mutants, equiv, rtl
     - pass; gatesim 20 of 20 runs on both netlists; mutants pass with five survivors in the
       partition's own draw (wge_row_control.sv:228, wge_clock_gate.sv:9 test enable,
       wge_run_decoder.sv:102, wge_psum_bank.sv:117, wge_lane_array.sv:38), not yet read
   * - clocks, sdc, constrained, exceptions, crossings
     - pass

In all, 24 checks pass and three fail (``SIGNOFF FAIL``, 39 minutes at six cores).

The ECO stage now repairs slew on the extracted wires, which the run above did not have.

Own checks on the routed partition: the cell audit finds no withdrawn cell in
``11_final.odb`` or ``11_final.v``, 58,434 cells with SLVT at 0.3%. ``scripts/clock_report.sh``
at SS gives a mean insertion of 296.9 ps at the registers, 74.4 ps of skew over 7,942
registers and 28.3 ps over the 467 port registers; the SRAM clock pins arrive 18.7 to
54.5 ps after the registers' mean.

Top
---

Commit efc6c9b, with the routed partition's views. Placement first gave -933 ps on the
chains' last segments, from partition p's scan_out[3] across the die to the top's
scan_out[p]: repair leaves a net that a block's pin drives, and one that ends on a port.
With buffers at those partition pins and at every port, fixed beside the eight scan_out pins,
placement reached -105.1 ps, still on those two longest segments (g_partition[3] and
g_partition[7] to scan_out[3] and scan_out[7], 318 ps of wire).

The clock tree did not converge. Balancing the partitions' clock pins against their internal
insertion delay put 1,946 delay buffers into the register tree: the top's registers were
clocked 1,735 to 1,885 ps after the root, the partitions' pins at 715 ps. Before repair the
setup slack was -720 ps and the hold slack -628 ps, so the run was stopped.

A second try from the same placement, with ``-no_insertion_delay`` and three threads, gave
no delay buffers but the opposite spread: the partitions' clock pins at 1,535 ps and the
top's registers at 212 to 455 ps (setup -1,263 ps, hold -885 ps before repair). So the
partitions' pins are reached late before any balancing.

The path to a partition's clock pin shows why: at FF, clk_core passes the input buffer that
buffer_ports had put on every input, then 35 buffers (load_slew13312 to wire13270) that
placement's electrical repair strung along the net as if it were a signal, and reaches
g_partition[3].u_partition/clk_core at 493 ps; the tree is built below that chain. The clock
inputs now keep no port buffer (commit f2dfd7a).

With that fix (commit f2dfd7a, six threads) the top placed at -105.0 ps again, and the tree
with the blocks' insertion delay put 123 delay buffers in: the partitions' pins at about
517 ps, the top's registers up to 1,041 ps. Before repair the setup slack was -394.8 ps and
the hold slack -231.7 ps, a third of the first try's spread but still far from a tree that
closes; the top's registers take about a nanosecond of insertion along the 896 um spine.
Setup repair after the tree stalled at -226.8 ps after 210 passes, on the enable of the
write-back's output clock gate (u_writeback.u_output_clock), and the run was stopped there.

Next: a tree that does not balance the gated write-back branches by delay buffers (the top
has about 100 clock gates), or one built with -no_insertion_delay and useful skew at the
partition pins; and chains that leave each partition into the top's own flops, so that no
chain segment runs from a partition pin to the west edge.
