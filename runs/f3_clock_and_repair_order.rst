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

3. Status
=========

At the commit that adds this record the run had reached stage 5_1_grt; no
figure of run F3 is claimed here, and the figures in ``README.md`` remain run
F2's.
