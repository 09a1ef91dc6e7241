.. ---------------------------------------------------------------------------
.. f3_clock_and_repair_order.rst: clock-pin slew and the order of repair
.. ---------------------------------------------------------------------------

==================================================
F3: clock-pin slew and repair ahead of the diodes
==================================================

Run F3 starts from run F2's placed database (same netlist, same placement)
and redoes the stages from the clock tree. It treats the causes that run F2's
sign-off report gave for three of its open classes: clock-pin slew, slew and
capacitance, and hold. Figures are at ss_100C_1v60 with 5% OCV unless a
corner is named.

1. Causes read from run F2
==========================

Clock-pin slew (74 pins over 150 ps at tt_025C_1v80)
  The sign-off extraction's clock-pin slews were read per pin and per net on
  F2's final database. The pins over the limit were of four kinds:

  * single registers that the tree builder hangs on an upper-level net of a
    gated subtree, far from its driver: 0.516 ns at
    ``u_extract/transport_data_1[7]`` on a clkbuf_16 net spanning 1,257 um
    with nine loads, 0.447 ns at ``u_lane1/stored_sum[30]``, 0.267 and
    0.247 ns in lanes 0 and 3;
  * leaf nets of 20 to 30 registers spread over 300 to 440 um along the
    strips, at 0.150 to 0.16 ns;
  * state bank 0's port-1 clock, tied low by a conb_1 that synthesis shares
    with 22 other constant inputs over 846 um (0.301 ns);
  * macro clock pins behind the drive-1 delay cells of the balancing
    (clkdlybuf4s25_1, clkbuf_1): 0.150 to 0.167 ns.

  Across all 5,373 clock pins the slow corner's slew was 1.55 times the
  typical corner's on average.

Slew (1,303 pins over 0.5 ns) and capacitance (9 SRAM outputs)
  The global-route stage repaired slew and capacitance first and antennas
  last: 1,962 diodes and 260 jumpers then went onto nets that the repair had
  already passed. ``u_lane0/u_bank/u_sram/addr0[7]`` was driven by a nor2_1
  over 1 mm of wire with 64 diodes, 8.5 ns at the slow corner; the other
  misses were diode pins on such nets. The SRAM outputs passed their
  27.56 fF on global routes by a few percent and failed on the detailed
  routes.

Hold (-0.136 ns at tt_025C_1v80, extractor stage to stage)
  The failing paths run between CORDIC stage registers on different leaves
  of the extractor's subtree, whose upper net had the 0.516 ns slew above.
  Hold was repaired to 0.10 ns on global routes and lost 0.24 ns after
  detailed routing.

2. Changes
==========

``flow/cts.tcl``
  Each tied macro clock pin gets a tie cell of its own beside the macro. The
  tree builder repairs the long wires of the nets it builds
  (``-repair_clock_nets``). After balancing, a clock pin over 0.30 ns on the
  placement estimate, alone or in a pair on its net, gets a clkbuf_8 beside
  it (``buffer_slow_clock_pins`` in ``flow/clock_balance.tcl``); on F2's tree
  the estimate put exactly the five pins that later failed above 0.30 ns.

``flow/clock_balance.tcl``
  Delay cells of drive 2 (clkdlybuf4s50_2, s25_2, s18_2, clkbuf_2); the
  drive-1 cells are no longer used. A clock-pin slew report at the slow
  corner against 0.21 ns (``CLOCK_PIN_SLEW_LIMIT``, 150 ps times about 1.4).

``flow/grt_antennas.tcl`` (new stage 5_1_antennas) and ``flow/global_route.tcl``
  Global routes, then antenna repair (ratio margin 30) in a session of its
  own; in the same session the repair that followed stopped with EST-0104
  (inconsistent parasitics state). Stage 5_1_grt then routes afresh over the
  diodes and repairs slew and capacitance with 20% margins
  (``GRT_SLEW_MARGIN``, ``GRT_CAP_MARGIN``), setup, and hold with 0.15 ns
  (``GRT_HOLD_SLACK_MARGIN``, 0.10 before), and gives the nets that those
  repairs made a second antenna round, after which no repair may run in the
  same session.

3. Global route
===============

From ``build/btk/logs/5_1_antennas.log`` and ``5_1_grt.log`` of run F3, at
the slow corner on global-route parasitics:

.. list-table:: Repair on global routes, runs F2 and F3
   :header-rows: 1

   * - Step
     - F2
     - F3
   * - diodes before the electrical repair
     - none
     - 3,143 (25 nets left over their ratio)
   * - slew and capacitance misses found by repair_design
     - 961 and 4 (no margin)
     - 6,629 and 78 (20% margins, over the diodes)
   * - buffers inserted, cells resized
     - 261, 905
     - 781, 6,301
   * - hold buffers
     - 412 (0.10 ns margin)
     - 15 (0.15 ns margin)
   * - diodes after the last electrical repair
     - 1,962
     - 1,453 (518 nets found by the second round)
   * - setup and hold WNS at the end of the stage (ns)
     - see run F2's record
     - +0.36 and -0.09 (hold TNS -0.17)
   * - worst clock-pin slew, slow corner (ns)
     - 
     - 0.258 (1,585 pins over 0.21, on leaves of 20 to 30 registers)

The second antenna round found 518 nets, many more than expected, because
stage 5_1_grt routes afresh over the diodes: a fresh global route drops the
jumpers (layer changes) of the first round and takes other paths. Keeping
the first stage's routes (``write_guides`` there, ``read_guides`` in place
of the fresh ``global_route``) was not tried in this run. The single slow
clock pins of run F2 are gone: the worst clock pin is now on a north-tap
leaf, 0.258 ns at the slow corner, about 0.17 ns at tt_025C_1v80 by the
ratio above.

4. Routed and signed off
========================

The flow's own figures after detailed routing (``build/btk/reports/post_route.txt``,
the kit's extraction rules) and the whole sign-off run
(``signoff run signoff/btk.toml --record``, excerpt in
``runs/signoff/f3_signoff.txt``):

.. list-table:: Runs F2 and F3 at sign-off
   :header-rows: 1

   * - Item
     - F2
     - F3
   * - antenna
     - 1 net (lane 2 din0[25])
     - passed, 0 nets
   * - slew over 0.5 ns, ss_100C_1v60
     - 1,303 pins, worst 8.5 ns
     - 768 pins (473 diode pins), worst 7.8 ns at the same lane 0 address pin
   * - SRAM outputs over 27.56 fF
     - 9
     - 2 (30.36 fF worst)
   * - clock-pin slew at tt_025C_1v80
     - 516 ps, 74 pins
     - 159.8 ps, 52 pins
   * - port registers from the mean clock arrival
     - 0.522 ns, 2 of 132
     - 0.737 ns, 15 of 132
   * - hold WNS ss / tt / ff (ns)
     - -0.054 / -0.136 / -0.081
     - -0.461 / -0.279 / -0.172
   * - setup
     - met, +0.287 ns
     - met, +0.317 ns
   * - routing and DRC
     - 1,148 m3.6 min-area faults (cleared on the rebuilt database)
     - both passed, 0 faults
   * - power (workload run)
     - 100.4 mW
     - 102.2 mW
   * - cell area (cells and taps)
     - 611,890 um2
     - 646,060 um2

The run ends ``SIGNOFF FAIL btk (not signed off): 25 passed; failed:
antenna; open: slack, clocks, electrical``. The antenna check found no net;
it is reported failed because the ``btk:antenna`` pending row was still in
place (``nothing fails under the pending row btk:antenna: remove the row``),
and the row is removed with this record.

Antenna closes with the new order, and the slew and capacitance misses fall,
but not to zero: the second antenna round puts 1,453 diodes after the last
electrical repair, and 473 of the slew misses are on their pins. The clock
pins that the tree builder left alone on long nets are mended; the 52 left
are on leaves of 20 to 30 registers.

Hold and port skew are worse, and for one cause. The worst hold path runs
from an extractor register (clock at 4.67 ns, slow corner) into the scan data
input of an engine 0 register (clock at 6.32 ns). The engine 0 branch hangs on
``clk_trk_central_west``, which drives 50 loads and 534 fF with a 0.78 ns
slew (0.96 ns through the buffer); the engine gate then drives 194 fF with a
0.88 ns slew. The balancing on placement and global-route parasitics had
these entries within 0.06 ns; on the detailed routes the engine branch came
out about 0.9 ns late (``make clock-tree``: the state banks' clock pins
+0.91 and +0.88 ns from the register mean, register skew 1.57 ns at the slow
corner, 0.68 ns at the fast). The port registers of engine 0 (bank write)
follow it.

5. Next steps read from this run
================================

* Split ``clk_trk_central_west`` (50 loads) into two buffers, and give the
  engine gates' outputs a buffer of their own before the register subtree,
  so that the trunk's slew stays under 0.3 ns and the balancing holds after
  routing.
* Keep the first antenna stage's global routes (``write_guides`` and
  ``read_guides``) instead of routing afresh, so that its jumpers stand and the
  second round has few nets; then run the electrical repair after it in a
  session of its own.
* A scripted post-route round for the residual hold endpoints (delay cells by
  ``insert_buffer -load_pins``) on the routed database.

6. Run
======

Run F3 was made with the flow of commit 721d479 from run F2's placed
database, at 8 threads to global routing and 14 from detailed routing on.
The figures in ``README.md`` are run F3's.
