Oronoco-WGE specification
=========================

Oronoco-WGE computes the weight gradient dW = X^T x dY of one 64x64 output tile for a
training accelerator. X holds FP8 E4M3 activations and dY FP8 E5M2 gradients, both over a
batch of 512 samples. The engine reduces the batch in 16 chunks of 32 samples and sends the
64 x 64 FP32 results as 512 beats of eight values. The accelerator has 32 compute tiles with
one engine in each.

The engine is eight instances of one hardened partition, ``wge_partition``, around a top
level, ``wge_top``, in ASAP7 with the restricted cell list at 900 MHz. Row ``r`` of dW (the
products of activation column ``r``) belongs to partition ``r / 8`` for the whole tile. Each
partition keeps its own copy of every chunk's gradients, its own rows' compressed activation
columns and the partial sums of its rows. The top parses the inbound stream, broadcasts the
gradients, sends each column to its partition, moves work from busy partitions to idle ones
and sends the finished rows out.

What is seen at the ports and registers, the stream formats, the partition ports, the steal
exchange and the outcome where requests meet are fixed in *Oronoco-WGE interface*. This
document relies on it and does not repeat its tables.

Numerics
--------

Formats
~~~~~~~

An E4M3 code has a sign ``s``, a 4-bit exponent ``e`` and a 3-bit mantissa ``m`` with
bias 7. An E5M2 code has a 5-bit exponent and a 2-bit mantissa with bias 15.

.. list-table::
   :header-rows: 1

   * - format
     - e = 0
     - normal
     - special
     - largest
   * - E4M3 (X)
     - (m/8) x 2^-6
     - e = 1..15, (1 + m/8) x 2^(e-7)
     - 0x7F and 0xFF are NaN, no infinity
     - 448
   * - E5M2 (dY)
     - (m/4) x 2^-14
     - e = 1..30, (1 + m/4) x 2^(e-15)
     - e = 31 is infinity for m = 0, NaN otherwise
     - 57344

Note that E4M3 exponent 15 is a normal exponent except for mantissa 7, so 0x7E (448) and
0x7D (416) are ordinary values.

Exact product
~~~~~~~~~~~~~

Every product of an E4M3 and an E5M2 value is an integer multiple of 2^-25, and the lanes
keep it in that unit. With ``ma = {e_a != 0, m_a}`` (4 bits), ``ea = max(e_a, 1)``,
``mb = {e_b != 0, m_b}`` (3 bits) and ``eb = max(e_b, 1)``::

   |p| = (ma * mb) << (ea + eb - 2)        sign = s_a ^ s_b

``ma * mb`` is at most 105 (7 bits) and the shift is 0 to 43, so the magnitude fits in
50 bits. The smallest nonzero product is 2^-9 x 2^-16 = 2^-25, which is 1 in this unit.

A step is one sample ``b`` of one (row, block) where the activation is explicit (named by an
entry of the column) and the block's mask bit is 1. Lane ``j`` of block ``k`` takes
dY column ``8k + j``. Each step either gives a product or sets a flag:

.. list-table::
   :header-rows: 1

   * - operands of the step
     - effect
   * - either operand NaN
     - nan flag
   * - gradient infinite, activation zero (0x00 or 0x80)
     - nan flag
   * - gradient infinite, activation nonzero
     - pinf or ninf flag, by the sign ``s_a ^ s_b``
   * - any other case with a zero operand
     - product 0
   * - both finite and nonzero
     - the exact product

Implicit zeros, whether skipped by a zero run or by a mask bit of 0, are not steps. They
contribute nothing, even against an infinity or a NaN. An explicit zero (0x00, 0x80) in a
column entry, or a zero byte in a gradient word whose mask bit is 1, is a real operand, so
0 x inf gives NaN.

Pass sum and rounding
~~~~~~~~~~~~~~~~~~~~~

A pass is the set of steps of one (row, block, chunk), at most 32 of them. Each lane adds
its products exactly in a 56-bit two's-complement accumulator (32 x 105 x 2^43 < 2^55) and
keeps the nan, pinf and ninf flags sticky for the pass. The pass result is:

.. list-table::
   :header-rows: 1

   * - condition, in order
     - FP32 result
   * - nan flag, or both pinf and ninf
     - 0x7FC00000
   * - pinf
     - 0x7F800000
   * - ninf
     - 0xFF800000
   * - accumulator 0
     - 0x00000000 (+0)
   * - otherwise
     - accumulator x 2^-25 rounded to FP32, to nearest, ties to even

A finite pass result never overflows (its magnitude is below 2^30) and is never subnormal
(its magnitude is at least 2^-25).

Merge
~~~~~

Each (row, block) of a tile has eight FP32 partial sums, which start at +0. Every pass with
at least one step is merged into them with an IEEE 754 binary32 addition, rounded to nearest
even::

   dW[r][j] = fl(... fl(fl(0 + S_0) + S_1) ... + S_15)

where ``S_c`` is the rounded pass result of chunk ``c`` and the chunks are merged in order.
A pass with no step is not merged. Merging it would give the same bits, because -0 never
arises. The addition follows IEEE 754 for the special values. Every NaN result is the
canonical 0x7FC00000, inf + -inf is NaN, and an exact zero sum of nonzero operands is +0.
Every finite operand is 0 or a multiple of 2^-25 of magnitude at least 2^-25, so the adder
needs no subnormal support, and its behaviour on subnormal inputs is not defined. A finite
partial sum stays below 2^34 in magnitude, so it cannot overflow.

The result depends neither on the order of steps inside a pass nor on which partition
computed a pass. It does depend on the order of the merges, which is why returned sums of a
stolen row are merged in chunk order (see `Work stealing`_).

Examples
~~~~~~~~

The largest product is 448 x 57344. The codes are 0x7E (``ma = 14``, ``ea = 15``) and 0x7B
(``mb = 7``, ``eb = 30``), so ``|p| = 98 << 43`` units of 2^-25, which is 98 x 2^18 =
25,690,112, or 0x4BC40000 in FP32. A pass of 32 such steps sums to 3136 << 43, still below
2^55, and rounds to 0x4E440000.

The merge order changes the rounding. Suppose chunk 8 of a column gives exactly 2^24, chunk
9 gives +1 and chunk 10 gives -1. The first merge rounds 2^24 + 1 to 2^24 (a tie, to even)
and the second gives 16,777,215 (0x4B7FFFFF). With -1 in chunk 9 and +1 in chunk 10 the
result is 16,777,216 (0x4B800000). The same products inside one pass are summed exactly
and give 0x4B800000. In the same way 448 x 57344 + 1 in one pass rounds to
25,690,112 (at this magnitude the spacing is 2), and a later pass of -448 x 57344 leaves +0,
not 1. The ``specials`` case carries these columns.

Order of work
-------------

In each chunk a partition takes its own rows in ascending order. For each row it takes the
blocks ``k = 0..7`` in order, and for each block the samples in ascending order where the
activation is explicit and the block's mask bit is 1. The skip unit issues one such step a
cycle and moves to the next non-empty block or row with no bubble. A row lent to another
partition is computed there in the same order (see `Work stealing`_).

The lane count is the parameter ``LANES`` (6 to 8), and it is 6. The first synthesis gave
the partition 57,099 cells at 8 lanes, 55,650 at 7 and 53,879 at 6, all more than twice the
planned 25,000, and 6 is the value nearest the plan. With ``LANES = L`` below 8,
each (row, block) runs as two half passes over the same steps. The first covers columns
``8k`` to ``8k + L - 1`` and the second ``8k + L`` to ``8k + 7`` with ``8 - L`` lanes
active. The results are bit-identical to 8 lanes, and the throughput bound doubles to 20,000
cycles.

Partition
---------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - work
   * - loader
     - writes mask words into flops and gradient and column words into the SRAMs of
       ``ld_chunk % 2``, and records each chunk end
   * - run decoder
     - reads a row's column words (from the local activation SRAM, or from xi_col for a
       stolen row) and builds its 32-bit explicit mask, its 32 values and its eight
       non-empty block bits, one word a cycle, one row ahead of the skip unit
   * - skip unit
     - issues the steps of the current row and the gradient SRAM reads
   * - lanes (x LANES)
     - exact products, pass accumulation and FP32 rounding
   * - partial-sum bank
     - eight FP32 adders, the two psum SRAMs, written bits, returned sums and write-back
   * - row control
     - chunk queue, work count, steal service as victim and stolen work as thief, write-back
       order and chunk release

Skip unit
~~~~~~~~~

The skip unit holds ``mask = act_mask & grad_mask[k]`` of the current (row, block). Each
cycle it emits the lowest set position ``p``, clears it, and reads the gradient word at
``{p, k}`` from the gradient SRAM of the chunk. The mask of the next non-empty (row, block)
is formed one cycle ahead in a second register, so when the current mask has one bit left
the loop loads the next one. The loop is a 32-bit find-first-set, the clear and a 2:1
select, and it stays inside one cycle. Rows with no step are skipped by the decoder and cost
the skip unit no cycle. The unit also marks the first and the last step of each pass.

Lane pipeline
~~~~~~~~~~~~~

The step cycle is S. Gradient data leaves the SRAM in cycle S+1 and meets the activation
value, which is registered alongside, at L1.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - S
     - S
     - step issue, gradient SRAM read
   * - L1
     - S+1
     - FP8 decode, special flags, 4 x 3 significand product
   * - L2
     - S+2
     - alignment into the 50-bit field, sign
   * - L3
     - S+3
     - exact 56-bit accumulate, a one-cycle loop. The first step of a pass loads instead of
       adding, so passes follow each other with no gap
   * - R1
     - S+4
     - magnitude and leading-zero count of the sum after the pass's last step
   * - R2
     - S+5
     - normalize
   * - R3
     - S+6
     - round to nearest even, FP32 pack, special results

R1 reads the accumulator in the cycle after the pass's last step, before the next pass's
first product replaces it, so the sum needs no copy. R3 registers the pass result at the end
of cycle S+6. Clock gates sit on the lanes, the adders and the decoder.

Partial-sum bank
~~~~~~~~~~~~~~~~

The bank holds one 256-bit word (eight FP32 values) for each of the partition's 8 rows and
8 blocks in each of two SRAMs, psum0 for even tiles and psum1 for odd ones. The macros are
single-port, so a merge takes two accesses, a read and, four cycles later, a write of the
whole word. The eight FP32 adders take the read word and the pass result in four stages.
A pass result waits in a four-entry queue, and the skip unit stalls while the queue is full.
With a two-entry queue the workload tile took about 2,300 cycles longer at 8 lanes.

Each word has a written bit for its tile bank (128 bits). A word whose bit is clear reads as
+0, so the first merge of a tile writes without reading old data, and a (row, block) with no
step in the whole tile is sent as eight +0 values. The bit is set by the first merge and
cleared by reset and when the word is read for write-back, so the macros need no clearing.

Access priority at the bank is returned sums, then the local merge, then write-back reads.
The crossbar delivers a returned block's four quarters to the victim with no quarter of
another block in between. The bank keeps quarters 0 to 2 in one 192-bit register and
merges the block as the fourth arrives, on the adders' own input ahead of the local queue.
Two returned blocks can wait, and local merges pause from a block's third quarter until
its fourth, so a return always finds a free entry. Returns are never refused, so a return never
waits behind work that waits for it. A merge whose word still has an earlier merge in flight
waits for that write.

A row is final when its chunk-15 merge has landed, returned sums included. Row control then
sends it on xo_wb, blocks 0 to 7, each block as quarters 0 to 3 on consecutive cycles, one
block every eight cycles, while it holds write-back credits, one row at a time, the
lowest-numbered final row first.

Row control
~~~~~~~~~~~

For each row of the current chunk, row control knows whether it is queued, claimed by the
decoder, lent, or done. The work count on sc_work is the sum of the value counts of the
queued rows that may still be lent. It keeps the lend candidate, the last queued row that is
neither claimed nor lent, in a register, so a steal request is answered with no search. A
chunk is finished when every row is done and every lent row's sums have been merged, and
the partition then pulses sc_done. Chunks finish in order.

The buffer rules that keep results correct are:

* The decoder claims no own row whose previous chunk is still lent, so no merge of chunk
  c+1 can overtake the returned sums of chunk c.
* A row is not lent again while an earlier chunk of it is still lent.
* Row r of chunk c+1 is lent only when row r of every earlier chunk is merged or lent.
  Without this rule a victim could lend row r of chunk c+1 while its own lanes still run
  row r of chunk c, and a short stolen pass would then merge first. The steal model found
  this case (see *Steal protocol model*).
* A held stolen row runs before the next own row. While a steal request is outstanding the
  decoder claims no own row, so the stolen column words, which come with no flow control,
  always find the decoder's next-row register free.
* A partition neither starts nor lends a row of tile t+2 until all eight words of that row
  from tile t have left on xo_wb. A blocked row does not count in sc_work. This keeps a
  result of tile t intact through an out_ready stall of any length.
* The activation buffer of chunk c is not reloaded until the partition has finished chunk
  c and no read of a lent row is pending.
* A thief runs a stolen row of chunk c only once its loader holds every gradient word of
  chunk c. The load order ensures this with no wait. A victim lends a row of chunk c only
  after its chunk end, and the load sender sends that chunk end at least nine load words
  after the chunk's last gradient word (a column word for each of partition 0's eight rows,
  then the chunk end). The trunk's taps differ by at most three cycles, so every partition
  holds the gradients about ten cycles before a stolen word can reach it.
* A chunk whose masks are all zero is finished as soon as its chunk end arrives. Its
  activation words never reach the partition, so the activation buffer still holds chunk
  c-2 and is not read.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - selected by
     - address
     - content
   * - act0, act1
     - fakeram_256x64
     - chunk parity
     - ``{2'b00, row[2:0], word[2:0]}``
     - compressed columns of the partition's rows
   * - grad0, grad1
     - fakeram_256x64
     - chunk parity
     - ``{position[4:0], block[2:0]}``
     - gradient words, only those whose mask bit is 1 are written
   * - psum0, psum1
     - fakeram7_64x256
     - tile parity
     - ``{row[2:0], block[2:0]}``
     - FP32 partial sums, lane ``j`` in bits ``32j+31:32j``

A column has at most 32 values, so at most eight words, and the activation macros use 64 of
their 256 words. The gradient macros are full. A gradient word whose mask bit is 0 is never
read, because the skip unit issues no step for it. The masks themselves (256 bits a chunk)
live in flops, two chunks deep.

The activation macro of the running chunk serves the decoder and remote column reads (the
remote read first). The other one takes loads. The gradient macro of the running chunk
serves only the skip unit. The psum macro of the running tile serves merges and write-back
reads, and the other holds the previous tile's rows until they have left. The 256x64 macro
comes with a behavioural model. The 64x256 macro ships only an empty stub, so the project
writes its model. Both have typical timing only, which sign-off derates by 10%, so every
figure that rests on them is an estimate.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - work
   * - stream ingest
     - parses the inbound beats by content, checks in_last, splits beats into 64-bit load
       words, one a cycle, and drops the activation beats of an all-zero-mask chunk at one
       beat a cycle
   * - gradient broadcast
     - pipelined load trunk along the spine to the eight load ports, a register stage about
       every 200 um
   * - scheduler
     - work counts, steal requests, victim choice, chunk barrier
   * - steal crossbar
     - column and sum paths between any two partitions, one register stage each way at the
       centre of the spine
   * - dW write-back
     - gathers four quarters into a beat for each partition and sends beats round robin over
       the partitions
   * - APB registers
     - register file in clk_apb, with counters and status kept in clk_core and read by
       snapshot

The ingest counts chunks by content and ends a tile after its 16th chunk, so one misplaced
in_last sets STATUS.format_error and shifts nothing. Chunks are counted on across tiles, so
chunk 0 of a tile is the chunk after chunk 15 of the previous one for the buffers and the
chunk barrier.

The write-back sends no beat of tile t+1 before the 512th beat of tile t. After a
partition's 64th block of a tile it takes no further word from that partition until the
tile's last beat has left. Without this rule an out_ready stall longer than a tile would let
a partition's next-tile rows overtake another partition's rows, and out_last and the tile of
a beat would no longer be known from the stream. For an all-zero-mask chunk the
partitions receive the four zero mask words and their chunk ends, and nothing else.

Work stealing
-------------

Partitions that have finished their own rows of a chunk take queued rows from the most
loaded partition. The scheduler's copy of each work count is a few cycles old, so the
victim, not the scheduler, decides which row it gives.

1. An idle partition T, with steal_en set, sends one request and waits for the answer.
2. The scheduler forwards it to the partition V with the largest work count, lowest index
   first on a tie, or answers none when every other count is 0. It forwards at most one
   request a cycle.
3. V lends its lend candidate for its current chunk, marks it lent and starts reading its
   column at once, or answers none.
4. T decodes the column words as they arrive and runs the row against its own copy of that
   chunk's gradients before any further own row.
5. T returns the eight rounded block sums, 32 words, through the crossbar. V merges each
   block on the returned-sum input and clears the lent mark after block 7.

The rules of `Row control`_ complete the protocol. Together they give two properties. A lent
row always finishes, because the thief runs it first and the victim accepts its sums at any
time, so no partition waits on a return while the return waits on it. Returned sums of one
row are merged in chunk order, because the row is not lent again and its next chunk is not
claimed until they have landed. The exchange, with the port delays and the decoder's
look-ahead, is to be model-checked in Murphi at two chunks, with two partitions that each
lend to and steal from the other.

The first column word must reach T within 8 cycles of its request. We count the clock edges
from the one that loads T's request into its xo_req port register. Each step below ends on a
register, and the longest wire in the budget runs from a corner partition to the centre of
the spine, about 400 um.

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
     - work before it
   * - 1
     - T's xo_req
     - T is idle with steal_en set
   * - 2
     - top request stage
     - T to the centre of the spine, victim choice from the registered work counts
   * - 3
     - V's xi_req
     - centre to V
   * - 4
     - V's activation SRAM address
     - grant of the lend candidate, lent mark, arbitration (the remote read first)
   * - 5
     - V's xo_col
     - SRAM read of word 0
   * - 6
     - top crossbar stage
     - V to the centre of the spine
   * - 7
     - T's xi_col
     - centre to T
   * - 8
     - T's decoder
     - decode of word 0

Word 0 is in T's port register at edge 7 and decoded at edge 8, which is the limit. The
later words follow one a cycle unless V is serving other columns. The bound holds without
contention. A request that waits at the scheduler behind another one is late by that wait.

Throughput
----------

The target is a 64 x 64 tile over 512 samples in at most 10,000 cycles at 8 lanes, measured
from the first accepted beat of a tile to its 512th dW beat. The workload has independent
zeros at 50% per activation element and per (sample, block).

Compute. A pass has on average 32 x 0.5 x 0.5 = 8 steps, so a partition has 8 x 8 x 8 = 512
steps a chunk and 8,192 a tile. The ``workload`` case has 8,046 steps a partition on
average, and the partitions' totals lie between 7,879 and 8,130.

Load. One 64-bit word goes to the partitions each cycle. A chunk carries 4 mask words, on
average 128 gradient words and 64 columns of about 16 values. A column of ``n`` values takes
``ceil(n/4)`` words, 4.4 on average, so a chunk is about 4 + 128 + 280 = 412 words, or 412
cycles against 512 of compute. The ``workload`` case averages 411 words a chunk, at most
434. Loads therefore keep ahead of compute. Chunk c+2 starts loading when every partition
has finished chunk c, and the last partition's columns arrive about 412 cycles later, while
the partitions still have about 512 cycles of chunk c+1.

Start. A partition starts chunk 0 when its chunk end arrives, after the mask and gradient
words and the columns of the rows before its own. That is about 180 cycles for partition 0
and about 35 more for each following partition. Stealing spreads the rows, so the start
costs about the mean of these delays, about 300 cycles.

Tail. During chunk 15 each partition finishes a row about every 64 cycles, so the eight
partitions' rows become final at about one beat a cycle, which is the rate of the dW stream.
The last eight rows finish together and give 64 beats. With the merge, the write-back read,
the port registers and the spine stages, the tail is about 100 cycles.

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - start before the partitions are busy
     - 300
   * - compute, 16 chunks of about 503 steps
     - 8,046
   * - steal latency and row granularity (estimated at 10 steals a chunk, 10 cycles each,
       spread over 8 partitions)
     - 200
   * - write-back tail
     - 100
   * - total
     - about 8,650

At 6 lanes every block takes two half passes, so compute doubles and the bound is 20,000
cycles. The ``workload`` bench run measured 16,522 cycles at 6 lanes (commit 93a20ad), and
8,637 at 8 lanes before the lane count was set.

The margin to 10,000 at 8 lanes is about 1,350 cycles (13%). It holds only if the skip unit and the
lanes issue with no bubble at block, row and chunk boundaries, and if pass results rarely
fill the merge queue.

Clustered zeros are not the target. When the gradient blocks are nonzero only for samples 0
to 255, chunks 0 to 7 carry 540 load words and 1,024 steps a partition each, and chunks 8 to
15 are dropped at about 71 beats each. Chunk 9 can enter only after chunk 7 is finished,
every row becomes final at once when chunk 15 ends, and 512 beats then leave at one a
cycle. The estimate is about 390 + 8,192 + 500 + 512, about 9,600 cycles. The ``clustered``
case measures it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - domain
   * - clk_core
     - 900 MHz (1.111 ns)
     - partitions, streams, ingest, scheduler, crossbar, write-back, counters and status
   * - clk_apb
     - 100 MHz, asynchronous to clk_core
     - APB registers

The library has no flop with an asynchronous set or reset, so every register is reset
synchronously. Each raw reset enters a two-flop synchronizer in the top, and the core reset
reaches the partitions and the top's units through two pipeline registers. The local reset
is ORed into every functional clock gate enable, so a reset reaches flops behind a closed
gate. Data flops with no reset are qualified by valid bits that have one. The reset lengths, the port behaviour
while a reset is held and the recovery after it are given in *Oronoco-WGE interface*,
section Resets. The lengths are derived as follows.

.. list-table::
   :header-rows: 1

   * - reset
     - what it must pass
     - cycles needed
     - minimum length
   * - rst_core_n, clk_core side
     - synchronizer 2, reset pipeline 2, clock gate latch 1, first clearing edge 1
     - 6 clk_core
     - 32 clk_core
   * - rst_core_n, clk_apb side
     - two-flop synchronizer into clk_apb, which must sample it low at any phase, and the
       abort of a snapshot read in progress
     - 3 clk_apb
     - 3 clk_apb
   * - rst_apb_n
     - synchronizer 2, clearing edge 1, restart of the CTRL copy handshake 1
     - 4 clk_apb
     - 4 clk_apb

The 32 clk_core cycles leave 26 cycles in hand for the gate and reset tree at the slow
corner. A core reset alone clears every tile in flight and the counters, keeps in_ready and
out_valid low, and ends APB reads of core registers with pslverr. After it, in_ready stays
low until the CTRL copy has arrived. A register reset alone returns CTRL to its reset value
and copies it to the core again while the core keeps working. With both asserted together,
each must meet its own length, and the copy takes place after both have ended.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In shift mode both clocks run at 100 MHz, scan_en is 1
and every flop shifts. The chains are split by clock.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - clock
     - content
   * - wge_partition
     - 4
     - clk_core
     - every partition flop, 1,984 to 1,987 on each chain (7,945 flops)
   * - wge_top
     - 8 (chains 0 to 7)
     - clk_core
     - chain ``p`` passes an eighth of the top's core flops and then partition ``p``'s four
       chains in series, 9,253 or 9,257 flops
   * - wge_top
     - 1 (chain 8)
     - clk_apb
     - the APB registers and the clk_apb synchronizers

Every flop is on a chain, the synchronizers and the SRAM wrappers' flops included. Clock
gates take scan_en as their test enable. No chain ends on the first stage of a synchronizer.
A chain starts at the flop nearest its scan_in pin and, where it ends on a scan_out port, ends
at the flop nearest that pin, so that the scan ports are registered at their pins as well.
A full load of the longest chain takes 9,257 cycles, 93 us at 100 MHz. The chain lengths are
those that the scan shift run traced on the placed databases.

Floorplan and clocking
----------------------

Partition
~~~~~~~~~

The starting utilization, (standard cells + macros) / core, is 52% on the synthesized
netlist. The six macros take 4 x 16.72 x 42.0 + 2 x 33.25 x 46.8 = 5,921 um^2. With about
3,000 to 3,300 um^2 of cells the core is about 17,100 to 17,700 um^2, and we plan
186 x 93 um (2:1). The floorplan script computes the exact size from the netlist.

The six macros stand in one row along the north edge, flush with it, in facing pairs around
the logic that uses them. act0 and act1 flank the run decoder, grad0 and grad1 the skip unit
and lane operand stage, psum0 and psum1 the partial-sum adders. Every macro pin is on its
west (long) edge on M4, and the second macro of each pair is mirrored (MY), so each pair
faces a channel. The row is 133.4 um of macros, about 10 um of channel for each of the act
and grad pairs (64-bit ports) and about 25 um for the psum pair (1,040 signal pins and the
first adder stage). That leaves about 7.6 um of the 186 um for halos and edges, so the row
is checked against the LEF sizes before any other placement, and the outline grows if it
does not hold. The lanes fill the south half, below the grad and psum pairs, and the loader
lines the south edge. Every port register stands within 6 um of the south edge, beside its pin
group, and its buffers and inverters to the pin with it, so that the top's timing of a port
does not depend on wires inside the partition. Placed freely, registers of the column and load
ports stood up to 100 um from their pins.

All 493 partition pins are on the south edge, which faces the spine, on M5 and at least four
tracks (0.192 um) apart. They take about 95 um of the 186 um edge. The partition routes on
M1 to M6 and keeps every third M6 track free of its own wires for the top. Its M6 power
straps are the only exception, and their width counts against its own two thirds.

Top
~~~

The top is about 780 x 260 um (3:1). Partitions 0 to 3 stand in a row north of a central
spine, unmirrored with their pins facing south. Partitions 4 to 7 stand south of it,
mirrored about the x axis (MX) with their pins facing north. Four partitions and three
channels of 12 um give 4 x 186 + 3 x 12 = 780 um, and two rows and a 60 um spine give
246 um plus the edges. The channels between partitions are plain and at most 12 um wide.

The spine carries the long buses on M4 and M6 and the top's cells. Stream ingest and the APB
registers sit at its west end, with the ``in_``, ``apb_``, clock and reset pins on the
west edge. The scheduler and the crossbar stages sit at its centre, and the write-back at
its east end with the ``out_`` pins on the east edge. The write-back's read pointer, its two
full flags and its sent flag, which out_ready steers, are placed within 30 um of the out_ready
pin. The scan ports of chains 0, 1, 4, 5 and
8 are on the west edge and those of chains 2, 3, 6 and 7, which pass the eastern partitions,
on the east edge (355 and 276 pins). A chain's last hop, from its partition's scan output to
its scan_out port, is then at most about half the die long. The edge pins
lie within the spine's height on M4 and M6, at least two tracks apart. The farthest steal
pair is partitions 0 and 7, each about 400 um of wire from the centre.

The top routes signals on M2 to M7, over the partitions only on M7 and on the free M6
tracks. A cut through the spine just west of the centre crosses about 1,600 wires (the
column and sum paths of four partitions both ways, four write-back paths and the load
trunk). The spine offers about 1,250 M4 and 940 M6 tracks and the free M6 tracks over the
two partition rows about 970 more, so these buses take about half of that capacity. The
floorplan script sizes the spine for this: half of all partition signal pins (1,972) may
take two thirds of the M4 and M6 tracks, which needs 81.1 um and with the rows' grid gives a
spine of 81.27 um and a die of 895.75 x 305.30 um (2.93:1). The rest of the tracks serve the
cells' own wiring. Two smaller spines failed in global routing. One sized only for the cells
and the edge pins (24.57 um) overflowed along the spine. One that gave the buses every track
(54.27 um) still overflowed at the write-back, where the 16 beat slots and their output
select stand, and had not cleared after 49 extra iterations. The top also holds back less of
each layer for pin access than the partition does (0.15 on M2 down to 0.05 on M7).
The mirrored partitions must land their free M6 tracks on the top's grid, so the floorplan
script shifts a lower-row partition by up to two M6 pitches (0.128 um) where needed.

Clock and reset trees
~~~~~~~~~~~~~~~~~~~~~

clk_core and clk_apb enter at the west edge. Each partition builds its own clk_core tree, and
its registers see the clock a mean of about 246 ps (SS, the slow view's figure) after its clock pin. Every path
between a partition and the top starts or ends on a partition port register, so the top
places its own registers at that same mean arrival.

The top's tree builder never sees the partitions' clock pins. They hang on a trunk of their
own, built by the clock tree script from the pin positions. BUFx12 repeaters at most 120 um
apart run along the spine from the clk_core pin to the middle of the eight partition pins.
From there the trunk splits in halves, east and west, then again within each half, and ends
in one buffer beside each pin. The partitions stand symmetric about that middle, so every pin
sees the same wire and the same cells, about 535 ps at SS with placement parasitics. The
top's own registers and clock gates get an ordinary tree from the same pin. That tree
balances the branches behind clock gates against the ungated registers only coarsely. On the
placed top each gate's registers arrived within 10 ps of each other, but the gates spread from
813 to 985 ps at SS and the ungated leaves from 842 to 967 ps, which cost thousands of hold
buffers and left the input registers of the stream 100 ps late for their port budget. So the
script pads each early gate at its clock pin, and each early leaf of the ungated tree ahead of
its leaf buffer, with LVT buffers, until every branch's mean lies within 10 ps of the latest.
A repair buffer that a leaf drives beside its own registers belongs to that leaf's branch,
since the leaf's pads delay it too.
The script then compares the mean arrival at the top's registers with the trunk's arrival
plus the partition's mean insertion, which the partition's slow Liberty view comes with, and adds LVT buffers at
the root of the earlier side until the two agree within 5 ps.

Routed clock wires do not follow the placement estimate. Some nets go round the spine's buses
or down to the lower layers, and on the placed top a few trunk and tree nets came out 20 to
100 ps slower, which spread the registers over 210 ps once globally routed. So the top's clock
nets are routed on M4 to M7 only, and global routing repeats the balance on its own estimates:
branches are padded to within 10 ps of the 95th percentile of their clock, the partition pins
to within 10 ps of the latest, and then the two sides, before any repair at that stage.

Before that balance, global routing splits every leaf whose registers spread over more than
60 um (width and height together). The tree builder's clusters, 50 um across when built,
spread up to 280 um in the write-back, where the far register saw a 220 ps clock edge. The
repeaters that the tree builder put on a leaf net come out first, since they left those
registers a stage deeper than the rest. Each group of registers but the nearest then gets a
copy of the leaf buffer, halfway between the leaf buffer and the group, and the balance pads
the new leaves with the others. The ECO repeats the balance on extracted parasitics.

clk_apb drives only the APB block at the west end. The core reset pipeline has its first
register at the west end. Its second stage has a flop of its own for each partition and each
top unit, so that no one flop drives every reset and clock gate enable across the die.
Synthesis keeps these copies apart.

Power
~~~~~

The partition has M1 and M2 rails and M5 and M6 straps, M5 crossing the macros' M4 supply
pins. The top has M7, M8 and M9 straps, with M8 and M9 carrying the bulk and stacked down
to the partitions' M6 supply pins. The static IR-drop limit of 2.5% per rail is shared, 1.0%
inside the partition and 1.5% in the top, since the two drops add. Each SRAM is taken at
3 mW, 18 mW a partition. In the top's analysis each partition draws its logic power plus
those 18 mW at its M6 supply pins. The analysis draws that current from the middle of each
of the partition's M6 straps, so the top's M7 straps come in VSS and VDD pairs, one pair over
the middle of every partition and the others at the same pitch of about 10.7 um between them.
The two straps of a pair stand 0.096 um apart, so that each lies 0.32 um from the middle. M8
straps are 1.6 um wide on a 5.421 um pitch, over the partitions' M6 straps, so that M7 carries a
partition's current less than 0.5 um to M8. M9 straps are 1.6 um wide on a 5.4 um pitch.

The bumps are 16 um square. Their columns stand a quarter of the partition spacing apart
(56.352 um) and their rows a quarter of the partition row spacing (48.032 um), so that one
column and one row cross the middle of every partition. Each grid point has a VDD bump 12.2 um
above it and a VSS bump 12.2 um below it, 180 bumps in all. The sign-off analysis feeds each
rail at its bumps, at every crossing of that rail's M8 and M9 straps under a bump
(``signoff/wge_top.bumps.toml``, written by ``scripts/bump_sources.tcl`` from the routed
grid, and compared with it by ``make check-bumps``). Our own analysis of this grid, with
each partition at 46.7 mW (its logic and its SRAMs) and no other load, gives 1.30% on VDD
and 1.02% on VSS at the bumps, against the top's 1.5%. With the pairs 0.5 um apart and M8 on
the track grid it gave 1.72% and 1.74%.

Timing ECO
~~~~~~~~~~

Each level ends with an ECO on its routed database, timed on its own extraction. The SDC is read
after the parasitics, because its port budgets count from the register nearest the mean clock
arrival at the time it is read, and sign-off picks that register on its own extraction. The top
first balances its clock again. The leaf buffer of a port register clocked more than 40 ps after
the port registers' mean at SS goes one size up, against the port skew limit of 5% of the period.
Both levels then buffer ports that meet logic and inputs that miss hold at their registers,
repair setup and hold, and upsize the drivers of pins within 40 ps of the slew limit, since
routing the changed nets again lengthened some wires by up to about 30 ps of slew. Nets that
the repair makes or changes lose their extracted parasitics and are estimated from placement,
since counted as no wire they let the repair read 30 ps better than the routed result. The new
and resized cells are legalized with every other cell locked, and the nets that they touch lose
their wires.

The partition's first ECO then takes every other signal net's wires off too, but for the clock
nets, and routes them globally afresh, so that its detailed routing works as the detailed routing
stage does. Global routing of those nets in FastRoute's incremental mode had not ended after 75
minutes on one run. Routing only the changed nets on the whole database made the router start again from
every net without clearing what it found: on the top that took 4.6 CPU hours and left 18,718
markers, and on the partition, rebuilt on a new machine, it left 1,088. Routing every net again
moves the timing of every path by some picoseconds: on route-12 the repair ended at +10.2 ps and
the rerouted database read +6.6 ps. A second ECO, repairing again and routing only
its own changes as below, did not converge on the partition, so the partition's final database
comes from its first ECO.

The top's detailed routing takes hours, so the top routes its changed nets alone too. They are
routed in a session of their own on a DEF of the patched database in which every other signal
net has become a special net with its wires as special wires. The router goes round them and
leaves them as they are, and the routed nets' DEF wiring is then encoded back on the database.
That router does not weigh a corner spacing against a special wire, so each round ends with
check_drc, in a session of its own, on the 20 um squares that the routed wiring comes within
1 um of. On the whole partition check_drc needs about 38 GB, and a 20 um square 3.4 GB. check_drc
also reports markers that the router does not: on the partition's detailed routing, which the
router ended with none, it finds 698, every one on an edge of its 3.99 um tiles. So the same
squares are checked on the ECO's source database, and a marker counts only if it is not found
there or if the source's own router left it. The nets of each new marker that touches a net just
routed, on both sides, go into the next round, up to three. Clock nets keep their wires
throughout. The top's first
round also takes the nets of the markers that its detailed routing left.

The top is placed, clock-balanced and routed on timing views of the partition's detailed routing
database (``build/flow/wge_partition/plan``), written as the final views are, so that the
partition's ECOs run beside the top's routing. The top's ECO, its final database and its
sign-off read the final views, and the ECO's clock balance takes up the difference in the
partition's insertion delay. The abstract LEF depends only on the floorplan and the grid, and is
the same from either database.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - macros
     - signal pins
   * - wge_partition
     - 25,000 (lanes about 60%)
     - about 5,700
     - 6
     - 493
   * - wge_top, own logic
     - 16,000
     - about 6,500
     - 8 partitions
     - 631
   * - engine
     - 216,000
     - about 52,000
     - 48 SRAMs
     -

These are the plan's figures. The first full synthesis on the restricted list measured
54,118 cells and 8,004 flops for the partition at 6 lanes (53,957 and 7,942 once the unused
valid pipelines of lanes 1 to 5 and of the adders are swept after mapping), and 40,582 cells and 10,272
flops for the top's own logic (run place-2). In the partition the partial-sum bank with its
eight adders, the pass-result queue and the decoder's two row slots are larger than
planned. In the top most flops are the write-back and return buffers behind the credits.

The SRAMs hold 4 x 256 x 64 + 2 x 64 x 256 = 98,304 bits a partition, 786,432 bits in all.

The partition's flops are estimated from its registers:

.. list-table::
   :header-rows: 1

   * - group
     - flops
   * - port registers (every signal port except clock, reset and scan)
     - 483
   * - masks of two chunks
     - 512
   * - decoder, current and next row (32 values, mask, block bits) and control
     - 620
   * - lanes, 8 x 266 (L1 17, L2 54, L3 59, R1 66, R2 38, R3 32)
     - 2,128
   * - second pass-result entry
     - 262
   * - FP32 adders, 8 x 130
     - 1,040
   * - returned-sum gather and write-back hold
     - 400
   * - written bits, row control, steal state, credits
     - 280
   * - total
     - about 5,700

The top's flops are mostly the write-back slots, eight words for each partition's eight
credits (4,096), the crossbar's centre stages (about 1,250) and the ingest queue, trunk
stages, scheduler, counters and APB registers (about 1,150).

Verification
------------

The reference model is ``model/wge_model.py`` with ``model/wge_numerics.py``. It reads the
inbound beats as the ingest does and gives each tile's 512 dW words, independent of the
order of work. ``model/gen_cases.py`` writes the cases below into tests/cases from fixed
seeds, and ``python3 -m model.check_cases`` regenerates them under build/ and fails on any
difference. Each case has in.hex (one beat a line, ``{in_last, in_data}``), exp.hex (line
``tile * 512 + out_index``) and count.hex (inbound beats, then tiles).

.. list-table::
   :header-rows: 1

   * - case
     - tiles
     - beats
     - content
   * - workload
     - 1
     - 1,659
     - independent zeros at 50%, finite values over both FP8 ranges
   * - skewed
     - 2
     - 2,215
     - rows 0 to 7 dense and the others about 10%. Tile 1 has chunk 3 with only row 7 of
       partition 0 long, and chunks 5 and 6 heavy on the same rows
   * - backtoback
     - 3
     - 4,824
     - tile 0 with row 10 and (row 20, block 6) empty in chunk 0 only, tile 1 with row 5 zero
       throughout, tile 2 with chunks 0, 7, 8 and 15 all-zero (dropped)
   * - specials
     - 1
     - 1,041
     - NaN, infinities, a NaN and an infinite partial sum in one row of every partition so
       that each adder sees both on its first operand, explicit zeros against infinities,
       subnormals of both formats, largest magnitudes, cancellation, rounding order
   * - lopsided
     - 2
     - 1,861
     - rows 0 to 7 dense and the others about 2%, tile 1 with chunks 1, 4, 5, 9 and 14
       all-zero (dropped)
   * - clustered
     - 1
     - 1,663
     - gradient blocks nonzero only for samples 0 to 255, activations 50%
   * - small
     - 1
     - 441
     - 10% density everywhere
   * - rotating
     - 2
     - 1,527
     - even chunks with one partition at 70% in all rows, a different one each time, odd
       chunks all-zero (dropped)
   * - overlapping
     - 1
     - 712
     - in chunks 1, 4, 7, 10 and 13 every row of partition 0 and the first 4 to 6 rows of
       partition 1 full with every mask bit set, in the chunk after each the other rows of
       partition 1 with two values, the other chunks dropped
   * - dense
     - 1
     - 448
     - chunk 0 with every row full and every mask bit set, the other chunks dropped
   * - vacant
     - 1
     - 434
     - chunk 0 with partition 0's rows empty and every other row full with every mask bit set,
       the other chunks dropped
   * - leftover
     - 1
     - 340
     - chunk 0 with rows 0 and 1 full, row 2 with two values and every mask bit set, the other
       rows empty and the other chunks dropped
   * - malformed
     - 2
     - 1,296
     - tile 0 with a ten-word column and positions past 255, then a well-formed tile

Each bench run compares every dW beat with exp.hex by tile and out_index, and checks that a
tile has exactly 512 beats, that each row's blocks leave in order 0 to 7 and that out_last
marks the 512th. The runs are:

.. list-table::
   :header-rows: 1

   * - bench run (``+test=``)
     - case
     - what it shows
   * - workload
     - workload
     - FIGURE tile_cycles, at most 10,000 at 8 lanes and 20,000 below (``+lanes=N`` gives
       the bench the lane count), TILE_CYCLES and exact counters; the activity for power
   * - steal
     - skewed, small, lopsided, rotating, overlapping, vacant, leftover
     - steals granted and refused (STEALS, REFUSALS nonzero), exact results, and no steal
       with CTRL.steal_en cleared (on the small tile); then the two lopsided tiles, where
       several thieves hold rows of one victim, the two rotating tiles, whose victim
       moves each chunk, and the overlapping tile, where one burst of requests takes
       partition 1's last rows of one chunk and its first rows of the next, so that it reads
       lent columns of both activation buffers at once; the vacant tile, with steal_en
       set only once partitions 1 to 7 hold their rows, so that partition 0 is the only
       idle partition while rows are queued and its steals alone make STEALS grow; last the
       leftover tile, with steal_en set while partition 0 runs row 0 and holds row 1, so that
       the two values of its row 2 are the only work that any sc_work reports, and STEALS
       must grow by exactly one
   * - backtoback
     - backtoback
     - three tiles with no gap, the all-zero row sent as +0, an empty chunk-0 pass, dropped
       chunks
   * - specials
     - specials
     - every special value bit-exact, with out_ready and in_valid gaps
   * - backpressure (two seeds)
     - backtoback
     - random gaps on both streams, then out_ready low for 22,000 cycles: no result lost or
       overwritten, tiles kept in order, in_ready held low once the buffers are full
   * - clustered
     - clustered
     - exact results and the tile's cycles, reported and not bounded
   * - apb
     - small, malformed
     - the register map, pslverr cases, counters read during bursts, COUNTER_CLEAR,
       format_error on a moved and a missing in_last, a CTRL write taking at least three
       clk_apb cycles while the core runs; the malformed tile's beat count and out_last, then
       the next tile exact
   * - resets (two seeds)
     - small, dense
     - each reset alone in mid-traffic at its minimum length, both together, a core reset at
       every clk_core offset of a CTRL write, an access in the first cycle after each reset,
       CTRL in effect after each reset, and two core resets in the dense tile that catch each
       partition in a second-half pass

Two more runs cover scan and reset. ``scripts/scan_shift.py`` shifts a pattern through every
chain of a level's netlist, the partitions' netlists inside the top, and compares each
scan_out with the delay and polarity that the traced chain gives. ``tests/fourstate/run.sh``
runs the top through reset, seven APB accesses and one tile in Icarus with every input
unknown until reset, and checks in_ready and out_valid from the eighth clk_core edge of reset,
the output beat whenever out_valid is 1, and the APB replies. Icarus 13 does not read the RTL
itself (named struct patterns, variable indexes into multi-dimensional packed arrays), so the
run goes through Yosys's elaboration of the same RTL. The steal protocol is model-checked in
Murphi (``make model``).

The model has its own checks. ``python3 -m model.check_numerics`` compares the numerics with
known values, with the exact FP8 values of all 65,536 products and with the host's FP32
addition. ``python3 -m model.check_model`` compares the stream model with a direct
computation from dense operands and checks the stream error cases.

RTL freeze
----------

The RTL was frozen as of commit a3bba6e. After freeze an RTL change needs a reason from a
report, a review or a failing test. Three have been made, all in the top only. In the first (commit 454ca76) the
last core reset stage is one flop per partition and top unit, and the write-back output
register loads on an enable instead of behind a clock gate. Its reason is the top's setup
misses on clock gate enables after the clock tree, given in the runs record of route-2. The
second (commit 9f5a85e) puts that output register into a unit of its own
(``wge_load_register``), which synthesis maps apart from the slot select. Its reason is the
path from out_ready to the output register after the tree in route-2: 12 levels through a
NOR5xp2, 283.1 ps short, because synthesis had folded out_ready into the select of each bit.
The third (commit d79d6e0) gives the write-back two output registers, written in turn while
empty and read in turn onto the stream, so that out_ready steers only the read side's few
flops. Its reason is the same path after the second change: 12 levels and 203 ps of wire on a
placement (+0.6 ps), and 90.4 ps short after the tree in route-3. One more is known and not yet made: the Icarus rewrite of the constructs named under
*Verification*. Two partition assertions fired in gate-level runs of the top before the
first reset had reached the partitions, from random start values. The testbench now turns
the design's assertions on when the first core reset ends, so they needed no RTL change.
The partition's RTL is unchanged since a3bba6e, so the
outlines below stand.

The frozen netlist gives these outlines (synthesis on the restricted list, floorplan stage).
The top's die grew from 895.950 x 249.168 um when its spine was sized for the bus wires as well
(commit d646659), and to 895.95 x 305.30 um when the buses were given two thirds of its tracks
(commit d79d6e0). It is 895.75 um wide since the partition's own netlist came out 0.054 um
narrower (commit 14e5feb). Its cell count is that of the frozen netlist, before the output
register became a unit of its own.

.. list-table::
   :header-rows: 1

   * - level
     - cells, flops
     - core (um)
     - die (um)
     - die area (um2)
   * - wge_partition, at 52% starting utilization
     - 54,371, 7,945
     - 213.192 x 106.650
     - 215.352 x 108.832
     - 23,437
   * - wge_top, with eight partitions, 10 um channels
     - 33,962, 10,259
     - 891.43 x 300.98
     - 895.75 x 305.30
     - 273,470

Open points
-----------

* The partition's logic power for the top's IR analysis comes from the workload run's
  activity, which the sign-off run measures. No such run has been made yet.
* The steal model covers two partitions and two chunks with single-word columns and
  returns (see *Steal protocol model*). The bench's ``steal`` run covers eight partitions.
* Positions past 31 and columns of more than eight words give undefined results. The model
  notes them and goes on. The bench's apb run sends one such tile (a ten-word column and
  positions past 255) and then a good tile, which comes out exact; that is one case, not a
  proof that the RTL never hangs.
* The 8-cycle steal bound is counted in the RTL's stages but not measured by the bench.
* The top's clock tree is balanced on global-route estimates, not on the detailed route's
  extraction. How far the two differ at the top has not been measured yet.
