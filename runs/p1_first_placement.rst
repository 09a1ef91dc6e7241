.. ---------------------------------------------------------------------------
.. p1_first_placement.rst: first placement of the full design
.. ---------------------------------------------------------------------------

=============================
P1: first placed full design
=============================

1. Run
======

The RTL of commit e4c3420, with edits made before commit 67c6e6d (the cfg_rdata fix is not in it), was synthesized and taken through the floorplan,
scan swap, taps, power grid, timing- and routability-driven global placement,
scan stitching, repair and detailed placement with the stages in ``flow/``,
eight threads. The stage times were as follows.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Time (s)
   * - 2_1_floorplan to 2_4_pdn
     - 12
   * - 3_1_place_gp
     - 1,867
   * - 3_2_scan_stitch
     - 7
   * - 3_3_place_resize
     - 167
   * - 3_4_place_dp
     - 18

2. Result
=========

The floorplan gives a die of 3,645.0 by 1,232.2 um and a core of 3,624.8 by
1,210.4 um (3.0:1). The synthesized cells and the seven macros fill 44.2% of
the core, and 49% after repair, which inserted 214 port buffers and 512
repair buffers and resized 357 instances. Detailed placement legalized all
84,052 instances with an average move of 1.3 um. The tool's own lines:

.. code-block:: text

   [INFO IFP-0104] Effective utilization:                0.442
   [INFO GPL-1014] Final placement area: 744726.78 (+43.60%)
   Design area 2139607 um^2 49% utilization.
   worst slack max 1.06
   tns max 0.00
   worst slack min 0.06

The worst setup path is inside engine 1's multiplier 0, from an operand
register through the carry-save tree to ``stage_carry[21]``, with 1.06 ns to
spare. The first placed run therefore meets the plan's bar of -0.6 ns with
margin, and no RTL change was made for timing.

3. Observations and open points
===============================

- Global placement takes 31 minutes, most of the CI budget. Its routability
  mode inflated the cells by 43.6% while 36% of the tiles still overflowed in
  the placer's own estimate. A run without routability mode is the next
  experiment, judged at global route.
- The placer packs the channels between the north-row banks. Soft blockages
  over the channel mouths are not in this run.
- Hold is shown with ideal clocks only. Clock tree, routing and the whole
  sign-off run are still to come.
- ``signoff run --early`` on this database passes the constraints, exceptions
  and tap checks in both modes (after the scan-port budgets of commit
  fa1d7a4).
