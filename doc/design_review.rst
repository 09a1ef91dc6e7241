.. ---------------------------------------------------------------------------
.. design_review.rst: design review findings and their coverage
.. ---------------------------------------------------------------------------

=========================
Fagaras-BTK Design Review
=========================

1 Scope
=======

The plan was reviewed before design work against the statement of work alone. Concrete cases were
worked through the plan step by step, covering ordinary operation, limits, errors and mode changes,
and the timing, area, clock and power budgets. Only faults that a failing case could show were kept.
Findings R1 to R12 come from that review. R13 onwards were found while the specification, the
reference model and the pipeline timing were written, and were reviewed the same way. B1 to B10 were
found on the layout of run F1 and in the plan of Revision B. B1 and B2 change the RTL after freeze,
and their failing cases come from the netlist and clock tree of run F1.

2 Findings
==========

The table below lists every finding with its failing case, its severity, the fix or the reason for
none, and the test or run that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 40 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - One read of four sums fed both engines, so the second element of each engine waited a whole
       8-cycle step after the CORDIC. Counted through the planned stages, its command left 38 cycles
       after the read, over the limit of 32.
     - serious
     - The extractor reads two elements in each 8-cycle frame, locked to the engines, and engine 1
       runs one cycle behind engine 0. A set meets at most one bubble in 8 cycles. The latency is 25
       or 26 cycles.
     - bench workload run, ``latency_cycles`` checked against 32 for every element
   * - R2
     - An extractor read in the bubble's port 1 cycle collided with the port 0 write of the beat
       accepted three cycles earlier. A half select changed at the boundary sent the last three beats
       of an interval into the new open half, so elements 244 to 255 lost one set.
     - serious
     - The specification states the 3-edge distance from port 1 read to port 0 write. The extractor
       reads in the bubble's port 0 cycle, and the half select and first-set flag travel with each
       beat.
     - bench run: saturating stream across a boundary, elements 244 to 255 checked against the model,
       and back-to-back sets during a pass
   * - R3
     - A coasting element still wrote the covariance computed for a measurement it did not take.
       After ten coasting intervals (q = 1, R = 10) its gain was 0.27 where the filter gives 0.58, so
       it recovered slowly and left the model.
     - serious
     - Updated and predicted covariance are both kept until the magnitude compare, and the covariance
       writes come after the measurement step.
     - bench run: an element below MAG_THRESHOLD for ten intervals, then restored, against the model.
       Model test of a coasting element
   * - R4
     - The request pin flop still held an answered request in the cycle after the acknowledge, so the
       port started the same access again and every later answer was one request behind.
     - serious
     - Four-phase request and acknowledge. ``cfg_ack`` stays high until ``cfg_req`` falls.
     - bench run: back-to-back register accesses, and a read after a write to the same address
   * - R5
     - One engine needed 1,024 state words and 2,048 update cycles, three engines needed an eighth
       macro and an interval of 32/3 sets, and the sizing rule could pick either.
     - serious
     - A table per engine count gives banks, macros, shortest interval and update limit. Cell counts
       exclude taps, and the locked limits change if the trial synthesis sets another count.
     - trial synthesis run record with the count for each value tried
   * - R6
     - A write of INTERVAL_SETS below the floor let boundaries outrun the engines. A stretched last
       set brings the next boundary 16 cycles early, so an update limit of 1,280 cycles was too loose.
     - serious
     - A write below the floor stores the floor, which is also the reset value. The update limit is
       80 × 16 − 16 = 1,264 cycles.
     - bench run: a write of 8 reads back 16. Workload run with a stretched last set and its
       ``update_cycles``. Model test of the floor
   * - R7
     - An asynchronously asserted reset changed flops between edges. At ``rst_cfg_n`` it could tear a
       calibration write in flight, and at ``rst_trk_n`` it could drop ``cfg_ack`` or ``smp_ready``
       inside the far side's capture window.
     - serious
     - Each reset is synchronized and applied synchronously, and a reset of one domain clears only its
       own side. The request fields are held in a register without reset, and a write in flight at
       ``rst_cfg_n`` may complete without an acknowledge.
     - bench runs: each reset alone in mid-traffic and in each cycle of a register transfer, and an
       access in the first cycle after each reset ends
   * - R8
     - Reset synchronizers on the scan chains reset their domain whenever shift moved a 0 through
       them.
     - serious
     - The synchronizers pass the pin through in ``test_mode``, and in the shift mode both reset pins
       must be held at 1.
     - scan shift simulation through every chain
   * - R9
     - A lane gated when idle stopped its bank's clock in the cycles in which the extractor read it,
       and a gated calibration table lost register writes.
     - serious
     - A macro's clock gate is enabled for every access, including a read due in the next cycle. The
       calibration table is on an ungated branch, and the specification names the gate behind every
       macro clock pin.
     - bench run: reads of finished sums between sets, calibration writes with the formatter idle.
       Gate-level simulation
   * - R10
     - Clipping I and Q separately turned 40,000 + 20,000j into a phase 4.8 degrees off, with nothing
       to flag it.
     - minor
     - An overflowing component writes −32768 for the rest of the interval, the element coasts, and
       STATUS counts it.
     - bench run: an element driven past full scale. Model test of the overflow code
   * - R11
     - Port 1 of both memory types has address pins on the south face as well, not only on the north
       and east faces as planned.
     - minor
     - The plan was corrected, and the lane's read address and the calibration table's addr1[7:4]
       have routes in the bands.
     - floorplan check of macro pin access on the placed design
   * - R12
     - Block met5 straps take the layer that the top uses for power.
     - rejected
     - The memories block met4 except at their ring sides, so the rings can be joined only from met5.
       The block's met5 carries power alone, on the chip's pitch and offset, so the top's grid
       continues through it. Signals stay on met1 to met4.
     - sign-off routing check (no signal above met4). Integration notes give the met5 pitch and offset
   * - R13
     - With the rate stored per interval, a change of INTERVAL_SETS while tracking left the stored rate
       in the old unit, so an element coasting across the change moved on the wrong slope.
     - serious
     - The rate is kept in turns per set, and the prediction step is (N_prev + N_cur)/2 sets, so no
       rescaling is needed.
     - bench run: INTERVAL_SETS changed while some elements coast, against the model. Model test of an
       interval change with coasting elements
   * - R14
     - After ``rst_trk_n`` in mid-set, the rest of the set was accumulated from beat 0 onwards into
       the wrong elements.
     - serious
     - After a reset, beats are discarded until ``smp_first``. An early ``smp_first`` restarts the set
       with the same set index.
     - bench run: reset in mid-set. Model test of a reset in mid-set
   * - R15
     - A set offered in a bubble cycle during a pass meets 10 bubbles, so its last beat is accepted 73
       cycles after the first is offered, not within the planned 72.
     - minor
     - None needed, because the limit is 80. The specification states 73.
     - bench workload run, ``set_cycles`` against 80, with sets offered in every phase of the frame
   * - R16
     - The lead uses the rate just updated, so its multiplication follows the rate update, and the
       engine step takes 8 cycles where the latency budget planned 5.
     - minor
     - The budget was recounted at 25 or 26 cycles, within 32.
     - bench workload run, ``latency_cycles``
   * - R17
     - An early ``smp_first`` within 3 beats of a set's start made a port 1 read of a word whose new
       sum was still in the lane pipeline, so the set lost a product.
     - serious
     - The lane forwards its last three sums.
     - bench run: ``smp_first`` repeated within 3 beats, against the model
   * - R18
     - With the open shadow loaded one cycle after the boundary cycle, a beat accepted at the next
       edge was scaled with the old PRODUCT_SHIFT.
     - serious
     - The shadows load at the edge that ends the boundary cycle.
     - bench run: PRODUCT_SHIFT changed with back-to-back sets, against the model
   * - R19
     - A register access caught by ``rst_trk_n`` lost its answer level in the reset, so the host
       waited for an acknowledge that never came, and a request level still high after the reset
       started a stale access.
     - serious
     - The clk_trk reset holds the answer level high until the request level is seen low, and a
       request is launched only while the answer level is seen low. A request caught by the reset is
       acknowledged once, and no stale request starts an access. The host restores its configuration
       after the reset.
     - bench run: ``rst_trk_n`` in each cycle of a register transfer
   * - R20
     - An early ``smp_first`` in a set other than the first leaves the products of the abandoned beats
       in their sums.
     - minor
     - None. The abandoned beats hold real samples of the same elements, and STATUS.FRAME_ERR flags
       the interval.
     - bench run: framing errors against the model. Model test of an early ``smp_first``
   * - R21
     - The 18-bit rate saturates at 2^-8 turns per set, and a faster element is tracked with a lag.
     - minor
     - None. The phase ramp from platform motion stays well below it, and the specification states
       the range.
     - model test of a steady ramp, which fails on a ramp beyond the range
   * - R22
     - ``STATUS`` bits 31 to 24 were write-1-to-clear, overlapping bit 24 of the 9-bit weak count.
     - minor
     - Only bit 31 is write-1-to-clear.
     - bench run: all ones written to STATUS and read back
   * - B1
     - Scan shift left every SRAM chip select to the shifting flops. In a shift of all eight chains of
       the F1 netlist, port 0 of both state banks was selected at all 876 clk_trk edges, and the
       selects of the calibration table and the lane banks were 0 or unknown at 455 to 817 of them,
       so shifting read and wrote the macros at random addresses, the calibration table included.
     - minor
     - Every csb0 and csb1 is held at 1 while ``scan_en`` is high. Capture cycles can still access the
       macros, so the host still loads the calibration table again after scan test.
     - bench run ``test=reset_both``: ``scan_en`` high for 1,000 cycles in ``test_mode``, both resets,
       then all 256 calibration words read back unchanged. ``make select-check``: all 14 selects at 1
       at each of 1,002 clk_trk edges with ``scan_en`` high, failing on ``tests/cases/select_bad.sv``,
       which also fails the read-back. Scan shift run on the stitched placement of this RTL: the
       selects of all seven macros at 1 at all 876 edges, failing on the F1 netlist and on
       ``tests/cases/gate_select_bad.py``
   * - B2
     - Port 1 of each state bank has no function, yet its clock pin took the engine's gated clock. The
       F1 clock tree drove 14 macro clock pins where 12 serve an access, and its clock tree check
       held the two unused ones to the skew limit (+0.365 ns and −0.213 ns from the register mean).
     - minor
     - clk1 of both state banks is tied low in the RTL, and csb1 stays high. Twelve macro clock pins
       remain, as the memory table of the specification lists.
     - ``make select-check``: clk1 of both state banks never rises in the run, failing on
       ``tests/cases/select_bad.sv``. The stitched placement's netlist drives both pins from a tie
       cell's low output
   * - B3
     - The floorplan derived the core from each netlist's area, so a resynthesis after freeze would
       move the core by a site or a row, and every macro and pin with it.
     - minor
     - The frozen core (3,623.88 x 1,210.40 um) and die are written in the floorplan as numbers, and
       the derivation is kept in the specification, section 11.1.
     - run F2: the resynthesized netlist (70,432 cells) placed in the same outline, die area 4,490,139
       um² within the locked window; ``make floorplan-check``
   * - B4
     - The hand-off SDC sourced a helper from the sign-off tool's install path, which chip integration
       does not have, so it could not be read on its own.
     - minor
     - ``make handoff`` writes each mode's SDC per corner with the port delays as numbers, derived from
       the mode SDC and the block's mean register arrival at that corner. The mode SDC stay as they are.
     - ``runs/handoff_readback.rst``: port slack of the hand-off SDC against the mode SDC within 0.4 ps,
       failing on ``tests/cases/handoff_sdc_bad.sdc``
   * - B5
     - The central strip (190 um between the macro rows) is the routability limit, while the
       south-west and south-east corners beside the state banks hold no cells.
     - minor
     - Not changed. Run F2 routed globally with one routing cell one track over, in engine 1's part
       of the central strip. Moving logic into the south corners was not tried, since the engines'
       operand paths already bind setup and would lengthen.
     - run F2, global route congestion report (``runs/f2_closure.rst``)
   * - B6
     - No target was set for the tree's insertion delay, and the port registers' distance from the
       mean arrival had to close before Revision B freezes the tree.
     - serious
     - The specification, section 9.3, gives the tree's levels and its expected insertion delay per
       corner, which ``make clock-tree`` checks. Port registers and macro clock pins are balanced to
       the latest trunk entry in the tree stage and again on the global routes.
     - run F2: ``make clock-tree`` and the sign-off clocks check (``runs/f2_closure.rst``); the
       expectation derived again from the levels of run F5's tree (4.6 ns ss, 1.7 ns ff), met by
       run F6 (``runs/f6_post_route_eco.rst``, section 3), and from the levels of run C5's tree
       (4.1 ns ss, 1.5 ns ff), met by C5 (4.143 and 1.507 ns), C6 (4.090 and 1.490 ns), C8 and C9
       (4.094 and 1.492 ns); port skew passes at sign-off on each (C5: 0.341 ns at ss,
       ``runs/c5_release.rst``, sections 3 and 4; C6, whose second electrical round split clock
       nets: 0.416 ns, ``runs/c6_second_round.rst``, sections 3 and 4; C8 and C9: 0.420 ns,
       ``runs/c8_electrical_eco.rst``, section 4, ``runs/c9_rebuild.rst``, section 6)
   * - B7
     - A buffer at every SRAM pin would not fix the slew misses of run F1, most of which were on short
       nets with X1 drivers and on nets loaded by antenna diodes, and would add cells to passing nets.
     - minor
     - No blanket pin buffers. The slew misses are followed to their causes in ``runs/f2_closure.rst``.
     - analysis of F1's routed database in ``runs/f2_closure.rst``, section 4
   * - B8
     - Revision B moves the command pins to the south edge with an output budget of 6.6 ns. With the
       tree of run F1 (about 5 ns of insertion at ss) about 4.3 ns remain for clock-to-Q and the route
       down a channel.
     - serious
     - The command pins stand at the mouths of the two channels beside the calibration table, and only
       the command nets are repaired and rerouted.
     - ``runs/rb_revision_b.rst``: command port slack at ss on the ECO database (C5, section 7: clock
       arrival 4.572 ns at the latest command flop, +2.65 ns of slack; C6, section 8, with a repeater
       more on each long command net: +2.35 ns; C8, section 9: +1.90 ns; on C9, with corner repeaters
       in the channels: +1.86 ns, ``runs/c9_rebuild.rst``, section 5); sign-off of Revision B
   * - B9
     - ``smp_ready`` has no stated budget and would keep 4.8 ns in Revision B.
     - minor
     - ``smp_ready`` takes the command budget of 6.6 ns in Revision B (specification, section 12).
     - ``make revb-sdc-check``, failing on ``tests/cases/revb_func_bad.sdc``
   * - B10
     - A cap on added cells alone would let an ECO move or resize any number of cells.
     - minor
     - The cap of 1,000 counts added, removed, resized and moved standard cells together.
     - ``make eco-compare``, failing on ``tests/cases/eco_bad_cells.txt`` with the cap lowered
