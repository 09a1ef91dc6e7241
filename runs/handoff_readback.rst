.. ---------------------------------------------------------------------------
.. handoff_readback.rst: hand-off views of run F1 and their read-back
.. ---------------------------------------------------------------------------

============================================
H1: hand-off views of F1 and their read-back
============================================

1. Run
======

``make handoff-base`` wrote the base revision's views from the routed database of run F1 (its
``6_final.odb``, ``.gds`` and ``.v``) into a folder of its own, with two threads a session and three
sessions at a time, and read every view back. It took 4 min 56 s. ``make handoff-check-bad`` then broke
the views as ``tests/cases/`` describes and saw every check fail at exactly the faults put in.

No Revision B database existed, so ``handoff-revb`` could not run on one. To prove the rule itself,
it ran once with the F1 database standing in for Revision B. Its SDC, SPEF, Liberty and GDS
checks passed with the Revision B SDC files, and the LEF check failed as it must, on the 22 command
pins that the F1 database still has on the east edge:

.. code-block:: text

   FAIL  pin edges: 222 signal pins, 22 off their edge {cmd_boundary on east} {cmd_element[0] on east} ...

2. Findings
===========

2.1 Timing views counted the output load twice
----------------------------------------------

The first read-back of the Liberty views in the test top missed on every output. Clock-to-output in
the view was 40 ps longer than on the block at ss, 25 ps at tt and 17 ps at ff, for both the early and
the late path, so the view gave hold at the top up to 33 ps more slack than the block has:

.. code-block:: text

   base liberty ss: 218 ports, nominal slack, tolerance 5 ps, rst_trk_n, rst_cfg_n left out
     worst setup difference   -41.0 ps cfg_rdata[18]
     worst hold difference    +33.3 ps cfg_rdata[15]

The view of ``cmd_valid`` at ss gave 7.486 ns at its smallest load (0.5 fF), where the block gives
7.49 ns with the SDC's 10 fF. The model writer sets the SDC's port loads aside, yet each table entry
carried the 10 fF on top of its own load. The view session now reads a copy of the SDC without
``set_load`` and ``set_driving_cell``, and the differences fell below 1 ps. ``set_drive 0``, which the F1 views relied on, leaves a driving
cell in place in OpenSTA: a table taken after it was identical to the one before.

.. list-table:: Liberty read-back, worst difference from the block (ps)
   :header-rows: 1

   * - Corner
     - Before, setup
     - Before, hold
     - After, setup
     - After, hold
   * - ss_100C_1v60
     - -41.0
     - +33.3
     - +0.4
     - -0.4
   * - tt_025C_1v80
     - -24.9
     - +24.0
     - +0.3
     - -0.3
   * - ff_n40C_1v95
     - -18.1
     - +17.3
     - +0.3
     - -0.3

The views that ``make handoff`` wrote for F1 before this run were made the same way, from the whole SDC
with ``set_drive 0``, and were never read back. The views of this run replace them.

2.2 The abstract blocked met5
-----------------------------

F1's abstract blocked met5 over the whole block, over its own supply straps as well. The top runs its
power on met5 across the block on the same pitch, so the abstract now blocks li1 to met4 whole and
leaves met5 open. The GDS read-back confirms that every one of the 8,204 met5 shapes of the layout lies
inside a VDD or VSS strap.

2.3 SDC without the helper
--------------------------

The mode SDC counts port budgets from one register near the mean clock arrival, through the sign-off
tool's helper. The hand-off SDC writes the mean as a number, once per corner. Without derates the two
give the same port slack within 0.4 ps at every corner and in both modes. With the 5% derates they
differ by up to 262 ps at ss, because the helper's register arrival moves with the derate and the
number does not. The read-back compares them without derates.

3. Results
==========

The table below gives every check of the base revision. Port slack is compared at all 220 signal
ports but the clocks, without derates, and the Liberty comparison leaves out the two reset pins,
whose bound a timing model cannot hold.

.. list-table:: Read-back of the base revision from F1
   :header-rows: 1

   * - View
     - Check
     - ss
     - tt
     - ff
   * - SPEF
     - every driver with a load annotated (netlist and database sessions)
     - pass
     - pass
     - pass
   * - SDC, func
     - port slack on the netlist and SPEF against the mode SDC on the database, 5 ps
     - pass, 0.1 ps
     - pass, 0.3 ps
     - pass, 0.4 ps
   * - SDC, shift
     - the same in the shift mode
     - pass, 0.1 ps
     - pass, 0.3 ps
     - pass, 0.4 ps
   * - Liberty
     - port slack in the test top against the netlist and SPEF, 5 ps
     - pass, 0.4 ps
     - pass, 0.3 ps
     - pass, 0.3 ps
   * - LEF
     - class, size, 224 pins and their shapes, edges, obstructions, 44 VDD and 45 VSS straps
     - pass
     -
     -
   * - GDS
     - top cell, outline and boundary, 224 labels in their pins, pin shapes, met5
     - pass
     -
     -

The clock insertion delays that the views and the hand-off SDC carry are listed in the integration
notes, section 4.

4. Failing cases
================

``make handoff-check-bad`` ran on these views and ended without error. Each check reported exactly the
faults put in:

.. code-block:: text

   handoff_sdc: expected one -max or -min value: set_input_delay {*}$trk_outside -max 4.2 -min 0.0 ...
   check parasitics FAIL 3 loaded drivers unannotated, 0 partially _10_/Y _11_/Y _12_/Y
   FAIL  bad sdc: ... 196 lines, each a setup or hold check of one of the 98 sample inputs
   FAIL  bad liberty: cmd_valid setup: 4.5942 in the reference, none in the view
   FAIL  bad liberty: cmd_valid hold: 1.9487 in the reference, none in the view
   FAIL  bad liberty: smp_valid setup: 4.5989 ns in the reference, 4.0989 ns in the view
   FAIL  pin shapes: 1 pins differ from the database cmd_valid
   FAIL  pin edges: 222 signal pins, 1 off their edge {cmd_valid on north}
   FAIL  met2 obstruction: none
   FAIL  met5 open: 1 boxes
   FAIL  labels: 223 in the GDS, 224 pins in the view, unlabelled ['smp_ready'], without a pin []
   FAIL  label positions: 1 outside their pin ['cmd_valid']
   FAIL  met5: 8205 shapes, 1 outside the supply pins, first at (1821.06,617.8;1823.06,619.8)

5. Not read back or not judged
==============================

* Revision B's views: no Revision B database existed.
* A timing view of the shift mode was not written. Scan shift across the edge is left to the netlist,
  the SPEF and the shift mode SDC.
* The SPEF values were compared with no other extractor. Each read-back session reads the same SPEF
  on both sides, so the comparisons show that the views agree with each other, not that the
  parasitics are right.
* The GDS was not run through DRC or LVS here. Both are sign-off checks, and F1's sign-off run passed
  them on the same GDS.
* Slack with derates was recorded but not judged.


H2: hand-off views of F6, both revisions
========================================

``make handoff`` wrote and read back the views of the base revision from run F6's final database
and of Revision B from its database built on F6 (``build/handoff/base`` and ``build/handoff/revb``,
two threads a session and three sessions at a time, about 16 minutes for both beside Revision B's
sign-off run). Every check of both revisions passed (60 pass lines, no FAIL); the figures below are
the worst of each kind, read from ``build/handoff/*/check/``.

.. list-table:: Read-back of run F6, worst difference from the block
   :header-rows: 1

   * - View
     - Base revision
     - Revision B
   * - LEF in a test top (size, 224 pins, edges, obstructions li1 to met4, met5 open, 44 VDD and 45 VSS straps)
     - pass
     - pass, 22 command pins on the south edge, 0 off their edge
   * - GDS (top cell, outline, 224 labels inside their pins, 8,204 met5 shapes inside the straps)
     - pass
     - pass
   * - SDC, both modes, port slack without derates, 5 ps
     - 1.2 ps at ss, 0.9 ps at tt
     - 1.2 ps at ss, 0.9 ps at tt
   * - Liberty in the test top, port slack, 5 ps, reset pins left out
     - 0.4 ps at ss, 0.3 ps at tt and ff
     - 0.4 ps at ss, 0.3 ps at tt and ff

The hand-off SDC's mean clk_trk arrival, with the SDC's clock driver, is 4.619 ns at ss, 2.566 ns at
tt and 1.680 ns at ff on the base revision; ``doc/integration.rst``, section 4, gives the rest.
``make handoff-check-bad`` was not run again on F6.

H3: hand-off views of C5, both revisions
========================================

``make handoff`` in run C5's clone wrote and read back the base revision's views from C5's final
database, and ``make handoff-revb`` those of Revision B from its database rebuilt on C5 (commit
b3c7d24), into ``build/handoff/base`` and ``build/handoff/revb``, two threads a session and three
sessions at a time, beside the sign-off runs (Revision B's took 7 minutes). Every check of both
revisions passed (no FAIL line in either ``check/readback.txt``). The figures below are the worst of
each kind, read from ``build/handoff/*/check/``.

.. list-table:: Read-back of run C5, worst difference from the block
   :header-rows: 1

   * - View
     - Base revision
     - Revision B
   * - LEF in a test top (size, 224 pins, edges, obstructions li1 to met4, met5 open, 44 VDD and 45 VSS straps)
     - pass, 222 signal pins, 0 off their edge
     - pass, 22 command pins on the south edge (1,481.9 to 2,159.5 um), 0 off their edge
   * - GDS (top cell, outline, 224 labels inside their pins, 8,204 met5 shapes inside the straps)
     - pass
     - pass
   * - SDC, both modes, port slack without derates, 5 ps
     - 0.6 ps at ss, 0.3 ps at tt, 0.2 ps at ff
     - 0.6 ps at ss, 0.5 ps at tt, 0.1 ps at ff
   * - Liberty in the test top, port slack, 5 ps, reset pins left out
     - 0.4 ps at ss, 0.3 ps at tt, 0.2 ps at ff
     - 0.4 ps at ss, 0.3 ps at tt, 0.2 ps at ff

The hand-off SDC's mean clk_trk arrival, with the SDC's clock driver, is 4.144 ns at ss, 2.298 ns at
tt and 1.507 ns at ff on the base revision and 4.143, 2.298 and 1.507 ns on Revision B;
``doc/integration.rst``, section 4, gives the rest. Revision B's views were first written from a
Revision B that failed its cap (``runs/rb_revision_b.rst``, section 7); that run was stopped before
its read-back ended, and the views above replace it.

``make handoff-check-bad`` ran on C5's base views and saw each broken view
fail at exactly the faults put in: three unannotated drivers in the SPEF, 196 SDC differences, all
on the sample ports whose budget was changed, three Liberty differences (``cmd_valid`` without arcs,
``smp_valid`` moved), and the LEF and GDS faults (a pin moved to the north edge, the met2
obstruction taken out, a met5 box, a label taken out and one moved, a met5 shape outside the
straps).

H4: hand-off views of C6, both revisions
========================================

``make handoff-base`` and ``make handoff-revb`` in run C6's clone wrote and read back the views of
C6's final database (second electrical round) and of Revision B rebuilt on it (commit 0a5f65e, the
ECO of 8ba9e2e), one thread a session and three sessions at a time, beside the sign-off runs (9 and
6 minutes). Every check of both revisions passed (no FAIL line in either ``check/readback.txt``).

.. list-table:: Read-back of run C6, worst difference from the block
   :header-rows: 1

   * - View
     - Base revision
     - Revision B
   * - LEF in a test top (size, 224 pins, edges, obstructions li1 to met4, met5 open, 44 VDD and 45 VSS straps)
     - pass, 222 signal pins, 0 off their edge
     - pass, 222 signal pins, 0 off their edge
   * - GDS (top cell, outline, 224 labels inside their pins, 8,204 met5 shapes inside the straps)
     - pass
     - pass
   * - SDC, both modes, port slack without derates, 5 ps
     - 2.8 ps at ss, 0.4 ps at tt, 0.3 ps at ff
     - 3.8 ps at ss, 0.3 ps at tt, 0.1 ps at ff
   * - Liberty in the test top, port slack, 5 ps, reset pins left out
     - 0.4 ps at ss, 0.3 ps at tt, 0.3 ps at ff
     - 0.4 ps at ss, 0.3 ps at tt, 0.2 ps at ff

The SDC differences at ss grew from C5's 0.6 ps to 2.8 and 3.8 ps (``scan_in[3]`` and the command
ports), within the 5 ps tolerance; the cause was not traced. The hand-off SDC's mean clk_trk
arrival, with the SDC's clock driver, is 4.090 ns at ss, 2.269 ns at tt and 1.490 ns at ff on the base
revision and 4.089, 2.269 and 1.490 ns on Revision B; ``doc/integration.rst``, section 4, gives the
rest. ``make handoff-check-bad`` on C6's base views saw each broken view fail as in section H3: 196
SDC differences, three Liberty differences, four LEF and three GDS faults, and three unannotated
drivers of the SPEF (``build/handoff_check_bad_c6.log``, exit 0).

H5: hand-off views of C8, both revisions
========================================

``make handoff-base`` and ``make handoff-revb`` in run C8's clone wrote and read back the views of
C8's final database (stage 5_7_electrical_eco of commit b9c8e4c) and of Revision B rebuilt on it
(commit f943b73), one thread a session and three sessions at a time, beside the sign-off runs.
Every check of both revisions passed (no FAIL line in either ``check/readback.txt``).

.. list-table:: Read-back of run C8, worst difference from the block
   :header-rows: 1

   * - View
     - Base revision
     - Revision B
   * - LEF in a test top (size, 224 pins, edges, obstructions li1 to met4, met5 open, 44 VDD and 45 VSS straps)
     - pass, 222 signal pins, 0 off their edge
     - pass, 222 signal pins, 0 off their edge
   * - GDS (top cell, outline, 224 labels inside their pins, 8,204 met5 shapes inside the straps)
     - pass
     - pass
   * - SDC, both modes, port slack without derates, 5 ps
     - 0.9 ps at ss, 0.3 ps at tt, 0.6 ps at ff
     - 2.1 ps at ss, 0.7 ps at tt, 0.5 ps at ff
   * - Liberty in the test top, port slack, 5 ps, reset pins left out
     - 0.4 ps at ss, 0.3 ps at tt, 0.3 ps at ff
     - 0.4 ps at ss, 0.3 ps at tt, 0.3 ps at ff
   * - SPEF, every loaded driver annotated
     - pass, each corner
     - pass, each corner

The SDC differences at ss fell from C6's 2.8 and 3.8 ps to 0.9 and 2.1 ps; their cause was not
traced in either run. The hand-off SDC's mean clk_trk arrival, with the SDC's clock driver, is
4.094 ns at ss, 2.272 ns at tt and 1.492 ns at ff on the base revision and 4.093, 2.271 and 1.491 ns
on Revision B. ``make handoff-check-bad`` on C8's base views saw each broken view fail as in section
H3: 196 SDC differences, three Liberty differences, four LEF and three GDS faults, and three
unannotated drivers of the SPEF (``build/handoff_check_bad_c8.log``, exit 0).

H6: hand-off views of C9, both revisions
========================================

``make handoff-base handoff-revb HANDOFF_THREADS=2 HANDOFF_JOBS=3`` in run C9's clone at commit
d397932, on 7 cores after the base sign-off, wrote and read back the views of C9's final database
(``runs/c9_rebuild.rst``) and of Revision B built on it with the ECO scripts of 21ebf4b, in 6 min
55 s. Every check of both revisions passed (no FAIL line in either ``check/readback.txt``).

.. list-table:: Read-back of run C9, worst difference from the block
   :header-rows: 1

   * - View
     - Base revision
     - Revision B
   * - LEF in a test top (size, 224 pins, edges, obstructions li1 to met4, met5 open, 44 VDD and 45 VSS straps)
     - pass, 222 signal pins, 0 off their edge
     - pass, 222 signal pins, 0 off their edge
   * - GDS (top cell, outline, 224 labels inside their pins, 8,204 met5 shapes inside the straps)
     - pass
     - pass
   * - SDC, both modes, port slack without derates, 5 ps
     - 0.9 ps at ss, 0.3 ps at tt, 0.6 ps at ff
     - 0.9 ps at ss, 0.5 ps at tt, 0.5 ps at ff
   * - Liberty in the test top, port slack, 5 ps, reset pins left out
     - 0.4 ps at ss, 0.3 ps at tt, 0.3 ps at ff
     - 0.4 ps at ss, 0.3 ps at tt, 0.3 ps at ff
   * - SPEF, every loaded driver annotated
     - pass, each corner
     - pass, each corner

The base figures equal C8's (section H5). The hand-off SDC's mean clk_trk arrival, with the SDC's
clock driver, is 4.094 ns at ss, 2.272 ns at tt and 1.492 ns at ff on the base revision and 4.095,
2.272 and 1.492 ns on Revision B; the timing views' longest clk_trk arrival at ss is 4.457 ns on
the base and 4.461 ns on Revision B.
``make handoff-check-bad`` on C9's base views saw each broken view fail as in section H3: 196 SDC
differences, three Liberty differences, four LEF and three GDS faults, and three unannotated
drivers of the SPEF (``build/handoff_check_bad_c9.log``, exit 0).
