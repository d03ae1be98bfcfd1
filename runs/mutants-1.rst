First mutant run
================

Run: ``signoff run signoff/wge_top.toml --only mutants -j 6`` on commit 93a20ad, the first
commit whose bench passed every run. It took 15 minutes.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 910 s
           note: all: set aside by rule, without proof, and redrawn: 21. Each changes only
           a RAM's idle pins, unused reads or order of words, or scan mode

The bars are 26 of 30 over all modules and 14 of 20 in control logic. Three of the 30 and
six of the 20 survived, so the control draw passed with no margin. Each survivor needs a
better test, and none has one yet:

.. list-table::
   :header-rows: 1

   * - draw
     - place
     - mutant
   * - all
     - wge_fp32_add.sv:25
     - NaN test of operand a loses its mantissa term (a NaN operand read as infinity)
   * - all
     - wge_lane_array.sv:62
     - reset term of a lane's clock-gate enable inverted
   * - all
     - wge_load_sender.sv:135
     - chunk of the chunk-end word latched on every cycle
   * - control
     - wge_row_control.sv:136
     - claim_old stuck at 1
   * - control
     - wge_apb_regs.sv:81
     - copy_busy inverted
   * - control
     - wge_skip_unit.sv:156
     - half-pass register never loaded
   * - control
     - wge_column_reader.sv:129 (twice)
     - lend entry matched to every thief
   * - control
     - wge_apb_regs.sv:69
     - read_ctrl taken on writes too

The FP32 adder mutant shows that no case merges a finite pass into a partial sum that is
already NaN on the adder's first operand, where the result must stay NaN. The lane-gate mutant needs a reset
while a lane's gate is closed. The column-reader mutants need two thieves holding rows of
one victim at the same time.

Second look
-----------

A later bench adds NaN and infinite partial sums to the specials case (commit 79dd8e3). A
hand-made copy of the adder mutant in every instance fails it, but the CI run of commit
0486061 still lists survivor 10. The drawn mutant sits in one instance only, adder 4 of
partition 6, and the new rows (10 to 13) belong to partition 1, so no NaN partial sum ever
reaches that adder. The test needs such rows in every partition and in every lane position.
