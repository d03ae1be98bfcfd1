Nineteenth pass: the top's ECO, its final database, and the boundary on routed parasitics
=========================================================================================

The partition stayed at route-17. This pass made flat timing count the top's port budgets from
the top's own registers, compared the partitions' views with flat timing on top-p's routed and
extracted database at both corners, ran top-p's ECO to its end on route-17's final views (run
top-p-eco), and took its final database through flat timing, the boundary comparison and a whole
sign-off run.

The reference register of flat timing
-------------------------------------

Sign-off times the top with each partition as a Liberty view, which holds no register, so the
SDC's ``at_mean_arrival`` takes the mean clock arrival over the top's registers alone. Linked
flat, the same call counted the partitions' registers as well, and their arrival is later. The
top's port budgets moved with that mean, so at scan_out[3] of every partition the two analyses
read 58 ps of setup and 44.7 ps of hold apart (runs/route-18.rst) for that alone.
``scripts/top_reference.tcl`` now reads the SDC with ``top_mean_arrival`` in its place, which
takes the mean over the registers outside the partition instances and picks the register
nearest it as ``at_mean_arrival`` does. Flat timing and the flat sessions of the boundary
comparison read the SDC through it. On top-p's routed database at SS it logs::

    top_mean_arrival: clk_core at default, mean 862.3 ps over 10492 of 74100 registers,
        reference u_writeback.g_partition[2].g_slot[1].g_quarter[3].data[1]_reg/CLK (0.0 ps off)

The view-based session picked u_writeback.g_partition[3].g_slot[0].g_quarter[2].data[57]_reg.
scan_out[3] now reads 2.4 ps of setup and 4.4 ps of hold
better flat than in the views, where it read 44.7 ps of hold the other way.

Top-p's routed database
-----------------------

Before its ECO, top-p's detailed routing database (9_droute, 215 markers) was extracted in a
scratch session (netlist with the port-named nets renamed, then ``extract_parasitics`` with the
platform's rules) and compared with route-17's final views, every pin searched flat
(``--screen all``, four threads a session):

.. list-table::
   :header-rows: 1

   * - corner, check
     - compared
     - view minus flat (ps)
     - more than 5 ps better in the view
   * - SS setup
     - 3,832 pins
     - -33.1 to +8.7, mean +0.3
     - 1: xo_sum_data[26] of partition 1, +8.7 ps
   * - SS hold
     - 3,832 pins
     - -43.2 to +2.9, mean -3.8
     - none
   * - FF setup
     - 3,832 pins
     - -62.3 to +6.8, mean +0.1
     - 1: xo_sum_data[26] of partition 1, +6.8 ps
   * - FF hold
     - 3,832 pins
     - -26.4 to +0.8, mean -2.9
     - none

The one pin left is xo_sum_data[26] of partition 1, which also led on the estimated parasitics
(+6.6 ps). Its paths, view against flat, at SS::

    view  g_partition[1].u_partition/xo_sum_data[26]  slew 262.6  arrival 1204.4
          hold17901/A (HB4xp67)                       slew 264.6  arrival 1217.8
          word[26]_reg/D                                          arrival 1494.1
    flat  u_partition/_72903_/Y (INVx1, 21.0 fF)      slew 273.8  arrival 1187.1
          hold17901/A                                 slew 286.2  arrival 1220.2
          word[26]_reg/D                                          arrival 1502.7

The port is driven by an INVx1 (the scan flop has only QN) through the wire from the register,
which stands up to 30 um from its pin (runs/route-17.rst), and the top's hold buffer beside the
pin. The view gives the slew at the pin, 262.6 ps, and the top's wire then adds little to it,
while flat the same wire carries 286.2 ps to the hold buffer. The buffer turns those 21.6 ps of
slew into 6.3 ps of delay, and the view reaches the buffer's input 2.4 ps earlier. A view can't carry the slew of a
weak driver's distributed wire beyond its pin, so the cure is in the partition: a stronger port
driver, and the register at its pin.

Route-17's plan views (its detailed routing database, ahead of its ECO), on which top-p was
placed and routed, were compared in the same way at SS, against the partition's netlist and
SPEF of that database (``--screen 150``). xo_req of every partition reads 10.4 to 12.8 ps better
in the plan view than flat, and xo_sum_data[26] of partition 1 +8.5 ps; hold is within 2.9 ps at
the 853 pins under 150 ps. The plan view's xo_req arc is about 6 ps shorter than the final
view's (346.2 against 352.2 ps at a 30 ps clock and 5.8 fF), while flat the path reads 6.7 ps
worse on the plan database than on the final one. The cause was not traced further. The top's
ECO and sign-off read the final views, whose xo_req read 0.5 to 2.1 ps worse than flat timing
on the same routed database.

The ECO
-------

The first ECO on top-p (end of route-18) was killed by the kernel in its second routing round,
at 40 GB: after iteration 7 the router began its stubborn-tiles pass, whose memory grew by 5 GB
every tenth of the die. Its first round had gained little after iteration 7 (120 markers, 130
after iteration 20). 87423aa stops each round after iteration 7 and allows four rounds. It also
joins the squares that check_drc looks at into windows of up to five (check_drc read every guide
again for each window, about 8 s each) and checks the source and the merged database side by
side: 48 windows in 16 minutes for both, where 185 squares had taken 25 minutes each.

Top-p-eco (eight threads, 13:14 to 16:18):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extraction of the source database
     - setup -91.4 ps, hold -81.6 ps, TNS -8,717 ps
   * - clock balance
     - the top's registers 73.0 ps ahead of the partitions' at SS; 281 branches padded, then
       setup -99.8 ps and hold -17.2 ps
   * - repair
     - setup +6.9 ps and hold +10.0 ps on the extraction where wires stand, 1,486 cells new,
       moved or resized; 1,609 changed nets and 46 nets of the router's markers lose their wires
   * - round 1, 2,813 nets
     - router 120 markers; check_drc 891 new markers around them (707 corner spacing)
   * - round 2, 1,152 nets
     - router 61; 724 new (561 corner spacing)
   * - round 3, 851 nets
     - router 56; 655 new (519 corner spacing)
   * - round 4, 775 nets
     - router 77; 659 new (521 corner spacing)

The rounds do not converge. Four in five new markers are corner spacing between a net routed in
the round and a held net, which the router, seeing held nets as special wires, doesn't weigh;
routing both nets again in the next round only moves the marker. The local mode has come to its
limit here.

The final database
------------------

The final stage added fill and renamed the eight port-named nets; its GDS, netlist and SPEF
were written, and the layout picture is ``runs/pictures/wge_top-top-p-eco.png``.

``scripts/flat_timing.sh`` on the final netlists and SPEFs (three threads, 230 to 277 s a session,
7.4 to 7.7 GB)::

    mode   corner    setup_wns        setup_tns  setup_n     hold_wns         hold_tns   hold_n  cross_setup   cross_hold
    func   SS            -27.9           -209.8       32          2.6              0.0        0        -23.8          8.8
    func   FF            246.3              0.0        0          0.8              0.0        0        340.9          2.7
    shift  SS           4401.3              0.0        0          2.6              0.0        0       7051.7          8.8
    shift  FF           4674.6              0.0        0          0.8              0.0        0       7162.7          2.7

Top-m-eco read -106.9 ps of setup and -15.6 ps of hold here. The worst setup path lies inside the
top, u_writeback.pick_read_reg to u_writeback.g_output[0].u_output.q[167]_reg, and the worst
across the boundary is u_sum_path.read_entry[12]_reg into partition 7's sum_data[12] register
(-23.8 ps).

The boundary comparison on the final netlist and extracted SPEF, with route-17's final views:

.. list-table::
   :header-rows: 1

   * - corner, check
     - compared
     - view minus flat (ps)
     - more than 5 ps better in the view
   * - SS setup
     - 3,832 pins
     - -33.1 to +4.6, mean +0.2
     - none (worst xo_sum_data[29] of partition 5, +4.6 ps)
   * - SS hold, every pin
     - 3,832 pins
     - -43.1 to +2.5, mean -3.8
     - none
   * - FF setup
     - 3,832 pins
     - -19.7 to +3.7, mean +0.1
     - none (worst xo_sum_data[29] of partition 5, +3.7 ps)
   * - FF hold (``--screen 80``)
     - 1,346 pins under 80 ps in the view; 2,582 not searched flat
     - -20.1 to +0.0, mean -2.7
     - none
   * - FF hold, every pin (second run)
     - 3,832 pins
     - -26.3 to +0.8, mean -2.9
     - none

Both corners pass the script's 5 ps tolerance with every pin searched flat (the FF run with
every pin ended after the screened one, which this table keeps). At SS the worst setup pin is
partition 7's xi_sum_data[12], -23.8 ps flat and -20.5 ps in the views, and the worst hold pin
partition 6's xo_wb_data[17], +8.8 ps flat and +3.7 ps in the views; at FF the worst hold pin
is its xo_wb_data[19], +2.7 ps flat and +0.3 ps in the views. xo_sum_data[26] of partition 1
now reads 4.2 ps better in the view; its path was not traced again. The view-based analysis reads setup and hold at the pins about as flat
timing does, and where the two differ by more than a few picoseconds it is the view that is
pessimistic (the scan links between a partition's own chains, whose common clock path flat
timing credits).

``signoff run signoff/wge_top.toml -j 6 --record`` on top-p-eco, with route-17's partition run
repeated first (below), ran from 16:37 to 18:45; drc ended last, at 6,406 s::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  structure    7 of 7 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 78 s
    PASS  bench        14 of 14 items passed, 120 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     5 of 5 items passed, 144 s
    PASS  placement    4 of 4 items passed, 244 s
    PASS  rtl          6 of 6 items passed, 352 s
    PASS  gatesim      20 of 20 items passed, 516 s
    PASS  mutants      2 of 2 items passed, 985 s
    PASS  crossings    6 of 6 items passed, 1004 s
    PASS  power        4 of 4 items passed, 1846 s
    PASS  grid         7 of 7 items passed, 2035 s
    OPEN  electrical   7 of 13 items passed, 2331 s
            fail slew/func/SS: 39 pins over; worst clkbuf_leaf_11_clk_core/A 0.4107 ns (at most 0.32), clkbuf_leaf_8_clk_core/A 0.4102 ns (at most 0.32)
            fail slew/func/TT: 15 pins over; worst clkbuf_leaf_11_clk_core/A 0.4157 ns (at most 0.32), clkbuf_leaf_8_clk_core/A 0.4153 ns (at most 0.32)
            fail slew/func/FF: 15 pins over; worst clkbuf_leaf_11_clk_core/A 0.4297 ns (at most 0.32), clkbuf_leaf_8_clk_core/A 0.4292 ns (at most 0.32)
            fail slew/shift/SS: 39 pins over; worst clkbuf_leaf_11_clk_core/A 0.4107 ns (at most 0.32), clkbuf_leaf_8_clk_core/A 0.4102 ns (at most 0.32)
            fail slew/shift/TT: 15 pins over; worst clkbuf_leaf_11_clk_core/A 0.4157 ns (at most 0.32), clkbuf_leaf_8_clk_core/A 0.4153 ns (at most 0.32)
            fail slew/shift/FF: 15 pins over; worst clkbuf_leaf_11_clk_core/A 0.4297 ns (at most 0.32), clkbuf_leaf_8_clk_core/A 0.4292 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 2331 s
    FAIL  slack        29 of 31 items passed, 2333 s
            fail pending/hold/*: nothing fails under the pending row wge_top:slack:hold/*: remove the row
            fail setup/func/SS: -0.027854 ns (at least 0), u_writeback.pick_read_reg/QN to u_writeback.g_output[0].u_output.q[167]_reg/D; 24 of 23059 endpoints...
    PASS  corners      11 of 11 items passed, 2333 s
    PASS  macros       7 of 7 items passed, 2349 s
    OPEN  lvs          6 of 7 items passed, 2604 s
            fail shorts: 23 shorts: VDD to _19820_ to _27227_ to clknet_0_u_writeback.g_partition[6].g_slot[1].g_quarter[3].u_clock_gate.gated_clk, VSS to _139...
    PASS  constrained  19 of 19 items passed, 3159 s
    OPEN  clocks       14 of 16 items passed, 3159 s
            fail slew/func/TT: 123.01 ps (at most 60), u_writeback.g_output[0].u_output.q[55]_reg/CLK; 11 of 10544 pins over
            fail slew/shift/TT: 123.01 ps (at most 60), u_writeback.g_output[0].u_output.q[55]_reg/CLK; 11 of 10544 pins over
    PASS  exceptions   3 of 3 items passed, 3159 s
    PASS  sdc          21 of 21 items passed, 3159 s
    PASS  ir           2 of 2 items passed, 3841 s
    OPEN  routing      4 of 26 items passed, 5546 s
            fail rules/Corner_Spacing/M2: 113 in build/signoff/wge_top/routing/violations.txt: _11131_ and _11351_ at 69.390 141.651 um, _11...
            fail rules/Corner_Spacing/M3: 390 in build/signoff/wge_top/routing/violations.txt: _11509_ and _5063_ at 355.203 179.880 um, _11...
            fail rules/Corner_Spacing/M4: 10 in build/signoff/wge_top/routing/violations.txt: _13581_ and clknet_epad_366 at 668.803 144.564...
            fail rules/Corner_Spacing/M5: 4 in build/signoff/wge_top/routing/violations.txt: _13986_ and net4611 at 709.524 140.917 um, _177...
            fail rules/Corner_Spacing/M6: 1 in build/signoff/wge_top/routing/violations.txt: _13840_ and net16581 at 655.597 148.592 um
            fail rules/Lef58CutSpacingTable/V3: 1 in build/signoff/wge_top/routing/violations.txt: net5885 at 666.837 151.620 um
            fail rules/Lef58CutSpacingTable/V4: 1 in build/signoff/wge_top/routing/violations.txt: clknet_0_u_writeback.g_partition[3].g_slo...
            fail rules/Lef58EolKeepOut/M2: 12 in build/signoff/wge_top/routing/violations.txt: _18217_ and _28794_ at 668.790 144.864 um, _1...
            fail rules/Lef58EolKeepOut/M3: 6 in build/signoff/wge_top/routing/violations.txt: _21315_ and u_writeback.far_data[75] at 668.26...
            fail rules/Lef58EolKeepOut/M4: 3 in build/signoff/wge_top/routing/violations.txt: clknet_0_u_writeback.g_partition[6].g_slot[0]....
            fail rules/Lef58SpacingEndOfLine/M2: 2 in build/signoff/wge_top/routing/violations.txt: _18217_ and _28794_ at 668.790 144.873 u...
            fail rules/Lef58SpacingEndOfLine/M3: 2 in build/signoff/wge_top/routing/violations.txt: _21315_ and u_writeback.far_data[75] at ...
            and 10 more in report.json
    OPEN  drc          3 of 8 items passed, 6406 s
            fail rule/M2.S.6: 111 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (668.58, 152.99) in wge_top, (371.30, 168.92) in wge_top, (419.90...
            fail rule/M3.S.6: 388 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (667.36, 152.18) in wge_top, (669.30, 148.98) in wge_top, (676.65...
            fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (667.67, 146.46) in wge_top, (667.68, 146.46) in wge_top; stock blocks have none
            fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (356.26, 166.34) in wge_top, (356.39, 166.34) in wge_top; stock blocks have none
            fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (667.36, 151.09) in wge_top; stock blocks have none
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared

    SIGNOFF FAIL wge_top (not signed off): 23 passed; failed: slack; open: routing, drc, lvs, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Hold had nothing left under its pending row, which is removed; the recorded hold slack is
+0.3 ps. The static drop at the bumps is 0.85% on VDD and 1.09% on VSS (top-m-eco: 1.15% and
0.68%). Every one of the routing check's 590 markers lies inside the windows that the ECO's
routing rounds checked. drc's corner-to-corner spacings on M2 and M3 (111 and 388, 499 of its
504 markers) match the routing check's corner spacings there (113 and 390) in number. levels passes on the partition's repeated run, and
goals on the bench's 16,523 cycles.

The setup miss is the same path as flat timing's, to the picosecond. The 15 worst slew pins are
the inputs of the leaf buffers clkbuf_leaf_4 to clkbuf_leaf_18 of clk_core, which stand in the
write-back at x 664 to 675 um, y 145.8 to 154.2 um, on one net (net14432) driven by wire14432, a
BUFx12f at x 580 um: 90 um of wire and 15 BUFx8 inputs, 410.7 ps at SS. The tree's repair
placed that buffer at the tree stage, and the ECO did not change it. Moving it to its loads, or
a second one beside them, is for the next run of the tree or the ECO. The 11 register clock
pins over the clock slew limit were not all traced; the worst,
u_writeback.g_output[0].u_output.q[55]_reg/CLK, hangs on clkbuf_split_31, which the ECO's pad
buffer clkbuf_epad_509 drives.

The partition's whole run again
-------------------------------

The top's levels check needs the partition to have passed a whole run on the GDS it reads.
Route-18 rewrote the partition's final database and views with the new netlist renaming (the
database, netlist and Liberty views the same byte for byte, the GDS only in its date), so
``signoff run signoff/wge_partition.toml --record -j 4`` ran again: SIGNOFF PASS, 27 checks
passed, the same 15 figures as route-17 (setup +6.4 ps, hold +6.1 ps); its last check ended at
1,952 s.

Not run, and open
-----------------

- The ECO's local routing leaves 659 new markers after four rounds, four in five of them corner
  spacing against held nets. The same rounds, or the whole-die router (about an hour an
  iteration on the top), are the choices for the next ECO.
- net14432's slew and the clock slew at 11 register pins (above), and the clock balance's pad
  pile in the write-back, where 213 of the detailed routing's 215 markers lay.
- The plan views were compared at SS only, with the screen at 150 ps; FF was not run on them.
- The partition's output drivers and strips: xo_sum_data[26] of partition 1 is driven by an
  INVx1 through up to 30 um of wire.
- The plan views' xo_req (10.4 to 12.8 ps better than flat), not traced.
- The port-named nets' cause in flow/floorplan_top.tcl.
