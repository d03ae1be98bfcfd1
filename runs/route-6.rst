Sixth pass: the top's placement spread out and its long wires lifted off M2
===========================================================================

The top's detailed routing in top-h left 70,165 markers after its first pass and 44,933 after
its second, at about an hour a pass, so it could not finish. This pass changes two settings of
the top and judges them at global routing and in the first passes of detailed routing.

Cause
-----

Two things stood out in top-h. The first pass of detailed routing put 495,076 um of its
1,450,450 um of wire on M2, and M2 held the most markers (11,721 end-of-line keep-out and 5,715 short markers
after the first pass). Global routing fills the lower layers first, so M2 filled to its
adjusted capacity of 70% wherever the spine's long buses ran, and the detailed router then had
too little of it left for pin access. Second, the placement picture of top-h shows the spine's
registers (ingest at the west end, crossbar at the centre, write-back towards the east) in
islands at the 0.65 target density, while the spine's rows as a whole are about an eighth full.
Their scan flops have five pins each, so the islands are where pin access is hardest.

The fixes (3205a05): the top's placement density goes from 0.65 to 0.40, and M2 and M3 hold back
0.5 and 0.35 of their capacity at global routing instead of 0.3 and 0.25.

Adjustments alone (probe)
-------------------------

The adjustments were first tried alone on top-h's tree database (scratch build, four threads).
Global routing needed 20 extra iterations to clear its overflow, and M2's demand fell from
891,885 to 681,551. Timing got much worse: one branch of the clock tree came out 114 ps past
its 95th percentile (1,137.2 against 1,023.5 ps), most likely because the clock nets, held to M4 to M7, now
share M4 with the wires lifted off M2. After the balance and setup repair the worst path was
-48.7 ps with 15 failing endpoints (top-h: -16.5 ps, 4). We stopped the probe in hold repair.

Top-i: both changes, from placement
-----------------------------------

Scratch build, eight threads, a worktree at 7eb908e with the two settings that 3205a05 commits,
on the route-5 partition views.

.. list-table::
   :header-rows: 1

   * - figure
     - top-h (0.65; M2 0.3, M3 0.25)
     - top-i (0.40; M2 0.5, M3 0.35)
   * - placement, ideal clocks
     - +5.0 ps, hold -25.3 ps, HPWL 1,237,200 um
     - +3.2 ps, hold -25.3 ps, HPWL 1,281,944 um
   * - tree stage after repair
     - -40.7 ps, TNS -529 ps, hold +8.8 ps (733 pads)
     - -0.1 ps, TNS -0.1 ps, hold +2.4 ps (511 pads)
   * - global routing, first
     - -274.2 ps, TNS -53,923 ps, hold -104.2 ps
     - -68.5 ps, TNS -7,088 ps, hold -23.1 ps
   * - latest branch over its 95th percentile
     - 38.9 ps (1,023.4 against 984.5)
     - 26.9 ps (978.5 against 951.6)
   * - pads at global routing
     - 674 branch, 12 block pin, 1 side
     - 244 branch, 10 block pin, 0 side
   * - after repair
     - -16.5 ps, TNS -77.5 ps, hold -12.6 ps
     - +0.2 ps, TNS 0, hold -4.3 ps
   * - global-route wire
     - 1,576,886 um
     - 1,587,100 um
   * - M2 demand (share of its capacity)
     - 891,885 (40.8%)
     - 671,765 (43.2%, of a smaller capacity)
   * - design area
     - 196,061 um2
     - 195,981 um2

The worst hold path after repair is a scan input, u_sum_path.read_entry[19]_reg/SI, which the ECO
takes up on extracted parasitics.

Top-i: detailed routing
-----------------------

Detailed routing started from top-i's global route at 08:33 with eight threads. The first pass
took 33 minutes and left 33,694 markers, half of top-h's 70,165 after 60 minutes::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    833      0    647      0    310      0     47      0
    EOL                  0   1113      0    330      0    399      0    135      0     29      0      5
    Metal Spacing       11    560      0   1328      0   1278      0    855      0   1904      0     17
    Short                0   1868     75   2808     76   1166    100    585      6    644      5     18
    eolKeepOut           0   6879      0   1004      0   2370      0    598      0    780      0     21

After that the count fell quickly and then stalled:

.. list-table::
   :header-rows: 1

   * - pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - markers
     - 33,694
     - 8,539
     - 7,898
     - 1,454
     - 769
     - 535
     - 423
     - 386
     - 379
     - 357
   * - minutes
     - 33
     - 53
     - 37
     - 42
     - 31
     - 30
     - 30
     - 26
     - 32
     - 29

From the fifth pass on, the router used about three of its eight threads, so a few workers held
the run. The report written after the sixth pass (535 markers) places 450 of them in one
50 by 20 um window, x 650 to 700 um and y 140 to 160 um: the write-back's slot registers, whose
gated clock nets (``u_writeback.g_partition[p].g_slot[s].g_quarter[q].u_clock_gate``) appear in
most of the shorts, on M2 and M3. The rest are spread along the spine at a few per window. We
stopped the run at 14:29 in its eleventh pass, to land. The stage saves its database only at
its end, so nothing of it is kept. Picture of top-i after global routing:
``pictures/wge_top-top-i-groute.png``.

What follows
------------

- The write-back's slot registers need room: the picture of top-i shows them as the densest
  block of the spine even at a target of 0.40. A placement region or cell padding for that
  group, judged at global routing, comes first.
- The detailed-routing stage should end after a fixed number of passes and save, and the ECO
  stage, whose detailed routing already fixes markers on a routed database, take the rest. A
  run that must stop then keeps its routed database.
- Not run in this pass: the top's ECO, final database, GDS and views, the whole sign-off run
  of the top, and the own checks that need a routed top (flat timing, the top's clock report,
  floorplan check and scan shift at 11_final).

Bench
-----

The steal run ends with a new ``vacant`` tile (c6bdc07): partition 0's rows are empty in chunk 0
and every other row is full, and steal_en rises 1,200 cycles after the first beat, once
partitions 1 to 7 hold their rows. Only partition 0 is then idle while rows are queued, so STEALS
must grow. On a hand-made copy of the mutant at ``wge_row_control.sv:136`` (claim_old stuck at 1,
which keeps partition 0 from ever reporting idle) the steal run fails with "no steal granted on
the vacant case", and the other nine runs pass. ``signoff run signoff/wge_top.toml --only
mutants`` then gives 28 of 30 and 20 of 20 in control logic (19 of 20 before). The case's margin
is about 120 cycles at 6 lanes, and at 8 lanes it no longer catches that mutant.

The two survivors left have no test:

- ``wge_load_sender.sv:135`` (end_chunk loaded in every cycle instead of only on an end).
  end_chunk reaches a word only in the cycle after an end was set, when both versions hold
  head_chunk. A bounded and then inductive check of the module alone, run outside the
  repository, found word_chunk equal in both versions whenever a word or an end is sent.
- ``wge_lane_array.sv:62`` (the local reset's term inverted in lane 3's clock-gate enable in
  partition 1, so the gate is open whenever reset is not held). The first step of every pass loads the accumulator and clears the sticky flags,
  so we found no port-visible effect; a formal check of one lane did not finish in 900 s, so
  this rests on reasoning and the bench's ten runs on a copy of the mutant.
