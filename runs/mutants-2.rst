Second mutant run
=================

Run: ``signoff run signoff/wge_top.toml --only bench,coverage,mutants -j 4`` on a clone of
commit b440e20 with the bench and cases of commit 9b9e588 (the RTL is that of 7d590dd).

The bench adds NaN and infinite partial sums in one row of every partition, so that each of
the 64 adders sees both on its first operand; tiles whose dense victim moves each chunk
(rotating) or whose first chunk is full (dense); two core resets in the middle of a dense
tile; and a malformed tile (a ten-word column, positions past 255) followed by a good one.
It stays at ten runs, 31.9 s of simulation together.

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
   * - all modules
     - 28 of 30 (one proved equivalent and redrawn, one set aside)
     - 26
   * - control logic
     - 19 of 20
     - 14

Coverage is 100% of lines and branches at both levels, with two exclusions at the top
(``signoff/wge_top.toml`` gives the reasons). Seven of the nine survivors of the first run
are caught now. Each new check was also seen to fail on a hand-made copy of its mutant in
every instance (the adder NaN mutant in all 64 adders, the half-pass mutant in all eight
partitions).

Survivors
---------

.. list-table::
   :header-rows: 1

   * - place
     - mutant
     - reading
   * - wge_lane_array.sv:62, partition 1 lane 3
     - reset term of the lane gate's enable inverted
     - The gate stays open after a reset, which costs power only. The lane's valid bits are
       already 0 whenever the gate is closed in reset. Only a random power-up state could show
       it. No test yet.
   * - wge_load_sender.sv:135
     - chunk-end chunk latched on every cycle
     - end_chunk is read only in the cycle after end_set, where both versions hold the same
       value. The prover did not finish, so it stands as a survivor, not as proved.
   * - wge_row_control.sv:136, partition 0
     - claim_old stuck at 1
     - Results stay exact. Partition 0 then waits at each chunk boundary instead of stealing
       (2,708 cycles for a trial tile instead of 2,521). The top bench has no per-partition
       bound on those bubbles. A mutant run at the partition level, where sc_idle and xo_req
       are ports, would see it; that run has not been made.
