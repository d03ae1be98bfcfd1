Runs
====

One row per run that decided something. Timing is at the slow corner (SS) with 5% OCV and
30 ps setup uncertainty. Placement rows have ideal clocks, scan flops and clock gates in,
and no routing, so overflow and DRC are not yet measured (n/a). Routed rows give the
sign-off command's slack on extracted parasitics, and the router's markers as DRC.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - place-1
     - partition
     - working tree at 2af960e, LANES=8
     - placement, no repair
     - -777.9
     - -478,365
     - -9.5
     - n/a
     - n/a
     - 6,986 (synthesis)
     - partition-place-1.rst
   * - place-2
     - partition
     - 93a20ad, LANES=6
     - placement with repair
     - -11.1
     - -21.3
     - -9.8
     - n/a
     - n/a
     - 6,660
     - place-2.rst
   * - place-2
     - top
     - 93a20ad
     - placement with repair
     - -89.3
     - -4,052
     - -7.7
     - n/a
     - n/a
     - 7,433
     - place-2.rst
   * - ci-1
     - partition
     - bbb6600, LANES=6
     - placement with repair (clean clone, as CI runs it)
     - -0.8
     - -0.8
     - -9.5
     - n/a
     - n/a
     - 6,660
     - ci-1.rst
   * - place-3
     - top
     - a3bba6e
     - placement with repair
     - +7.5
     - 0
     - -7.5
     - n/a
     - n/a
     - 4,940 (synthesis)
     - place-3.rst
   * - route-1
     - partition
     - aa1759b (to the ECO), efc6c9b (fill, GDS, views)
     - GDS, views and a whole ``signoff run``
     - -0.6
     - -0.6
     - met (SS and FF)
     - 0
     - 0 markers
     - 13,025 at global route (57%)
     - route-1.rst
   * - route-1
     - top
     - efc6c9b
     - placement (-105.1 ps), then the clock tree, stopped
     - -720 (after the tree, before repair)
     - n/a
     - -628
     - n/a
     - n/a
     - n/a
     - route-1.rst
   * - route-1, second tree
     - top
     - f2dfd7a
     - the clock tree, repair stuck at -226.8 ps on the write-back output clock gate
     - -394.8 (after the tree, before repair)
     - n/a
     - -231.7
     - n/a
     - n/a
     - n/a
     - route-1.rst
   * - route-2
     - partition
     - 6a21ce2 (ECO from the route-1 detailed route)
     - ECO, fill, GDS and views; sign-off's timing checks only
     - +9.1
     - 0
     - +7.2
     - 0
     - 0 markers
     - n/a
     - route-2.rst
   * - route-2
     - top
     - 6a21ce2, RTL 454ca76
     - the clock tree with the partition trunk; global routing running at the time of record
     - -283.1 (after the tree and repair)
     - -93,627
     - +7.8
     - n/a
     - n/a
     - 90% of the core with the partitions
     - route-2.rst
   * - route-3
     - partition
     - route-2's database (flow 6a21ce2), sign-off with ceead2a
     - whole sign-off run: OPEN, only electrical (3 slew pins)
     - +9.1
     - 0
     - +7.2
     - 0
     - 0 markers, signoff drc passes
     - 7,028
     - route-3.rst
   * - top-a
     - top
     - 9f5a85e
     - the clock tree; hold repair stopped
     - -98.2 (after the tree and repair)
     - n/a
     - -79.1
     - n/a
     - n/a
     - n/a
     - route-3.rst
   * - top-b
     - top
     - 769d683 (placement and tree), c0e77d9 (global route)
     - global routing; overflow left after 49 extra iterations, stopped
     - -90.4 (after the tree and repair)
     - -20,506
     - +7.1
     - 1,188 after one pass (c0e77d9's adjustments)
     - n/a
     - 80% of the core with the partitions
     - route-3.rst
   * - top-c
     - top
     - 44e9a15 (density 0.30)
     - the clock tree; hold repair stopped; global routing stopped
     - -174.4 (after the tree and repair)
     - n/a
     - -78.3
     - 11,382 after one pass
     - n/a
     - n/a
     - route-3.rst
   * - route-4
     - partition
     - 67f5cf2 (flow), unchanged for the partition at d79d6e0
     - RTL to views on a new machine; whole sign-off run: FAIL, only electrical (scan_in[0] without a port buffer, 2 slew pins)
     - +3.1
     - 0
     - +6.2
     - 0
     - 0 markers, signoff drc passes
     - 6,943
     - route-4.rst
   * - spine-a, spine-b
     - top
     - d79d6e0's floorplan with early partition views
     - placement and one global route each (81.27 and 108.27 um spine)
     - +0.6, +0.2 (placement)
     - 0
     - -10.5, -8.9
     - 452 and 477 after one pass, 0 after extra iterations
     - n/a
     - n/a
     - route-4.rst
   * - top-d
     - top
     - d79d6e0
     - the clock tree; repair took the repeaters off long nets; global routing stopped
     - -334.4 (after the tree and repair)
     - -133,599
     - +2.5
     - 0 after the first routing
     - n/a
     - 73% of the core with the partitions
     - route-4.rst
   * - top-e
     - top
     - 67eba46
     - detailed routing, stopped in its second pass
     - -49.4 (global route, after repair)
     - -601
     - -39.3
     - 0 after the first routing
     - 108,227 markers after the first pass
     - 73% of the core with the partitions
     - route-4.rst
   * - top-f
     - top
     - b7b9ffb (top-e's tree, the partition's layer adjustments)
     - global routing; detailed routing stopped in its first pass (28,047 markers at 40%)
     - -175.7 (global route, after repair)
     - -25,060
     - -36.8
     - 0 after the first routing
     - n/a
     - 73% of the core with the partitions
     - route-4.rst
   * - top-g
     - top
     - 75f0d44 (top-e's placement, scratch build)
     - global routing, stopped before detailed routing
     - -137.0 (global route, after repair); -1.3 after the tree
     - -13,174
     - -10.2
     - 0 after the first routing
     - n/a
     - 73% of the core with the partitions
     - route-4.rst
   * - route-5
     - partition
     - 91e0c6e (tree and global route the same as route-4)
     - GDS, views and the whole sign-off run: SIGNOFF PASS
     - +5.8
     - 0
     - +4.8
     - 0
     - 0
     - 6,944
     - route-5.rst
   * - top-h
     - top
     - bb08481 (placement, tree); 6a50f16 (global routing, balance on routed estimates)
     - detailed routing, stopped in its second pass
     - -16.5 (global route, after repair); -40.7 after the tree
     - -77.5
     - -12.6
     - 0 after the first routing
     - 70,165 markers after the first pass
     - 73% of the core with the partitions
     - route-5.rst
   * - top-i
     - top
     - 3205a05 (placement density 0.40; M2 and M3 adjustments 0.5 and 0.35)
     - detailed routing, stopped in its eleventh pass
     - +0.2 (global route, after repair); -0.1 after the tree
     - 0
     - -4.3
     - 0 after 6 extra iterations
     - 357 markers after the tenth pass (33,694 after the first)
     - 195,981 um2, 73% of the core with the partitions
     - route-6.rst
   * - top-j2
     - top
     - 92c73a0 with placement density 0.25 on the command line
     - global routing, stopped by GRT-0116 in the incremental routing after repair
     - -137.4 (global route, after the clock balance); -0.1 after the tree
     - -6,544
     - -41.8
     - congestion after repair (none at the first routing)
     - n/a
     - n/a
     - route-7.rst
   * - top-j
     - top
     - 92c73a0 (placement density 0.30; detailed routing capped at iteration 5)
     - detailed routing saved; ECO stopped in its first routing pass
     - -150.5 on extraction before the ECO (-14.4 at global route after repair; -53.4 after the ECO's repair, unrouted)
     - -27,179 on extraction
     - -94.0 on extraction
     - 0
     - 257 markers after the sixth pass
     - 196,163 um2 at global routing, 73% of the core with the partitions
     - route-7.rst
   * - top-j-eco
     - top
     - 92c73a0 through detailed routing (top-j); bc8d376 ECO, final stage and views
     - ECO, GDS, views and a whole sign-off run
     - -217.2 (sign-off, func SS); -81.0 across the partitions' boundaries in flat timing
     - -6,829
     - -62.3 (FF)
     - 0 (the ECO's incremental global routing wrote no congestion report)
     - 3,079 markers after the ECO's second routing pass
     - 8,575.5 um2 of the top's own cells (sign-off)
     - route-8.rst
   * - top-k
     - top
     - 2f292f6 from the power grid stage (grid of 0e623c3, clock leaves split at global routing), synthesis and floorplan of top-j
     - detailed routing; ECO repair done, its routing not finished
     - -9.1 (global route, after repair); -135.1 on extraction before the ECO; +7.6 after the ECO's repair, unrouted
     - -23.7 (global route); -20,595 on extraction
     - -40.0 (global route, one register, u_ingest.word_count[0][18]); -101.8 on extraction; +1.3 after the ECO's repair, unrouted
     - 0
     - 472 markers after the sixth pass
     - 196,242 um2 at global routing, 73% of the core with the partitions
     - route-9.rst
   * - route-10
     - partition
     - b0c33ec's flow rebuilt on a new machine (RTL to views); ECO again at 30f9ea6 (every net routed again)
     - GDS, views and a whole sign-off run: FAIL on slack, clocks (one port register) and electrical (2 slew pins)
     - -1.2 (global route, after repair); -26.2 on extraction; +11.8 after the ECO's repair, unrouted; -19.2 (sign-off)
     - -67.4 (sign-off, 9 endpoints)
     - +8.9 (global route); +7.4 (sign-off, FF)
     - 0
     - 0 markers after detailed routing; 1,088 after b0c33ec's ECO routing; 0 after 30f9ea6's, signoff routing and drc pass
     - 6,949.6 (sign-off)
     - route-10.rst
   * - top-l
     - top
     - b0c33ec's flow from synthesis (grid of 6563aba, leaf split of 56b9f41), with route-10's first partition views
     - global routing; detailed routing stopped for memory
     - -10.3 (global route, after repair)
     - -29.7
     - +9.2
     - 0
     - n/a
     - 196,112 um2 at global routing, 73% of the core with the partitions
     - route-10.rst
   * - route-11
     - partition
     - d1cc384: first ECO with changed nets estimated and clock wires held, second ECO routed locally
     - views; ``signoff --only slack,electrical,clocks``: setup on one scan input and one port register's skew miss
     - +6.8 (first ECO, rerouted, flow's extraction); +10.2 after the second ECO's repair; -16.7 (sign-off)
     - -28.7 (sign-off, 4 endpoints)
     - +7.3 (flow's extraction, after the first ECO)
     - 0
     - 3 new markers after the second ECO's six local rounds
     - n/a
     - route-11.rst
   * - route-12
     - partition
     - 4dbe25e: SDC read after the SPEF, late port register's leaf upsized; final database from the first ECO
     - whole sign-off run in a scratch build: only setup on one scan input misses
     - +6.6 (flow's extraction, after the first ECO); -16.7 (sign-off)
     - -16.7 (sign-off, 1 endpoint)
     - +5.3 (flow's extraction)
     - 0
     - 0 (router and sign-off routing); the second ECO's local rounds left 32 and 31 new markers and were stopped
     - n/a
     - route-11.rst
   * - route-13
     - partition
     - 6f2bc83: scan inputs timed at the core cycle in the ECO; final database from the first ECO
     - GDS, views and a whole sign-off run: SIGNOFF PASS
     - +10.2 after the ECO's repair; +6.6 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0 (router and sign-off routing); drc passes
     - 6,950 (sign-off)
     - route-11.rst
   * - top-m
     - top
     - 36089b6: placed, balanced and routed on the partition's routed-database views
     - detailed routing (six passes); its ECO in run top-m-eco
     - -17.9 (global route, after repair); -128.9 on extraction; +10.3 after the ECO's repair, unrouted
     - -146.3 (global route)
     - +3.1 (global route); +10.0 after the ECO's repair, unrouted
     - 0
     - 1,350 router markers after detailed routing, 1,346 of them on or beside the M7 strap pairs
     - n/a
     - route-11.rst, route-14.rst
   * - top-m-eco
     - top
     - top-m's detailed routing; ECO, final stage and views at 57f2677 in a scratch build, one local routing round (ECO_ROUTE_ROUNDS=1 on the command line)
     - ECO, GDS, views and a whole sign-off run: FAIL, 21 checks passed
     - -58.2 (sign-off, func SS, 28 endpoints); -106.9 in flat timing
     - -305.6 (sign-off)
     - -8.1 (sign-off, SS); -15.6 in flat timing
     - 0
     - 759 router markers after the ECO's round; sign-off: 1,757 routing markers, 452 shorts, lvs 94 shorts, drc 12 rules
     - 57,990 cells (audit)
     - route-14.rst
   * - top-n
     - top
     - 2713c59 from the power grid stage (rail via stacks two cuts wide, scan inputs at the core cycle)
     - detailed routing, stopped for memory in its fourth iteration
     - -30.4 (global route, after repair)
     - -42.8 (global route)
     - +9.1 (global route)
     - 0
     - 27,469, 6,192 and 4,303 markers after iterations 0 to 2 (top-m 38,751, 11,100 and 10,048)
     - n/a
     - route-14.rst
   * - route-15
     - partition
     - fca623b's constraints (scan inputs at the core cycle in every stage), flow of 8ed51ac, from RTL on a new machine
     - GDS, views and a whole sign-off run: FAIL, 26 checks passed, electrical (2 slew pins at 327.8 ps)
     - +11.8 after the ECO's repair; +7.8 (sign-off)
     - 0
     - +0.8 (sign-off)
     - 0
     - 0 (router); drc passes
     - 6,943 (sign-off)
     - route-15.rst
   * - top-o
     - top
     - 8ed51ac (new partition views), top SDCs of 4425654 (views' early arcs derated 0.89), on route-15's plan views
     - global routing; the boundary comparison on its estimated parasitics
     - -30.6 (global route, after repair)
     - -257.9 (global route)
     - -104.2 (global route, in_data into the ingest)
     - 0
     - n/a
     - n/a
     - route-15.rst
   * - route-17
     - partition
     - 8cb4fbc (port registers at their pins, chains ending at their ports, the ECO's global routing afresh), from RTL
     - GDS, views and a whole sign-off run: SIGNOFF PASS, 27 checks passed (after a first run that failed only on a pending row with nothing left under it)
     - +14.1 after the ECO's repair; +6.4 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0 (router); drc passes
     - 6,924.9 (sign-off)
     - route-17.rst
   * - top-p
     - top
     - 8cb4fbc, on route-17's plan views
     - detailed routing, six passes (4 h 53 min); the boundary comparison on its estimated parasitics (again from the paths in route-18.rst)
     - -36.7 (global route, after repair)
     - -59.1 (global route)
     - +9.1 (global route)
     - 0
     - 215 markers after pass 5, 213 in one window of the write-back
     - 196,214 (global route, design area with the partitions)
     - route-17.rst, route-18.rst
   * - top-p-eco
     - top
     - top-p's detailed routing; ECO at 87423aa on route-17's final views (four local routing rounds), final stage and views; flat timing and boundary comparison at e95f93f
     - ECO, GDS, views, flat timing, the boundary comparison and a whole sign-off run: FAIL, 23 checks passed; slack, electrical, clocks, routing, drc and lvs fail
     - -27.9 (sign-off and flat timing, func SS, 24 endpoints); +6.9 after the ECO's repair, before its routing
     - -158.2 (sign-off)
     - +0.3 (sign-off); flat +2.6 at SS, +0.8 at FF
     - n/a
     - 659 new markers after the ECO's fourth round (router 77); sign-off: 590 routing markers, 35 shorts, lvs 23 shorts, drc 5 rules
     - 59,209 cells (audit)
     - route-19.rst
