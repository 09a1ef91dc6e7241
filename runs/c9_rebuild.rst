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
14 cores as their thread counts.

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

Stage 5_5_electrical (12 threads on 12 cores) took 6,582 s (C6: 10,939 s). Its report on the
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

6. Not yet run
==============

When this record was written both sign-offs had started.
