.. ---------------------------------------------------------------------------
.. c6_second_round.rst: run C6, a second electrical round on run C5
.. ---------------------------------------------------------------------------

=========================================================
C6: second electrical round, base revision and Revision B
=========================================================

Run C6 continues run C5 in the same clone and build folder
(``runs/c5_release.rst``). Every stage up to 5_4_electrical is C5's, kept
because none of its sources changed. ``make gds`` started at commit
66c3da7, which adds stage 5_5_electrical (a second electrical round on
5_4's database) and makes the final stage read it; commit 8ba9e2e
(Revision B's pin stage only) was pulled while stage 5_5 ran, before
``make revb`` started, and 0a5f65e (pending rows) before the sign-off
runs. Stage 5_5 ran with 12 threads,
Revision B with 8, each sign-off with ``-j 4``. Figures are at ss_100C_1v60
with 5% OCV unless a corner is named; "the flow's extraction" is the
stage's own OpenRCX extraction at the slow and fast corners.

The synthesis signature now covers only ``design.json``'s source list
(commit 66c3da7), since synthesis reads nothing else of it; the bench run
``answer`` added after C5 had changed the file and would otherwise have
rebuilt every stage. The build folder's signature of that list was written
by hand with the date of the old signature, after checking that the list
hashes the same at C5's synthesis commit (b3c7d24) and now
(``build/release_times.txt``).

1. Why a second round, and how it runs
======================================

C5's one round took slew from 298 to 76 pins at ss and left 19 nets of
kinds that the round repairs but had not seen (C5 record, section 2): four
clock tree nets that the round leaves to the tree, repeaters that the
round itself placed, small gates whose loads the round upsized, and an SRAM
output that grew when its neighbours were rerouted. Study T2
(``runs/f7_electrical_repair.rst``, section 8) showed that a round on a
round's result crashes in ``repair_antennas`` on the gaps that the first
round leaves in the diode numbering.

- ``flow/antenna_names.tcl`` holds every gap with an unplaced, unconnected
  placeholder diode while ``repair_antennas`` runs and destroys the
  placeholders after it, so that the new diodes take names above the
  highest and no existing cell changes its name. Revision B's route stage
  used the same scheme since b3c7d24; both now share the file.
- Stage 5_5_electrical (``flow/electrical_second.tcl``) runs the electrical
  script again on 5_4's database, in a folder of its own, with
  ``ELECTRICAL_CLOCK_SPLIT = 1``: the clock nets still over the trigger
  after the first round get copies of their buffer, the loads split by
  direction. Keeping it a stage of its own keeps the first round's
  database when the second is changed or stopped.

2. Stage 5_5_electrical
=======================

The stage took 10,939 s. From ``build/btk/logs/5_5_electrical.log``:

.. code-block:: text

   Electrical routed   slew    76 slow    0 fast, capacitance   1 slow   0 fast, setup 0.085 ns (TNS 0.000, 0 endpoints), hold 0.049 ns (TNS 0.000, 0 endpoints), antenna nets 0, cells 118658 (diodes 2278)
   Round 1: 50 nets over 0.45 ns
   Electrical SRAM output u_lane2/u_bank/u_sram/dout0[29] over its capacitance limit, setup slack 4.533 ns: buffer at the pin
   Round 1: 188 cells new, resized or moved; 403 nets to route again
   Round 1: 0 router violations
   Round 1: 214 disconnected diodes taken out
   Electrical round1   slew    18 slow    0 fast, capacitance   2 slow   0 fast, setup 0.083 ns (TNS 0.000, 0 endpoints), hold 0.046 ns (TNS 0.000, 0 endpoints), antenna nets 0, cells 118641 (diodes 2086)

Of the 50 candidates, 13 drivers were resized (``u_engine0/_04424_``, C5's
worst, a ``nor2_1`` into 0.94 ns, became a ``nor2_4`` with its load at
0.35 ns), 22 nets got a repeater (among them 16 of the round-one repeaters
into the calibration table's write inputs, and ``lane_read_address[7]``
and ``u_lane0/port0_address[7]``), nine clock tree nets were split two ways
(0.196 to 0.483 pF; ``clknet_3_7_0_clk_trk_central_tap_net``, C5's worst
clock net, 0.78 ns), one data buffer was split and five nets were left
unchanged. The clock copies moved arrivals, and hold before its repair was
-0.491 ns on 155 endpoints, nearly all scan data inputs; the hold repair
brought it to +0.050 ns on the extraction with the new nets on the
placement estimate (seven cells resized, buffers added and then taken
again in its own iterations). The router reached 0 violations on the 403
nets, then two antenna rounds followed (13 and 3 nets; 19 and 3 diodes),
each holding 1,147 gaps in the numbering; no crash.

The 18 slow pins left lie on eight nets (a listing of the nets on the
round's extraction):

- two extractor transport flops whose outputs carry hold buffers of the
  round (``u_extract/transport_data_1[25]``, an ``sdfxtp_4`` into
  0.127 pF, 0.57 ns; ``transport_data_2[8]``, an ``sdfxtp_1``, 0.51 ns);
- a ``nor2_1`` in engine 1 (``u_engine1/_05828_``, 0.54 ns);
- the round's own repeater into a lane 1 SRAM input (``buf_8`` into
  0.199 pF, 0.53 ns) and one of its data buffer splits (``buf_16`` into
  0.251 pF, fast at its pin, 0.52 ns at the far load);
- the lane 0 address bit 7 (``u_lane0/port0_address[7]``, a ``nor2_8``,
  0.51 ns; 7.74 ns on the detailed routes before the first round);
- a lane 0 clock net that the round split (``clknet_2_0_0_u_lane0/lane_clock``,
  0.259 pF on the half that stayed, 0.51 ns) and a copy of a clock buffer
  of the round (0.244 pF, 0.50 ns).

Capacitance: two lane 2 SRAM outputs (``dout0[9]``, ``dout0[12]``) that were
within the limit when the round listed its candidates and grew over it
when neighbouring nets were rerouted, as ``dout0[29]`` did in C5.

The rounds cut the slow pins about fourfold each (298, 76, 18). A third
round is stage 5_6 of commit 22a9818 (section 6), which shows that one of
these eight nets is of a kind that the round's rules leave.

3. Finishing and own checks
===========================

Stage 6_final took 119 s. Own checks on the final database and netlist
(``build/own_checks_c6.log``, 1 thread each):

.. code-block:: text

   PASS  flops on no chain: 0 of 5359         (make scan-shift, all 8 chains flushed, every SRAM select at 1)
   PASS  cfg_ack: known at 152 clk_cfg edges  (make reset-sim, 4 of 4 outputs)
   pass  utilization: 50.34%, window 45.5 to 52.0%
   pass  clk_trk insertion delay: mean 4.090 ns, expected 4.100 ns within 15%
   FAIL  clk_trk register skew: 0.866 ns, limit 0.300 ns
   pass  clk_trk insertion delay: mean 1.490 ns, expected 1.500 ns within 15%   (fast)
   FAIL  clk_trk register skew: 0.313 ns, limit 0.300 ns                        (fast)
   pass  latency_cycles: 26 cycles, limit 32

The failing cases (``scan-shift-bad``, ``reset-sim-bad``,
``clock-tree-bad``) failed as they must. Every macro clock pin lies within
0.237 ns of the register mean at ss. The register skew fell from 0.902 to
0.866 ns at ss (0.323 to 0.313 ns at ff); the own limit of 300 ps is still
not met.

4. Sign-off, base revision
==========================

``signoff run signoff/btk.toml --record -j 4`` on the final database at
commit 0a5f65e, whose pending list holds run C6's electrical row (written
from the stage's own figures before the run started). Its excerpt is in
``runs/signoff/c6_signoff.txt``; the whole run took 3,180 s with the DRC
deck last.

.. code-block:: text

   OPEN  electrical   13 of 19 items passed, 527 s
           fail slew/func/ss_100C_1v60: 18 pins over; worst u_extract/wire4919/A 0.5708 ns (at most 0.5), hold9328/A 0.5692 ns (at most 0.5)
           fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_lane2/u_bank/u_sram/dout0[12] 33.94 fF (at most 27.56), u_lane2/u_bank/u_sram/dout0[9] 33.67 fF (at most 27.56)
           fail capacitance/func/tt_025C_1v80: 2 pins over; worst u_lane2/u_bank/u_sram/dout0[12] 31 fF (at most 27.56), u_lane2/u_bank/u_sram/dout0[9] 30.44 fF (at most 27.56)
   PASS  slack        36 of 36 items passed, 533 s
   PASS  clocks       16 of 16 items passed, 883 s
   PASS  mutants      2 of 2 items passed, 1748 s
   PASS  lvs          11 of 11 items passed, 1825 s
   PASS  drc          3 of 3 items passed, 3167 s
   SIGNOFF OPEN btk (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Base revision, run C5 against run C6 (sign-off)

   ====================================  ========================  ========================
   figure                                C5                        C6
   ====================================  ========================  ========================
   slew pins over 0.5 ns, ss / tt / ff   76 / 17 / 0               18 / 0 / 0
   worst slew at ss                      0.938 ns                  0.571 ns
   capacitance pins over, ss             1 (31.38 fF for 27.56)    2 (33.94 fF for 27.56)
   antenna nets                          0                         0
   setup slack, worst corner             +0.084 ns                 +0.082 ns
   hold slack, worst corner              +0.048 ns (ff)            +0.049 ns (ff)
   clk_trk port register skew at ss      0.341 ns (limit 0.5)      0.416 ns (limit 0.5)
   worst clock pin slew at tt            108.52 ps (limit 150)     109.58 ps (limit 150)
   IR drop, worst rail                   0.549% (9.87 mV)          0.550% (9.91 mV)
   power, workload run                   102.28 mW                 102.53 mW
   DRC, LVS, routing                     passed                    passed
   checks passed                         28                        28
   ====================================  ========================  ========================

The worst slew pins are the extractor transport net's repeater
(``u_extract/wire4919``) and a hold buffer of the round (``hold9328``),
both loads of ``transport_data_1[25]``. Slew at tt passes now. The port
register skew of clk_trk at ss grew from 0.341 to 0.416 ns: the clock copies
moved the sample capture registers' arrivals (the earliest,
``u_sample_in/beat_ref_q[4]``, at 3.676 ns against a mean of 4.092 ns). It
stays within the 0.5 ns limit, and Revision B freezes this tree.

The mutation check noted four survivors (2, 91, 93 and 108); 101 is caught
by the bench run ``answer`` (C5 record, section 4).

5. Revision B and hand-off
==========================

Revision B was rebuilt from C6's final database with the pin stage of
commit 8ba9e2e, which keeps every command net within 500 um of wire
(``runs/rb_revision_b.rst``, section 8): 191 disturbed cells, command
ports +2.35 ns at ss by its own report, ``make eco-compare`` and ``make
revb-sdc-check`` passed with their failing cases. Its sign-off
(``runs/signoff/c6_revb_signoff.txt``) ends SIGNOFF OPEN btk_revb with 29
checks passed and electrical open on exactly the base's misses: no command
net is over a limit (two were on C5).

The hand-off views of both revisions were written and read back, every
check passed (``runs/handoff_readback.rst``, section H4), and
``doc/integration.rst`` gives their clock figures. ``runs/layout.png`` and
``runs/revb_pins.png`` are redrawn from C6's databases.

6. Next
=======

Stage 5_6_electrical (commit 22a9818, ``flow/electrical_third.tcl``) runs
the same round once more on 5_5's database. It was started as run C7 in a
copy of this build folder (a clone at 22a9818, 4 threads) beside the
sign-off runs, and stopped by hand in its first detailed route, after its
edits, when the stage's header comment was corrected and stage 5_7 added
(below); its result is not part of run C6. Its first lines:

.. code-block:: text

   Round 1: 27 nets over 0.45 ns
   Electrical SRAM output u_lane2/u_bank/u_sram/dout0[12] over its capacitance limit, setup slack 4.480 ns: buffer at the pin
   Electrical SRAM output u_lane2/u_bank/u_sram/dout0[9] over its capacitance limit, setup slack 4.801 ns: buffer at the pin
   Electrical u_extract/transport_data_1\[25\]                             0.570 ns: unchanged: group only 83 um away
   Round 1: 25 cells new, resized or moved; 62 nets to route again

Seven of the eight slow nets and both SRAM outputs got a repair, but the
worst net will not: ``transport_data_1[25]`` is driven by an ``sdfxtp_4``,
the largest drive of its cell, into one group of loads 83 um away (a
repeater and a hold buffer), and the round gives a group nearer than
``ELECTRICAL_REPEATER_REACH`` (150 um) no repeater. A driver that is
already at its largest drive and slow at its own pin needs a buffer beside
it, which the round does not place. So a third round as written can not
close slew on its own. A buffer beside such a driver is not among the
round's rules, and adding it to the script that stages 5_4 to 5_6 share
would rebuild all three rounds (about eight hours here). It is the first
rule of a stage after the rounds instead, 5_7_electrical_eco
(``flow/electrical_eco.tcl``): on the last round's extraction it puts a
``buf_8`` beside each driver of a slow net that is at its largest drive and
slow at its own pin, and a buffer at each SRAM output over its capacitance
limit; every other slow net is listed and left to the rounds. Only the
changed nets are routed again, with the antenna repair of the rounds.

A dry run of that stage (``ELECTRICAL_ECO_DRY_RUN=1``: edits and
legalization, no routing) on C6's 5_5 database, 3 threads, 375 s:

.. code-block:: text

   Electrical ECO u_extract/transport_data_1\[25\]                   0.570 ns: buffer beside sky130_fd_sc_hd__sdfxtp_4 (0.569 ns at its pin)
   Electrical ECO u_engine1/_05828_                                  0.540 ns: left to the rounds (sky130_fd_sc_hd__nor2_1, 0.538 ns at its pin)
   Electrical ECO u_lane0/port0_address\[7\]                         0.510 ns: buffer beside sky130_fd_sc_hd__nor2_8 (0.510 ns at its pin)
   Electrical ECO clknet_2_0_0_u_lane0\/lane_clock                   0.510 ns: left (clock net, port or no cell driver)
   Electrical ECO: 2 driver buffers, 2 SRAM output buffers
   Dry run: 4 cells new, resized or moved; 8 nets to route again

It has not run in full: whether the buffers' routed nets pass, and what
the third round leaves for it, are open. Run C8 (commit b98ff11, 10
threads, in C7's clone and build folder) runs stages 5_6 and 5_7 and the
final stage; it had not finished when this record was written.
