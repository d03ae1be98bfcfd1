Second pass: partition ECO, top clock trunk
===========================================

We reran the partition's ECO on the routed database of route-1 with the new ECO script, and
took the top through placement, a new clock tree and into global routing. The top's RTL
changed once on the way, with the reports below as the reason.

Partition ECO
-------------

Flow of commit 6a21ce2, eight threads, from the detailed-route database of route-1. The clock
tree, global and detailed route databases of route-1 were kept: since that run the clock tree
script gained a flag used only with ``CTS_MACRO_INSERTION 0`` and code that acts only on
hardened blocks, and the path summary changed its report format, so none of them changes the
partition's database.

The new ECO buffers the four ports that meet logic, repairs slew on extracted wires, and
repairs setup with a 10 ps margin::

    eco: before repair, on extracted parasitics
    worst slack max -23.68
    eco: scan_out[0] gets its own buffer eco_port_0   (and scan_out[1], scan_out[2], xi_wb_credit)
    [INFO RSZ-0038] Inserted 30 buffers in 19 nets.
    [INFO RSZ-0032] Inserted 97 hold buffers.
    eco: after repair, on extracted parasitics where wires stand
    worst slack max 11.61
    worst slack min 10.01

The first try stopped in detailed routing, ten minutes in, on a pin next to a new cell whose
own net had kept its wires::

    [ERROR DRT-1231] Pin u_decoder.read_word\[1\]_reg/SE does not have access point

The script now also clears the wires of every net on a cell within 1 um of a changed cell
(8,553 nets), and 5 um on a second try. The second try was lost to a script edit during the
run: OpenROAD reads its script as it goes, so the edited file gave ``invalid command name
"rpt"`` after 48 minutes of routing. Runs now start from a worktree at a fixed commit. The
third try routed with no second try needed: 14,588 markers after the first pass, 0 after
the eighth, 56 minutes.

Sign-off's timing checks alone (``--only timing``) on this database:

.. list-table::
   :header-rows: 1

   * - item
     - route-1
     - route-2
   * - setup, SS
     - -0.6 ps at one endpoint
     - +9.1 ps
   * - hold
     - met
     - +7.2 ps
   * - slew, SS
     - 52 pins over 320 ps, worst 423 ps
     - 3 pins over, worst 355 ps at ``_82800_/A2``
   * - ports without a buffer
     - 4
     - 0
   * - clocks, constraints, exceptions, corners, parasitics
     - pass
     - pass

The GDS of route-2 is drawn in ``pictures/wge_partition-route-2.png``. The whole ``signoff run`` of route-2 has not been made, so the layout, function and power
checks stand as run on route-1. The three slew pins stay in ``signoff/pending``.

Top
---

Clock tree. The tree builder had put the partitions' clock pins and the top's 101 clock gates
on one macro tree and balanced the top's registers to the partitions' 315 ps of insertion
(registers up to 1,041 ps, runs of route-1). The partition pins now get a trunk of their own
(21 BUFx12, 535 ps at SS), and the top's registers a plain tree, balanced against the trunk
plus the partition's mean insertion of 256.9 ps by pad buffers at the earlier root::

    cts: SS, registers at 797.2 ps, block pins at 568.5 ps and their registers at 825.5 ps, gap -28.3 ps
    cts: SS, registers at 808.9 ps, block pins at 535.4 ps and their registers at 792.3 ps, gap 16.6 ps
    cts: SS, registers at 806.1 ps, block pins at 558.1 ps and their registers at 815.0 ps, gap -9.0 ps
    cts: 2 pad buffers

The first pad also takes load off the port's net and speeds up both sides, so its round is
not used to size the later ones. On a trial placement the first version of that loop took
10.8 ps a pad from the first round and placed 20 pads (both sides delayed by about 170 ps).

RTL. With the trunk, the setup misses left after repair were on clock gate enables
(``u_reset.core_pipe_n[1]_reg/QN -> u_ingest.g_entry[0].u_clock_gate.u_gate/ENA`` -310 ps,
``out_ready -> u_writeback.u_output_clock_gate.u_gate/ENA`` -286 ps, library setup 84 ps at the
gate), and repair stopped at -195.3 ps after 440 iterations. One reset flop drove the whole die,
and a gate's clock arrives some 250 ps before its registers'. Commit 454ca76 gives each
partition and top unit a reset flop of its own and loads the output register on an enable.

Run on commit 6a21ce2 (RTL 454ca76), six threads, the route-1 partition views:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - notes
   * - placement
     - -105.4
     - -271
     - -42.1
     - ideal clocks
   * - clock tree, before repair
     - -156.4
     - n/a
     - -99.8
     - 2 pads, gap -9.0 ps
   * - clock tree, after repair
     - -283.1
     - -93,627
     - +7.8
     - 9,034 hold buffers; 90% of the core with the partitions

Hold repair found 9,805 endpoints, most of them scan inputs (``u_sum_path.read_entry[3]_reg/SI``
-97.7 ps): neighbours on a chain sit on different branches of the top's tree, often one behind
a clock gate and one not. The hold buffers then lengthened the setup paths from out_ready to
the 266 output registers (-283.1 ps, ``out_ready -> u_writeback.out_data[212]_reg``). The next
fixes are chains stitched within a clock branch, so that shift paths need no hold buffers, and
the out_ready enable built as a buffer tree beside the output registers.

Global routing then stopped on the partitions' clock pins::

    [ERROR DRT-0073] No access point for g_partition\[0\].u_partition/clk_core (wge_partition).

The abstract closed the pin strip west of clk_core with one 0.984 um obstruction, which claims
M5's wide-metal spacing of 72 nm against the 24 nm gap to the pin. The strip is now closed by
minimum-width bars on the tracks, and pin access passes (4,920 macro access points, none
missing). At the time of this record, global routing of the top was in its extra iterations to
remove overflow, so the top has no routed database, GDS, views or sign-off run yet.
