.. ---------------------------------------------------------------------------
.. c5_release.rst: release run C5, base revision and Revision B
.. ---------------------------------------------------------------------------

======================================================
C5: release run, base revision and Revision B
======================================================

Run C5 is ``make signoff`` in a clean clone of the repository with its own
build folder, 8 threads in every stage. Stages up to detailed placement
(3_4) are run C2's in the same folder, kept because none of their sources
changed (every stage is redone when the content of a source changes); the
clone was brought to commit a127499 (leaf buffers of the flow's own) and
rebuilt from stage 4_cts, then to commit aa30e5b, which rebuilt stage
5_4_electrical and everything after it. Figures are at ss_100C_1v60 with 5%
OCV unless a corner is named; "the flow's extraction" is the stage's own
OpenRCX extraction at the slow and fast corners.

1. Tree stage to detailed routes
================================

.. table:: Stage times, run C5 (``build/btk/logs/times.txt``)

   ===============  ==========
   stage            time
   ===============  ==========
   4_cts            244 s
   5_0_antennas     702 s
   5_0_balance      202 s
   5_1_grt          360 s
   5_2_route        10,487 s
   ===============  ==========

The tree stage put leaf buffers of its own under the two strip taps and
every clock gate with 24 registers or more: groups of up to 7 for the
north tap (38 leaves), the central tap (74) and the engines (152 and 153),
9 for the formatter (19), 10 to 12 for the lanes (36 to 39) and 12 for the
extractor (76). At stage 5_1_grt its figures are those of study T1's trial
(section 11) to the last digit printed: 3 clock nets over 0.5 ns, worst
0.670 ns, no register clock pin over 0.21 ns, latest register arrival
4.697 ns, setup and hold after repair +0.47 and +0.13 ns.

Detailed routing ended with 0 router violations. On the flow's extraction
of the detailed routes (the electrical stage's first report):

.. code-block:: text

   Electrical routed   slew   298 slow  114 fast, capacitance   2 slow   0 fast, setup 0.120 ns (TNS 0.000, 0 endpoints), hold 0.047 ns (TNS 0.000, 0 endpoints), antenna nets 0, cells 119400 (diodes 3100)

The 298 slow pins lie on 59 nets (a listing of the nets on that
extraction): the lane address bit 7 nets (``u_lane0/port0_address[7]``, a
``nor2_1`` into 44 diodes and one SRAM pin, 7.74 ns; lane 3's, 3.44 ns;
``lane_read_address[7]``, a ``buf_4`` into 47 diodes, 2.82 ns),
``track_element[0]`` (1.71 ns), four clock tree nets
(``clknet_3_7_0_clk_trk_central_tap_net``, 15 leaf buffers on 0.498 pF,
0.80 ns; a lane 1 and a lane 0 net above their leaves, 0.57 and 0.50 ns;
the trunk's ``clk_trk_north_west_net``, 0.50 ns), three tie cells whose
constants took 9 to 88 diodes, about 30 repeaters (``buf_12`` and
``buf_16``) each into one calibration table or lane data input with 11 to
66 diodes, and small gates of the extractor at 0.50 to 0.95 ns.

2. Electrical stage
===================

Stage 5_4_electrical of commit aa30e5b (one round) took 11,810 s. From
``build/btk/logs/5_4_electrical.log``:

.. code-block:: text

   Electrical routed   slew   298 slow  114 fast, capacitance   2 slow   0 fast, setup 0.120 ns (TNS 0.000, 0 endpoints), hold 0.047 ns (TNS 0.000, 0 endpoints), antenna nets 0, cells 119400 (diodes 3100)
   Round 1: 152 nets over 0.45 ns
   Electrical SRAM output u_lane1/u_bank/u_sram/dout0[27] over its capacitance limit, setup slack 4.629 ns: buffer at the pin
   Electrical SRAM output u_lane2/u_bank/u_sram/dout0[21] over its capacitance limit, setup slack 4.592 ns: buffer at the pin
   Round 1: 155 cells new, resized or moved; 383 nets to route again
   Round 1: 0 router violations
   Round 1: 1147 disconnected diodes taken out
   Electrical round1   slew    76 slow    0 fast, capacitance   1 slow   0 fast, setup 0.085 ns (TNS 0.000, 0 endpoints), hold 0.049 ns (TNS 0.000, 0 endpoints), antenna nets 0, cells 118658 (diodes 2278)

Of the 152 candidates, 75 drivers were resized, 56 nets got a repeater,
six a buffer split, three tie cells were split, five were left unchanged
and nine clock tree nets were skipped (``ELECTRICAL_CLOCK_SPLIT = 0``). The
hold repair found one endpoint under the margin and changed nothing; setup
needed no repair. The detailed router reached 0 violations on the 383 nets,
and three antenna rounds followed (45, 14 and 3 nets; 277, 41 and 7
diodes). The two SRAM outputs' setup slack before the buffer was 4.63 and
4.59 ns.

The 76 slow pins left lie on 19 nets (a listing of the nets on the round's
extraction):

- four clock tree nets, which the stage leaves to the tree:
  ``clknet_3_7_0_clk_trk_central_tap_net`` (15 leaf buffers, 0.483 pF,
  0.78 ns), ``clknet_2_2__leaf_u_lane1/lane_clock`` (0.369 pF, 0.58 ns),
  ``clk_trk_north_west_net`` and ``clknet_2_0_0_u_lane0/lane_clock``
  (0.325 and 0.319 pF, 0.50 ns);
- five repeaters of the round into the calibration table's write inputs
  (``buf_8``, 0.138 to 0.157 pF, 0 to 15 diodes, 0.50 to 0.53 ns). The
  calibration table's port 0 (data, address and mask inputs) faces the die's
  south edge (pins at y = 72 um), while the register file that writes it
  sits in the central strip north of it (y = 480 to 550 um), so each of
  those nets runs about 600 um round the macro; its port 1, which the
  formatter reads at the command rate, faces the strip;
- small gates (``nor2_1``, ``a21oi_1``, ``a21oi_2``, ``o21ai_0``; 0.50 to
  0.94 ns), none of them among the round's candidates. The worst,
  ``u_engine0/_04424_``, is a ``nor2_1`` into one pin: on the detailed
  routes its load was an ``o311ai_2``, which the round made an
  ``o311ai_4`` and moved 12 um, and the larger input pin put the net at
  0.94 ns into 32 fF. The round does not judge again the nets that feed
  the cells it resizes;
- the lane read address bit 7 (``lane_read_address[7]``, 0.59 ns, and
  ``u_lane0/port0_address[7]``, 0.53 ns; 7.74 ns before the round), one of
  the round's own buffer splits (0.55 ns) and one flop output (0.51 ns).

The capacitance miss is a lane 2 SRAM output, ``dout0[29]``, that was within
its limit when the round listed its candidates and grew when neighbouring
nets were rerouted.

3. Finishing and own checks
===========================

Finishing (fill, final netlist and SPEF) and the GDS took about two
minutes. The own checks ran on the final database and netlist beside the
sign-off runs (``build/own_checks.log``):

.. code-block:: text

   make scan-shift       PASS  flops on no chain: 0 of 5359; chains 0 to 6: 747 or 748 flops on clk_trk, chain 7: 129 on clk_cfg, all flushed;
                         every SRAM's csb0 and csb1 at 1 on 876 clk_trk edges
   make reset-sim        PASS  smp_ready, cmd_valid, cmd_boundary: known at 516 clk_trk edges from 54.0 ns; cfg_ack: known at 152 clk_cfg edges from 167.3 ns
   make scan-shift-bad   failed at the faults put in (exit 0)
   make reset-sim-bad    failed at the faults put in (exit 0)
   make utilization      pass  utilization: 50.30%, window 45.5 to 52.0% (683,753 um2 cells and taps, 82,071 cells, 36,580 taps)
   make clock-tree       pass  clk_trk insertion delay: mean 4.143 ns, expected 4.100 ns within 15%
                         FAIL  clk_trk register skew: 0.902 ns, limit 0.300 ns
                         pass  clk_trk insertion delay: mean 1.507 ns, expected 1.500 ns within 15%
                         FAIL  clk_trk register skew: 0.323 ns, limit 0.300 ns
                         every macro clock pin within 0.5 ns of the register mean (worst +0.177 ns at ss, engine 0's bank)
   make clock-tree-bad   failed on the placed database (exit 0)
   make latency          pass  latency_cycles: 26 cycles, limit 32

``make clock-tree`` ran first with the expected insertion of run F5's tree
(4.6 and 1.7 ns, passed within 15%); the specification's levels table and
expected insertion (section 9.3) were then derived from this tree's levels
(4.1 and 1.5 ns) and the check ran again with them, as above. The own
register skew limit of 300 ps is not met at either corner (run F6: 1.006 and
0.321 ns); the earliest registers are the north tap's sample capture
registers and lane 0's (3.72 ns at ss), the latest a register-file leaf
under ``clknet_3_7_0_clk_trk_central_tap_net`` (4.62 ns).

4. Sign-off of the base revision
================================

``signoff run signoff/btk.toml --record -j 4`` on the final database, with
the pending list of commit 8e232d4 (run C5's electrical row; the antenna
rows of run F6 taken out, since sign-off fails a row with nothing under it,
which the run of ``make signoff`` itself showed before it was stopped and
started again with that list). Its excerpt is in
``runs/signoff/c5_signoff.txt``; the whole run took 3,788 s with the DRC
deck last.

.. code-block:: text

   OPEN  electrical   11 of 19 items passed, 920 s
           fail slew/func/ss_100C_1v60: 76 pins over; worst u_engine0/_12002_/A2 0.9375 ns (at most 0.5), u_engine0/_11999_/Y 0.9375 ns (at most 0.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_lane2/u_bank/u_sram/dout0[29] 31.38 fF (at most 27.56)
           fail slew/func/tt_025C_1v80: 17 pins over; worst u_engine0/_12002_/A2 0.5181 ns (at most 0.5), u_engine0/_11999_/Y 0.5181 ns (at most 0.5)
           fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_lane2/u_bank/u_sram/dout0[29] 29.61 fF (at most 27.56)
   PASS  slack        36 of 36 items passed, 924 s
   PASS  clocks       16 of 16 items passed, 1094 s
   PASS  lvs          11 of 11 items passed, 1994 s
   PASS  drc          3 of 3 items passed, 3788 s
   SIGNOFF OPEN btk (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Base revision, run F6 against run C5 (sign-off)

   ====================================  ========================  ========================
   figure                                F6                        C5
   ====================================  ========================  ========================
   slew pins over 0.5 ns, ss / tt / ff   504 / 145 / 96            76 / 17 / 0
   worst slew at ss                      1.795 ns                  0.938 ns
   capacitance pins over                 0                         1 (31.38 fF for 27.56)
   antenna nets                          1                         0
   setup slack, worst corner             met (+0.107 ns)           +0.084 ns
   hold slack, worst corner              met (+0.075 ns)           +0.048 ns (ff)
   clk_trk port register skew at ss      met                       0.341 ns (limit 0.5)
   worst clock pin slew at tt            met                       108.52 ps (limit 150)
   IR drop, worst rail                   passed                    0.549% (9.87 mV)
   power, workload run                   102.09 mW                 102.28 mW
   DRC, LVS, routing                     passed                    passed
   checks passed                         27                        28
   ====================================  ========================  ========================

The mutation check passed (2 of 2 items) with five surviving mutants noted
(numbers 2, 91, 93, 101 and 108 of its draw: a reset of the sample input's
frame error flag, an engine's noise settling start, an engine's gain shift
slot, the register port's start and a lane's write valid reset). Run F6's
draw had the same five survivors; its excerpt left the notes out.

After the release run a bench run of its own, ``answer``, was added (commit
7b395cf): a ``CONTROL.RESTART`` write launched a few cycles ahead of a
boundary, while its answer is still crossing back to clk_cfg, twice, with
``CONTROL`` read after each boundary and the fresh pass checked once.
Mutant 101 starts the same access again every three cycles while the
request level stays high, and the run fails on it (``host: read 000:
expected 00000000 (mask ffffffff), got 00000001``). ``signoff run --only
bench,mutants`` on that commit (4 threads): bench 16 of 16 items passed,
mutants 2 of 2, with 101 caught by ``test=answer`` and the other four still
noted as survivors. These four were reconstructed by hand and probed in the
bench, and each is argued equivalent at the ports under the interface's
rules; the arguments are not proofs, and the mutants stay listed:

- 2: ``frame_error`` keeps its value through the first reset edge only;
  its one reader, the ``FRAME_ERR`` flag, sees it one edge later, which is
  still inside the 20 clk_trk cycles that the reset must last.
- 91: engine 1's ``noise_qr`` differs only in the cycle after a pass start;
  its one reader loads at slot 3, two cycles later, by when the values
  agree (probed over all runs).
- 93: engine 0's ``gain_shift`` loaded every cycle equals a load at slot 7
  while a pass runs, because ``variance`` changes only at slot 6; it can
  differ only in frame 0 after a reset or start, whose work belongs to no
  element and is never written. Argued, not observed.
- 108: lane 2 writes stale sums to its bank during reset and one cycle
  after; every such entry is written again by the first fresh set before
  anything reads it.

5. Revision B and hand-off
==========================

Revision B was built from C5's final database, rebuilt after the ECO's fix
for the diode names (``runs/rb_revision_b.rst``, section 7), and signed off
by ``signoff run signoff/btk_revb.toml --record -j 4`` at commit b3c7d24
(``runs/signoff/c5_revb_signoff.txt``, 3,190 s):

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 623 s
   PASS  slack        36 of 36 items passed, 513 s
   PASS  drc          3 of 3 items passed, 3190 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN btk_revb (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

The goal ``eco_cells`` reads 144 (at most 1,000) as the frozen check counts
the cells; ``make eco-compare`` counts 169 with the buffers it resized in
place. Slew is over the limit on 86 pins at ss, the base's 76 and two nets
that the ECO routed again: the ``cmd_phase[2]`` net into its port buffer
(0.509 ns, eight diodes of the ECO's antenna rounds) and the calibration
table's ``din0[8]`` (0.511 ns). The run began with the pending list of
8e232d4, whose Revision B row named only the base's misses; the row was
rewritten after the run (commit cb61f8a). Setup is +0.084 ns and hold
+0.048 ns, as on the base.

``make handoff`` wrote and read back the views of both revisions; every
check passed (``runs/handoff_readback.rst``, section H3).

6. Not run or not met
=====================

- The base and Revision B are not signed off: slew and one SRAM output's
  capacitance are open (``signoff/pending``), and the own register skew
  limit of 300 ps is not met (0.902 ns at ss).
- The electrical stage ran one round, without the clock tree split; study
  T2 (``runs/f7_electrical_repair.rst``, section 8) shows the split leaves
  fewer misses, and a second round needs the diode naming fixed first.
- No rebuild from an empty build folder at the release commit was run; the
  stages before 4_cts are run C2's, from identical sources.
- ``signoff run --release`` was not run, since neither revision passes.
