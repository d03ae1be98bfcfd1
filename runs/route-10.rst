Tenth pass: the partition rebuilt on a new machine, the ECO's routing, and the top's next build
===============================================================================================

The build folder was empty on a new machine, so both levels were built again from the
committed files: the partition from RTL at b0c33ec's flow (run route-10), and the top from
synthesis at the same flow with that partition's views (run top-l). The partition's ECO did
not route clean with the committed flow, which led to the ECO routing changes below.

Partition rebuild
-----------------

``make wge_partition-views`` at eight threads. Synthesis to global routing took 23 minutes,
detailed routing 46 minutes (5.3 CPU hours), with no marker left. The stages' figures at SS:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - TNS (ps)
   * - global routing, after repair
     - -1.2
     - +8.9
     - -2.4
   * - ECO, on extraction
     - -26.2
     - +1.6
     - -48.5
   * - ECO, after repair (unrouted changes)
     - +11.8
     - +10.0
     - 0

The ECO changed 237 cells (three port buffers, one hold buffer at an input register, 26
drivers upsized for slew, and repair) and took the wires off 379 nets. With the committed
flow, 8,300 nets within 1 um of a changed cell lost theirs too. The router stopped on::

    [ERROR DRT-1231] Pin u_decoder.slot_values\[377\]_reg/SI does not have access point

so 28,696 nets within 5 um were added, and the router ran all 64 iterations and left 1,088
markers (497 end-of-line keep-out, 220 metal spacing, 216 shorts, 96 end-of-line, 39 recheck,
20 cut spacing). The count stood at 1,088 or 1,089 from its iteration 5 on. route-5's ECO had
routed clean in 22 minutes. route-5's databases are not on this machine, and the partition's
global routing database has not been byte-repeatable, so we cannot say where this rebuild first
differs from route-5.

The ECO's own routing
---------------------

Routing the changed nets on the whole database makes the router start again from every net
(on top-j-eco, 18,718 markers after its first iteration), and here it did not clear what it
found. The sign-off command's help on closing, in its ECO section, describes another way: hold
every other net as special wires in a session of its own, route the changed nets, and splice
their wiring back. 787992b adds it as ECO_ROUTE local (flow/eco_route.tcl, flow/eco_def.py,
eco.tcl). On ORFS's small gcd example on the same kit (run outside the repository), 21 nets
routed so came back clean from the router, but check_drc on the merged database found one
corner spacing between a new route and a held net that the router had not weighed.

On the partition, with no ring and the same ECO changes, 533 nets were routed alone (58,184
held). The router's markers over its iterations were 990, 196, 79, 21, 21, 8, 8, 8 and ended at
11 after 16 iterations, at eight threads; a trial at four threads gave the same first seven.
Pin access took 2 min 14 s and iterations 0 and 1 about 4 minutes each at eight threads
(against 18 minutes for iteration 0 of the whole partition), so the time follows the die more
than the nets. check_drc on the merged database then found 823 markers, and 698 on the detailed
routing stage's database, which the router had left with none. All 698 touch an edge of
check_drc's 3.99 um tiles, the false markers that sign-off's routing check leaves out. The
difference was mostly corner spacing (182 against 69). The ECO's session then held check_drc's
data, 40 GB in all, and the operating system stopped it for memory beside the second round's
router. A run of check_drc alone on the routed database took 2 min 55 s and 37.9 GB.

e78edbd runs each check in a session of its own and counts only the markers that the routed
database does not already have. On gcd that kept exactly the one corner spacing. The local mode
has not yet run to the end on a real level, so it is set for the top, whose ECO is next, and
not for the partition.

For the partition, 30f9ea6 takes every signal net's wires off in the ECO and keeps its global
route (ECO_ROUTE all), so the ECO's router works as the detailed routing stage does, which ended
with no marker.

The partition's ECO at 30f9ea6
------------------------------

``make wge_partition-views`` reran the ECO, the final stage and the views (57 minutes for the
ECO). Its repair gave the same figures as before, and the router, with every signal net's
wires off, went 23,639, 3,967, 2,942, 137, 5, 2, 2 and 0 markers over its iterations, against
22,937 to 0 in the detailed routing stage. ``signoff run signoff/wge_partition.toml --record
-j 12`` (21 minutes)::

    FAIL  electrical   11 of 13 items passed, 297 s
            fail slew/func/SS: 2 pins over; worst _74807_/A 0.3307 ns (at most 0.32), _74819_/B 0.3307 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 306 s
            fail setup/func/SS: -0.019235 ns (at least 0), u_psum.g_column[3].column_index[0]_reg/QN to u_psum.g_adder[3].u_add.a1_smaller_significand[1]_reg/D; 9 of 16716 endpoints miss, by 0.06735 ns in all
    PASS  routing      6 of 6 items passed, 599 s
    FAIL  clocks       9 of 10 items passed, 778 s
            fail port_skew/func/SS/clk_core: 0.056591 ns (at most 0.05555), u_psum.op_addr[39]_reg/CLK at 0.3498, mean 0.2932; 1 of 479 port registers over
    PASS  drc          3 of 3 items passed, 1078 s
    SIGNOFF FAIL wge_partition (not signed off): 24 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Hold is +7.4 ps at FF. The routing is clean, and lvs, drc, gatesim, ir and mutants pass. The
three misses come from routing every net again after the repair: the ECO's repair timed the
old wires at +11.8 ps, and the new wires of the clock and data nets differ. They stand in
``signoff/pending``. The fix is a second repair on the new extraction with only its own changes
routed, which is the local mode once it has run to its end on a level. Our own checks on the
final database: floorplan check at 11_final PASS, scan shift PASS (4 chains). Picture:
``pictures/wge_partition-route-10.png`` (the GDS, drawn by flow/layout_picture.py).

During this run a make with the databases held but not the GDS streamed the GDS and views again
from the same final database while sign-off was reading it; the views came out again from
``make wge_partition-views``, and lvs and drc passed on the GDS of that database. e78edbd
changed eco.tcl after the ECO ran, only in the local mode that the partition does not take, so
the ECO's stage key was stamped again without a rerun.

Top, run top-l
--------------

``make wge_top-droute`` at b0c33ec's flow (grid of 6563aba, leaf split with repeater removal of
56b9f41), with the views of the partition before its ECO was fixed (the 1,088-marker database;
its abstract is that of the floorplan and its timing views differ by a few picoseconds).

.. list-table::
   :header-rows: 1

   * - step
     - top-k setup / hold / TNS (ps)
     - top-l setup / hold / TNS (ps)
   * - placement, after repair
     - n/a
     - -2.2 / -40.3 / -2.2
   * - tree, after repair
     - n/a
     - +0.6 / +8.8 / 0
   * - global routing, first
     - n/a
     - -197.7 / -91.2 / -22,214
   * - after the leaf split
     - n/a
     - -186.6 / -35.4 / -21,335
   * - after the clock balance
     - n/a
     - -176.7 / -24.0 / -7,964
   * - after repair
     - -9.1 / -40.0 / -23.7
     - -10.3 / +9.2 / -29.7

Global routing had no overflow. The leaf split took one repeater off a leaf net and split 40
leaves. The balance placed 489 pad buffers on branches, 12 ahead of partition clock pins and
2 between the sides. The hold miss of top-k at u_ingest.word_count[0][18] is gone, as in the
trial of 56b9f41. Cell area 196,112 um2, 73% of the core with the partitions.

Detailed routing started at reduced priority beside the partition's ECO, and the operating
system stopped it for memory when the partition's ECO session grew to 40 GB; we had marked it
to be the first stopped. It was not run again in this pass, since it needs about 3 h 40 min at
eight threads.

Mutant survivors
----------------

``signoff run signoff/wge_top.toml --only mutants -j 3`` (972 s): 28 of 30 caught and 20 of 20
in control logic, with the same two survivors.

- ``wge_load_sender.sv:135`` (in rtl/top): end_chunk loaded in every cycle instead of only on
  an end. It is not equivalent at the module's ports: in a cycle with no word and no end,
  word_chunk shows the last head chunk instead of the last end's. The partitions read the chunk
  only with a word or an end, so the top's bench cannot see it (read from the code, not proved).
  tests/unit/wge_load_sender_tb.sv checks every word and chunk end of 40 random chunks and
  word_chunk between words. It passes on the RTL and fails on a copy with the mutation (2,217
  errors, the first at cycle 121). The sign-off count only takes benches of the top, so the
  survivor stays in its count.
- ``wge_lane_array.sv:62``: lane 3's clock-gate enable with the local reset's term inverted.
  tests/formal/run.sh proves, by k-induction at depth 16 (76 s), that result_valid is equal in
  every cycle and lane 3's sum whenever result_valid is high, for the lane array with its skip
  unit, from reset values of zero. A cover task shows that the copies do differ in lane 3 in
  other cycles, and ``--selftest`` fails on a visible mutant (lane 3's hold term dropped) at the
  main check. The pass queue reads result_sums only while result_valid is high
  (wge_pass_queue.sv, read, not proved), and the proof does not start from a random state.

``make unit`` runs both, and CI with it.

Not run
-------

No sign-off run was made on top-l, and its detailed routing did not finish. The local ECO
routing with its separate checks (e78edbd) has run only on the small example, not on a level.
