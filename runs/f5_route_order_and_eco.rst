.. ---------------------------------------------------------------------------
.. f5_route_order_and_eco.rst: clock tree, route order and post-route ECO
.. ---------------------------------------------------------------------------

=======================================================
F5: clock tree, route order and the post-route ECO
=======================================================

Run F5 is the whole flow from a clean build folder, synthesis to GDS, with
the flow of commit c363fcd, at 8 threads in every stage. It treats the
causes that run F3's sign-off report gave for its open classes (hold, slew
and capacitance, port-register skew and clock-pin slew), and what a first
try of the same changes on F3's placement showed (run F4: it reached
detailed routing, and its build folder was lost with its machine before it
was finished or recorded; its figures up to global routing are the ones
that F5 repeated, section 3). Figures
are at ss_100C_1v60 with 5% OCV unless a corner is named.

1. Causes read from runs F3 and F4
==================================

Engine 0 branch 0.9 ns late on the routes (F3)
  The trunk net ``clk_trk_central_net`` took a detour round the calibration
  table in the fresh global route of the antenna stage (0.113 pF on the
  balancing stage's routes, 0.415 pF after). ``clk_trk_central_west`` drove
  50 loads, among them 46 antenna diodes and both calibration table clock
  pins, which were put on the west side by the macro's origin although the
  port-1 pin lies east of the root. The engine 0 gate (``sdlclkp_4``) drove
  its two subtree buffers directly, 194 fF with a 0.88 ns slew.

Antenna repair after balancing moves the trunk (F4, first try)
  With the balancing on the global routes ahead of the antenna stage, the
  antenna repair routed the trunk again: ``clk_trk_central`` fell from 0.35
  to 0.19 pF and ``clk_trk_central_west`` from 0.35 to 0.12 pF, which put
  engine 0 1.5 ns early. The balancing must therefore see the routes that
  the antenna repair leaves.

Slew misses left after the last electrical repair (F3)
  No repair ran on the routed database; 473 of the 768 slew misses were
  diode pins on nets that took diodes after the last repair, and the lane 0
  bank's address net (a ``nor2_1`` into about 500 um of wire and 44 diodes)
  reached 7.8 ns. On F3's routed database a trial ECO with the resizer on
  the extracted parasitics alone found only 136 nets, because it takes a net
  with SPEF and no estimate as an empty wire (EST-0027); on the global
  routes' parasitics it found them, and left the address nets to
  ``repair_design``'s sizing, which did not cure them.

Router stops in the ECO (F1, F2)
  ``extract_parasitics`` rewrites the wires of the database in memory (it
  orders them and leaves extended points), so a detailed route in the same
  session reads diagonal wires and stops with DRT-1010. This explains the
  stops of F1's ECO and of F2's Revision B route.

2. Changes
==========

``flow/cts.tcl``, ``flow/clock_balance.tcl`` (commit 6b071da)
  A ``clkbuf_16`` after each clock gate with more than one load; a branch
  buffer of its own (``clk_trk_central_south``) for macro clock pins on the
  south face of the south row, 10 um below the pin; sides split by the pin's
  position; leaves of at most 24 registers (``CTS_CLUSTER_SIZE``, 30 before).
  On the tree stage's placement estimate this took the clock pins over
  0.21 ns at the slow corner from 2,076 to 167.

``flow/flow.mk``, ``flow/grt_antennas.tcl``, ``flow/clock_route_balance.tcl``, ``flow/global_route.tcl`` (commit c363fcd)
  New order: stage 5_0_antennas routes globally afresh, checks overflow and
  makes the first antenna round; stage 5_0_balance balances the tree on the
  routes so kept, five rounds; stage 5_1_grt repairs slew, capacitance,
  setup and hold on the same routes and makes the second antenna round.
  No stage after 5_0_antennas routes afresh.

``flow/extract.tcl`` (new), ``flow/post_route.tcl`` (commit c363fcd)
  Extraction runs in a session of its own, on the database as written. The
  ECO stage (5_3_eco) reads the routed database and its extraction, then in
  one round: buffers SRAM outputs over capacitance at the pin, repairs setup
  only if it fails, repairs slew and capacitance on the global routes'
  parasitics with 20% margins, puts a ``buf_8`` after the driver of each data
  net still over the slew limit, repairs hold on the extraction with
  0.05 ns margin, legalizes only new and changed cells, takes the wires off
  only their nets, routes them again incrementally, makes up to three
  antenna rounds, writes the database and extracts again.

3. Clock tree and global routes
===============================

From ``build/btk/logs`` of run F5. The placement and the stages up to global
routing gave the same figures as run F4, which ran the same flow from F3's
placed database.

.. list-table:: Clock tree and global routes, runs F3 and F5
   :header-rows: 1

   * - Step
     - F3
     - F5
   * - clock pins over 0.21 ns, slow corner, tree stage (placement estimate)
     - 2,076
     - 167 of 5,373 (11 nets)
   * - setup and hold WNS after the tree stage's repair (ns)
     - 
     - +0.34 and +0.10
   * - global route overflow, antenna stage
     - 
     - 0 congested cells
   * - diodes and jumpers of the first antenna round
     - 3,143 diodes
     - 3,234 diodes, 264 jumpers (22 nets left)
   * - balancing target on global routes
     - 
     - 4.830 ns
   * - slew and capacitance misses found by repair_design (20% margins)
     - 6,629 and 78
     - 6,585 and 83
   * - buffers inserted, cells resized
     - 781, 6,301
     - 770, 6,260
   * - hold buffers
     - 15 (0.15 ns margin)
     - 346 (0.15 ns margin)
   * - second antenna round
     - 518 nets, 1,453 diodes
     - 81 nets, 410 diodes, 97 jumpers (1 net left)
   * - setup and hold WNS at the end of 5_1_grt (ns)
     - +0.36 and -0.09
     - +0.40 and +0.11
   * - clock pins over 0.21 ns, slow corner, global routes
     - 1,585 (worst 0.258 ns)
     - 71 on 4 nets (worst 0.270 ns)

Keeping the antenna stage's routes took the second antenna round from 518
nets to 81 and kept the hold repair's result through it.

4. Detailed route and post-route ECO
====================================

Stage times at 8 threads: synthesis to placement about 50 min (repair after
placement 2,392 s), tree 328 s, 5_0_antennas 673 s, 5_0_balance 170 s,
5_1_grt 374 s, 5_2_route 11,234 s, 6_final 189 s. Stage 5_2_route took about
1 h 50 min for the first detailed route (0 violations after the last
iteration) and about 1 h 15 min for its three antenna rounds; in their last
iterations the router's CPU time equals the elapsed time, 3 to 4 minutes an
iteration on a few hundred violations, so more threads would not shorten
them.

.. list-table:: Antenna rounds after detailed routing (``build/btk/logs/5_2_route.log``)
   :header-rows: 1

   * - Round
     - Nets over the ratio before
     - Diodes inserted
   * - 1
     - 95
     - 220
   * - 2
     - 8
     - 24
   * - 3
     - 2
     - 4
   * - left
     - 1 (clock net ``clknet_leaf_8_u_extract/extract_clock``)
     - 

The ECO stage (5_3_eco) wrote the routed database, extracted it in its own
session with the kit's rules and reported (``build/btk/reports/post_route.txt``):

.. code-block:: text

   Post-route routed   slew   441 slow  134 fast, capacitance   2 slow   1 fast,
     setup 0.076 ns (TNS 0.000, 0 endpoints), hold 0.091 ns (TNS 0.000, 0 endpoints),
     antenna nets 1, cells 119975 (diodes 3892)

Its repair round then stopped in ``repair_design`` on the global routes'
parasitics:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_engine0/u_multiplier0/_3857_/Y' and net 'u_engine0/u_multiplier0/_0442_'
   at grid (424350, 569250): found route to 2 pins, expected 3

The net's guides, read from the routed database, cover no pin of
``u_engine0/u_multiplier0/_3866_``: the cell sits in the routing cell east of
the guides' northern boxes. Across the design 11,256 pins lie outside every
guide box of their net. Cells that the antenna repair's legalization moved
(when it places diodes) keep the guides of their old place; the detailed
router connects them anyway, but the resizer cannot build a tree from such a
global route. This is the likely cause, read from this one net; the moves
were not traced cell by cell. On F3's routed database the trial ECO of
section 1 got past this step; why was not examined.

Tried on a copy of F5's routed database, in the ECO session:

* a fresh ``global_route`` before the estimate: the same RSZ-0074;
* incremental global routing of the nets of all 3,892 diode pins, made dirty
  by disconnecting and connecting the pin: the same RSZ-0074 (the net has no
  diode);
* the same for the nets of the 11,256 pins outside their guides: with the
  estimate taken before the incremental session, EST-0104 (inconsistent
  parasitics state); with it taken after, the same RSZ-0074. Disconnecting
  and connecting a pin does not, as far as these tries show, make the
  incremental global router route the net again;
* all guides cleared, then ``global_route``: it took 7 s and routed no net
  (EST-0005, no global routes to estimate from). The global router passes
  over nets that have detailed wires, so a routed database cannot get fresh
  global routes this way.

The final database of run F5 is therefore its routed database without the
ECO round: ``6_final`` was made from the ECO stage's first database, which
is the routed database as read (``make -o build/btk/5_3_eco.odb final gds``),
and it is signed off below as such.

5. Sign-off
===========

``signoff run signoff/btk.toml --record -j 10`` on F5's final database, as
printed when this record was written (``runs/signoff/f5_signoff.txt``): the
drc check was still running, and levels and goals had not printed, so the
run has no verdict here and its figures are not in ``runs/signoff.csv``.
DRC was then run on its own on the same GDS
(``signoff run signoff/btk.toml --only drc``, ``runs/signoff/f5_drc.txt``):
it passed, 3 of 3 items, in 3,324 s.

.. list-table:: Runs F3 and F5 at sign-off
   :header-rows: 1

   * - Item
     - F3
     - F5
   * - slack (setup and hold, every corner and mode)
     - setup met; hold -0.461 / -0.279 / -0.172 ns at ss / tt / ff
     - passed, 36 of 36 items
   * - slew over 0.5 ns, ss / tt / ff
     - 768 / 259 / 165 pins, worst 7.82 ns
     - 448 / 185 / 134 pins, worst 5.86 ns (lane 0 bank addr0[7])
   * - SRAM outputs over 27.56 fF, ss
     - 2 (30.36 fF)
     - 2 (37.07 fF, lane 1 bank dout0[7]; calibration table dout0[0] 29.81 fF)
   * - port registers from the mean clock arrival
     - 0.737 ns, 15 of 132
     - passed
   * - clock-pin slew at tt_025C_1v80
     - 159.8 ps, 52 pins
     - 172.94 ps, 1 pin
   * - antenna
     - passed
     - 1 clock net
   * - IR drop, routing, LVS
     - passed
     - passed (0.55% worst drop)
   * - DRC
     - 0 faults
     - passed, 3 of 3 items (run on its own afterwards, ``runs/signoff/f5_drc.txt``)

Hold closes because the hold repair on the kept global routes (346
buffers) survives the second antenna round and detailed routing, and port
skew closes with the engine branch no longer drifting on the routes.

6. Next steps read from this run
================================

* Keep the stored global routes true to the placement: each antenna repair
  (stage 5_1_grt's second round and the rounds after detailed routing)
  legalizes its diodes by moving neighbouring cells, and only the antenna
  nets' routes are updated. Running each repair inside an incremental global
  routing session (``global_route -start_incremental`` before,
  ``-end_incremental`` after), so that the moved cells' nets are routed
  again, is the next thing to try; it was not tried here, and the moves are
  the likely cause, not a traced one.
* Then rerun stage 5_3_eco from run F5's routed database
  (``make final gds``); the trial on F3's routed database took the slew
  misses from 760 to 456 and the capacitance misses from 2 to 0 before the
  slow-driver buffers existed.
* The antenna rounds after detailed routing cost about 1 h 15 min on this
  machine, in single-threaded router iterations; the ECO stage's own rounds
  will cost as much. Fewer diodes left to them (a larger ratio margin in the
  global-route rounds) would shorten both.
* The insertion delay expected by the specification, section 9.3 (5.8 ns
  at ss), was derived from run F2's tree; the tree as built now gives
  4.64 ns. The expectation is to be derived again from the tree's levels, not
  from a measurement; until then ``make clock-tree`` fails on it.
* Register skew, 1.15 ns at ss against the own limit of 300 ps: the earliest
  register, a lane 3 leaf of the north strip (``u_lane3/stored_sum[7]``,
  4.03 ns), arrives 0.61 ns before the register mean. The tree is balanced
  by trunk entry, macro pin and port register, not by leaf.

7. Revision B on F5
===================

Revision B was built on F5's final database (``make revb``: revb_1_pins
75 s, revb_2_route 2,059 s, revb_final 153 s) and compared with it
(``make eco-compare``, ``runs/signoff/f5_revb_eco_compare.txt``): 175
disturbed standard cells against the cap of 1,000, no flop added, no
clock-tree cell changed, only the 22 command pins moved. Its sign-off run
was not made.

8. Run
======

Run F5 was made with the flow of commit c363fcd from an empty build folder,
``make final gds THREADS=8``, on a 15-core machine. Stage times are in
section 4.
