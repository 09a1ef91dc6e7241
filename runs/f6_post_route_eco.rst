.. ---------------------------------------------------------------------------
.. f6_post_route_eco.rst: the post-route ECO stage on run F5's routed database
.. ---------------------------------------------------------------------------

=====================================================
F6: the post-route ECO on run F5's routed database
=====================================================

Run F6 is stage 5_3_eco and the stages after it, with the flow of commit
c0601c3, on run F5's routed database (``build/btk/5_2_route.odb`` of F5,
kept in the build folder); every stage up to detailed routing is F5's, from
the same committed flow. It closes the cause that stopped F5's ECO round
(RSZ-0074) and the one found on the way (EST-0104), and moves the one
register that broke the clock-pin slew limit. Figures are at ss_100C_1v60
with 5% OCV unless a corner is named.

1. Causes
=========

RSZ-0074: stored global routes that miss their pins
  After the antenna repairs of detailed routing, 11,256 pins lay outside
  their net's stored guides (run F5's record, section 4), and the resizer,
  working on the global routes' parasitics, stopped on the first net it
  could not build a tree for. The repair now works on the placement
  estimate, which flow/load.tcl sets at 0.22 fF/um for signal wires
  (brought to within a few hundred ps of global routing on the critical
  paths on run F1); it needs no stored route. The stored routes are still
  taken up first so that the incremental global router starts from them.

Wires kept on changed nets during the incremental global route
  The round took the wires off the changed nets only after
  ``global_route -end_incremental``; the global router passes over nets that
  still have detailed wires. The wires now come off first.

EST-0104: a pin moved outside the resizer
  The resizer's guard (``IncrementalParasiticsGuard``) stops with
  EST-0104 when parasitics are still marked invalid from an edit made
  outside the resizer. Moving a clock pin by odb leaves them so; the
  parasitics are now estimated again right after the move, before
  ``repair_design``. Two tries stopped there before this was found: one
  moved the pin after the global routes' estimate, the other after a
  placement estimate but with none after the move.

Clock pin over the sign-off limit
  ``u_lane3/stored_sum[7]`` hung on a level-2 branch of the north strip
  (``clknet_2_3_0_u_lane3/lane_clock_regs``, a ``clkbuf_16`` into six leaf
  buffers, a dummy load and this one register, 0.165 pF), at 270 ps of
  clock slew at ss on the extraction (sign-off: 172.94 ps at tt_025C_1v80,
  limit 150 ps). The ECO moves a register clock pin over the flow's
  clock-pin slew limit (0.21 ns at ss) that sits on a net driving two or
  more tree buffers to the nearest leaf of that branch within a cluster's
  diameter: here ``clknet_leaf_17``, 51.1 um away. Delay cells of the
  balancing do not count as tree buffers, since the port registers hang on
  them by design; a first try that counted them moved 78 registers and a
  clock gate and was stopped.

2. ECO round
============

From ``build/btk/logs/5_3_eco.log``:

.. code-block:: text

   Post-route routed   slew   441 slow  134 fast, capacitance   2 slow   1 fast,
     setup 0.076 ns (TNS 0.000, 0 endpoints), hold 0.091 ns (TNS 0.000, 0 endpoints),
     antenna nets 1, cells 119975 (diodes 3892)
   Branch register u_lane3/stored_sum[7]$_DFF_P_/CLK at 0.271 ns goes from
     clknet_2_3_0_u_lane3\/lane_clock_regs to leaf clknet_leaf_17_u_lane3\/lane_clock_regs (51.1 um)
   Round 1: 2 SRAM outputs buffered at the pin
   [INFO RSZ-0034] Found 1060 slew violations.
   [INFO RSZ-0036] Found 18 capacitance violations.
   [INFO RSZ-0039] Resized 897 instances.
   [INFO RSZ-0038] Inserted 181 buffers in 185 nets.
   Slow drivers: 13 nets left over the slew limit by repair_design buffered after the driver
   [INFO RSZ-0033] No hold violations found.
   Round 1: 1093 cells new, resized or moved; 3313 nets to route again

The resizer counts against the limits less its 20% margins, on the
placement estimate, so its 1,060 are not the extraction's 441.

The detailed route of the 3,313 nets began at 23,211 violations and
reached 0 after about 100 minutes (18 iterations); the first antenna check
found 30 nets.

The three antenna rounds of the stage found 30, 6 and 3 nets, inserted
131, 22 and 3 diodes, and each was followed by a detailed route of the
whole design (22 to 40 minutes each). The stage took 15,344 s in all at 8
threads; stage 6_final then took 114 s.

.. code-block:: text

   Post-route round1   slew   501 slow   96 fast, capacitance   0 slow   0 fast,
     setup 0.109 ns (TNS 0.000, 0 endpoints), hold 0.075 ns (TNS 0.000, 0 endpoints),
     antenna nets 1, cells 120327 (diodes 4048)
   SRAM output u_lane1/u_bank/u_sram/dout0[7]     setup slack 4.467 ns before, 4.320 ns after
   SRAM output u_cal/u_sram/dout0[0]              setup slack 4.598 ns before, 4.441 ns after
   Post-route: 352 cells added, 156 of them diodes

.. list-table:: Routed database before and after the ECO round (flow's extraction, kit rules)
   :header-rows: 1

   * - Figure
     - F5 routed
     - F6 after the round
   * - pins over 0.5 ns slew, slow / fast
     - 441 / 134
     - 501 / 96
   * - worst slew, slow
     - 5.86 ns (lane 0 bank ``addr0[7]``, sign-off)
     - 1.80 ns (``u_regs/_2897_/D``)
   * - pins over capacitance, slow / fast
     - 2 / 1
     - 0 / 0
   * - setup, hold (slow and fast)
     - +0.076, +0.091 ns
     - +0.109, +0.075 ns
   * - antenna nets
     - 1
     - 1 (the same extractor clock leaf, ratio 519.58)
   * - cells (diodes)
     - 119,975 (3,892)
     - 120,327 (4,048)

The round cured what it was written for: the lane banks' address nets (up
to 5.86 ns) and both SRAM outputs over capacitance. The count of pins over
the limit rose, because of what came after the repair: 251 of the 501 are
diode pins, most of them on nets that took diodes in the round's own
antenna rounds after the electrical repair, so that diodes again come after
the last electrical repair; 5 are the extractor's level-2 clock net into its
leaf buffers (1.5 ns at ss), which the repair leaves to the tree; the
state bank of engine 0's ``addr1`` pins read 1.5 ns. These were read from
``build/btk/reports/post_route_round1_slow_max_slew.rpt``; the nets were
not traced one by one.

3. Clock tree
=============

``make clock-tree DB=build/btk/6_final.odb SPEF_PREFIX=build/btk/5_3_eco``
(``runs/signoff/clock_tree.txt``), each corner on its own extraction:

.. list-table:: clk_trk register arrivals, F5 and F6
   :header-rows: 1

   * - Figure
     - F5, ss / ff
     - F6, ss / ff
   * - mean insertion
     - 4.643 / 1.689 ns
     - 4.619 / 1.680 ns
   * - expected (specification, 9.3)
     - 4.6 / 1.7 ns within 15%
     - passed at both corners
   * - earliest register
     - 4.033 ns (``u_lane3/stored_sum[7]``)
     - 4.197 ns (``u_sample_in/beat_shift[1]``)
   * - latest register
     - 5.186 ns (extractor ``transport_data_0[6]``)
     - 5.203 ns (the same)
   * - register skew (own limit 300 ps)
     - 1.153 / 0.375 ns
     - 1.006 / 0.321 ns

F5's ff figures here are on its fast extraction, not the slow SPEF that
F5's record used (1.827 ns and 0.601 ns there). The latest register hangs on
``clkbuf_leaf_41_u_extract/extract_clock``, which takes 1.405 ns at ss: its
input lies about 500 um from ``clkbuf_2_0_0_u_extract/extract_clock``, a
level-2 net of 0.59 pF of wire into ten leaf buffers spread over 1,000 um,
so the leaf sees a slow edge. The extractor's transport registers to lane 0
sit near lane 0, far from the extractor's gate. Closing the register skew
needs that subtree built again (a tap or a gate branch of their own for the
transport registers), which is a new tree and a new route; it was not done.

4. Sign-off
===========

``signoff run signoff/btk.toml --record -j 8`` on F6's final database
(``runs/signoff/f6_signoff.txt``) ended ``SIGNOFF OPEN btk (not signed
off): 27 passed; open: antenna, electrical``.

.. list-table:: Runs F5 and F6 at sign-off
   :header-rows: 1

   * - Item
     - F5
     - F6
   * - slack (setup and hold, every corner and mode)
     - passed, 36 of 36
     - passed, 36 of 36 (setup +0.107 ns, hold +0.075 ns in the figures)
   * - slew over 0.5 ns, ss / tt / ff
     - 448 / 185 / 134 pins, worst 5.86 ns
     - 504 / 145 / 96 pins, worst 1.795 ns (``u_regs/_2897_/D``)
   * - pins over capacitance, ss
     - 2 (37.07 fF)
     - 0
   * - clocks (port skew, clock-pin slew)
     - 14 of 16, one pin at 172.94 ps at tt
     - passed, 16 of 16
   * - antenna
     - 1 clock net (519.96)
     - the same net (519.58)
   * - DRC, LVS, routing, IR drop
     - passed (DRC run on its own)
     - passed (DRC 3,066 s)
   * - power
     - passed
     - passed, 102.09 mW
   * - cell area (cells and taps)
     - 686,356 um2 (``make utilization``)
     - 692,325 um2 (``make utilization``; sign-off's ``cell_area_um2`` 646,560)

Sign-off's cell area counts differently from ``make utilization`` (taps
among others); only figures of one kind are compared here.

5. Next steps read from this run
================================

* The worst pin left, ``u_format/_0849_/A`` and ``u_regs/_2897_/D`` at
  1.80 ns, is on ``track_element[0]``: a ``buf_4`` in engine 0 into 0.319 pF
  of routed wire to the formatter and the register file, whose pins are
  425 um apart (a route about three times their distance). The placement
  estimate sees the distance, not the route, so the repair passed the net
  over. The slow-driver buffers are chosen from the estimate's violators;
  chosen from the extraction's, they would take such nets too.
* Antenna repair after the ECO's electrical repair adds diodes whose pins
  then break the slew limit. Repairing slew once more after the ECO's
  antenna rounds, on the placement estimate, and sizing up the drivers of
  nets that took diodes, would close the order; each such round costs
  another detailed route.
* Each detailed route in the ECO runs the router over the whole design: the
  first took about 100 minutes for 3,313 changed nets, each antenna round
  22 to 40. A full rebuild to GDS now takes about 8.5 hours on this
  machine (F5's stages plus this one), more than one session allows; fewer
  changed cells (the legalizer moved neighbours of the 181 new buffers) and
  fewer antenna rounds would shorten it.
* The register skew (1.006 ns at ss) comes from the extractor's subtree;
  see section 3.
* The one antenna net (``clknet_leaf_8_u_extract/extract_clock``, met1)
  survived six antenna rounds in all: the repair does not find a diode
  site or a jumper for it. It was not examined further.

6. Run
======

Run F6 ran stage 5_3_eco with the flow of commit c0601c3 on run F5's
routed database (``make eco THREADS=8``), then ``make final gds
THREADS=8``, the own checks, and ``signoff run signoff/btk.toml --record
-j 8``. Stages up to 5_2_route are F5's (commit c363fcd; the flow files they
read are unchanged since).
