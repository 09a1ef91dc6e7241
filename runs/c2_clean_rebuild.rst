.. ---------------------------------------------------------------------------
.. c2_clean_rebuild.rst: clean checkout rebuild and the repeatability of the flow
.. ---------------------------------------------------------------------------

====================================================
C2: clean rebuild and the repeatability of the flow
====================================================

Run C2 is ``make signoff`` in a clean clone of the repository, with an empty
build folder of its own and an empty ``HOME``, 8 threads in every stage (the
Makefile's default), on 7 of the machine's 15 cores while other runs used
the rest. It was started at commit 53ec643 as the first part of the release
run: on this machine a whole rebuild to GDS takes about 8.5 hours (runs F5
and F6) and the two sign-off runs and Revision B about 3 more, longer than
one working session, so the run is made to resume in the same folder from
the last stage written.

1. First try, commit 53ec643
============================

Synthesis, the floorplan stages and placement (stages 1 to 3_4) gave
databases identical byte for byte to run F5's (same ``md5sum``; run F5 was
the whole flow of commit c363fcd, whose sources for these stages are the
same). Stage 4_cts differed: its log was the same line for line, but the
clock tree's balancing delay cells (``clock_delay_cts_*``) had other names
and places (434 lines of the two databases' DEF differ). From there on the
runs diverged: the antenna stage's global routes drew 512,101 vias where
F5's drew 512,111, its repair rounds found other violations, and stage
5_0_balance measured the latest clock entry at 5.456 ns on the global
routes where F5 had 4.830 ns. Its first three balancing rounds added or
shortened 41, 29 and 23 delay cells, and the fourth stopped on EST-0104
(``inconsistent parasitics state``); the run ended there (exit 2).

2. Causes
=========

Pins ordered by memory address
  ``port_register_pins`` in ``flow/clock_balance.tcl`` removed duplicate
  pins with ``lsort -unique`` on the database handles, whose text carries
  the object's memory address. The order of the port registers, and with it
  the order in which the balancing gives them delay cells, their names and
  places, then depends on where the objects happen to lie in memory. The
  list now keeps the database's order. No other ``lsort`` in the flow sorts
  handles whose order is used (``scan_stitch.tcl`` sorts one only to check
  that a list has a single member).

EST-0104 after a shortened delay cell
  A round that gives a late entry a shorter delay cell does so by
  ``swapMaster``. The next round's ``insert_buffer`` then stops on EST-0104,
  although the round starts with ``estimate_parasitics -global_routing``.
  A study on F5's ``5_0_antennas.odb`` reproduced it (a swap, an
  incremental global route and an estimate on the global routes: EST-0104)
  and showed that an estimate on the placement first clears it. Each round
  now estimates on the placement and then on the global routes. Run F5 had
  not met it: its second round changed nothing.

Both fixes are in commit 24cea2f.

3. Repeatability after the fix
==============================

Stage 4_cts of commit 24cea2f, run twice from the same placed database
(the release folder's and a scratch folder's, 8 threads each, at the same
time as other runs), wrote two databases with the same ``md5sum``
(ee2a8587...).

Runs F5, F6 and F7 were built with the address-ordered list, so no rebuild
from the present flow gives their databases; their figures stand for the
databases they measured, and the release run builds its own.

4. Second try, commit 24cea2f
=============================

The clone was brought to commit 24cea2f (``git pull``, no local change) and
``make signoff`` started again in the same build folder; stages 1 to 3_4,
whose sources are unchanged, were kept, and the run went on from 4_cts.
Its state at the end of this working session is in the run table
(``runs/README.md``).
