Eighteenth pass: boundary slacks from the paths, the top's detailed routing, the mutants
=======================================================================================

The partition stayed at route-17. This pass made the boundary comparison take its slacks from
the paths themselves, ran it again on top-p's global routing, gave the surviving mutants a test
or a proof, and started top-p's detailed routing on route-17's plan views.

Pin slack against the worst path
--------------------------------

The comparison read each pin's ``slack_min`` property. On top-p's estimated parasitics with
route-17's final views, in the view-based analysis at SS, xo_wb_row[1] of partition 3 read
302.3 ps as a property while ``find_timing_paths -through`` that pin gave 168.4 ps, on the path
to u_writeback.slot_tag[0][46]_reg. Walking the path, the property is already wrong at the
first gate past the pin (_56278_/A, 302.3 ps). With clock reconvergence pessimism removal
turned off (``sta::set_crpr_enabled 0``) the property reads 168.39 ps, the path's value, so the
required times that the removal keeps at inner pins are the cause. Turning the removal off
would make the scan links between a partition's own chains read about 104 ps worse, so the
property is not used for hold at all. ``slack_max`` agrees with the worst path: at every one of
the 3,928 pins the view-based session now compares the two, and they were at most 0.001 ps
apart.

``scripts/boundary_timing.tcl`` now gives each partition pin one row. Setup is the worst
``slack_max`` of the leaf pins where the pin's paths enter the receiving side (the view's own
input pin, or flat the loads inside; for an output, the top's loads and the receiving side of
any partition input on its net). Hold is the worst path through the pin, one search a pin. We
first tried one search through all pins of a partition at once with 16 and then 64 paths kept
an endpoint, but that missed paths: xo_col_chunk[1] of partition 0 came out at 226.6 ps, and
its worst path through the pin, to u_column_path.xi_col_chunk[25]_reg, is 194.5 ps. A search
takes about 0.3 s in the view-based analysis and 0.8 s flat on four threads (3 s on one), so
with ``--screen PS`` the flat session searches only the pins whose view-based hold slack is
below PS.

Top-p, estimated parasitics
---------------------------

The same inputs as in runs/route-17.rst (``make wge_top-estimate`` on top-p's global routing
database, route-17's final views, netlist and SPEF), with the estimate's netlist mended as
described under the scan shift below, on a loaded machine:

.. list-table::
   :header-rows: 1

   * - corner, check
     - compared
     - view minus flat (ps)
     - more than 5 ps better in the view
   * - SS setup
     - 3,832 pins
     - -58.1 to +6.6, mean +0.1
     - 2: xo_sum_data[26] and [29] of partition 1, +6.6 and +5.6 ps
   * - SS hold (``--screen 150``)
     - 914 pins under 150 ps in the view; 3,014 not searched flat
     - -32.9 to +1.5, mean -4.3
     - none
   * - SS hold, every pin (second run)
     - 3,832 pins
     - -43.2 to +44.7, mean -3.6
     - 8: scan_out[3] of every partition, +44.7 ps (slacks of 222 to 485 ps)
   * - FF setup
     - 3,832 pins
     - -53.6 to +6.0, mean +0.0
     - 1: xo_sum_data[26] of partition 1, +6.0 ps
   * - FF hold (``--screen 80``)
     - 1,402 pins under 80 ps in the view; 2,526 not searched flat
     - -20.2 to +0.1, mean -2.2
     - none

The screens kept the flat searches to about half an hour beside the other runs. At SS the
worst setup is -76.6 ps flat and -73.3 ps in the views at partition 7's xi_sum_data[12], and
the worst hold -45.1 ps flat and -50.1 ps in the views at partition 2's
xo_wb_valid; at FF the worst hold is -63.5 ps flat and -64.2 ps in the views at partition 5's
xi_col_data[15]. The ECO repairs these on extracted parasitics. The two xo_sum pins are the strip
offset of runs/route-17.rst (their registers sit up to 30 um east of their pins). Of the rows
that read worse in the views, the scan links (scan_out[0] into scan_in[1] and so on, about 33 ps
for setup) are the partition's own clock tree, which flat timing credits as common to launch and
capture and a view cannot, and scan_out[3] (58 ps for setup) drives the top's scan chain into
its scan_out port, whose budget counts from the register nearest the mean clock arrival: flat
timing counts the partitions' 63,560 registers into that mean and picks a later one.

The second SS run searched every pin flat (``--screen all``, about 70 minutes on three threads
a session beside the ECO) and so ran the script's default path to its end. Its only hold rows
over the tolerance are scan_out[3], 44.7 ps better in the views, at slacks of 222 to 485 ps,
which the screened run had left out; every other pin is within 2.8 ps. That is the same
reference register as the 58 ps of setup above, seen from the other side, as runs/route-17.rst
traced at FF: the budget counts from a later register in flat timing, so its setup reads better
there and its hold worse. On the first estimate netlist, where each partition's scan_out[3]
also sat on the port's own net, the screened run had found the same 44.0 ps at the four
partitions whose hold slack was then under 150 ps. With the old pin properties the database
had 4 setup rows and 18 hold rows over the tolerance (runs/route-17.rst).

The mutants
-----------

Route-17's sign-off run left five mutants of the partition. One now has a test; the other four
change nothing that the top's ports can show, and each has a proof (``make unit``):

.. list-table::
   :header-rows: 1

   * - mutant
     - answer
   * - row control: bit 1 of row 2's work count (value_count bit 13) inverted
     - caught by the steal run's new leftover case: steal_en rises while partition 0 runs row
       0 and holds row 1, so row 2's two values are the only work reported; the mutant
       reports none, no steal is granted, and the run fails on STEALS
   * - lane 3's clock gate with its test enable stuck at 1
     - proved: the lane's registers load only on valid steps, so the extra edges load what they
       hold (``lane_test_enable``, k-induction, 143 s)
   * - run decoder: block_nonempty[7] stuck at 1 in the first block
     - proved: it changes only the first block of a row with no step, which the decoder never
       offers (``first_block``, 259 s)
   * - lane array: bit 3 of the gate hold's next value inverted
     - proved: the gates open in the same cycles while a pass is in the lanes
       (``gate_hold``, 383 s)
   * - partial-sum bank: return_waiting[1] stuck at 0
     - proved unreachable in the engine: the top's sum path leaves an idle cycle between returned
       blocks, so at most one waits (``return_queue``, 2 s). The partition's interface does not
       forbid back-to-back returns, which only a bench of the partition alone could send

Each proof has a cover task showing that the two copies do differ inside, and a selftest on a
mutant that changes a result, where the proof must fail on its own line. The decoder and
return-queue proofs assume what the neighbouring units guarantee (stated in each file); those
guarantees are argued from the RTL, not proved. ``signoff run signoff/wge_partition.toml --only
design,bench,mutants`` on the new bench: bench 13 of 13, mutants 27 of 30 and 19 of 20 (26 and
19 before). Sign-off's own proof, which leaves every input free and starts from zeros, reports a
difference for three of the four and leaves the decoder's undecided, so all four stay in its
count. The ten bench runs take 36.6 s one after another, against the bench's 40 s.

The proofs run side by side (``tests/formal/run.sh``): 404 s for the five proofs and 193 s for
the four selftests, each set on its own, where one after another they took about 15 minutes.

Scan shift on the placed top
----------------------------

``scripts/scan_shift.py wge_top`` on top-p's placed database (route-17's partition) first
failed on all eight clk_core chains::

    chain 0: wge_top: the chain loops at net scan_out[0]
    74052 of 74104 scan flops lie on no chain, such as ['_58131_', 'beat_sent[0]_reg', 'beat_sent[1]_reg']
    scan_shift: FAIL wge_top 17 problems, first: chain 0: wge_top: the chain loops at net scan_out[0]

The floorplan check passed the same database, chains included. In the database, partition p's
scan_out[3] drives a net named scan_out[p] into the buffer that the floorplan puts beside the
pin, while the port itself hangs on the port buffer's net (scan_out[0]583). The floorplan
inserts that buffer by moving the port to a new net, so the old net keeps the port's name, and a
netlist written from the database then makes it the port's bit and joins the two. The final
stage already renamed such nets before writing its netlist (ed9a145), which is why the final
databases passed; the estimate netlist and the scan shift's own netlist did not. 04fd60c puts
the renaming in one proc for all three. The estimate netlist of top-p had the partitions'
scan_out[3] on the port nets, so the boundary comparison above was made again on the mended
netlist. The estimate renamed the nets after writing its SPEF, so in those second runs the eight
renamed nets (each partition's scan_out[3] to its port buffer, beside the pin) carried no
parasitics; cde69d0 moves the renaming ahead of the SPEF. With it the scan shift passes:

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - result
   * - 0 to 6 (clk_core)
     - 9,257 each: 1,312 of the top and partition p's 7,945
     - no mismatch in 18,594 compared bits each
   * - 7 (clk_core)
     - 9,253
     - no mismatch
   * - 8 (clk_apb)
     - 52
     - no mismatch

The cause, in flow/floorplan_top.tcl, is not mended: that would build the top again from its
floorplan, under the detailed routing that is running.

Top-p's detailed routing
------------------------

Top-p's detailed routing (six passes, ``DROUTE_PASSES`` 5, eight threads, beside the other runs
of this pass) took 4 h 53 min and held up to 21.7 GB:

.. list-table::
   :header-rows: 1

   * - pass
     - top-p markers
     - top-m markers (runs/route-14.rst)
   * - 0
     - 27,582
     - 38,751
   * - 1
     - 5,802
     - 11,100
   * - 2
     - 4,224
     - 10,048
   * - 3
     - 598
     - 2,872
   * - 4
     - 282
     - 1,760
   * - 5
     - 215
     - 1,350

No antenna violation. Of the 215 markers (91 metal spacing, 58 end-of-line keep-out, 41 shorts,
12 cut spacing, 11 end-of-line spacing, 2 cut shorts; 24 name VDD or VSS), 213 lie in one window
of 4 x 9 um at x 666 to 670 um, y 143.6 to 152.6 um, in the write-back. The 6 x 10 um around it
holds 330 cells: 116 clkbuf_pad and 10 clkbuf_gpad buffers of the clock balance (BUFx4), 38
clock gates of the write-back's slots and 51 of their flops, under an M7 supply pair with its
via stacks. The balance delays the write-back's gated branches, which the tree makes early,
with chains of pad buffers that legalization packs side by side; 1,929 such pads stand in the
whole top. Spreading them, or fewer cells of more delay each, is for the next build of the
top's tree; the ECO routes these nets again.

The ECO stage started on this database at the end of the pass (local routing, three rounds).


The router on a routed partition
--------------------------------

Whether the top's ECO could route its changed nets in the same session was tried on route-17's
detailed routing database: the wires of 194 nets (one net in 300) were removed and
``detailed_route`` run on three threads. Its first iteration kept the other nets' wires (230
markers at its end, against 22,602 after the first iteration of the partition's own routing),
but it still worked through the whole die, in 24.6 minutes and 16 GB, and so did the second
iteration. It was stopped there, as it held 16 GB beside the top's router. On the top such a
route would cost a whole-die iteration each time, about an hour.

Not run, and open
-----------------

- Top-p's ECO, final database, views, whole sign-off run and flat timing, and the boundary
  comparison on its extracted parasitics with every pin searched flat (``--screen all``).
- The cause of the port-named nets in flow/floorplan_top.tcl.
- The clock balance's pad buffers piled in the write-back.
- The partition's strips. A trial placement (not landed) took a gate that feeds one flop
  alone with its port register, so that the eight valid and credit registers joined their
  strips, and made each strip as wide as its pins, at least 5 um, and as deep as its cells
  need. Ports whose register stood over 20 um from the pin fell from 24 to 10, and the xo_sum
  strip moved to 122.9 to 132.5 um (pins at 114.0 to 121.5 um, route-17 127.0 to 145.1 um),
  but the placement read -11.9 ps against route-17's -5.7 ps. With 3 um as the least width
  the strips sat at their pins (xo_sum at 114.9 to 124.5 um) and the placer diverged
  (GPL-0307). The xo_sum offset and the eight inputs stay as listed.
- The flat timing scripts count the partitions' registers into the mean clock arrival that the
  top's port budgets count from, where sign-off, reading the views, counts the top's own; at
  scan_out[3] the two readings differ by about 58 ps of setup and 44.7 ps of hold.
- The bench's ten runs take 36.6 s against its 40 s.
