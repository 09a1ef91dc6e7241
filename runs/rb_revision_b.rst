.. ---------------------------------------------------------------------------
.. rb_revision_b.rst: Revision B ECO on the run F1 database
.. ---------------------------------------------------------------------------

=====================================
RB: Revision B ECO on the F1 database
=====================================

This is a development run of ``make revb`` on the routed database of run F1
(``6_final.odb`` of commit de669fe), with the ECO scripts and constraints as
now in ``eco/`` and ``constraints/``. It is not the ECO of the final base
revision: F1 predates the RTL of commit 0b43ac4, and every figure below is of
the F1 database.

1. Change
=========

Revision B moves the 22 command pins (``cmd_valid``, ``cmd_boundary``,
``cmd_element[7:0]``, ``cmd_phase[11:0]``) from the east edge to the middle
third of the south edge. ``eco/revb_pins.tcl`` finds the south row by query
(state bank S0, calibration table, state bank S1 from west to east), checks
that both channels beside the calibration table open into the middle third,
and copies layer, size and pitch from the base revision's south pins. The
phase bus is centred on the west channel's mouth and the other ten pins on
the east one's.

.. code-block:: text

   Channels: west 1412.2 1582.4 um, east 2062.18 2232.38 um
   South pins: met2, 0.28 1.0 um, pitch 2.76 um
   Pins with a new neighbour: scan_out[0]
   Command chains: 68 repeaters and 16 antenna diodes removed

The table below gives the pins before and after.

.. list-table:: Command pins
   :header-rows: 1

   * - Pins
     - Base revision
     - Revision B
   * - ``cmd_phase[0]`` to ``[11]``
     - east edge, met3, y 569.35 to 599.57 um
     - south edge, met2, x 1481.75 to 1512.39 um
   * - ``cmd_valid``, ``cmd_boundary``, ``cmd_element[0]`` to ``[7]``
     - east edge, met3, y 542.15 to 566.93 um
     - south edge, met2, x 2134.49 to 2159.61 um

In the base revision each command flop drove a chain of four or five
buffers across the chip to a port buffer at the east edge. The ECO keeps the
first buffer beside each flop and the port buffer, which it moves to the
first row at the new pin, and removes the repeaters between them with the
antenna diodes of the nets that they drove. Every other cell and net is held
by dont_touch while ``repair_design`` buffers the 22 new nets, and every base
cell is locked while ``detailed_placement`` legalizes the rest.

2. Tool faults met
==================

``remove_buffers`` under ``global_route -start_incremental`` stopped with
GRT-0703 (no segment connects to the pin position), because the router
merges the routes of the nets that a removed buffer joins. The repeaters are
therefore removed by odb, and the port buffer's input is connected to the
first buffer's net.

The first antenna repair on the routed ECO crashed in
``RepairAntennas::setDiodeLoc``. The repair numbers its diodes from the first
free ``ANTENNA_`` name and does not look again, so the gaps left by the
removed diodes (``ANTENNA_960`` to ``974`` and ``ANTENNA_1939``) made it
create a name that was taken and use the null instance. The ECO now gives
the freed names to the highest-numbered diodes before routing, and the
repair ran clean.

.. code-block:: text

   [INFO GRT-0012] Found 16 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(...)

The detailed router keeps the wires that it reads from the database and
starts from the nets whose wires the ECO destroyed, so its first pass ended
with 807 violations instead of the 51,293 of the base revision's first
pass, and three passes cleared them.

3. Results
==========

``scripts/eco_compare.py`` compared the two databases. The table below gives
its count of the disturbed cells. Renamed diodes count under the name that
they now carry, so 16 of the moved diodes and 16 of the added ones stand for
the 36 diodes that the repair inserted.

.. list-table:: Disturbed cells (eco-compare)
   :header-rows: 1

   * - Class
     - Added
     - Removed
     - Resized
     - Moved
     - Total
   * - Clock tree
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Flops
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Other logic (repeaters, port buffers, diodes)
     - 31
     - 68
     - 11
     - 54
     - 164
   * - Macros
     - 0
     - 0
     - 0
     - 0
     - 0
   * - Fill, decap and taps (outside the cap)
     - 230
     - 200
     - 84
     - 0
     - 514

The 164 disturbed standard cells are 16% of the cap of 1,000. The 11 resized
cells are first buffers taken from buf_8 to buf_12 by ``repair_design``,
which also added 11 buf_16 repeaters on the longest nets.

The table below compares the base and Revision B databases. Slack comes
from one OpenROAD script run on each database with Revision B's constraints
and the database's own SPEF (the finishing stage's extraction with the
platform's rules), setup at ss_100C_1v60 and hold at ff_n40C_1v95. It is not
the sign-off's figure.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Base (F1)
     - Revision B
   * - Worst command output setup slack at 6.6 ns (ns)
     - +0.83 (``cmd_phase[1]``)
     - +2.24 (``cmd_phase[3]``)
   * - Worst command output hold slack (ns)
     - +0.86 (``cmd_phase[2]``)
     - +0.51 (``cmd_element[6]``)
   * - Signal wire length (um)
     - 3,481,897
     - 3,465,512 (-16,385)
   * - Nets whose wires were destroyed and routed again
     -
     - 77
   * - Nets rerouted, by the sign-off's frozen check
     -
     - 220
   * - Router violations after the last pass
     - 0
     - 0
   * - Nets with antenna violations after repair
     - 3
     - 0
   * - Stage times at 4 threads (s)
     -
     - 51 pins, 1,510 route, 79 fill, 13 GDS

Antenna repair found 16 nets after the first detailed route, 13 of them
command nets and the base revision's three lane SRAM data nets, inserted 35
diodes, then one more on the one net left. The final ``check_antennas``
found none.

4. Sign-off on the development database
=======================================

``signoff run signoff/btk_revb.toml`` ran on these files with its folders
pointed at the F1 build by ``-D``. It ended ``SIGNOFF FAIL`` with 24 checks
passed, among them equiv, structure, crossings, placement, routing, antenna,
grid, ir, drc (density not checked) and lvs. Its frozen figures were 11 cells
added, 68 removed, 11 resized and 33 moved (``eco_cells`` = 123, within the
goal of 1,000), with 220 nets rerouted. The sign-off leaves antenna diodes out
of these counts. The failures are these:

- frozen: the first exception list also named the 11 first buffers that
  kept their size and place (``fail listed: 11 frozen.except names that match
  no change``). The list now holds only base cells whose master or place
  changed. A second ``make revb`` with that list gave the same database
  (same disturbed cells, wire length and command slack), and ``--only
  frozen`` on it passed all 8 items.
- slack, clocks, electrical: the base revision's open items with the same
  figures (setup -0.171 ns in engine 0, port register skew 0.595 ns, clock
  slew 466 ps at tt_025C_1v80), and 2,633 slew and 15 capacitance misses at
  ss_100C_1v60, against 2,645 and 16 on F1.
- rtl: ``fail macros: 2 of 403 macro inputs differ from the RTL:
  u_engine1.u_bank.u_sram/clk1, u_engine0.u_bank.u_sram/clk1``. The RTL has
  tied the state banks' port 1 clock low since commit 0b43ac4, after F1.
- gatesim: ``reset_both`` fails on the final netlist from seed 1. The same
  check of the base configuration on F1's own netlist fails with the same
  message, so this too comes from the RTL and bench after F1.
- record: ``runs/signoff.csv`` has no row for ``btk_revb`` yet.

5. Not checked
==============

The ECO has not run on a base database of the current RTL, so the names of
the removed repeaters, the diode numbering and every figure above may change
there. The sign-off's own slack of the command ports was not read out port by
port. ``revb_finish.tcl`` extracts with the platform's rules as the base
revision's finishing stage of F1 did.


6. Runs on F5 and F6
====================

On run F5's final database (``make revb``: revb_1_pins 75 s, revb_2_route
2,059 s, revb_final 153 s) Revision B disturbed 175 standard cells (20
added, 88 removed, 12 resized, 55 moved; ``make eco-compare`` passed,
``runs/signoff/f5_revb_eco_compare.txt``). Its sign-off run
(``signoff run signoff/btk_revb.toml``, without ``--record``;
``runs/signoff/f5_revb_signoff.txt``) ended ``SIGNOFF FAIL`` with 26 checks
passed (DRC and LVS among them). Besides the base revision's open classes
(slew, the one antenna net, one clock pin), which had no ``btk_revb`` rows
in ``signoff/pending``, it failed:

- frozen: ``fail listed: 4 frozen.except names that match no change:
  wire4766, wire4761, wire4746, wire4721``. The pin stage listed the first
  buffers whose size or place it had changed; the route stage's repair then
  gave these four their base master and place again. The exceptions are
  now written by the final stage (``eco/revb_finish.tcl``) from the pin
  stage's candidates (``revb_frozen_candidates.tcl``: the moved pins, and
  each repeater and buffer of the command nets with its base place), taking
  only cells that are gone or differ from the base in the final database.
  Any other cell that differs is not listed, so the check still sees it.
- record: the cell area differed from the last recorded Revision B run.

On run F6's final database (``make revb THREADS=6``: revb_1_pins 85 s,
revb_2_route 2,738 s beside the base sign-off, revb_final 120 s) the ECO
routed 78 nets again, and ``make eco-compare`` passed with 197 disturbed cells (42
added, 88 removed, 12 resized, 55 moved; no flop, clock-tree cell or macro
changed; the 22 command pins the only pins moved;
``runs/signoff/f6_revb_eco_compare.txt``). ``make revb-sdc-check`` passed,
and ``runs/revb_pins.png`` is redrawn from this database. The final stage's
own report, at the slow corner with the slow extraction only, read setup
+0.11 ns and hold -0.01 ns; sign-off times each corner on its own.

A first sign-off run on this database (stopped after 25 checks, before
drc and lvs; ``runs/signoff/f6_revb_signoff_first.txt``) still failed
frozen: ``fail listed: 3 frozen.except names that match no change:
wire4766, wire4746, wire4721``. The final stage had listed 148 of its 155
candidates, among them these three first buffers, which the ECO resized in
place; ``make eco-compare`` counts them as resized, and the frozen check
counts a cell that kept its place as unchanged. The final stage now lists
only cells that are gone or moved (145 of 155); the database it writes is
the same (``make eco-compare`` gives the same report). The other checks of
that first run matched the base: slew 502 / 145 / 96 pins at ss / tt / ff
(worst 1.798 ns on ``track_element[0]``), the one antenna net (ratio 438.73
here, 519.58 in the base), and slack, clocks, equiv, gatesim, routing and
rtl passed.

The sign-off run on the database so made (``signoff run
signoff/btk_revb.toml --record -j 10``, ``runs/signoff/f6_revb_signoff.txt``)
passed frozen (8 of 8 items), slack at every corner and mode, clocks, equiv,
gatesim, routing, LVS and the eco_cells goal; antenna and electrical are
open on the base's figures (``btk_revb`` rows in ``signoff/pending``); drc:
PASS (3 of 3 items passed). Verdict: SIGNOFF OPEN btk_revb (not signed off): 28 passed; open: antenna, electrical; not applicable: rebuilt, levels, faults, record.

7. Run on C5
============

``make signoff`` built Revision B on run C5's final database first with the ECO of commit aa30e5b
(revb_1_pins 94 s, revb_2_route 3,829 s beside the base sign-off, revb_final 146 s), and
``make eco-compare`` failed:

.. code-block:: text

   other            656       720        12        52      1440
   FAIL  disturbed cells: 1440 over the cap of 1000

The pin stage closed every gap in the ``ANTENNA_`` numbering by renaming the highest-numbered
diodes, because ``repair_antennas`` names its diodes upwards from the first free name and crashes on
a taken one. The base's electrical stage had taken out 1,147 disconnected diodes, so about 1,160
names were free below the highest: 619 of the 632 diodes counted as removed stood, under a new name,
exactly where an added one stands. That build, its sign-off run and its hand-off views were stopped.
A first fix set every base diode aside under another name while ``repair_antennas`` ran; the
detailed router after it then found no access points for the renamed diodes (``DRT-1231``) and the
stage stopped. The route stage now holds each gap with an unplaced, unconnected placeholder while
``repair_antennas`` runs and destroys the placeholders after it, so its diodes take names above the
base's highest (``Antenna repair: 1160 gaps held below ANTENNA_3425``) and no base cell is renamed.

Rebuilt with commit b3c7d24 (revb_2_route 1,788 s, revb_final 146 s), the ECO found the two
channels beside the calibration table at x = 1,412.2 to 1,582.4 um and 2,062.2 to 2,232.4 um, took
out the 88 repeaters and 13 diodes of the old command chains, routed the nets again, and repaired
antennas in two rounds (11 nets and 18 diodes, then 1 and 1; no antenna violation left on a command
net). ``make eco-compare`` passed (``runs/signoff/c5_revb_eco_compare.txt``):

.. code-block:: text

   Class          added   removed   resized     moved     total
   clock              0         0         0         0         0
   flop               0         0         0         0         0
   other             31       101        12        25       169
   Disturbed standard cells 169, cap 1000 (physical-only cells not counted)
   Pins changed 22: 22 allowed, 0 others
   ECO compare: PASS

The final stage's own report at the slow corner gives the command ports +2.65 ns of setup slack
(``cmd_phase[7]``: clock arrival at its flop 4.572 ns, clock-to-Q 0.910 ns, two repeaters and the
port buffer 1.235 ns, against 6.6 ns of output delay from the mean arrival of 4.331 ns) and +0.44 ns
of hold slack (``cmd_element[3]``). Before the repair, with the old chains' first buffers driving
the new pins, the worst was +2.91 ns. The frozen check's exceptions are 143 of the 155
candidates.

``make revb-sdc-check`` passed (121 port delays of the functional mode at the Revision B budgets, 6.6
ns on ``cmd_*`` and ``smp_ready``, 5.4 ns on the sample inputs); ``make eco-compare-bad`` and
``make revb-sdc-check-bad`` failed at exactly the faults of their cases; ``runs/revb_pins.png`` is
redrawn from this database, and its hand-off views were read back (``runs/handoff_readback.rst``,
section H3).

8. Run on C6
============

Revision B was rebuilt from run C6's final database (the base after a second electrical round,
``runs/c6_second_round.rst``) at commit 0a5f65e, with the pin stage of 8ba9e2e: ``repair_design``
now keeps every command net within 500 um of wire. On C5 each phase net ran from a ``buf_16`` about
950 um (half-perimeter) through the channel to its port buffer, which the repair on the placement
estimate let pass, and ``cmd_phase[2]``, with eight diodes of the route stage's antenna rounds,
reached 0.509 ns at sign-off. On C6's base the repair found 12 slew violations and 22 long wires and
inserted 34 buffers in 22 nets (12 on C5). The route stage (1,843 s) repaired antennas in two rounds
(8 nets and 18 diodes, then 1 and 1), each holding 1,374 gaps in the numbering
(``flow/antenna_names.tcl``); no antenna violation is left on a command net.

.. code-block:: text

   Class          added   removed   resized     moved     total
   clock              0         0         0         0         0
   flop               0         0         0         0         0
   other             53       101        12        25       191
   Disturbed standard cells 191, cap 1000 (physical-only cells not counted)
   Pins changed 22: 22 allowed, 0 others
   ECO compare: PASS

The final stage's own report at the slow corner gives the command ports +2.35 ns of setup slack
(``cmd_phase[0]``; +2.65 ns on C5, before the extra repeaters) and +0.52 ns of hold slack
(``cmd_valid``). The frozen check's exceptions are 143 of the 155 candidates. ``make
revb-sdc-check`` passed; ``make eco-compare-bad`` and ``make revb-sdc-check-bad`` failed at exactly
the faults of their cases (``build/revb_checks_c6.log``).

``signoff run signoff/btk_revb.toml --record -j 4`` (``runs/signoff/c6_revb_signoff.txt``, 3,065 s):

.. code-block:: text

   OPEN  electrical   13 of 19 items passed, 416 s
   PASS  slack        36 of 36 items passed, 423 s
   PASS  frozen       8 of 8 items passed, 623 s
   PASS  lvs          11 of 11 items passed, 1797 s
   PASS  drc          3 of 3 items passed, 3050 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN btk_revb (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

The electrical misses are exactly the base's (18 slow pins, worst 0.571 ns; the same two lane 2 SRAM
outputs): no command net is over a limit now. Setup is +0.076 ns at ss (the base's engine 0 path, at
+0.082 ns on the base), hold +0.049 ns at ff, eco_cells 166 as the frozen check counts them. The
hand-off views of this Revision B were read back (``runs/handoff_readback.rst``, section H4), and
``runs/revb_pins.png`` is redrawn from it.

9. Run on C8
============

Revision B was rebuilt from run C8's final database (``runs/c8_electrical_eco.rst``) at commit
f943b73 with the same ECO scripts as in section 8. The pin stage's repair again inserted 34
buffers in 22 nets; the route stage took 1,235 s.

.. code-block:: text

   Class          added   removed   resized     moved     total
   clock              0         0         0         0         0
   flop               0         0         0         0         0
   other             39       101        12        25       177
   Disturbed standard cells 177, cap 1000 (physical-only cells not counted)
   Pins changed 22: 22 allowed, 0 others
   ECO compare: PASS

The final stage's own report at the slow corner gives the command ports +1.90 ns of setup slack
(``cmd_phase[0]``; +2.35 ns on C6) and +0.65 ns of hold slack (``cmd_valid``). The flop's clock
arrives at 4.442 ns and its output leaves the block at 7.069 ns, 1.65 ns after the flop's output
through the channel repeaters; why this is about 0.45 ns more than on C6 was not traced. ``make
revb-sdc-check`` passed; ``make eco-compare-bad`` and ``make revb-sdc-check-bad`` failed at exactly
the faults of their cases (``build/revb_checks_c8.log``).

``signoff run signoff/btk_revb.toml --record -j 4`` (``runs/signoff/c8_revb_signoff.txt``, 3,384 s):

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 396 s
           fail slew/func/ss_100C_1v60: 12 pins over; worst u_extract_extract_clock_leaf_73/A 0.5829 ns (at most 0.5), ANTENNA_3473/DIODE 0.5829 ns (at most 0.5)
   PASS  slack        36 of 36 items passed, 410 s
   PASS  frozen       8 of 8 items passed, 558 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN btk_revb (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

Eleven of the twelve slow pins are the base's extractor clock net. The twelfth is on a command
net: the input of the channel repeater ``wire9389`` (a ``buf_16`` near the south edge) reaches
0.512 ns at ss, driven by the repeater ``wire9390`` about 660 um away (half-perimeter) on the same
net (listing of the sign-off's slew report and of the database). The pin stage's
``-max_wire_length 500`` bounds the placement estimate of each segment, not its routed length, so
the route through the channel came out longer than the repair assumed. Capacitance passes at every
corner. Setup is +0.082 ns at ss (the base's engine 0 path), hold +0.048 ns at ff, port register
skew 0.419 ns at ss, and eco_cells 166 as the frozen check counts them. The hand-off views of this
Revision B were read back (``runs/handoff_readback.rst``, section H5), and ``runs/revb_pins.png``
is redrawn from it. The pending row's reason at f943b73 named the base's misses only; it was
corrected after this run to name the command net too.

10. Study on run C9's detailed routes
=====================================

The command net miss of section 9 was studied on a copy of the rebuilt base's detailed routes
(``5_2_route.odb`` of run C9, ``runs/c9_rebuild.rst``; the same database as run C5's), in a clone
and build folder of its own, 6 threads, with ``BASE_DB`` pointed at the copy. This base still has
the slew misses of the detailed routes, so only the command nets' figures and the ECO's counts
mean anything here. It is a study, not a Revision B build: Revision B is built on the final base
database.

First, the pin stage of commit 326653e, which repairs on the base's wire estimate (0.22 fF/um)
with the base's 20% slew and capacitance margins. The repair found the same work as with the
platform's estimate and no margin (12 slew violations, 22 long wires, 34 buffers in 22 nets), and
legalization moved a cell by up to 181 um. The worst command net on the final stage's extraction
was the input of repeater ``wire9140`` at 0.467 ns, driven by ``wire9141`` about 660 um away. The
three figures of that net show why the margins did not reach it:

.. table:: Slew at ``wire9140/A``, ss

   ======================================  ========
   Parasitics                              Slew
   ======================================  ========
   placement estimate, final places        0.27 ns
   estimate on the global routes           0.31 ns
   extraction of the detailed routes       0.47 ns
   ======================================  ========

``wire9141`` stands above the calibration table at (1957.3, 495.0) um and ``wire9140`` in the south
strip under it at (1746.2, 46.2) um. By their places, repair had put the repeaters of the phase
chains on a straight course from the first buffers (about x = 2,200 um, above the east channel) to
the pins at the west channel's mouth, across the calibration table, and legalization had moved
those that fell on the table to the strips above and below it (the places before legalization were
not written out). The route between them goes round the table through
the west channel, about 1.75 times the estimated length, so no margin on an estimate that ignores
the table holds it.

Commit 21ebf4b gives each chain whose straight course crosses a south row macro a ``buf_16`` at the
corner of its way down the channel, level with its first buffer and above its port, before the
repair. On the same copy:

.. table:: Revision B on C9's detailed routes, before and after the corner repeaters

   ================================================  ===================  ===================
   Figure                                            326653e              21ebf4b
   ================================================  ===================  ===================
   corner repeaters                                  none                 15
   repair: long wires, buffers inserted              22, 34               33, 33
   legalization's largest move                       181 um               40 um
   route stage                                       976 s                491 s
   worst command net slew (flow's extraction, ss)    0.467 ns             0.350 ns
   command nets checked, checks over a limit         100, 0               114, 0
   disturbed standard cells (``make eco-compare``)   184                  186
   command setup slack (final stage, ss)                                  +2.24 ns
   ================================================  ===================  ===================

With the corners the worst command net is the input of a first buffer (``wire4736/A``), a base net
that the ECO does not reroute. ``make eco-compare`` passed (48 added, 101 removed, 12 resized, 25
moved; no flop, clock-tree cell or macro), and the final stage's own report gives the command ports
+2.24 ns of setup and +0.50 ns of hold slack at ss. Setup of the first run was not noted.

``signoff run signoff/btk_revb.toml --only electrical -j 4`` on this study (204 s, output in the
study's folder) names no command net pin among its 305 slow slew misses. The misses are the base's
detailed-route misses, before its electrical rounds. With the pending rows keyed to
``electrical:slew/*/ss_100C_1v60`` the check marked those two items open and failed the others,
slew at tt and ff and capacitance at ss and tt, so the run ended SIGNOFF FAIL:

.. code-block:: text

   fail capacitance/shift/tt_025C_1v80: 1 pins over; worst u_lane1/u_bank/u_sram/dout0[27] 29.15 fF (at most 27.56)
   fail slew/shift/ff_n40C_1v95: 114 pins over; worst u_lane0/u_bank/u_sram/addr0[7] 2.825 ns (at most 0.5), ANTENNA_138/DIODE 2.119 ns (at most 0.5)
   fail slew/func/ss_100C_1v60: 305 pins over; worst u_lane0/u_bank/u_sram/addr0[7] 7.741 ns (at most 0.5), ANTENNA_138/DIODE 5.806 ns (at most 0.5) [open: ...]

The same ECO (commit d397932, whose ECO scripts are 21ebf4b's) was built once more, 3 threads, on a
copy of C9's ``5_4_electrical.odb``, the base after its first electrical round, while stage 5_5 ran
(study T4): 15 corner repeaters and 33 repair buffers, legalization's largest move 39.6 um, route
stage 1,302 s, 114 command nets with 0 checks over a limit and the worst at 0.350 ns
(``wire4766/A``, a first buffer's input), command setup +2.21 ns at ss (``cmd_phase[7]``), and
``make eco-compare`` PASS with 187 disturbed standard cells (49 added, 101 removed, 12 resized, 25
moved). No sign-off was run on it.

11. Revision B on run C9
========================

Revision B with the ECO scripts of 21ebf4b was built on C9's final database, which repeats C8's,
and signed off at commit d397932 (``runs/c9_rebuild.rst``, sections 5 and 6). The pin stage found
the same work as on the studies (15 corner repeaters, 33 repair buffers in 33 nets, largest
legalization move 39.6 um); 114 command nets were checked on the final stage's extraction with 0
checks over a limit and the worst at 0.362 ns (``wire4736/A``); ``make eco-compare`` passed with
187 disturbed standard cells and the Revision B SDC check passed. The sign-off ended SIGNOFF OPEN
btk_revb with electrical open on the base's 11 slow pins alone (worst 0.5827 ns); no command net
pin is over a limit. Command setup is +1.86 ns and hold +0.64 ns at ss by the final stage's report
(C8's build: +1.90 and +0.65 ns).
