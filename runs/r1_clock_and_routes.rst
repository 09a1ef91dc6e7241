.. ---------------------------------------------------------------------------
.. r1_clock_and_routes.rst: first clock tree and global routes
.. ---------------------------------------------------------------------------

==================================
R1: first clock tree and routes
==================================

1. Clock tree
=============

The tree builder left the branches of clk_trk far apart. Each clock gate's
subtree was balanced by the builder's own estimate, and at ss_100C_1v60 the
units' mean arrivals ran from 3.76 ns (engine 0) to 5.64 ns (formatter), with
the calibration table's clock at 5.77 and 5.95 ns, 18 buffers deep. Register
skew was 2.05 ns, and hold repair added 859 buffers.

``flow/clock_balance.tcl`` now brings each branch to the mean arrival of the
ungated registers after the tree is built. A late branch moves its entry pin
up past the buffer that drives it, an early one gets a delay cell ahead of
it. ``make clock-tree`` on ``4_cts.odb`` with the placement estimate gave:

.. list-table:: clk_trk at ss_100C_1v60, before and after balancing
   :header-rows: 1

   * - Figure
     - Builder alone
     - Balanced
   * - Register insertion delay, min to max (ns)
     - 3.60 to 5.65
     - 4.66 to 5.25
   * - Register skew (ns)
     - 2.05
     - 0.59
   * - SRAM clock pins, furthest from the register mean (ns)
     - +1.52 (calibration table)
     - +0.24
   * - Hold buffers
     - 859
     - 513

The remaining skew lies inside the units (u_regs alone spreads over 0.45 ns),
so the project's own 300 ps limit on register skew is still missed.

2. SRAM pin faces
=================

The floorplan had put each SRAM's top edge 0.8 um above a multiple of the
global router's 6.9 um cell. The routing cell above each pin face then had
no vertical capacity, and global routing overflowed in 62 cells, every one
on the pin face of a lane bank or a state bank. The same tree with every
macro moved down 0.8 um, so that the faces lie on the cell boundary, routed
with no overflow; 2.3 um up gave 132. The floorplan now puts the faces on the
grid line.

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:u_lane2/port1_read_data\[7\]
       comment: capacity:0 usage:1 overflow:1
       bbox = (2214.9000, 1069.5000) - (2221.8000, 1076.4000) on Layer -

3. Global routing capacity
==========================

With the faces on the grid, three capacity reductions on met1 to met4 were
tried on the same tree. The stock 0.2 on every layer fits, but detailed
routing on it still had 50,647 violations after its third pass, 38,062 of
them met1 shorts, with 1.6 of 3.4 million um of wire on met1. It was
stopped. Reductions of 0.45 and 0.35 on met1 and met2 overflow in the
central strip, where the extractor, the engines and the register file share
190 um between the macro rows.

.. list-table:: Global routing on the balanced tree
   :header-rows: 1

   * - Reductions, met1 to met4
     - Overflow
     - met1 use
   * - 0.20 0.20 0.20 0.20
     - 0
     - 32.8%
   * - 0.45 0.35 0.10 0.10
     - 258 (122 cells, central strip)
     - 37.9%
   * - 0.60 0.45 0.20 0.15
     - 54,914
     - 54.6%

The flow now uses 0.35, 0.30, 0.10 and 0.10.

4. Timing on the global routes
==============================

With repair after the tree aimed at 0.05 ns, setup read -1.08 ns on the
global routes (engine 0's multiplier 0, an operand mux and the first
carry-save stage, 30 gates, with the launch register clocked 0.5 ns after the
capture register). With the margin at 0.5 ns the tree stage ended at
+0.46 ns and the global route stage, after its own repair, at +0.44 ns setup
and +0.05 ns hold.
