Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working
concrete cases through it. A second reading of the plan added cases S1 to S4. Each fault
below was fixed in the plan or in the specification, and each has a test or run that covers
it. "Bench" runs are runs of the top-level testbench (``tb/wge_tb.sv``), selected by
``+test=``. The model is the Murphi model of the steal protocol under ``model/murphi``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The scheduler grants a row from a stale work count, and the victim has already
       started that row, so the row of one chunk is merged twice.
     - high
     - The victim owns its queue. The scheduler only forwards the request, and the victim
       lends its last unclaimed row or answers none.
     - Murphi model (ownership, each row and chunk merged once); bench ``steal``
   * - R2
     - Returns of one row lent in two chunks overtake each other, so the merge order and
       the rounding change, or a held return blocks the other and the chunk barrier never
       opens.
     - high
     - A row is never lent again while it is lent, and returned sums have their own adder
       input that never refuses a word.
     - Murphi model (order, deadlock); bench ``steal``
   * - R3
     - The plan put the SRAM pins on a short edge, so six macros did not fit the
       partition's width.
     - high
     - Real LEF sizes, all pins on the west long edge on M4, macros in facing pairs with
       10 um and 25 um channels.
     - Partition floorplan script at placement; CI floorplan check
   * - R4
     - Draining a tile only after its last merge makes the write-back tail about 520
       cycles, not 100.
     - medium
     - A row drains as soon as its chunk-15 merge lands, eight cycles a beat per partition.
     - Bench ``workload`` (tile_cycles on RTL, and on the top netlist at sign-off)
   * - R5
     - Core events counted in clk_apb are lost between handshakes.
     - medium
     - Counters and status live in clk_core, and a read takes a snapshot by handshake.
     - Bench ``apb`` (counters read during bursts)
   * - R6
     - Partial sums are never cleared between tiles, so a row with no product sends an
       old tile's values.
     - medium
     - A written bit per word and tile bank. A clear word reads as +0.
     - Bench ``backtoback`` (an all-zero row, an empty chunk-0 pass)
   * - R7
     - Reset does not reach flops behind a closed clock gate.
     - medium
     - The local reset is ORed into every functional gate enable, and the minimum reset
       length counts the gate and the deepest gated pipeline.
     - Bench ``resets``; a four-state Icarus run after reset is still to be written
   * - R8
     - Clustered zeros make chunks load-bound, and the tile takes about 10,900 cycles.
     - medium
     - The target workload is fixed as independent zeros, and chunks with no nonzero
       gradient block are dropped at one beat a cycle. The clustered case is measured,
       not held to the bound.
     - Bench ``clustered`` (cycles reported)
   * - S1
     - An out_ready stall of more than a tile lets tile t+2 overwrite a row of tile t that
       has not left yet, through the row's own merge or a steal return.
     - high
     - A partition neither starts nor lends a row of tile t+2 until that row's tile t words
       have all been written back.
     - Bench ``backpressure`` (out_ready low for more than two tiles)
   * - S2
     - Two partitions that hold each other's stolen rows can each wait for the other's
       return when own work runs before a held stolen row.
     - high
     - A held stolen row runs before the next own row, and the decoder claims no own row
       whose previous chunk is still lent.
     - Murphi model with two partitions that each lend and steal; bench ``steal``
   * - S3
     - The top's IR-drop run could count only the top's own cells and pass a grid that is
       too weak for the partitions' current.
     - medium
     - The top's drop analysis takes each partition's power from that partition's own
       sign-off run, which includes its six SRAMs at 3 mW each. The top run fails if the
       partition's run is missing.
     - Top sign-off run (ir), after a partition sign-off run; neither has run yet
   * - S4
     - After either reset alone the core can run with a CTRL value that differs from the
       register.
     - medium
     - CTRL is copied again after each reset of either clock, and in_ready stays low after
       a core reset until the copy has arrived.
     - Bench ``resets`` (CTRL.steal_en across each reset)
