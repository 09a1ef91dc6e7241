.. ---------------------------------------------------------------------------
.. c9_rebuild.rst: run C9, the base rebuilt from an empty build folder
.. ---------------------------------------------------------------------------

====================================================
C9: base revision rebuilt from an empty build folder
====================================================

Run C9 rebuilds the base revision by ``make`` in a clean clone of commit 44a9e4d with an empty
build folder. Run C8's databases were built in stages at several commits and thread counts (run
table), and a stage repeats exactly only at the thread count it was built with. From 44a9e4d on,
``flow/flow.mk`` gives stages 5_5 the 12 threads and 5_6 to 6_final the 14 threads of C8 and every
other stage 8, so one ``make`` from an empty folder is meant to repeat C8's databases. No flow
source of a base stage changed after C8 (commit b9c8e4c). The stage groups were pinned to 8, 12 and
14 cores as their thread counts. It did: every stage report from 5_1 on reads as C5's, C6's and
C8's to the last digit, the layout picture is the same file, and both sign-offs repeat C8's
(section 6), except that Revision B, built with the newer ECO scripts of 21ebf4b, no longer has a
command net over the slew limit.

1. Stages to the first electrical round
=======================================

.. table:: Stage times, run C9 (``build/btk/logs/times.txt``)

   ==================  ==========
   stage               time
   ==================  ==========
   1_synth             about 90 s
   2_1 to 2_4          13 s
   3_1_place_gp        53 s
   3_2_scan_stitch     6 s
   3_3_place_resize    2,235 s
   3_4_place_dp        20 s
   4_cts               226 s
   5_0_antennas        539 s
   5_0_balance         152 s
   5_1_grt             291 s
   5_2_route           8,039 s
   5_4_electrical      8,001 s
   5_5_electrical      6,582 s
   5_6_electrical      3,641 s
   5_7_electrical_eco  2,324 s
   6_final             72 s
   ==================  ==========

The figures match run C5's, whose stages C6 and C8 continued, to the last digit printed: setup
and hold after the repair of stage 5_1 are +0.47 and +0.13 ns, and the first report of stage
5_4_electrical on the extraction of the detailed routes, and its first round's counts, read as in
``runs/c5_release.rst``, section 2:

.. code-block:: text

   Electrical routed   slew   298 slow  114 fast, capacitance   2 slow   0 fast, setup 0.120 ns (TNS 0.000, 0 endpoints), hold 0.047 ns (TNS 0.000, 0 endpoints), antenna nets 0, cells 119400 (diodes 3100)
   Round 1: 152 nets over 0.45 ns
   Round 1: 155 cells new, resized or moved; 383 nets to route again
   Round 1: 0 router violations
   Round 1: 1147 disconnected diodes taken out
   Electrical round1   slew    76 slow    0 fast, capacitance   1 slow   0 fast, setup 0.085 ns (TNS 0.000, 0 endpoints), hold 0.049 ns (TNS 0.000, 0 endpoints), antenna nets 0, cells 118658 (diodes 2278)

Stage 5_4_electrical took 8,001 s (C5: 11,810 s), and 5_2 8,039 s (C5: 10,487 s).

2. Second electrical round
==========================

Stage 5_5_electrical (12 threads on 12 cores) took 6,582 s (C6: 10,939 s). A first start of it
ended with an earlier working session; this is its run from 5_4's database again. Its report on the
first round's result and its round read as in ``runs/c6_second_round.rst``, to the last digit
printed:

.. code-block:: text

   Electrical routed   slew    76 slow    0 fast, capacitance   1 slow   0 fast, setup 0.085 ns (TNS 0.000, 0 endpoints), hold 0.049 ns (TNS 0.000, 0 endpoints), antenna nets 0, cells 118658 (diodes 2278)
   Round 1: 50 nets over 0.45 ns
   Electrical SRAM output u_lane2/u_bank/u_sram/dout0[29] over its capacitance limit, setup slack 4.533 ns: buffer at the pin
   Round 1: 188 cells new, resized or moved; 403 nets to route again
   Round 1: 0 router violations
   Round 1: 214 disconnected diodes taken out
   Electrical round1   slew    18 slow    0 fast, capacitance   2 slow   0 fast, setup 0.083 ns (TNS 0.000, 0 endpoints), hold 0.046 ns (TNS 0.000, 0 endpoints), antenna nets 0, cells 118641 (diodes 2086)

3. Third electrical round
=========================

Stage 5_6_electrical (14 threads on 14 cores) took 3,641 s (C8: 8,465 s), and its report and
round read as in ``runs/c8_electrical_eco.rst``, section 1, to the last digit printed:

.. code-block:: text

   Electrical routed   slew    18 slow    0 fast, capacitance   2 slow   0 fast, setup 0.083 ns (TNS 0.000, 0 endpoints), hold 0.046 ns (TNS 0.000, 0 endpoints), antenna nets 0, cells 118641 (diodes 2086)
   Round 1: 27 nets over 0.45 ns
   Electrical SRAM output u_lane2/u_bank/u_sram/dout0[12] over its capacitance limit, setup slack 4.480 ns: buffer at the pin
   Electrical SRAM output u_lane2/u_bank/u_sram/dout0[9] over its capacitance limit, setup slack 4.801 ns: buffer at the pin
   Electrical u_extract/transport_data_1\[25\]                             0.570 ns: unchanged: group only 83 um away
   Round 1: 25 cells new, resized or moved; 62 nets to route again
   Round 1: 0 router violations
   Round 1: 19 disconnected diodes taken out
   Electrical round1   slew     3 slow    0 fast, capacitance   1 slow   0 fast, setup 0.083 ns (TNS 0.000, 0 endpoints), hold 0.049 ns (TNS 0.000, 0 endpoints), antenna nets 0, cells 118658 (diodes 2089)

4. Electrical ECO stage and finishing
=====================================

Stage 5_7_electrical_eco (14 threads) took 2,324 s (C8: 4,879 s), and its passes read as in
``runs/c8_electrical_eco.rst``, section 3, to the last digit printed:

.. code-block:: text

   Electrical ECO routed   slew     3 slow    0 fast, capacitance   1 slow   0 fast, setup 0.083 ns (TNS 0.000, 0 endpoints), hold 0.013 ns (TNS 0.000, 0 endpoints), antenna nets 0, cells 118658 (diodes 2089)
   Electrical ECO SRAM output u_lane2/u_bank/u_sram/dout0[7] over its capacitance limit: 30.92 fF at slow (limit 27.56 fF)
   Electrical ECO SRAM output u_lane2/u_bank/u_sram/dout0[23] over its capacitance limit: 28.06 fF at slow (limit 27.56 fF)
   Electrical ECO routed: 896 SRAM output checks, 2 over
   Electrical ECO u_extract/transport_data_1\[25\]                   0.570 ns: buffer beside sky130_fd_sc_hd__sdfxtp_4 (0.569 ns at its pin)
   Electrical ECO: 1 driver buffers, 2 SRAM output buffers
   Electrical ECO: 3 cells new, resized or moved; 6 nets to route again
   Electrical ECO eco      slew     0 slow    0 fast, capacitance   1 slow   0 fast, setup 0.083 ns (TNS 0.000, 0 endpoints), hold 0.013 ns (TNS 0.000, 0 endpoints), antenna nets 0, cells 118662 (diodes 2090)
   Electrical ECO SRAM output u_lane2/u_bank/u_sram/dout0[3] over its capacitance limit: 31.16 fF at slow (limit 27.56 fF)
   Electrical ECO eco1: 896 SRAM output checks, 1 over
   Electrical ECO pass 2: 1 cells new, resized or moved; 2 nets to route again
   Electrical ECO eco2     slew    11 slow    0 fast, capacitance   0 slow   0 fast, setup 0.083 ns (TNS 0.000, 0 endpoints), hold 0.013 ns (TNS 0.000, 0 endpoints), antenna nets 0, cells 118666 (diodes 2093)
   Electrical ECO eco2: 896 SRAM output checks, 0 over

Stage 6_final took 72 s and the GDS 84 s. ``make picture`` on the ECO stage's database drew a
``runs/layout.png`` equal byte for byte to the one drawn from run C8. By every figure read, C9's
final database is C8's.

5. Revision B on the final database
===================================

``make revb eco-compare eco-compare-bad revb-sdc-check revb-sdc-check-bad`` at commit d397932
(ECO scripts of 21ebf4b; 8 threads on 8 cores) built Revision B on C9's ``6_final.odb`` in
626 s (pin stage 41 s, route 511 s, final stage 74 s) beside the base sign-off. Every target
passed:

.. code-block:: text

   Command chains: 88 repeaters and 13 antenna diodes removed
   Channel corners: 15 repeaters
   [INFO RSZ-0038] Inserted 33 buffers in 33 nets.
   max displacement           39.6 u
   Command nets: 114 nets, 0 checks violated, worst slew 0.362 ns at wire4736/A (slow, limit 0.500 ns)

   Class          added   removed   resized     moved     total
   clock              0         0         0         0         0
   flop               0         0         0         0         0
   other             49       101        12        25       187
   macro              0         0         0         0         0
   Disturbed standard cells 187, cap 1000 (physical-only cells not counted)
   Pins changed 22: 22 allowed, 0 others
   ECO compare: PASS

   Revision B SDC check: PASS

The final stage's own report gives the command ports +1.86 ns of setup (``cmd_phase[7]``) and
+0.64 ns of hold (``cmd_element[7]``) at ss. The worst command net is the input of a chain's first buffer
(``wire4736/A``), one of the 12 base cells that the ECO resizes. ``make revb-picture`` drew
``runs/revb_pins.png`` from this database.

6. Own checks and sign-off
==========================

Own checks on the final database and netlist (``build/own_checks_c9.log``, 1 thread each, beside
the sign-offs; the clock check on stage 5_7's extraction) read as C8's:

.. code-block:: text

   PASS  flops on no chain: 0 of 5359         (make scan-shift, all 8 chains flushed, every SRAM select at 1)
   PASS  cfg_ack: known at 152 clk_cfg edges  (make reset-sim, 4 of 4 outputs)
   pass  utilization: 50.34%, window 45.5 to 52.0%
   pass  clk_trk insertion delay: mean 4.094 ns, expected 4.100 ns within 15%
   FAIL  clk_trk register skew: 0.915 ns, limit 0.300 ns
   pass  clk_trk insertion delay: mean 1.492 ns, expected 1.500 ns within 15%   (fast)
   FAIL  clk_trk register skew: 0.328 ns, limit 0.300 ns                        (fast)
   pass  latency_cycles: 26 cycles, limit 32

The failing cases (``scan-shift-bad``, ``reset-sim-bad``, ``clock-tree-bad``) failed as they must.

``signoff run signoff/btk.toml --record -j 4`` (7 cores) and, once Revision B was built,
``signoff run signoff/btk_revb.toml --record -j 4`` (7 other cores) ran in the clone at commit
d397932 with its pending rows, and took 1,548 s and 1,700 s
(``runs/signoff/c9_signoff.txt``, ``runs/signoff/c9_revb_signoff.txt``). The clone lies outside
the working folder, so the lock check read N/A there; ``signoff run --only lock`` of each
configuration in the working copy, on the same build folder, passed (2 of 2 and 1 of 1 items).

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 257 s
           fail slew/func/ss_100C_1v60: 11 pins over; worst u_extract_extract_clock_leaf_73/A 0.585 ns (at most 0.5), ANTENNA_3473/DIODE 0.585 ns (at most 0.5)
           fail slew/shift/ss_100C_1v60: 11 pins over; worst u_extract_extract_clock_leaf_73/A 0.585 ns (at most 0.5), ANTENNA_3473/DIODE 0.585 ns (at most 0.5)
   SIGNOFF OPEN btk (not signed off): 27 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

   OPEN  electrical   17 of 19 items passed, 235 s
           fail slew/func/ss_100C_1v60: 11 pins over; worst u_extract_extract_clock_leaf_73/A 0.5827 ns (at most 0.5), ANTENNA_3473/DIODE 0.5826 ns (at most 0.5)
           fail slew/shift/ss_100C_1v60: 11 pins over; worst u_extract_extract_clock_leaf_73/A 0.5827 ns (at most 0.5), ANTENNA_3473/DIODE 0.5826 ns (at most 0.5)
   PASS  frozen       8 of 8 items passed, 338 s
   SIGNOFF OPEN btk_revb (not signed off): 28 passed; open: electrical; not applicable: lock, rebuilt, levels, faults, record

The base's result equals C8's item by item: setup +0.082199 ns at ss (``u_engine0/select_a0[2]``
into engine 0's multiplier 1), hold +0.04805 ns at ff, port skew 0.42015 ns at ss, clock pin slew
109.58 ps at tt, drop 0.551%, power 102.72 mW, and the same 11 slow pins on the clock net of
``electrical_split_59`` (six leaf buffer inputs, three diodes, ``clkload40/A`` and the buffer's
output, by the sign-off's ``max_slew.rpt``). The base's ``runs/signoff.csv`` rows did not change.

Revision B's 11 slow pins are the same pins, 2 to 3 ps faster; no command net pin is over a limit
at any corner. Its other figures: setup +0.082283 ns at ss, hold +0.048271 ns at ff, capacitance 0
pins over, antenna 0 nets, frozen 8 of 8 (48 added, 88 removed, 12 resized, 32 moved as the
frozen check counts them; goal eco_cells 180 of at most 1,000), DRC 3 of 3, LVS 11 of 11. In run
C8 Revision B had 12 slow pins, the twelfth on the command net into ``wire9389`` (0.512 ns); the
command nets' miss is closed.

With the pending rows as committed with this record, which name C9 and describe only the pins under
each key,
``signoff run --only electrical -j 4`` of both configurations on the same folder (161 s and
159 s) marked the same two items of each open under the new reasons and passed the other 17.
