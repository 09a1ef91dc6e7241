.. ---------------------------------------------------------------------------
.. trial_synthesis.rst: first synthesis of the full RTL and the engine count
.. ---------------------------------------------------------------------------

=================================
Trial synthesis and engine count
=================================

1. Run
======

The full RTL with ``ENGINES`` = 2 was synthesized in OpenROAD-flow-scripts
(``make synth``; ``flow/config.mk`` with ``SYNTH_HIERARCHICAL`` = 1, ``ABC_AREA``
= 1, an empty adder map and ``-noabc``). The run took 67 s. The counts below
are the synthesized netlist read flat in OpenROAD, standard cells only.

.. list-table:: Cells by unit, ENGINES = 2
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - u_engine0
     - 15,003
     - 1,063
     - 85,083
   * - u_engine1
     - 14,975
     - 1,064
     - 84,913
   * - u_extract
     - 15,433
     - 804
     - 85,826
   * - u_lane0 to u_lane3
     - 21,277
     - 1,404
     - 126,762
   * - u_regs
     - 2,272
     - 463
     - 17,340
   * - u_format
     - 841
     - 165
     - 6,337
   * - u_cfg_port
     - 554
     - 165
     - 5,064
   * - u_sample_in, synchronizers, top
     - 458
     - 231
     - 5,800
   * - Total
     - 70,813
     - 5,359
     - 417,124

2. Engine count
===============

Only ``ENGINES`` = 2 is implemented, so the counts for one and three engines
are estimates from the measured engine (about 15,000 cells and 85,000 um2 each)
and are not trial runs.

.. list-table:: Engine count against the plan
   :header-rows: 1

   * - ENGINES
     - Cells
     - Standard-cell area (mm2)
     - Source
   * - 1
     - about 55,800
     - 0.33
     - estimate
   * - 2
     - 70,813
     - 0.42
     - measured
   * - 3
     - about 85,800
     - 0.50
     - estimate

The delay-mapping ABC script builds the adders and multipliers from many
small gates (24,185 ``nand2_1`` and 8,120 ``inv_1``), so the cell count is
about twice the plan's 35,000 while the area, 0.417 mm2, is within 8% of the
plan's 0.45 mm2. By area the two-engine design is the one the plan sized the
outline for, and it keeps the shortest interval of 16 sets and the update
limit of 1,264 cycles that the limits hold. By cell count alone one engine
would come nearer 35,000. ``ENGINES`` stays at 2, and this choice is open
until the count rule and the area agree.
