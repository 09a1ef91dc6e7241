.. ---------------------------------------------------------------------------
.. f7_electrical_repair.rst: slew and antenna repair on the extraction
.. ---------------------------------------------------------------------------

==========================================================
F7: slew and antenna repair chosen on the extraction
==========================================================

Run F7 is the new stage 5_4_electrical (``flow/electrical_repair.tcl``,
commits 87f3faa and 497388e), on run F6's post-route database;
every stage up to 5_3_eco is F6's (stages to detailed routing of run F5,
stage 5_3_eco of commit c0601c3). Figures are at ss_100C_1v60 with 5% OCV
unless a corner is named. Section 4 gives the results and section 5 why
the round broke hold.

F6's ``5_3_eco.odb`` itself was lost in this build folder before the run: a
``make electrical`` whose ``-o`` named the database by a relative path, which
make does not match to the stage's absolute target, started stage 5_3 again
and its first write replaced the file. It was rebuilt from F6's
``6_final.odb`` by taking out what the finishing stage adds, which is only
fill: 206,358 decap and fill cells and 847,788 metal fill shapes
(``6_final.odb`` holds no other change, and stage 5_2's database has no
decap or fill cell). The rebuilt database has 120,327 cells, as F6's, and the
new stage's first extraction of it gives F6's post-route figures to the
digit: slew 501 pins at the slow corner and 96 at the fast one, capacitance
0, setup +0.109 ns, hold +0.075 ns, one antenna net, 4,048 diodes
(``build/btk/logs/5_4_electrical.log``, line "Electrical routed").

1. Causes
=========

The flow's extraction of F6's post-route database (the kit's max rules at
the slow corner, as sign-off extracts) read 37 nets over the 0.5 ns limit at
the slow corner; sign-off counted 504 pins on them, since each diode on a
slow net is a pin of its own. By what each net is (``nets.tsv`` of the
study: driver, its slew at its own pin, the worst load's, loads, diodes,
capacitance, routed wire and the pins' spread):

Clock tree above the leaves, 16 nets
  A ``clkbuf_16`` drives 0.35 to 0.68 pF: the level-1 and level-2 nets of
  the lane, engine and extractor subtrees and the central and north trunks.
  The buffer's own output is at 0.50 to 0.96 ns, since a ``clkbuf_16`` at
  ss_100C_1v60 reaches 0.5 ns at about 0.32 pF (Liberty table), and long
  wires add up to 0.55 ns more (``clknet_2_0_0_u_extract``: 2,991 um of
  wire, 1,028 of it on met4, between ten leaf buffers 1,344 um apart; 0.96
  ns at the buffer, 1.51 at the far leaf). The clock check passes: the
  register pins hang on the leaves, which restore the edge.

Long data nets that carry the antenna rounds' diodes
  The lane address bus and the calibration table's data inputs: a
  ``buf_8`` or ``buf_16`` into 0.19 to 0.54 pF of wire with 11 to 55 diodes
  (``lane_read_address[7]``: 2,655 um of wire over four lanes 1,685 um
  apart, 36 diodes, 1.34 ns). The calibration table's ``din0`` pins face
  the south edge, so their nets run down the channel beside the table and
  back under it; 55 diodes sit on each of three of them.

Routed detours
  ``track_element[0]``: a ``buf_4`` drives two pins 422 um away through
  1,983 um of wire (790 um of met1, 1,024 um of met2), 0.32 pF; the buffer
  is at 1.34 ns and the loads at 1.80 ns, the worst pin of the design. With
  a ``buf_16`` in its place the loads still read 1.19 ns on the same
  extraction: the wire's resistance, not the driver, sets the slew.

Tie cells
  ``u_engine0/_07919_``: one ``conb_1`` drives the engine 0 bank's four
  ``wmask0`` pins and its ``csb1`` pin 600 um apart, with 44 diodes
  (0.79 ns).

Weak gates
  ``o21ai_0``, ``inv_1`` and ``nand4_2`` into 8 to 42 fF (0.50 to 0.64 ns).

The antenna net
  ``clknet_leaf_8_u_extract/extract_clock`` reaches the clock pin of
  ``x_out[20]`` through a met1 run of side-area ratio 519.58 (limit 400).
  Six diodes had been added to the net over six antenna rounds, each placed
  where the router then joined it to the net on met2, so none protected
  that met1 run. The leaf's pins lie in two groups 120 um apart (x = 1,820
  to 1,890 um and x = 2,010 um); the run joins them.

2. The stage
============

``flow/electrical_repair.tcl`` reads the post-route database, extracts it
in a session of its own (as stage 5_3) and, in each round:

- lists the nets with a pin over 0.45 ns at either corner on the
  extraction (a tenth under the limit, since rerouted nets come out longer
  or shorter), worst first;
- repairs each by kind: a clock buffer is copied beside itself and the
  loads are split by direction from it, about 0.25 pF a buffer; a data net
  first gets its driver resized, each size tried on the extraction itself
  (``replace_cell`` keeps the net's extracted parasitics), until its loads
  are under 0.40 ns; if that is not enough, a group of pins farther than
  150 um gets a ``buf_8`` halfway (moved off a macro to the side that splits
  the way round it most evenly, for the table's ``din0`` pins the channel
  beside it), and spread pins get copies of their buffer (after a
  ``buf_16`` added behind a logic driver) with the loads split by
  direction; a tie cell's pins get one tie cell per 40 um group; a net
  still under the limit gets a new stage only where its setup slack exceeds
  1 ns; every net whose wires are rebuilt loses its diodes, and the antenna
  repair after routing adds the ones that the new wires need;
- gives the antenna net's far group (the pins within 30 um of the ones over
  the ratio) a copy of the leaf buffer placed among them, and takes off the
  net's six diodes;
- repairs hold (margin 0.05 ns) on the extraction, with the new nets on the
  placement estimate, and setup only where it fails;
- legalizes only new and resized cells, reroutes only the nets it changed,
  runs up to three antenna rounds each followed by the router, extracts,
  and keeps the round with the fewest violations.

Resizer commands (``insert_buffer``) wait until every resizing of the round
is done and the extraction is read once more: ``replace_cell`` leaves the
parasitics in a state that stops the next resizer command (EST-0104, seen
on the first try), and database edits (copies, ties, diode removal) come
last for the same reason.

3. Runs of the stage
====================

First run, commit 87f3faa
  Rerouted its 919 changed nets clean (21 iterations, 1 h 29 min), then
  stopped in the first antenna repair with signal 11 in
  ``RepairAntennas::setDiodeLoc``: the stage had destroyed 600 diodes while
  the incremental global routing was open. Diodes are now disconnected and
  destroyed only after the round's last route, and the stage runs one round
  (commit 497388e), since a round takes about two hours here.

Second run, commit 497388e (``build/btk/logs/5_4_electrical.log``)
  The extraction of F6's post-route database listed 82 nets over 0.45 ns.
  By kind: 19 clock buffers copied (2 or 3 ways), 26 repeaters halfway, 25
  weak drivers resized whose loads then read 0.25 to 0.40 ns on the same
  extraction, 4 buffer drivers copied (two of them behind a new buffer after
  a flop), 2 tie cells split, 6 nets left as they were (their pins within
  150 um of a driver that is already the largest of its kind), and the
  extractor's antenna leaf split (3 of its 14 loads to a copy of the leaf
  buffer among them); 653 diodes came off 30 nets. Hold repair then found
  386 endpoints, mostly scan data inputs (SCD) of the lanes and engines at up
  to -1.14 ns, judged on the extraction with the new nets on the placement
  estimate, and added 377 hold buffers. In all 474 cells were new, resized
  or moved and 957 nets were routed again: the router reached 0 violations
  in 1 h 47 min. The first antenna round found 38 nets and added 126 diodes;
  its route cleared a stubborn met2 spacing violation at the 21st iteration;
  the second antenna round found 6 nets and added 26 diodes, and its route
  ended clean. The 653 disconnected diodes were then taken out. The stage
  took 3 h 15 min.

4. Results
==========

From ``build/btk/logs/5_4_electrical.log`` (the flow's extraction, both
corners; slew and capacitance count pins):

.. code-block:: text

   Electrical routed   slew   501 slow   96 fast, capacitance   0 slow   0 fast, setup 0.109 ns (TNS 0.000, 0 endpoints), hold 0.075 ns (TNS 0.000, 0 endpoints), antenna nets 1, cells 120327 (diodes 4048)
   Electrical round1   slew   142 slow   64 fast, capacitance   9 slow   0 fast, setup 0.039 ns (TNS 0.000, 0 endpoints), hold -0.447 ns (TNS -8.074, 76 endpoints), antenna nets 0, cells 120270 (diodes 3547)
   Electrical: round 1 kept (291 violations)

=====================  =========================  =========================
Figure                 F6 (stage 5_3)             F7 (stage 5_4, round 1)
=====================  =========================  =========================
slew pins, slow        501                        142
slew pins, fast        96                         64
worst slew, slow       1.80 ns                    2.55 ns
capacitance pins       0                          9 (slow)
setup                  +0.109 ns                  +0.039 ns
hold                   +0.075 ns                  -0.447 ns, 76 endpoints
antenna nets           1                          0
cells (diodes)         120,327 (4,048)            120,270 (3,547)
=====================  =========================  =========================

The antenna net is gone, and three pins in four over the slew limit with
it, but the round broke hold and left new slew and capacitance misses, so
F7 is not better than F6 for sign-off: neither the finishing nor a sign-off
run was made on it, and F6 stays the reference in the README and in
``signoff/pending``.

5. What went wrong
==================

Clock copies that moved the arrivals
  The worst hold path (``u_engine1/mag_threshold[7]`` into
  ``u_regs/pass_q_rate[12]/SCD`` at the slow corner) had +1.524 ns on F6
  and -0.447 ns on F7: the launch arrives 0.66 ns earlier and the capture
  1.24 ns later. Launch side: the engine 1 subtree's level-0 buffer, which
  drove 0.421 pF at 0.640 ns of slew, now shares its load with a copy, and
  the level-2 buffer after it fell from 0.790 to 0.510 ns. Capture side: of
  the three copies of ``clkbuf_1_0_0_clk_trk_central_tap_net``, the one
  that kept the register file's leaf drives only 4 loads but 0.458 pF of
  wire; the leaf buffer behind it takes 1.873 ns where it took 0.671 ns.
  The split by direction gave one copy the whole far reach of the net, and
  copies beside the old buffer do not shorten that wire. The hold repair of
  the round judged the new clock nets on the placement estimate, which does
  not see such a wire, and so missed these paths.

Hold buffers far from their drivers
  The worst slew pins are now inputs of hold buffers that the same repair
  added (``u_engine0/hold8944/A``, 2.55 ns) and register file outputs whose
  nets now carry them (nine ``u_regs/pass_*`` Q pins over their Liberty
  capacitance, 0.39 to 0.51 pF for 0.34).

What the next attempt needs
  Clock nets split by clusters, each copy at its cluster's centre, then
  the entries balanced again on an extraction before any data repair; hold
  and slew repaired on an extraction that covers every net, not on the
  placement estimate for the new ones. The clock tree's upper levels
  (clkbuf_16 into 0.35 to 0.68 pF, section 1) are the tree builder's: they
  would better be built under the 0.5 ns limit in stage 4_cts than split
  after routing, since that also keeps the balancing of stages 4_cts and
  5_0_balance. Each such attempt costs a whole route of the changed nets
  (about 2 hours here).

The tree's upper levels at the tree stage
  On F5's database of stage 4_cts, on the placement estimate, 15 of the 18
  clock nets that F6's extraction reads over 0.45 ns were already over
  0.5 ns (0.52 to 0.74 ns, 0.34 to 0.49 pF a ``clkbuf_16``); the routes
  then added 10 to 70% to their capacitance. The tree stage builds them
  over the limit, so the limit belongs there, with room for the routes.

A study of the tree stage
  Stage 4_cts of commit 2ab8950 with ``-distance_between_buffers 200`` added
  to the tree builder's command (a scratch copy of the flow, the release
  run's placed database, 8 threads), carried through global routing and
  compared there with the release run's own stages of the same commit
  (estimate on the global routes, slow corner): clock nets driven by a
  clock buffer over 0.5 ns rose from 18 to 24, the worst from 1.67 to
  2.19 ns, and the balancing target from 5.585 to 6.718 ns. The repeaters
  that the option adds are small buffers strung along long nets. The option
  is not taken.

6. Dry run without clock copies
===============================

After F7 the stage leaves the clock tree's nets as the tree stage built
them (``ELECTRICAL_CLOCK_SPLIT = 0``, the default) and is on the path to
the final database (``6_final`` reads ``5_4_electrical.odb``). Its first
round was run dry (``ELECTRICAL_DRY_RUN=1``: the round's edits, hold and
setup repair and legalization, then a report, no routing) on a copy of F6's
post-route database and extraction, in a scratch build folder with 7
threads (log ``s10/dry1.log`` of that folder, not kept in the repository).

.. code-block:: text

   Electrical routed   slew   501 slow   96 fast, capacitance   0 slow   0 fast, setup 0.109 ns (TNS 0.000, 0 endpoints), hold 0.075 ns (TNS 0.000, 0 endpoints), antenna nets 1, cells 120327 (diodes 4048
   Round 1: 82 nets over 0.45 ns
   Antenna net clknet_leaf_8_u_extract\/extract_clock: 3 of 14 loads to a leaf buffer copy at (2013.5, 1050.4), 6 diodes removed
   Dry run: 67 cells new, resized or moved; 152 nets to route again
   worst slack max 0.11
   worst slack min 0.08

Of the 82 nets, 20 are clock tree nets and are skipped; the others get the
same repairs as in F7's second run (drivers resized, repeaters halfway, tie
cells split, buffers split). Hold repair found nothing to do, where F7's
added 377 buffers after the clock copies. 67 cells changed and 152 nets to
route again, against F7's 474 cells and 957 nets. The slack figures are the
timer's with the changed nets on the placement estimate and the rest on the
extraction; they are not routed figures. The 20 clock nets, F6's tree, stay
over the limit at this stage; the tree of commit 4d5a312 (leaves of 12)
read 7 clock nets over 0.5 ns at global routing (run C4), and those stay
too until the tree stage builds them under the limit.

7. On the detailed routes, without the post-route stage
=======================================================

Since commit 6474299 the stage reads the detailed routes (stage 5_2) and
buffers the SRAM outputs over capacitance, and the post-route stage is off
the path. The stage of that commit ran in full on a copy of run C4's
detailed routes (commit 4d5a312's tree, leaves of 12), in a scratch build
folder with 7 threads, 8,347 s:

.. code-block:: text

   Electrical routed   slew   392 slow  122 fast, capacitance   3 slow   0 fast, setup 0.274 ns (TNS 0.000, 0 endpoints), hold 0.069 ns (TNS 0.000, 0 endpoints), antenna nets 0, cells 119593 (diodes 3300
   Round 1: 182 nets over 0.45 ns
   Round 1: 175 cells new, resized or moved; 428 nets to route again
   Round 1: 1109 disconnected diodes taken out
   Electrical round1   slew   177 slow    0 fast, capacitance   1 slow   0 fast, setup 0.245 ns (TNS 0.000, 0 endpoints), hold 0.057 ns (TNS 0.000, 0 endpoints), antenna nets 0, cells 118951 (diodes 2569)

The three SRAM outputs over capacitance (two of lane 2's ``dout0`` pins and
one of the calibration table's) got a buffer at the pin; their setup slack
before was 4.19 to 4.31 ns. The 428 rerouted nets reached 0 router
violations in about 45 minutes; three antenna rounds followed (49, 8 and 3
nets, 344, 28 and 6 diodes). The 177 pins left at the slow corner are on 26
nets (the study's net listing on the round's extraction): 12 clock tree
nets of C4's tree, which the stage leaves alone (0.50 to 0.75 ns), and 14
data nets at 0.50 to 0.74 ns: five repeaters into the calibration table's
data inputs whose pins took 11 to 16 diodes in the round's antenna repair,
small gates (``o21ai_0``, ``a21oi_1``, ``nor2_1``) whose nets were under
0.45 ns when the round listed its candidates, one hold delay cell and one
flop output. Each is a resizing or a repeater, so the stage now runs up to
two rounds (``ELECTRICAL_ROUNDS``), keeping the round with the fewest
violations. Against the post-route stage on F6 (4.3 hours, 441 to 501 slow
pins), this round took about half the time and left 177 pins, most of them
on the clock nets that the tree of commit a127499 takes out.

8. Clock tree nets split on run C5's detailed routes (study)
============================================================

The stage leaves the clock tree's nets alone by default
(``ELECTRICAL_CLOCK_SPLIT = 0``, section 6). On run C5's tree (leaf buffers
of the flow's own) only a few clock nets are near the limit, so the split
was tried again there: the stage of commit aa30e5b with
``ELECTRICAL_CLOCK_SPLIT = 1`` on a copy of C5's detailed routes, in a
scratch build folder with 6 threads (9,163 s), beside C5's own stage with
the default. It split nine clock nets two ways (0.46 to 0.80 ns, 0.195 to
0.498 pF; ``clknet_3_7_0_clk_trk_central_tap_net``, the worst, 0.498 pF),
and hold before its repair fell to -0.522 ns on 156 endpoints, all scan
data inputs (``SCD``) behind registers whose clock the split made later or
earlier; the hold repair brought it to +0.050 ns on the extraction with
the new nets on the placement estimate. The round then changed 307 cells
and rerouted 688 nets with 0 router violations; three antenna rounds
followed (58, 6 and 2 nets; 319, 29 and 3 diodes).

.. code-block:: text

   Electrical routed   slew   298 slow  114 fast, capacitance   2 slow   0 fast, setup 0.120 ns (TNS 0.000, 0 endpoints), hold 0.047 ns (TNS 0.000, 0 endpoints), antenna nets 0, cells 119400 (diodes 3100)
   Round 1: 152 nets over 0.45 ns
   Round 1: 307 cells new, resized or moved; 688 nets to route again
   Round 1: 1169 disconnected diodes taken out
   Electrical round1   slew    47 slow    0 fast, capacitance   3 slow   1 fast, setup 0.077 ns (TNS 0.000, 0 endpoints), hold 0.043 ns (TNS 0.000, 0 endpoints), antenna nets 0, cells 118814 (diodes 2282)

The 47 slow pins lie on 21 nets (the study's net listing on the round's
extraction): three clock nets at 0.51 to 0.53 ns (one of the split's own
copies, and the lane 0 and lane 1 nets above their leaves), four repeaters
of the round into the calibration table's write inputs with 7 to 18
diodes (0.50 to 0.54 ns), small gates of the engines and the extractor
(``nor2_1``, ``nand2_1``, ``a21oi_1``, ``o21ai_0``: 0.50 to 0.97 ns),
three extractor transport flops with hold cells on their outputs, and the
lane address bit 7 nets (0.55 and 0.51 ns, from 7.74 and 2.82 ns). The
capacitance misses are three lane 2 SRAM outputs (``dout0[15]``,
``dout0[23]``, ``dout0[29]``, up to 0.04 pF on 0.0276) that were within the
limit when the round listed its candidates and grew when their
neighbours were rerouted.

The same stage was then run on that round's database as its input (4
threads), as a stand-in for a second round. It listed 54 nets over
0.45 ns, changed 58 cells and left 152 nets to route again, and crashed in
its first antenna repair after the detailed route (``Signal 11 received``,
in ``grt::RepairAntennas::insertDiode`` and ``odb::dbInst::getBBox``).
``repair_antennas`` names its diodes upwards from the first free
``ANTENNA_`` name and does not look again; the first round had taken out
1,169 disconnected diodes, whose names left gaps, so a new diode met a
taken name. The stage's own second round (``ELECTRICAL_ROUNDS=2``) meets
the same gaps by the same cause (not run), so the stage runs one round
until it names its diodes as Revision B's route stage now does (the base's
diodes set aside while ``repair_antennas`` runs).
