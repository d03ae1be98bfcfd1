Top placed after the output-stage fix
=====================================

Run: ``make wge_top-place`` on commit a3bba6e, eight threads, slow corner, 5% OCV, 30 ps
uncertainty, ideal clocks. The partition views came from the partition's placed database
of run place-2 (its RTL is unchanged since 93a20ad).

Before, the worst paths ran from out_ready through the write-back's round robin (-89 ps)
and from the return queues' read pointers to the far partitions' xi_sum pins (-60 ps), with
out_data chosen after the slot registers. The write-back now picks full slots into a
two-entry queue of slot pointers, so out_ready reaches only a few flops and a gate enable,
and out_* leave from flops. The return path uses one-hot pointers and a registered route
per victim. A first run with those changes gave -66.3 ps, all on out_ready to two counter
events whose flops sat at the west end, 337 ps of wire away, and those two flops were then
derived from the state after the edge instead.

.. list-table::
   :header-rows: 1

   * - figure
     - place-2
     - place-3
   * - synthesized cells
     - 40,582
     - 33,962
   * - flops
     - 10,272
     - 10,259
   * - setup WNS / TNS (ps)
     - -89.3 / -4,052
     - +7.5 / 0
   * - hold WNS, not repaired (ps)
     - -7.7
     - -7.5

.. code-block:: text

   slack  levels  cell_ps  wire_ps  start -> end
   7.5    16      517      23       in_data[222] -> u_ingest.chunk[2]_reg
   7.9    15      637      342      u_reset.core_pipe_n[1]_reg -> tile_sent[0]_reg
   10.1   11      528      431      u_reset.core_pipe_n[1]_reg -> u_load_sender.word_end[1]_reg

The reset pipeline's fan-out across the 890 um spine is now the longest wire. It is the
first candidate for the clock-tree stage, where a reset tree or one more pipeline register
per spine segment can take it.
