Work-stealing model
===================

We check the work-stealing protocol of the specification's Work stealing section in Murphi
before its RTL is written. The model is ``model/murphi/steal.m`` and ``model/murphi/run.sh``
builds and runs every configuration with Rumur. Each run must end as its table entry says, or
the script exits nonzero. A run that exceeds its time limit (300 s by default) also fails.

What is modelled
----------------

Every partition has a run decoder and a skip unit as two separate slots, so the decoder claims
the next row while the skip unit runs the current one. Own rows of a chunk are claimed in
ascending order, and the merge of an own row happens when the skip unit finishes it. A steal
request passes the thief's port register, the scheduler stage and the victim's port register.
The victim picks and marks a row, runs the column read as a step of its own, and sends the
grant back through its port register, a centre stage and the thief's port register. The thief
holds the stolen row, runs it through its decoder and skip unit, and returns the sums through
its port register, a centre stage and the victim's port register, where they merge at once.
Every port register and top stage is a one-slot stage, and a message moves on only when the
next stage is free.

The model is an interleaving of these steps with no clock. Any stage may hold a message for
any number of steps, so every latency and every staleness of the scheduler's view is covered,
including the real ones. The inbound stream is modelled in order: the gradients of chunk k go
to all partitions at once, then the activation columns of partition 0, 1 and so on. The
gradients of chunk k+2 wait for every partition to finish chunk k, and a partition's columns of
chunk k+2 wait for it to finish chunk k with no column read of chunk k pending.

For the partial-sum banks, the tile before last is modelled as rows of partition 0 that wait
for ``out_ready``. They leave one by one in row order, after any stall. A row whose old words
have not all left may be neither started nor lent.

A value is modelled by a tag of the row, the activation chunk and the gradient chunk it was
computed from. The tags are taken when the buffers are read, so a buffer reloaded under a read
gives a wrong tag.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - how it is checked
   * - ownership
     - a merge into a row and chunk already merged is an error, and the liveness property
       requires every row and chunk merged
   * - data
     - the tag of merged sums must name the row, and the chunk in both buffers
   * - order
     - a merge of chunk c of a row requires every earlier chunk of that row merged
   * - deadlock
     - no reachable state may be stuck, and from every reachable state a state with all rows
       merged and the last chunk loaded must be reachable
   * - buffer safety
     - a load into a buffer whose old chunk still has a pending read is an error, at the
       decoder, the skip unit, a held stolen row or a victim's column read
   * - tile t rows
     - a merge into a row whose words of tile t have not all left is an error
   * - messages
     - a grant or refusal without an open request, sums for a row that is not lent and any
       message kind a stage does not expect are errors

Sizes
-----

.. list-table::
   :header-rows: 1

   * - configuration
     - partitions
     - owning rows
     - rows each
     - chunks worked
     - chunks loaded
   * - mutual
     - 2
     - both
     - 2
     - 2
     - 3
   * - thieves
     - 3
     - partition 0
     - 2
     - 2
     - 3

In the mutual configuration both partitions lend and steal, which is the smallest case that can
show two partitions holding each other's rows. In the thieves configuration partitions 1 and 2
own no work and only steal from partition 0, so two requests collide at one victim and one row
can be asked for in two chunks. Two rows per partition are enough for a lend to race the
decoder. Three rows in the thieves configuration took 228 s for 9.1 million states, too close to
the limit to keep. The third load is there so that buffer release is exercised.

Decisions
---------

The model fixes the following points, which the specification should state.

1. A partition is idle, and may raise a request, when it has no open request, holds no stolen
   row, and may not claim an own row now. It may not when no own row is queued in a loaded
   chunk, or when the next one waits for a lent row or for tile t write-back. Its decoder and
   skip unit may still be busy, so the request overlaps the tail of its work.
2. The scheduler never forwards a request back to its sender. Which victim it picks is left
   open in the model, since the victim decides.
3. The victim's current chunk is the chunk of its next own row. It lends the highest row of that
   chunk that is queued, not lent in any chunk, whose earlier chunks are not in its own decoder
   or skip unit, and whose tile t words have all left. If no row qualifies, it refuses.
4. A victim lends row r of chunk c+1 only when row r of every earlier chunk is merged or lent.
   The stated rules allow lending it while row r of chunk c is still in the victim's own
   decoder or skip unit, and then a short return can merge before the long own pass.
5. A thief holds a stolen row from the grant until its sums enter its port register, and may
   request again after that.
6. The decoder takes a held stolen row whenever it is free, before any own row.
7. A decoder whose next own row waits for a lent row or for tile t write-back stalls. It does not
   skip to a later row.
8. Requests, grants and refusals, and returned sums travel on three separate paths, each with
   its own port registers. The centre stages are one per destination partition. A refusal from
   the scheduler travels the grant path.
9. The gradients of a chunk reach every partition before any activation word of that chunk.

With decision 9 and the stream order, the rule that a partition's activation buffer waits for
no pending column read is implied by the gradient barrier. We keep it, and a variant shows it
is needed once the barrier is weakened.

Left out
--------

The model has no clock, so it checks no latency, not the 8-cycle bound of a steal and no
throughput. Victim choice by work count is not modelled. The column is one message and not
eight words, and the returned sums are one message and not eight. The model serves one
column read at a time at a victim, while the RTL serves several. Lanes, rounding and the
adder pipeline are not modelled; a merge is one step. Remote-read priority at the victim's
SRAM, the ``LANES`` below 8 passes, resets, dropped all-zero chunks and the write-back of the
running tile are not modelled. Only partition 0 has tile t rows waiting, and they leave in row
order. The sizes are far below eight partitions, eight rows and sixteen chunks, so the results
hold for these sizes only.

Results
-------

Rumur 2025.02.02, verifier compiled with ``-O2 -mcx16``, four threads, 300 s limit per run. The
liveness search runs on one thread after the state search. States of failing runs vary a
little from run to run, since the threads race to the first error. The whole script took
about six minutes on a shared machine.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - rule removed
     - expected
     - result
     - states
     - seconds
   * - mutual
     - mutual
     - none
     - pass
     - pass
     - 3,038,115
     - 74
   * - thieves
     - thieves
     - none
     - pass
     - pass
     - 822,488
     - 20
   * - own_first
     - mutual
     - held stolen row first (6)
     - deadlock
     - deadlock
     - 189,832
     - 1
   * - own_first_live
     - mutual
     - same, stuck-state check off
     - liveness
     - liveness
     - 1,318,043
     - 36
   * - no_wait
     - mutual
     - decoder waits for a lent row (7)
     - order
     - order
     - 28,694
     - 0
   * - lend_under_own
     - mutual
     - lend after own pass (4)
     - order
     - order
     - 20,267
     - 0
   * - lend_twice
     - thieves
     - never lend a lent row
     - order
     - order
     - 130,978
     - 1
   * - stale_grant
     - thieves
     - victim skips claimed rows
     - ownership
     - ownership
     - 72,172
     - 0
   * - tile_start
     - mutual
     - tile guard on own start
     - tile t row
     - tile t row
     - 114
     - 0
   * - tile_lend
     - mutual
     - tile guard on lending
     - tile t row
     - tile t row
     - 40,528
     - 1
   * - early_grad
     - thieves
     - barrier counts stolen work
     - buffer safety
     - buffer safety
     - 58,045
     - 0
   * - early_grad_data
     - thieves
     - same, load checks off
     - data
     - data
     - 188,866
     - 1
   * - early_act
     - thieves
     - same, and columns wait for reads
     - buffer safety
     - buffer safety
     - 35,643
     - 0

The checks for unexpected messages and for sums of a row that is not lent never fired, in any
run. We also ran the script with a 5 s limit. The mutual, thieves and own_first_live runs, which
search the whole state space, were reported as time-outs and the script exited with status 1.

Counterexamples and bench tests
-------------------------------

Each counterexample should become a directed test on the RTL, with the result compared bit for
bit with the reference model and an assertion on the rule itself.

own_first
   Partition 1 holds row 0 of chunk 0 from partition 0, and partition 0 holds row 1 of chunk 0
   from partition 1. Chunk 1 is loaded in both, and each runs its own rows first. Each reaches
   the row of chunk 1 whose chunk 0 the other one holds, so both decoders stall for good. Bench test: give P7 no nonzero activations in the first columns of
   the stream so it is idle at the start of chunk c and steals P0's row 7. Make row 63 dense in
   chunk c so P0 runs dry first and steals it. Keep in_valid high so chunk c+1 lands while both
   stolen rows are held. The tile must finish within a cycle bound, and an assertion checks
   that a free decoder with a held stolen row takes it.

no_wait
   Partition 0 lends row 0 of chunk 0, finishes row 1, and claims and merges row 0 of chunk 1
   before the return of chunk 0. Bench test: row 7 of P2 dense in chunk c and very sparse in
   chunk c+1, another partition idle so row 7 of chunk c is stolen, with values where the order
   of the two FP32 additions changes the result (such as 2^24, then +1, then -1). An assertion
   checks that the decoder never claims a row whose previous chunk is lent.

lend_under_own
   Partition 0 has row 1 of chunk 0 in its decoder and no queued row left in chunk 0, so its
   current chunk is chunk 1. It lends row 1 of chunk 1 to partition 1, and the thief's return
   merges before partition 0's own pass of chunk 0. Bench test: P2's row 7 dense in chunk c
   (every sample and every block nonzero) and with one nonzero in chunk c+1, chunk c+1 loaded
   early, and another partition idle when P2's decoder takes row 7 of chunk c. Use
   order-sensitive values as above. An assertion checks that a row is never lent while an
   earlier chunk of it is in the victim's decoder or skip unit.

lend_twice
   Partition 0 lends row 1 of chunk 0 to partition 1, moves to chunk 1 and lends row 1 of chunk
   1 to partition 2, whose return arrives first. Bench test: P2's row 7 with about 70 steps in
   chunk c and 58 in chunk c+1, P5 and P6 idle in turn, P2 the most loaded partition in both
   chunks. An assertion checks that a lent row is never lent again.

stale_grant
   Partition 0's skip unit runs row 0 when partition 2's request arrives, and the victim lends
   row 0 anyway. Both passes merge. Bench test: P5 with row 6 nearly done and row 7 in its
   decoder as its only remaining row, P1 idle, and the scheduler's count for P5 still showing
   row 7. P5 must refuse, and row 7 must match the reference model.

tile_start and tile_lend
   Partition 0 merges into a row whose tile t words are still waiting for out_ready. With the
   guard only on its own start, a thief's return does it instead. Bench test: hold out_ready
   low for more than two tiles while P0's row 7 of tile 0 is unsent, with P1 idle so that it
   would steal row 7 of tile 2. Tile 0's row 7 must come out unchanged after the stall.

early_grad, early_grad_data and early_act
   With the barrier counting lent rows as finished, the gradients of chunk 2 overwrite the
   buffer that a thief still computes chunk 0 from, and its sums merge with the wrong
   gradients. With the column-read rule also dropped, the victim's activation buffer is
   reloaded under the read of a lent row. Bench test: a dense stolen row in chunk c, every other
   row of the chunk sparse, and in_valid held high so chunk c+2's gradients wait in the
   stream. in_ready must stay low until the return of that row has merged, and an assertion
   checks that no buffer is written while a read of its chunk is pending.

Running
-------

``model/murphi/run.sh`` needs ``rumur`` and a C compiler. It writes the generated models,
verifiers, logs and a summary to ``build/murphi``. ``MODEL_TIME_LIMIT`` sets the limit per run
in seconds and ``MODEL_THREADS`` the verifier threads.
