Oronoco-WGE interface
=====================

This page fixes what is seen at the ports and registers of both levels, ``wge_top`` and
``wge_partition``. Everything here can be checked from outside the block. Numerics and the
order of work are in the specification, which this page relies on for the meaning of a
result.

Conventions
-----------

Every port is synchronous to ``clk_core`` unless the table says otherwise. A bus is
little-endian (bit 0 is the least significant). A one-cycle pulse is high for exactly one
rising edge of its clock. Samples are numbered 0 to 511 in a tile, and sample ``b`` of a tile
lies in chunk ``b / 32`` at position ``b % 32``. Rows are the 64 rows of dW (one per
activation column), and row ``r`` belongs to partition ``r / 8`` as its local row ``r % 8``.
Blocks ``k = 0..7`` are the eight-column groups of dY and of dW, so dW column ``j`` lies in
block ``j / 8`` at lane position ``j % 8``.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk_core
     - in
     - 1
     - 900 MHz core clock
   * - rst_core_n
     - in
     - 1
     - core reset, active low, synchronized inside
   * - clk_apb
     - in
     - 1
     - 100 MHz register clock, asynchronous to clk_core
   * - rst_apb_n
     - in
     - 1
     - register reset, active low, synchronized inside
   * - in_valid, in_ready
     - in, out
     - 1, 1
     - inbound stream handshake; a beat moves on a rising edge where both are 1
   * - in_data
     - in
     - 256
     - inbound beat
   * - in_last
     - in
     - 1
     - marks the last beat of a tile
   * - out_valid, out_ready
     - out, in
     - 1, 1
     - dW stream handshake
   * - out_data
     - out
     - 256
     - eight FP32 values of one (row, block)
   * - out_index
     - out
     - 9
     - ``{row[5:0], block[2:0]}`` of out_data
   * - out_last
     - out
     - 1
     - marks the 512th beat of a tile
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1 each
     - APB3 controls (clk_apb)
   * - apb_paddr
     - in
     - 12
     - byte address (clk_apb)
   * - apb_pwdata, apb_prdata
     - in, out
     - 32, 32
     - write and read data (clk_apb)
   * - apb_pready, apb_pslverr
     - out
     - 1, 1
     - APB3 completion and error (clk_apb)
   * - scan_en
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 9, 9
     - chains 0 to 7 are clk_core, chain ``p`` passing through the four chains of partition
       ``p`` in order, and chain 8 is clk_apb

Both streams follow the usual valid and ready rules. Once out_valid is 1, out_data,
out_index and out_last hold until the beat moves. The source of the inbound stream may hold
in_valid low for any number of cycles between beats.

Inbound stream
--------------

A tile is sent as 16 chunks in order, chunk ``c`` carrying samples ``32c`` to ``32c+31``.
Each chunk is a mask beat, then its gradient beats, then its activation beats, with no gap
in the order (the source may still pause). in_last is 1 on the last beat of chunk 15 and 0
on every other beat. A tile follows the previous one with no header.

Mask beat
   ``in_data[8s+7:8s]`` is the block mask of position ``s`` (0 to 31) of the chunk. Bit
   ``k`` of a mask is 1 when block ``k`` of that sample may hold a nonzero gradient. A block
   whose bit is 0 is an implicit zero block.

Gradient beats
   One 64-bit word for each set mask bit, in order of position and then block. Byte ``i``
   of a word (bits ``8i+7:8i``) is dY of column ``8k+i`` for that sample, in FP8 E5M2. Word
   ``w`` of a beat lies in ``in_data[64w+63:64w]``. The last gradient beat is padded with
   zero words. A chunk whose mask beat is all zero has no gradient beats.

Activation beats
   The compressed columns of rows 0 to 63 in order, as 64-bit column words packed four to
   a beat, low word first. Each row starts in a new word, but not in a new beat. The words
   after the end of row 63 in its beat are padding and must be zero.

A column word holds four 16-bit entries, entry ``e`` in bits ``16e+15:16e``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 15
     - valid
     - the entry holds a value
   * - 14
     - last
     - the entry ends the column
   * - 13:9
     - run
     - positions skipped since the previous entry of the column (or since position 0)
   * - 8
     - reserved
     - 0
   * - 7:0
     - value
     - X at that position, FP8 E4M3

For a column, the first valid entry is at position ``run``, and each further one at the
previous position plus ``1 + run``. Positions that no entry names are implicit zeros. The
entries after the one marked last in a word are zero. A column with no value is one word
whose entry 0 is ``valid = 0, last = 1`` (its run is ignored), and no other entry has
``valid = 0`` before the end of a column. Entries hold at most 32 values, and their
positions must stay below 32. An explicit entry may still hold a zero value (0x00 or 0x80),
which is then an explicit zero.

Example: positions 0, 1 and 5 of a column hold 0x38, 0xB8 and 0x40. The column is one word
with entries ``{1,0,0,0x38}``, ``{1,0,0,0xB8}``, ``{1,1,3,0x40}`` and a zero entry 3, which is
``0x0000_C640_80B8_8038``.

Stream errors
   A beat with in_last where chunk 15 does not end, or the end of chunk 15 without in_last,
   sets the sticky STATUS.format_error bit. The engine keeps counting chunks by content, so
   one misplaced in_last does not shift later tiles. Other malformed input (positions past
   31, a column of more than eight words) gives undefined values in its tile, which still
   has exactly 512 beats with out_last on the 512th, and the tiles after it are exact.

Flow control
   The stream ingest sends one 64-bit word a cycle to the partitions, so in_ready is high
   one cycle in four while gradient and activation beats load, and one cycle more after a
   chunk's chunk-end words. The activation beats of a chunk whose mask beat is all zero are
   dropped at one beat a cycle. Before the mask beat of chunk ``c+2`` is accepted, every
   partition must have finished chunk ``c``, returned sums included; in_ready stays low
   until then. Chunks are counted across tiles, so chunk 0 of a tile is chunk c+2 for chunk
   14 of the tile before.

dW stream
---------

Each beat carries one (row, block) of a tile: ``out_data[32i+31:32i]`` is dW of column
``8k+i`` of that row, in FP32. A tile gives exactly 512 beats, one for each (row, block).
The order of the beats is free: rows leave as their last merge lands, so the order depends
on the data and on work stealing. Within a row the blocks leave in order 0 to 7, and the
four partition words of a block are never split across beats. out_last is 1 on the 512th
beat of the tile. No beat of tile t+1 leaves before the 512th beat of tile t, so out_last
separates the tiles. A (row, block) that received no product in the whole tile is sent as
eight +0 values.

out_ready may stay low for any time, including more than two tiles. No result is lost or
overwritten: the engine then stops taking inbound beats once its buffers are full.

APB registers
-------------

APB3, 32-bit, in the clk_apb domain. A transfer completes when apb_pready is 1 in its access
phase. Registers in the clk_core domain (marked core below) are read through a snapshot: the
access phase holds apb_pready low until every bit of the value, taken in one clk_core cycle,
has crossed. A read or write of an address not in the table, or a write to a read-only
register, completes with apb_pslverr = 1 and changes nothing. A read of a core register while
the core is in reset completes with apb_pslverr = 1 and apb_prdata = 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5747_4531
     - constant
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0001
     - [0] steal_en: idle partitions may steal rows. [31:1] read 0, writes ignored
   * - 0x008
     - STATUS
     - RO core
     - 0
     - [0] busy: 1 from the acceptance of a tile's first beat until its 512th dW beat has
       been taken. [1] format_error (sticky, cleared by core reset or by COUNTER_CLEAR).
       [2] ctrl_synced: the core's copy of CTRL equals the register
   * - 0x00C
     - TILES
     - RO core
     - 0
     - tiles whose 512th beat has left
   * - 0x010
     - BEATS_IN
     - RO core
     - 0
     - accepted inbound beats
   * - 0x014
     - BEATS_OUT
     - RO core
     - 0
     - sent dW beats
   * - 0x018
     - STEALS
     - RO core
     - 0
     - steal requests granted by a victim
   * - 0x01C
     - REFUSALS
     - RO core
     - 0
     - steal requests answered with none
   * - 0x020
     - TILE_CYCLES
     - RO core
     - 0
     - clk_core cycles of the last finished tile, counted as below
   * - 0x024
     - COUNTER_CLEAR
     - WO
     - n/a
     - a write clears TILES, BEATS_IN, BEATS_OUT, STEALS, REFUSALS and format_error; reads give pslverr

Counters are 32 bits and wrap. TILE_CYCLES is the number of clk_core edges after the one
that accepts the tile's first beat, up to and including the one that takes its 512th dW
beat.

A write to CTRL is copied into clk_core by a request and acknowledge handshake and holds
apb_pready low until the core has taken it. While the core is in reset a CTRL write
completes at once, and the copy after the reset carries it. The copy is made again, with no
APB access, after each core reset and after each register reset, so the core always runs
with the value that a read of CTRL returns. Clearing steal_en stops new steal requests. A
steal already granted finishes.

A COUNTER_CLEAR write holds apb_pready low until the clear has acted in clk_core. While the
core is in reset it completes at once and does nothing else.

Resets
------

Each raw reset enters a two-flop synchronizer in the top. The core reset then reaches the
partitions through two pipeline registers.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - ports while held
   * - rst_core_n
     - 32 clk_core cycles and 3 clk_apb cycles
     - every clk_core register of both levels, every tile in flight, the counters and STATUS
     - in_ready 0, out_valid 0, a read of a core register ends with pslverr
   * - rst_apb_n
     - 4 clk_apb cycles
     - the APB registers (CTRL to its reset value) and any transfer in progress. A
       COUNTER_CLEAR write cut short may or may not have cleared the counters
     - apb_pready 0, apb_pslverr 0

Both resets enter synchronizers, so the ports take their reset values from about the
fourth clk_core edge (in_ready, out_valid) or the third clk_apb edge (apb_pready) after the
reset pin falls. The register side sees a core reset two or three clk_apb cycles late at
both ends, so a read that ends right after rst_core_n falls may still complete normally, and
reads of core registers end with pslverr until two or three clk_apb cycles after it rises.

After rst_core_n rises, in_ready stays low until the copy of CTRL has arrived in clk_core
(about 10 clk_apb cycles). The first beat after that is taken as the mask beat of chunk 0
of a new tile. A partial tile that was in flight is lost, and a source must restart it.
After rst_apb_n rises, CTRL is copied to the core again. The core keeps working through a
register reset, and the first APB access may come in the first clk_apb cycle after
rst_apb_n rises (it waits in its access phase while the copy completes).

With both resets asserted together, each must meet its own length. The lengths cover the
synchronizers, the reset pipeline, the clock gates (reset opens every functional gate) and
the handshakes between the two clocks.

Partition ports
---------------

Every signal port of ``wge_partition`` is registered at its pin, inputs by a flop next to
the input pin and outputs straight from a flop. The scan ports are the exception, since
scan_en drives the clock gates' test enables directly. The top adds one register stage on each path
between two partitions. Fields that go with a valid bit are don't-care while it is 0.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - clk_core, rst_core_n
     - in
     - 1, 1
     - clock and synchronous reset (the top's reset pipeline). rst_core_n must stay low for
       at least 4 clk_core cycles: pin register 1, local reset register 1, clock gate latch 1,
       first clearing edge 1. The top's pipeline passes on the 32-cycle minimum of its own pin
   * - scan_en, scan_in, scan_out
     - in, in, out
     - 1, 4, 4
     - scan, four clk_core chains
   * - ld_valid
     - in
     - 1
     - a load word for this partition
   * - ld_kind
     - in
     - 2
     - 0 mask, 1 gradient, 2 activation, 3 chunk end
   * - ld_chunk
     - in
     - 4
     - chunk of the word
   * - ld_addr
     - in
     - 8
     - mask: quarter in [1:0]. gradient: ``{position[4:0], block[2:0]}``. activation: ``{row[2:0], word[2:0]}``. chunk end: ignored
   * - ld_data
     - in
     - 64
     - mask: masks of positions ``8q`` to ``8q+7``, a byte each. gradient: the gradient word. activation: the column word. chunk end: ignored
   * - sc_work
     - out
     - 9
     - queued work of the current chunk: the sum of the value counts of the rows that may still be lent
   * - sc_idle
     - out
     - 1
     - no request outstanding, no stolen row held, and no own row that may be claimed now
       (none queued in a loaded chunk, or the next one waits on a lent row or on the tile
       t+2 rule). The skip unit may still be finishing its last row
   * - sc_done
     - out
     - 1
     - pulse: a chunk is finished, returned sums included (chunks finish in order)
   * - sc_steal_en
     - in
     - 1
     - CTRL.steal_en in clk_core
   * - xo_req
     - out
     - 1
     - pulse: steal request as a thief
   * - xi_req_valid, xi_req_thief
     - in
     - 1, 3
     - a steal request forwarded to this partition as the victim
   * - xo_col_valid, xo_col_none
     - out
     - 1, 1
     - a column word for a thief (valid), or the answer none (none with valid 0)
   * - xo_col_thief, xo_col_row, xo_col_chunk, xo_col_last
     - out
     - 3, 3, 4, 1
     - thief, local row, chunk, last word of the column
   * - xo_col_data
     - out
     - 64
     - the column word
   * - xi_col_valid, xi_col_none
     - in
     - 1, 1
     - a column word of a stolen row (valid), or none with valid 0 (from the victim or the
       scheduler)
   * - xi_col_victim, xi_col_row, xi_col_chunk, xi_col_last
     - in
     - 3, 3, 4, 1
     - victim, its local row, chunk, last word
   * - xi_col_data
     - in
     - 64
     - the column word
   * - xo_sum_valid
     - out
     - 1
     - a returned chunk-sum word as a thief
   * - xo_sum_victim, xo_sum_row, xo_sum_chunk, xo_sum_index
     - out
     - 3, 3, 4, 5
     - victim, its local row, chunk, ``{block[2:0], quarter[1:0]}``
   * - xo_sum_data
     - out
     - 64
     - FP32 sums of lanes ``2q`` (low) and ``2q+1`` (high)
   * - xi_sum_credit
     - in
     - 1
     - pulse: one more xo_sum word may be sent
   * - xi_sum_valid
     - in
     - 1
     - a returned chunk-sum word for this partition as the victim
   * - xi_sum_row, xi_sum_chunk, xi_sum_index, xi_sum_data
     - in
     - 3, 4, 5, 64
     - as on xo_sum
   * - xo_wb_valid
     - out
     - 1
     - a write-back word
   * - xo_wb_row, xo_wb_index
     - out
     - 3, 5
     - local row, ``{block[2:0], quarter[1:0]}``
   * - xo_wb_data
     - out
     - 64
     - FP32 dW of columns ``8k+2q`` (low) and ``8k+2q+1`` (high)
   * - xi_wb_credit
     - in
     - 1
     - pulse: one more xo_wb word may be sent

Load words
   The top sends a chunk's four mask words and its gradient words to every partition, and
   each row's column words only to the row's partition, then a chunk-end word to each
   partition once its own words are in. Every chunk has its four mask words and a chunk
   end, a chunk with an all-zero mask too. A partition starts a chunk only after its chunk
   end. Mask and gradient words go to the buffer of ``ld_chunk % 2``. Every gradient word
   of chunk c reaches a partition before the first xi_col word of a stolen row of chunk c.
   The partition does not wait for them.

Credits
   After reset a partition holds 4 sum credits and 8 write-back credits. It sends an xo_sum
   or xo_wb word only while it holds a credit of that kind, and each word spends one. The
   top returns a credit when it has passed a word on. Returned sums into xi_sum are never
   refused.

Write-back words
   A partition sends a row's eight blocks in order, each as quarters 0 to 3 in order, with
   no word of another row in between. A row leaves once its merge of chunk 15 has landed,
   returned sums included. The top forms one dW beat from the four quarters of a block.

Steal exchange
--------------

1. An idle partition T, with steal_en set, sends xo_req and waits for an answer. It sends
   no further request before the answer.
2. The scheduler takes at most one request a cycle. It forwards it on xi_req to the
   partition V (not T) with the largest sc_work, lowest index first on a tie, or answers
   none itself on T's xi_col when every other sc_work is 0.
3. V lends the last row of its current chunk (the chunk of its next own row) that is
   queued, that neither its decoder nor its skip unit has claimed, that is not lent in any
   chunk, whose earlier chunks are all merged or lent, and whose words of the tile before
   last have all been written back. It sends the row's column words on xo_col with
   ``last`` on the final one. With no such row it answers none. V takes a request every
   cycle and serves several lent columns at once. The first word of a new lend goes first,
   then a none, then the other columns' words, lowest thief first, so the words and answers
   for different thieves interleave on xo_col in no fixed order, and a thief's words can
   have gaps. A remote column read has priority over V's own decoder at V's activation SRAM.
4. The crossbar carries V's words to T's xi_col, with V's index in xi_col_victim. Without
   contention (no other request waiting at the scheduler) the first word reaches T at most 8
   cycles after T's xo_req.
5. T runs the stolen row against its own gradients of that chunk before any further own
   row, and returns all eight block sums, 32 words, on xo_sum, blocks 0 to 7, each as
   quarters 0 to 3 in order. The crossbar carries them to V's xi_sum. V merges each block
   as its fourth quarter arrives, ahead of its own lanes, and clears the lent mark after
   block 7.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that can meet
     - outcome
   * - scheduler
     - steal requests from several thieves in one cycle
     - one is forwarded a cycle, lowest partition index first among those waiting
   * - victim's activation SRAM
     - a remote column read and the victim's decoder
     - the remote read goes first
   * - victim's partial-sum SRAM
     - returned sums, a local merge and a write-back read
     - returned sums first, then the local merge, then write-back
   * - a partial-sum word
     - a merge while an earlier merge into the same word is still in flight
     - the later merge waits for the earlier write
   * - xi_sum of one victim
     - returned blocks from two thieves
     - the crossbar passes a block's four quarters in four consecutive cycles, lower thief
       index first, and the other thief waits on its credits. Quarters of two blocks never
       interleave at a victim
   * - dW stream
     - finished blocks from several partitions
     - round robin over partitions, one whole block a beat
   * - a row of tile t+2
     - its tile t words not yet written back
     - the partition neither starts nor lends the row until they have left
   * - CTRL
     - an APB write and the copy after a reset
     - the copy carries the register's value at the time the copy starts, and a write
       during a copy is copied after it
