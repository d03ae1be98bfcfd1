Partition placed from a clean clone
===================================

Run: ``bash .ci/run`` in a fresh clone of commit bbb6600 with an empty HOME, which runs
``make wge_partition-place`` among the CI steps (eight threads). All twelve CI steps passed
in about 27 minutes, with other runs sharing the machine.

The partition's placement reached WNS -0.8 ps and TNS -0.8 ps, with hold at -9.5 ps before
any hold repair. The same synthesized netlist (same content key) had given -11.1 ps in run
place-2, where the place stage still ran the settings from before the flow was committed
(its stage key differs), so this clean run is the figure of record.

.. code-block:: text

   slack  levels  cell_ps  wire_ps  start -> end
   -0.8   20      906      26       u_psum.g_column[7].column_index[0]_reg -> u_psum.g_adder[7].u_add/a1_sign_reg
    3.0   21      919      31       u_psum.g_column[6].column_index[0]_reg -> u_psum.g_adder[6].u_add/a1_larger_significand[23]_reg
    4.1   22      962       5       u_lanes.g_lane[4].u_lane/l2_sign_reg -> u_lanes.g_lane[4].u_lane/accumulator[52]_reg
    5.4   23      953       5       u_control.old_parity_reg -> u_control.work_next[7]_reg
    7.7   17      875      32       u_skip.remaining[3]_reg -> u_grad0.u_ram/addr_in[3]

Every path near zero is logic depth (900 ps of cells against 30 ps of wire), so the next
gains are in the RTL: the partial-sum bank's column index into the adders' first stage,
and the lane's accumulate loop, which must stay one cycle.

A second clean clone (commit 0486061, same partition RTL and flow) gave WNS -1.3 ps and
TNS -2.5 ps. The synthesized netlists of the two runs have the same content key but
number their internal nets in a different order, so placement starts from a different
netlist text. Synthesis is therefore not yet repeatable to the bit, and the figures of
record move by about a picosecond between identical builds. The CI run of 0486061 passed
all twelve steps in about 26 minutes.
