.. ---------------------------------------------------------------------------
.. integration.rst: integration notes of the beam tracker block
.. ---------------------------------------------------------------------------

==========================================
Fagaras-BTK Beam Tracker Integration Notes
==========================================

1 Design
========

``btk`` is delivered as a hard block of 3,644.12 by 1,232.16 um in sky130hd, routed on met1 to met4
with its supply straps on met5. It sits between the channelizer on the north and the modem front end on
the south. Two revisions are delivered. The base revision sends the phase commands on the east edge.
Revision B moves them to the middle third of the south edge and widens two port budgets, and is
otherwise the same routed design (interface specification, section 2).

Figures in these notes come from the routed database of run C9 (the base rebuilt from an empty
build folder, with three electrical rounds after the detailed routes and an electrical ECO stage,
whose stage reports and sign-off repeat run C8's) and from the base hand-off views that ``make
handoff-base`` wrote from it, and from Revision B's database built on it with the ECO scripts of
commit 21ebf4b and the views that ``make handoff-revb`` wrote, unless another run is named. Neither
revision is signed off: slew on one extractor clock net (11 pins at the slow corner) is open in
both (the block's README lists it), so these views are those of the best routed database, not of
a signed-off one.

2 Hand-off Views
================

``make handoff`` writes each revision's views into ``build/handoff/base`` and ``build/handoff/revb``
and reads every view back (section 9). ``make handoff-base`` and ``make handoff-revb`` write one
revision from an existing database. The table below lists the files of one revision.

.. table:: Hand-off files

   =======================  ===================================================================
   File                     Content
   =======================  ===================================================================
   ``btk.gds``              layout with the SRAM layouts merged, top cell ``btk``
   ``btk.v``                final netlist without taps, decap and fill
   ``btk.lef``              abstract: pins, met1 to met4 blocked whole, met5 supply straps
   ``btk_ss.lib``           timing view at ss_100C_1v60, functional mode
   ``btk_tt.lib``           timing view at tt_025C_1v80, functional mode
   ``btk_ff.lib``           timing view at ff_n40C_1v95, functional mode
   ``btk_ss.spef``          parasitics from OpenRCX with the PDK's maximum rules
   ``btk_tt.spef``          parasitics from OpenRCX with the PDK's nominal rules
   ``btk_ff.spef``          parasitics from OpenRCX with the PDK's minimum rules
   ``btk_func_<c>.sdc``     functional mode constraints for corner c, stand-alone
   ``btk_shift_<c>.sdc``    scan shift mode constraints for corner c, stand-alone
   =======================  ===================================================================

Each SPEF is a separate extraction of the routed database with the PDK's OpenRCX rules for that
corner, so no file is scaled from another. The flow's own SPEF (platform rules) is not handed off.

Each timing view is written in an OpenROAD session that holds only its own corner, because with
several corners loaded the fast view takes slow clock-to-output delays and hides hold misses at the
top. The views are written without the SDC's drivers, loads and derates, so the top applies its own.
They hold no OCV derate and no 10% SRAM derate.

The block's SDC counts every port budget from the mean clock arrival at the block's registers. The
hand-off SDC is therefore written once per corner, with each input delay equal to the budget plus that
mean arrival and each output delay equal to the budget less it, as measured on the routed block at
that corner. The header of each file gives the arrivals that it uses.

3 Pins
======

3.1 Signal pins
---------------

Pins are 1 um deep at the die edge. North and south pins are met2 (0.28 um wide, 2.76 um pitch), east
and west pins are met3 (0.30 um wide, 2.72 um pitch). The table below gives each group's edge and span
in run F1. A span on the north or south edge is the x range of the pin centres, and on the east or west
edge the y range, both from the block's origin, read from each revision's abstract of run C5 (the command and scan output spans read the same in
run C9's abstracts).

.. table:: Pins by edge

   ===================================================  =====  =================  ===================  ==================  ====================
   Pins                                                 Count  Base revision      Revision B           Base span (um)      Revision B span (um)
   ===================================================  =====  =================  ===================  ==================  ====================
   ``smp_elem_i``, ``smp_elem_q``, slot k above lane k  64     north              north                442.3 to 3,201.8    442.3 to 3,201.8
   other ``smp_*``, ``clk_trk``, ``rst_trk_n``          37     north, middle      north, middle        1,772.2 to 1,871.5  1,772.2 to 1,871.5
   ``cmd_*``                                            22     east               south, middle third  542.3 to 599.4      1,481.9 to 2,159.5
   ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``                81     west               west                 462.1 to 679.7      462.1 to 679.7
   ``scan_en``, ``test_mode``, ``scan_in``              10     south, west third  south, west third    601.9 to 626.8      601.9 to 626.8
   ``scan_out``                                         8      south, east third  south, east third    3,020.6 to 3,039.9  3,020.6 to 3,039.9
   ===================================================  =====  =================  ===================  ==================  ====================

The Revision B command pins are placed by the ECO at the mouths of the two channels beside the
calibration table, in the middle third of the south edge (1,214.7 to 2,429.4 um). Their exact
positions are in Revision B's ``btk.lef``, which the read-back holds to that edge.

3.2 Supply pins
---------------

The supply pins are the met5 straps, 1.6 um wide, which run east to west across the whole block on the
chip's met5 pitch. VSS straps are centred at y = 13.6 + 27.2 k um (45 straps) and VDD straps at
y = 27.2 k um (44 straps), counted from the block's origin. ``VDD`` and ``VSS`` appear in the timing
views as pins without arcs.

4 Clocks
========

``clk_trk`` (83.3 MHz) and ``clk_cfg`` (25 MHz) are asynchronous to each other. Scan shift runs both at
25 MHz. Each clock has its own tree from its pin. The top must balance its own registers that exchange
data with the block against the block's mean register arrival, since every port budget is counted from
it.

The table below gives, for run C9, the mean register arrival from an ideal edge at the clock pin, the
shortest and longest register arrival that the timing views carry (``min_clock_tree_path`` and
``max_clock_tree_path``, rising edge), and the mean that the hand-off SDC uses. Macros are left out of
both means, which lie midway between early and late arrival with the 5% derates. The SDC mean also
contains the delay of the SDC's ``sky130_fd_sc_hd__clkbuf_8`` driver into the clock pin.

.. table:: Clock insertion delay, run C9, base revision

   =======  ======  ========================  ===============  ===============  ========
   Clock    Corner  Mean from the pin (ns)    Shortest (ns)    Longest (ns)     SDC (ns)
   =======  ======  ========================  ===============  ===============  ========
   clk_trk  ss      4.040                     3.541            4.457            4.094
   clk_trk  tt      2.243                     2.000            2.525            2.272
   clk_trk  ff      1.473                     1.322            1.650            1.492
   clk_cfg  ss      0.754                     0.740            0.766            0.891
   clk_cfg  tt      0.436                     0.427            0.445            0.512
   clk_cfg  ff      0.299                     0.292            0.306            0.348
   =======  ======  ========================  ===============  ===============  ========

Revision B's tree is frozen, and its views give the same figures within 4 ps (clk_trk at ss: mean
4.040 ns, longest 4.461 ns, SDC 4.095 ns). The specification
(section 9.3) expects 4.1 ns at ss and 1.5 ns at ff within 15%, which the block's own check holds on
the flow's extraction (4.094 and 1.492 ns). The clk_trk registers spread over 0.92 ns at ss by the
block's own check: the sample capture and lane 0
registers are the earliest. Setup and hold inside the block pass with this spread; the top sees it only through the
shortest and longest arrivals above.

5 Port Budgets
==============

The budgets below are the specification's. Every minimum delay is 0 ns. In the functional mode the
scan pins keep the budgets of their clock's functional pins, and in the shift mode every port has 16 ns
on 40 ns, as the tester drives it.

.. table:: Port budgets

   ===============================  =======  ===================  =========================  =========================
   Ports                            Clock    Direction            Base revision (ns)         Revision B (ns)
   ===============================  =======  ===================  =========================  =========================
   sample bus (``smp_*`` inputs)    clk_trk  input delay          4.2                        5.4
   ``smp_ready``                    clk_trk  output delay         4.8                        6.6
   ``cmd_*``                        clk_trk  output delay         4.8                        6.6
   ``cfg_*``                        clk_cfg  input, output delay  16.0                       16.0
   ``scan_in[6:0]``, ``scan_out``   clk_trk  input, output delay  4.2, 4.8                   4.2, 4.8
   ``scan_in[7]``, ``scan_out[7]``  clk_cfg  input, output delay  16.0                       16.0
   ===============================  =======  ===================  =========================  =========================

The SDC assumes a ``sky130_fd_sc_hd__buf_2`` driver on every input, a ``sky130_fd_sc_hd__clkbuf_8``
driver on each clock and 10 fF on every output, with 0.36 ns setup and 0.05 ns hold uncertainty. The
register port crosses between the clocks inside the block through synchronizers, so the top needs no
relation between ``clk_trk`` and ``clk_cfg``.

6 Resets
========

Both resets are active low and asynchronous at the pin. Each is synchronized by two flops in its own
domain and released synchronously. In ``test_mode`` the synchronizers pass the pin through. The table
below gives the minimum low time of each (interface specification, section 6.6).

.. table:: Resets

   =============  =============  ================  ======================================
   Reset          Domain         Minimum low time  Pin to first synchronizer stage
   =============  =============  ================  ======================================
   ``rst_trk_n``  clk_trk        240 ns            at most 12.0 ns, without hold
   ``rst_cfg_n``  clk_cfg        160 ns            at most 12.0 ns, without hold
   =============  =============  ================  ======================================

The 12.0 ns bound is a ``set_max_delay -ignore_clock_latency`` that starts at the pin. A timing model
cannot hold it, so the views turn it into a setup check against the clock, which gives the reset pins
up to 4.3 ns more slack at ss than the block's bound (run F1). The top must therefore bound
the path from its reset source to each reset pin itself. Inside the block the pin to first stage path
took 1.00 ns for ``rst_trk_n`` and 0.67 ns for ``rst_cfg_n`` at ss in F1, without derates; this was
not measured again on F6, C5 or C6.

7 Power
=======

The block has one supply, VDD and VSS, joined only through the met5 straps of section 3.2. The
sign-off static drop took each strap as fed at both ends, 1 um inside the west and east edges, and each
SRAM at 6 mW. With those feeds the worst drop was 0.55% (9.92 mV, beside the lane 1
bank) in run C9, against the
specification's 3% per rail. The top must therefore join every strap at both the west and the east edge,
or run its own met5 straps across the block on the same pitch and offset, which the abstract allows.
The top's own drop up to those points adds to the block's, so the two must share the 3%.

8 Halos and Keep-outs
=====================

The abstract blocks li1 and met1 to met4 over the whole block and leaves met5 open, since met5 carries
only the supply straps, which are pins. The top may therefore route over the block only on met5, where it carries power
only, and its straps there should coincide with the block's. The block keeps its own margin of 10.12 um (22 sites) east and
west and 10.88 um (four rows) north and south between its core and its edge, which holds only pin wiring.

9 Read-back
===========

Every view of both revisions was read back once from the C9 databases by ``make handoff-base`` and ``make handoff-revb``, as given
below. The record of the run is kept with the runs.

.. table:: Read-back checks

   ===========  ===========================================================  ==========================
   View         Check                                                        Result, run C9
   ===========  ===========================================================  ==========================
   LEF          placed in a test top: class, size, every pin and its shape   pass
                against the database, edges, obstructions, supply straps
   GDS          top cell, outline, every pin label inside its LEF pin, pin   pass
                shapes, met5 only inside the supply straps
   SPEF         every driver with a load annotated, each corner              pass
   SDC          port slack on the hand-off netlist and SPEF against the      within 0.9 ps
                mode SDC on the database, without derates, both modes
   Liberty      port slack of the view in the test top against the netlist   within 0.4 ps, reset pins
                and SPEF, without derates or drivers                         left out
   netlist      read with the SPEF and SDC above                             pass
   ===========  ===========================================================  ==========================

With the 5% derates applied, the hand-off SDC and the mode SDC differed by up to 262 ps at ss in run F1
(not measured again on F6, C5 or C6), because
the mode SDC measures from the arrival of one register, which the derates move.

10 Scan and Test
================

Scan replaces every flop (5,359 in C9). The table below gives the chains. Shift runs both clocks at
25 MHz with ``scan_en`` and ``test_mode`` at 1 and both resets held at 1. ``scan_en`` and ``test_mode``
must be 0 in function, and the timing views assume so.

.. table:: Scan chains, run C9

   ======  =================================  =======  ==========
   Chain   Pins                               Clock    Flops
   ======  =================================  =======  ==========
   0 to 6  ``scan_in[k]``, ``scan_out[k]``    clk_trk  747 or 748
   7       ``scan_in[7]``, ``scan_out[7]``    clk_cfg  129
   ======  =================================  =======  ==========

While ``scan_en`` is high every SRAM chip select is held inactive, so shift neither reads nor writes a
memory. A capture cycle clocks the SRAMs with whatever the scanned-in state drives onto their selects
and write enables, so it can write any word of any bank, the calibration table included. After scan
test the host must reset both domains and write all 256 calibration words again before tracking.

11 Estimates and Limits
=======================

The SRAMs have only a typical view, which the block times at every corner with an extra 10% derate.
The internal setup and hold figures of the block, the power (102.7 mW in C9, 53.9 mW of it in the SRAMs)
and the SRAMs' share of the static drop rest on it and are estimates. The port arcs of the timing views
and the insertion delays of section 4 run through no SRAM, since every input is captured in a flop at its
pin and every output comes straight from a flop. The means leave the SRAM clock pins out.

The timing views cover the functional mode only. Scan shift across the block's edge is timed at the top
with the shift mode SDC and the netlist and SPEF.
