.. ---------------------------------------------------------------------------
.. f1_first_signoff.rst: first routed design and whole sign-off run
.. ---------------------------------------------------------------------------

=====================================
F1: first routed design and sign-off
=====================================

1. Run
======

The flow of commit de669fe, with the RTL frozen at d11d08d, ran from
synthesis to GDS in a build folder of its own, with eight threads through
placement and 14 after it. ``signoff run signoff/btk.toml`` then ran whole on
``6_final.odb`` and ``6_final.gds``, in the ``func`` and ``shift`` modes at
every corner.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time
   * - repair after global placement
     - 1,150 s
   * - clock tree, balancing and repair
     - 163 s
   * - global route and repair
     - 475 s
   * - detailed route with three antenna rounds
     - 1,669 s

Detailed routing ended each round with no violation (51,293 after the first
pass, 0 after the eighth). Three nets into lane SRAM data inputs still break
the antenna rule after three rounds of repair.

2. Sign-off
===========

Every item passed in design, bench, size, coverage, mutants, crossings,
equiv, rtl, gatesim, grid, macros, placement, parasitics, corners,
constrained, sdc, exceptions, power, ir, routing, drc, lvs and goals, but for
the rows of the older ``signoff/pending`` that no longer matched a failure;
those rows are removed. A second whole run with ``--record`` and the present
list ended ``SIGNOFF OPEN``, with 25 checks passed and antenna, slack, clocks
and electrical open. DRC found 0 violations, the static drop is 0.56%
(10.1 mV) and the workload's power 105.3 mW. The second run's verdict lines
are in ``runs/signoff/f1_signoff.txt`` and its figures in ``runs/signoff.csv``. The misses are listed in
``signoff/pending``:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
         fail setup/func/ss_100C_1v60: -0.17077 ns (at least 0), u_engine0/select_a0[3]$_SDFF_PP0_/Q
         to u_engine0/u_multiplier1/stage_sum[11]$_DFF_P_/D; 7 of 11056 endpoints miss, by 0.658 ns in all
   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/ss_100C_1v60/clk_trk: 0.59498 ns (at most 0.5); 69 of 133 port registers over
         fail slew/func/tt_025C_1v80: 465.93 ps (at most 150), u_trk_reset_sync/meta_n$_DFF_P_/CLK; 7 of 5359 pins over
   OPEN  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 2645 pins over; worst u_lane0/u_bank/u_sram/addr0[7] 9.6 ns (at most 0.5)
         fail capacitance/func/ss_100C_1v60: 16 pins over; worst u_lane2/u_bank/u_sram/dout0[2] 35.72 fF (at most 27.56)
   OPEN  antenna      0 of 1 items passed
         fail nets: 3 nets break an antenna rule: u_lane1/u_bank/net3468 on met4 at u_lane1/u_bank/u_sram/din0[2]

The slew misses sit on long nets into the SRAM address pins and on nets that
the antenna rounds gave diodes after the last repair. The setup misses are in
the engines' operand selection ahead of the multipliers, where global routing
had already cost 1.1 ns against the placement estimate.

3. Own checks
=============

On the final netlist and database (excerpts in ``runs/signoff/``): all eight
scan chains flush (747 or 748 flops on clk_trk, 129 on clk_cfg, none off a
chain); no control output is unknown after reset; utilization is 49.32%;
command latency is 26 cycles. The register skew limit of the own clock check
(300 ps) is missed, with the final SPEF, by 1.39 ns at the slow corner and
0.60 ns at the fast one, and three SRAM clock pins lie 0.54 to 0.71 ns from
the register mean. The balancing in the tree stage works from the placement
estimate, which the routed clock wires do not keep.

4. Not run or not judged
========================

``make handoff`` wrote the GDS, netlist, SPEF, both SDC files, the abstract
LEF and Liberty views at both corners (each corner in a session of its own)
from F1; none of these views was read back or checked. The clock tree was
not rebalanced on routed parasitics.
