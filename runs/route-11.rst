Eleventh pass: the partition's second ECO, and the top on the partition's routed views
=====================================================================================

The build folder of route-10 was still on the machine, so both levels started from it. The
partition's ECO was run again with a second ECO behind it (runs route-11 and route-12), and the
top was placed and routed again on timing views of the partition's detailed routing database
(run top-m), so that the two could run side by side.

The top on the partition's routed views
---------------------------------------

36089b6 gives the top's stages up to detailed routing the partition's views of its detailed
routing database (``build/flow/wge_partition/plan``), and only the top's ECO and final stages the
final views. The abstract LEF written from that database is byte for byte the one from the final
database, so the top's floorplan, grid, taps and scan stages kept their keys and the top started
at placement. Settings can now be given per stage (``wge_top.eco.BLOCK_LIBS``).

Partition, run route-11
-----------------------

d1cc384 at eight threads, from route-10's detailed routing database, beside the top's routing.
Three changes to the first ECO: nets that the repair changes are estimated from placement
(``est::set_parasitics_src placement`` after the SPEF), the clock nets keep their wires when every
other net is routed again, and a second ECO (eco2) repairs on the first one's extraction and
routes its own changes alone (ECO_ROUTE local, six rounds).

.. list-table::
   :header-rows: 1

   * - step (SS)
     - route-10 setup / hold (ps)
     - route-11 setup / hold (ps)
   * - first ECO, on extraction
     - -26.2 / +1.6
     - -26.2 / +1.6
   * - after repair
     - +11.8 / +10.0
     - +10.2 / +10.0
   * - after every net was routed again, on extraction
     - -19.2 at sign-off
     - +6.8 / +7.3
   * - second ECO, after repair
     - n/a
     - +10.2 / +10.0

With the estimates the repair changed 183 cells in place of 237, and with the clock wires held
the rerouted database read +6.8 ps on the flow's extraction, against -19.2 ps at route-10's
sign-off. The router took 54 minutes and ended with no marker. The second ECO changed 25 cells
and 47 nets, and its local rounds went:

.. list-table::
   :header-rows: 1

   * - round
     - nets routed
     - router's markers
     - new markers (check_drc)
   * - 1
     - 66
     - 6
     - 12
   * - 2
     - 21
     - 1
     - 7
   * - 3
     - 12
     - 1
     - 8
   * - 4
     - 13
     - 1
     - 6
   * - 5
     - 8
     - 1
     - 3
   * - 6
     - 5
     - 2
     - 3

Every round's router left the same metal spacing between _28118_ and VDD on M3 at (39.42,
55.87) um, and the rest were corner spacings and one short between a routed and a held net, in
new places each round. ``signoff run --only slack,electrical,clocks`` on the final database::

    FAIL  electrical   13 of 14 items passed, 190 s
            fail pending/slew/*: nothing fails under the pending row wge_partition:electrical:slew/*: remove the row
    OPEN  slack        35 of 36 items passed, 191 s
            fail setup/func/SS: -0.016673 ns (at least 0), scan_in[3] to u_ports.sum_row[1]_reg/SI; 4 of 16716 endpoints miss, by 0.02874 ns in all
    OPEN  clocks       9 of 10 items passed, 363 s
            fail port_skew/func/SS/clk_core: 0.05737 ns (at most 0.05555), u_psum.op_addr[39]_reg/CLK at 0.3507, mean 0.2933; 1 of 479 port registers over

Slew passes. The setup miss is on input paths only, two hold buffers behind the pin. In
sign-off's report the input delay counts from u_lanes.g_lane[0].u_lane.l2_window[11]_reg/CLK,
at 314.9 ps late, the register nearest its mean arrival. The SDC finds that register when it is
read (``at_mean_arrival``), and the ECO read it before the SPEF, on unrouted clock nets. It
chose u_lanes.g_lane[5].u_lane.l4_inverted[42]_reg, which on the extraction lies 15.5 ps
before the mean (277.8 against 293.3 ps, midway between early and late), so the flow timed every
input 20 to 30 ps more leniently than sign-off. 4dbe25e reads the SDC after the SPEF in the ECO.

The port skew miss did not come from rerouting, since the clock wires were held this time: the
register, the last flop of scan chain 2 (it drives scan_out[2]), hangs on
clkbuf_leaf_42_clk_core_regs, a BUFx8 with a 74.4 ps delay against about 50 ps for the other
leaves on its path. 4dbe25e gives the leaf buffer of any port register more than 40 ps after
the port registers' mean one size more (ECO_PORT_SKEW). The flow finds 470 port registers
through buffers and delay cells, against sign-off's 479.

d6ebeb6 also routes again every held net within 0.1 um of a new marker (eco_def.py near: 43 nets
for round 1's 12 markers, 11 for round 6's 3). The local mode's windows were each routed net's
box, merged where they overlapped; on the top's die they would grow to the whole die, so
ec90f38 checks the 20 um squares that the routed wiring comes within 1 um of. It also stops on
a check that did not finish its windows, and keeps clock nets named by markers. These last
three came from a review of the local mode's code for the top's scale.

A trial outside the flow ran the stock detailed_route in place on route-11's final database,
with the four nets of its last markers unrouted. Its first iteration took 10 minutes (52 CPU
minutes) and left 57 markers where there had been 3, so the router had taken up far more than
those nets; it was stopped in its second iteration.

Partition, run route-12
-----------------------

4dbe25e (SDC after the SPEF, ECO_PORT_SKEW) for the first ECO, then the second ECO at d6ebeb6 and
c1a71a9, beside the top's detailed routing.

The first ECO read -26.2 ps setup and +1.6 ps hold on its extraction as before, but TNS -63.6 ps
against -48.5 ps, since the input paths now count from a register at the mean. The port-skew
step found u_psum.op_addr[39]_reg 55.7 ps after the port registers' mean of 295.3 ps and made
clkbuf_leaf_42_clk_core_regs a BUFx10. The repair ended at +10.2 ps and +10.0 ps (192 cells
changed), and the router, with every net but the clock nets routed again, went 22,330, 2,642,
1,795, 59, 5, 4, 4 and 0 markers (47 minutes). On its own extraction the rerouted database read
+6.6 ps setup and +5.3 ps hold.

The second ECO changed 51 cells and routed 127 nets in its first round. With the held nets near
each marker routed again (d6ebeb6), round 2 left 64 new markers against round 1's 32; without
them (c1a71a9), 31. Neither was converging, and the stage was stopped after its second round.

The first ECO's database was then taken to the end in a scratch build, with FINAL_SOURCE set to
10_eco, and ``signoff run signoff/wge_partition.toml -j 8`` ran on it::

    FAIL  electrical   13 of 14 items passed, 265 s
            fail pending/slew/*: nothing fails under the pending row wge_partition:electrical:slew/*: remove the row
    OPEN  slack        35 of 36 items passed, 266 s
            fail setup/func/SS: -0.016722 ns (at least 0), scan_in[3] to u_ports.sum_row[1]_reg/SI; 1 of 16716 endpoints miss, by 0.01672 ns in all
    PASS  routing      6 of 6 items passed, 524 s
    FAIL  clocks       10 of 11 items passed, 585 s
            fail pending/port_skew/*: nothing fails under the pending row wge_partition:clocks:port_skew/*: remove the row

So slew, port skew and routing pass, and the two FAILs are the pending rows that must go. The one
miss left is the same scan input. With the SDC read after the SPEF the flow now takes the same
reference register as sign-off (314.5 ps against 314.9 ps late), but the flow's SDC bounds scan
inputs by the shift cycle (``set_max_delay 10000 -from scan_in*`` when scan_en is free), while
sign-off's functional mode times SI at the core cycle, whatever scan_en holds. 88e2009 drops that
bound in the ECO (``reset_path -from scan_in*``) and takes the partition's final database from
the first ECO again; the second ECO stage stays in the flow, unused by the partition.

The rest of that run: hold +5.2 ps, and placement, structure, design, grid, lvs, parasitics,
corners, crossings, macros, routing, exceptions, constrained, sdc, bench, coverage, power, rtl,
drc, ir and mutants pass (21 in all). size, equiv and gatesim stopped because the scratch build
held no synthesized netlist (1_synth.v was not copied into it), and record then missed the
synthesized cell count; these are faults of the scratch build, not findings, and were not run
again there. Picture of that database: ``pictures/wge_partition-route-12.png``.

Partition, run route-13: signed off
-----------------------------------

``make wge_partition-views`` at 6f2bc83 from route-10's detailed routing database (the first
run at 88e2009 stopped at once: OpenROAD's STA has no reset_path). With scan inputs timed at the
core cycle the first ECO read TNS -83.2 ps before repair (worst -26.2 ps, as before), and the
repair ended at +10.2 ps setup and +10.0 ps hold (193 cells changed). The router went 22,330,
2,642, 1,795, 59, 5, 4, 4 and 0 markers. ``signoff run signoff/wge_partition.toml --record -j 8``
(24 minutes), with the partition's last pending row removed::

    PASS  electrical   13 of 13 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    SIGNOFF PASS wge_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

    figures: ... cell_area_um2=6950 wire_length_um=3.5618e+05 power_mw=46.668 period_ns=1.111
             setup_slack_ns=0.00656 hold_slack_ns=0.005248 ...

A run just before it, with the setup row still pending, had every check pass but that row and
the recorded figures. Our own checks on the final database: floorplan check at 11_final PASS
(7,942 scan flops on 4 chains), scan shift PASS (4 chains, 97 s), cell audit PASS (57,702 cells,
SLVT 0.3%). Clock report at SS: registers 294.0 ps mean, 85.1 ps skew; port registers 296.3 ps
mean, at most 52.8 ps after the register mean; SRAM clock pins 37.5 ps after it on average.
Picture: ``pictures/wge_partition-route-13.png``.

Not run
-------

The top's ECO on top-m was running when this was written (see the runs table for its figures as
far as they go). Its detailed routing ended after six passes with 1,350 router markers (602 shorts,
311 end-of-line keep-out, 300 metal spacing), 794 of them at x 600 to 700 um (the write-back) and
313 at x 400 to 450 um. The second ECO's local routing has not been taken
further: the router in its own session does not weigh corner spacing against held special wires,
which is where almost every new marker lies, and routing more nets per round made that worse.
