.. ---------------------------------------------------------------------------
.. c8_electrical_eco.rst: run C8, third electrical round and the ECO stage
.. ---------------------------------------------------------------------------

=====================================================
C8: third electrical round and electrical ECO on C6
=====================================================

Run C8 continues run C6 (``runs/c6_second_round.rst``) in a second clone
with a copy of C6's build folder, so every stage up to 5_5_electrical is
C6's. Stage 5_6_electrical ran at commit b98ff11 with 14 threads; a first
start at 10 threads was ended by the end of a working session during its
detailed route, and the stage started again from its input. Stage
5_7_electrical_eco ran first at b98ff11 and again at b9c8e4c (section 3),
each followed by the final stage and the GDS. Figures are at ss_100C_1v60
with 5% OCV unless a corner is named; "the flow's extraction" is the
stage's own OpenRCX extraction at the slow and fast corners. Times are in
``build/release_times.txt`` and ``build/btk/logs/times.txt``.

1. Stage 5_6_electrical
=======================

The third round is the electrical script once more, on 5_5's database, with
the clock nets split as in the second (``flow/electrical_third.tcl``). It
took 8,465 s. From ``build/btk/logs/5_6_electrical.log``:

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

Every slow net but one got its repair: drivers were resized (the engine 1
``nor2_1``, the round's lane 1 repeater to a ``buf_16``, the extractor's
``transport_data_2[8]`` flop to an ``sdfxtp_2``), repeaters went into the
buffer split and the lane 0 address bit 7, and both clock nets were split
again. The hold repair found 8 endpoints and the antenna repair added 22
diodes in two rounds. The three slow pins left are those of
``transport_data_1[25]``, which the round leaves as its log says (C6
record, section 6), and the one SRAM output listed over its limit is lane
2 ``dout0[7]``, another neighbour that grew when the round rerouted.

2. Stage 5_7_electrical_eco, first run
======================================

On 5_6's extraction the ECO stage (``flow/electrical_eco.tcl`` at b98ff11)
placed a ``buf_8`` beside the ``sdfxtp_4`` of ``transport_data_1[25]`` and a
buffer at lane 2 ``dout0[7]``, and routed the 4 changed nets (1,273 s):

.. code-block:: text

   Electrical ECO u_extract/transport_data_1\[25\]                   0.570 ns: buffer beside sky130_fd_sc_hd__sdfxtp_4 (0.569 ns at its pin)
   Electrical ECO SRAM output u_lane2/u_bank/u_sram/dout0[7] over its capacitance limit: buffer at the pin
   Electrical ECO: 2 cells new, resized or moved; 4 nets to route again
   Electrical ECO eco      slew     0 slow    0 fast, capacitance   0 slow   0 fast, setup 0.083 ns (TNS 0.000, 0 endpoints), hold 0.013 ns (TNS 0.000, 0 endpoints), antenna nets 0, cells 118660 (diodes 2089)

By the flow's own figures nothing was left. The sign-off run on that
database (stopped by hand after its electrical group, at commit 8c09c23
with an empty pending list) failed one pin:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 631 s
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_lane2/u_bank/u_sram/dout0[23] 28.06 fF (at most 27.56)
           fail capacitance/shift/ss_100C_1v60: 1 pins over; worst u_lane2/u_bank/u_sram/dout0[23] 28.06 fF (at most 27.56)
   PASS  slack        36 of 36 items passed, 634 s

Slew passed at every corner. The capacitance miss is not an extraction
difference: the total capacitance of each of the 368 SRAM output nets in
the sign-off's SPEF at ss equals the flow's slow SPEF to the last digit
(25.5 fF of wire on ``dout0[23]``'s net, a listing of both files). The
flow's own timer gives the same load. Its verbose check of that net on 5_6's
database and extraction reads:

.. code-block:: text

   Pin u_lane2/u_bank/u_sram/dout0[23] ^ (corner slow)
   max capacitance    0.02756
   capacitance        0.02806
   --------------------------
   Slack             -0.00050 (VIOLATED)

but ``report_check_types -max_capacitance -violators`` leaves the pin out.
Its slack, -5e-16 F, lies within the timer's tolerance of zero, so any pin
less than about 1 fF over its limit drops out of the violator list that
every round and the ECO stage read. ``dout0[23]`` was already over on 5_6
and was not new.

3. Stage 5_7_electrical_eco, second run
=======================================

Commit b9c8e4c judges each SRAM output on its own net's verbose check at
both corners, and after the ECO's routes checks every SRAM output again on
the new extraction, buffering those over in up to two more passes. The
rounds' script (``flow/electrical_repair.tcl``) still reads the violator
list; changing it would rebuild stages 5_4 to 5_6.

The stage ran again from 5_6's database (4,879 s):

.. code-block:: text

   Electrical ECO SRAM output u_lane2/u_bank/u_sram/dout0[7] over its capacitance limit: 30.92 fF at slow (limit 27.56 fF)
   Electrical ECO SRAM output u_lane2/u_bank/u_sram/dout0[23] over its capacitance limit: 28.06 fF at slow (limit 27.56 fF)
   Electrical ECO routed: 896 SRAM output checks, 2 over
   Electrical ECO: 1 driver buffers, 2 SRAM output buffers
   Electrical ECO: 3 cells new, resized or moved; 6 nets to route again
   Electrical ECO eco      slew     0 slow    0 fast, capacitance   1 slow   0 fast, setup 0.083 ns (TNS 0.000, 0 endpoints), hold 0.013 ns (TNS 0.000, 0 endpoints), antenna nets 0, cells 118662 (diodes 2090)
   Electrical ECO SRAM output u_lane2/u_bank/u_sram/dout0[3] over its capacitance limit: 31.16 fF at slow (limit 27.56 fF)
   Electrical ECO pass 2: 1 cells new, resized or moved; 2 nets to route again
   Electrical ECO eco2     slew    11 slow    0 fast, capacitance   0 slow   0 fast, setup 0.083 ns (TNS 0.000, 0 endpoints), hold 0.013 ns (TNS 0.000, 0 endpoints), antenna nets 0, cells 118666 (diodes 2093)
   Electrical ECO eco2: 896 SRAM output checks, 0 over

The first pass closed slew and both outputs, but its routes pushed lane 2
``dout0[3]`` from 26.74 to 31.16 fF. The second pass buffered that output,
and its routes in turn disturbed a clock net beside the pins: the split
buffer ``electrical_split_59`` (a ``clkbuf_16`` of the second round, just
south of lane 2's output pins) into seven leaf buffers of
``u_extract/extract_clock`` reached 0.58 ns, and the antenna repair gave
three of its leaf inputs a diode. A ``clkbuf_16`` has no larger drive, and
the stage leaves clock nets to the rounds, so the third pass found no SRAM
output over and stopped with the 11 slow pins of that net.

.. table:: Electrical figures by the flow's extraction at ss

   ==========================  ========  ========  ========  ==================  ==================
   figure                      C6 (5_5)  5_6       5_7 pass 1  5_7 pass 2 (final)  sign-off, final
   ==========================  ========  ========  ========  ==================  ==================
   slew pins over 0.5 ns       18        3         0         11                  see section 4
   SRAM outputs over limit     2         2         1         0                   see section 4
   setup slack                 +0.083    +0.083    +0.083    +0.083              see section 4
   hold slack                  +0.046    +0.049    +0.013    +0.013              see section 4
   ==========================  ========  ========  ========  ==================  ==================

The SRAM output counts here are those of the exact check of section 3
(on 5_6 the rounds' own line reads 1, since ``dout0[23]`` is under 1 fF
over). Hold on 5_6's database reads +0.049 ns in the round's session and
+0.013 ns in the ECO stage's, on the same database and extraction (the
round's ``round1`` SPEF and the stage's input are the same file); the path
is a func-mode hold from ``scan_in[4]`` into the scan data input of
``u_regs/cal_capture[28]``. The cause of the difference was not traced.

Each pass that routes near lane 2's read data pins moves some other net
there over a limit: the rounds did it to ``dout0[29]``, ``dout0[9]``,
``dout0[12]`` and ``dout0[7]``, the ECO to ``dout0[3]`` and the clock split.
The lane 2 outputs carry 24 to 25.5 fF of wire to their first buffers
(``dout0[23]``: 25.5 fF into a ``buf_4`` 86 um away), so a few femtofarads
of new coupling put them over. A pass that is kept only when it lowers the
count of misses of every class, as the rounds keep their best round, would
have kept pass 1 here (one output over); buffers placed at the lane
outputs before routing (the plan's alternative of capture flops at the
pins) would remove the margin problem at its source, but need the stages
from placement again.

4. Finishing, own checks and sign-off
=====================================

Stage 6_final took 114 s. Own checks on the final database and netlist
(``build/own_checks_c8.log``, 1 thread each; the clock check on 5_7's
extraction):

.. code-block:: text

   PASS  flops on no chain: 0 of 5359         (make scan-shift, all 8 chains flushed, every SRAM select at 1)
   PASS  cfg_ack: known at 152 clk_cfg edges  (make reset-sim, 4 of 4 outputs)
   pass  utilization: 50.34%, window 45.5 to 52.0%
   pass  clk_trk insertion delay: mean 4.094 ns, expected 4.100 ns within 15%
   FAIL  clk_trk register skew: 0.915 ns, limit 0.300 ns
   pass  clk_trk insertion delay: mean 1.492 ns, expected 1.500 ns within 15%   (fast)
   FAIL  clk_trk register skew: 0.328 ns, limit 0.300 ns                        (fast)
   pass  latency_cycles: 26 cycles, limit 32

The failing cases (``scan-shift-bad``, ``reset-sim-bad``,
``clock-tree-bad``) failed as they must. The register skew grew from
0.866 to 0.915 ns at ss: the earliest register is
``u_sample_in/beat_half`` at 3.596 ns and the latest
``u_cfg_port/rdata_hold[13]`` at 4.512 ns. Every macro clock pin lies
within 0.271 ns of the register mean.

``signoff run signoff/btk.toml --record -j 4`` at commit f943b73, whose
pending list holds the slew row of section 3, took 3,367 s
(``runs/signoff/c8_signoff.txt``):

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 596 s
           fail slew/func/ss_100C_1v60: 11 pins over; worst u_extract_extract_clock_leaf_73/A 0.585 ns (at most 0.5), ANTENNA_3473/DIODE 0.585 ns (at most 0.5)
           fail slew/shift/ss_100C_1v60: 11 pins over; worst u_extract_extract_clock_leaf_73/A 0.585 ns (at most 0.5), ANTENNA_3473/DIODE 0.585 ns (at most 0.5)
   PASS  slack        36 of 36 items passed, 598 s
   PASS  clocks       16 of 16 items passed, 880 s
   PASS  mutants      2 of 2 items passed, 1665 s
   PASS  lvs          11 of 11 items passed, 1855 s
   PASS  drc          3 of 3 items passed, 3355 s
   SIGNOFF OPEN btk (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Base revision, run C6 against run C8 (sign-off)

   ====================================  ========================  ========================
   figure                                C6                        C8
   ====================================  ========================  ========================
   slew pins over 0.5 ns, ss / tt / ff   18 / 0 / 0                11 / 0 / 0 (one net)
   worst slew at ss                      0.571 ns                  0.585 ns
   capacitance pins over, ss             2 (33.94 fF for 27.56)    0 (worst 26.29 fF)
   antenna nets                          0                         0
   setup slack, worst corner             +0.082 ns                 +0.082 ns
   hold slack, worst corner              +0.049 ns (ff)            +0.048 ns (ff)
   clk_trk port register skew at ss      0.416 ns (limit 0.5)      0.420 ns (limit 0.5)
   worst clock pin slew at tt            109.58 ps (limit 150)     109.58 ps (limit 150)
   IR drop, worst rail                   0.550% (9.91 mV)          0.551% (9.92 mV)
   power, workload run                   102.53 mW                 102.72 mW
   DRC, LVS, routing                     passed                    passed
   checks passed                         28                        28
   ====================================  ========================  ========================

The sign-off's hold at ff (+0.048 ns) matches C6's; the +0.013 ns that the
ECO stage reports is its own session's figure (section 3). The sign-off's
extraction annotates every loaded driver, while the flow's timer reported
181 unannotated drivers on 5_6's database and SPEF, which may account for
it; this was not followed further. The mutation check noted the same four
survivors (2, 91, 93 and 108); ``runs/m1_mutant_survivors.rst`` gives
their proofs.

The base hand-off views were written from this database and read back,
every check passing (``runs/handoff_readback.rst``, section H5).

5. Not done
===========

- Slew on the one clock net is open. A pass that is kept only when it
  lowers the misses of every class (pass 1 here, one SRAM output over) or a
  clock split in the ECO stage were not tried; the lasting fix is at the
  lane 2 read data pins before routing (section 3).
- Revision B, rebuilt on C8's database (``runs/rb_revision_b.rst``,
  section 9), ends SIGNOFF OPEN on the base's clock net and one command net
  segment (0.512 ns); the pin stage's wire bound on the placement estimate
  does not hold after routing for that segment. Both revisions' hand-off
  views were read back (``runs/handoff_readback.rst``, section H5).
- The own register skew (0.915 ns at ss) is not met; closing it needs the
  extractor's subtree built again (run F6's record, section 3).
