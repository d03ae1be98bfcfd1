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
