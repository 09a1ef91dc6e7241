.. ---------------------------------------------------------------------------
.. f2_closure.rst: closure run on the resynthesized netlist
.. ---------------------------------------------------------------------------

============================
F2: closure of the base run
============================

Run F2 takes the RTL with findings B1 and B2 through one resynthesis and the
whole flow, with the outline written as numbers, a correlated placement
estimate, a clock tree built from the floorplan, balancing on global routes
and the kit's extraction rules. Each change was judged at the tree or at
global route before detailed routing. Figures are at ss_100C_1v60 with 5% OCV
unless a corner is named.

1. Netlist and outline
======================

The netlist has 70,432 cells by Yosys's count (70,706 at freeze). The core
and die are the frozen 3,623.88 x 1,210.40 um and 3,644.12 x 1,232.16 um, now
written in ``flow/floorplan.tcl``. The netlist fills 44.95% of the core with
each flop at its scan twin's size, before taps.

2. Placement estimate
=====================

On F1's routed database the flow's own estimate and extraction were compared
with the sign-off extraction (``ss_100C_1v60.spef``) on 570 sampled nets and
on the worst setup path:

.. list-table:: Parasitics of run F1's routed database
   :header-rows: 1

   * - Parasitics
     - Wire capacitance of nets of 20 fF and more, against sign-off
     - Setup WNS (ns)
   * - placement estimate, met1 figures (as in F1)
     - 0.67 to 0.82
     - +1.22
   * - placement estimate, 0.22 fF/um
     - 
     - +0.54
   * - global routes
     - 0.93 to 1.02
     - +0.31
   * - OpenRCX, platform rules (F1's 6_final.spef)
     - 0.96 (all nets)
     - +0.40
   * - OpenRCX, kit's max rules
     - 1.00 (all nets, resistance 1.004)
     - not timed
   * - sign-off extraction
     - 1
     - -0.171

Signal wires before routing are now estimated at 0.22 fF/um, and the flow
extracts with the kit's ``rules.openrcx.sky130A.max.calibre`` (slow) and
``min`` (fast) rules, which gave the sign-off extraction's totals within
0.4%. Placement of F2 then read -0.93 ns with ideal clocks, where F1's
placement read a positive slack for the same logic.

3. Clock tree
=============

The stock tree of F1 put its root buffer at the die's centre, 730 um from
the clock pin, with a 0.49 ns slew on the port wire, and matched the gated
branches by chains of up to five delay buffers (the formatter's gate input at
4.75 ns, the extractor's at 3.18 ns). ``flow/cts.tcl`` now lays the clk_trk
trunk out by hand (specification, section 9.3): root beside the pin, a north
and a central branch with west and east buffers, two register taps, and the
tree builder only below the taps and gates. ``flow/clock_balance.tcl`` brings
every trunk entry, every macro clock pin and every port register to the
latest entry's mean arrival with delay cells, measured over clock paths only.

Three faults of the first trials were found from the reports and fixed:

- The pin arrival property also counts data paths through a clock gate's
  enable, and read the lane banks' clock pins 1 ns late. Arrivals are now
  taken from the clock paths.
- Delay cells were placed at a macro's origin, up to 400 um from its clk1
  pin, and took 0.66 ns where 0.2 was planned; they now stand at the pin.
- A running target let one overshoot drag every entry after it (insertion
  +1.1 ns). The target is now fixed for the stage, and a late pin behind a
  delay cell gets a shorter one.

.. list-table:: clk_trk at ss_100C_1v60 on the placement estimate, own clock check
   :header-rows: 1

   * - Figure
     - F1 (stock tree, balanced)
     - F2
   * - Macro clock pins off the register mean (ns)
     - up to +0.24
     - -0.03 to +0.14 (12 pins)
   * - Port registers (sample capture, commands), spread (ns)
     - 
     - 4.08 to 4.58 against a mean of 4.28
   * - Register skew (ns)
     - 0.59
     - 0.97 (extractor transport and lane subtrees from 3.62 ns)
   * - Hold buffers after the tree
     - 513
     - 406

On the global routes the central branch came out about 1.4 ns after the north
one. ``flow/clock_route_balance.tcl`` (stage 5_0) balances the entries again
on the global routes' parasitics, three rounds with incremental routing. The
resizer refused the parasitics that these edits left (EST-0104) and
report_clock_skew crashed (SIGSEGV) in the same session, so global routing and
its repairs start afresh in stage 5_1. A fresh global route moved the entries
again: 5.70 to 6.49 ns, with the central tap and engine 0 about 0.5 ns after
the others.

.. list-table:: Trunk entries, mean arrival at ss_100C_1v60 (ns, late derate)
   :header-rows: 1

   * - Parasitics
     - Earliest
     - Latest
   * - placement estimate, after balancing in the tree stage
     - 4.54
     - 4.82
   * - global routes, before balancing
     - 4.49
     - 5.93
   * - global routes, after balancing (same routes)
     - 5.77
     - 5.97
   * - fresh global routes of stage 5_1
     - 5.70
     - 6.49

4. Slew misses of run F1
========================

F1's routed database was read with its own SPEF at the slow corner. The worst
pin, ``u_lane0/u_bank/u_sram/addr0[7]``, is driven by ``u_lane0/_09992_``, a
``nor2_1`` just east of the lane 0 bank, while the pin is on the bank's west
edge. The route runs 1,011 um around the macro (HPWL 588 um) and carries 64
antenna diodes in six groups of 11, one group for each antenna round, all
added after the last electrical repair. The net has 0.255 pF, with a slew of
7.17 ns at the driver and 9.57 ns at the pin.

.. list-table:: F1's slew misses by kind (own SPEF, 1,892 pins on 408 nets)
   :header-rows: 1

   * - Kind
     - Nets
     - Pins
     - Common to them
   * - short, under 250 um, no diodes
     - 290
     - 1,048
     - X1 drivers (nand2_1, sdfxtp_1, inv_1, xor2_1, a21oi_1), fanout 1 to 4, median 108 um, mostly in
       the engines
   * - with antenna diodes
     - 58
     - 533
     - 1,108 diodes, median 653 um; 47 of them feed an SRAM pin
   * - long, no diodes
     - 42
     - 152
     - buf_8 and buf_4 drivers, median 573 um
   * - clock nets
     - 15
     - 142
     - clkbuf_16 over up to 3,085 um, which repair_design never touches
   * - tie cells
     - 3
     - 17
     - conb_1 over 1,300 to 1,800 um in the engines

1,304 of the 1,892 pins were within 50 ps of the limit, because the repair on
global routes aimed at exactly 0.5 ns on estimated wires. The 16 SRAM outputs
over capacitance each drive one load 94 to 155 um along the macro edge. No
output whose farthest load is within 75 um reached 22 fF, and 23 of 45 at
100 um or more were over the limit. Their read paths had 4.0 to 5.1 ns of
setup slack, so a buffer at the pin costs nothing that matters.

A post-route repair round (``flow/post_route.tcl`` with ``POST_ROUTE_ROUNDS``)
was tried on a copy of F1. Its own extraction with the kit's rules matched
sign-off: 2,645 slew pins, 16 capacitance pins and setup -0.168 ns. One round
buffered the 16 SRAM outputs and cleared the antenna nets, and routed with no
violations, but it had to route every signal net again, since incremental
routing stopped on DRT-1010, and took 100 minutes. Slew misses fell to 1,466,
17 new capacitance misses came from its own long buffers, and setup fell to
-1.531 ns: nets that the repair changes lose their extracted parasitics and
are timed without wire (EST-0027). The stage therefore runs no round by
default and only reports.

5. Routing and closure
======================

The flow of commit 51121dc with the detailed-route fix of 6ca0f4a ran at 12
to 14 threads after placement (stage times: tree 251 s, clock balancing on
global routes 392 s, global route and repair 813 s, detailed route 1,699 s,
report stage 75 s, fill 62 s). Global routing left one routing cell one
track over in engine 1. The antenna repair's own mending flagged 48,575
guides of 2,675 nets congested, on which the router stops (DRT-0352), so
``detail_route.tcl`` writes those guides again without the flag. Detailed
routing ended with 0 violations after three antenna rounds.

The whole sign-off run (``signoff run signoff/btk.toml --record``, excerpt in
``runs/signoff/f2_signoff.txt``) ended SIGNOFF FAIL with 23 checks passed.

.. list-table:: Sign-off, F1 against F2
   :header-rows: 1

   * - Figure
     - F1
     - F2
   * - Setup WNS at ss (ns)
     - -0.171, 7 endpoints
     - +0.287
   * - Hold WNS (ns)
     - +0.043
     - -0.136 at tt, -0.081 at ff (28 endpoints), -0.054 at ss
   * - Slew pins over 0.5 ns at ss
     - 2,645
     - 1,303
   * - SRAM outputs over capacitance at ss
     - 16
     - 9
   * - Antenna nets
     - 3
     - 1
   * - Port registers over 0.5 ns from the mean arrival
     - 69 of 133 (0.595 ns)
     - 2 of 132 (0.522 ns)
   * - Clock pins over 150 ps slew at tt
     - 7 (466 ps)
     - 74 (516 ps, behind the extractor's gate)
   * - Register skew, own check, ss with SPEF (ns)
     - 1.39
     - 1.36
   * - Macro clock pins off the register mean, ss with SPEF (ns)
     - up to +0.71
     - -0.58 to +1.07
   * - Mean register insertion, ss / ff (ns)
     - 5.04 / 2.01
     - 5.77 / 2.23
   * - DRC
     - 0
     - 1,148 m3.6 min-area faults
   * - Power (mW)
     - 105.3
     - 100.4

The routed tree spread again: the balancing held on the placement estimate
and on the global routes it was balanced on, but the fresh global route of
stage 5_1 and detailed routing moved the central branch and the lane banks'
clock pins by up to 1 ns. Balancing again on the extracted routes is the
next step; the post-route stage has the figures but no repair.

The 1,148 min-area faults are new. The report stage (5_3) extracted before
it wrote its database, and extraction drops the router's patches, which
the sign-off routing check also notes. ``post_route.tcl`` now writes the
database before each extraction; stages 5_3 to GDS were rebuilt from the same
routes, and ``signoff run --only routing,drc`` on the rebuilt database found
no fault; only the two pending rows for them failed, as nothing failed under
them (``runs/signoff/f2_drc_rebuilt.txt``). The other checks were not run
again on it.

Own checks on F2: scan shift of all eight chains with every SRAM select at 1
passes, the four-state reset run passes, utilization is 49.71% (5_3
database), command latency is 26 cycles, and ``make clock-tree`` fails its
register skew and macro offset limits (``runs/signoff/clock_tree.txt``).

6. Open
=======

- Hold at every corner, on extractor stage-to-stage paths, after the
  global-route repair read +0.10 ns on estimated routes and -0.12 ns after
  the antenna diodes.
- Slew and capacitance: the post-route repair round is off.
- Clock skew on routed parasitics, clock pin slew behind the extractor's
  gate, and two port registers of engine 0.
- Revision B on F2's database: the ECO's detailed routing stopped on DRT-1010
  (diagonal wires read from 1,488 nets with extended points); routing those
  nets again ended in DRT-0206 (connectivity). Revision B was built and
  judged only on F1's database (``runs/rb_revision_b.rst``).
- Timing-driven global placement was not tried.
