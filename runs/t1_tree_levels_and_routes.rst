.. ---------------------------------------------------------------------------
.. t1_tree_levels_and_routes.rst: the clock tree's heavy levels and its routes
.. ---------------------------------------------------------------------------

====================================================================
T1: the clock tree's heavy levels, and clock routes on met1 and met2
====================================================================

Study T1 looks for the cause of the clock-tree slew misses that run F6 left
open (16 of its 37 slow nets at the slow corner, ``f7_electrical_repair.rst``
section 1) in the tree stage and the global routes, where they start. Every
trial starts from run C2's databases (commit 24cea2f, clean clone; its stages
to 3_4 are identical to run F5's), in scratch copies of the flow and of C2's
build folder, 4 or 8 threads. Figures are at ss_100C_1v60 with 5% OCV, read
with a short script of the study: each clock net driven by a ``clkbuf``, its
worst load pin's slew and its capacitance, the register clock arrivals, and
the worst setup and hold slack. They are estimates (placement estimate or
global routes), not sign-off figures.

1. Starting point
=================

.. table:: Run C2, clock nets driven by a clock buffer

   ==========================  ==================  ============
   figure                      4_cts (placement)   5_1_grt
   ==========================  ==================  ============
   nets over 0.5 ns            16                  18
   nets over 0.4 ns            20                  20
   worst load slew             0.744 ns            1.672 ns
   balancing target            4.297 ns            5.585 ns
   latest register arrival     4.412 ns            6.652 ns
   ==========================  ==================  ============

At the tree stage the nets over the limit are the builder's lowest levels
above the clusters in the engine, extractor and lane subtrees (0.27 to 0.44
pF each on a ``clkbuf_16``) and the strip taps' first level (0.40 to 0.49
pF). The builder ends a branch when it covers at most 15 clusters
(CTS-0032), whatever their spread. On the global routes four more nets are
over: three trunk nets and the engine 0 subtree's root net, whose routes
are three to four times their placement estimate (``clk_trk_central_west_net``:
0.127 pF on the estimate, 0.412 pF on the routes, two loads 482 um apart).

2. The tree builder's own settings
==================================

Stage 4_cts, placement estimate, against C2's 4_cts:

- ``cts::set_max_char_slew`` 0.3 ns before the builder: every figure the
  same as C2's to the digit.
- ``-sink_clustering_levels 2``: the same as C2's to the digit.
- Clusters of 12 instead of 24 registers: 8 nets over 0.5 ns (16), 21 over
  0.4 ns (20), worst 0.807 ns (0.744), 261 more clock buffers; the strip
  taps' first level grew to 0.47 and 0.54 pF.

None was taken.

3. Splitting the heavy levels (not taken)
=========================================

A scratch version of the tree stage split, after the trunk was built, each
level of a subtree whose largest net exceeded 0.2 pF on the placement
estimate: every net of that level drove one new ``clkbuf_16`` per half of
its loads (cut across the longer side of their box; a half of one load got
its buffer halfway to it), so that every path through the level gained the
same stage; trunk nets over the same load were split the same way, and the
entry balancing followed. Four rounds split 182 subtree nets' levels and two
trunk nets.

.. table:: Level split against run C2

   ==========================================  ==============  ===========
   figure                                      C2              split
   ==========================================  ==============  ===========
   4_cts: nets over 0.4 ns (placement)         20              0
   4_cts: worst load slew (placement)          0.744 ns        0.317 ns
   4_cts: clock buffers                        2,190           2,324
   4_cts: balancing target                     4.297 ns        4.933 ns
   5_1: nets over 0.5 ns (global routes)       18              10
   5_1: worst load slew                        1.672 ns        1.190 ns
   5_1: balancing target                       5.585 ns        7.005 ns
   5_1: latest register arrival                6.652 ns        9.319 ns
   5_1: hold WNS before repair                 -0.67 ns        -1.57 ns
   5_1: hold TNS before repair                 -23.99 ns       -120.46 ns
   ==========================================  ==============  ===========

On the placement estimate the split met its aim, but the global routes
stretched the new nets in the central strip to 0.41 to 0.57 pF (under 0.2
pF on the estimate), so the split gained half the misses back, added 1.4 ns
to the balancing target and spread the register arrivals by 2.3 ns. Fresh
global routes of the two tree databases, without the antenna and balancing
stages, agree: latest register arrival 7.87 ns against 5.36 ns, hold -2.05
ns against -0.66 ns. The split was not taken: the routes, not the tree's
levels, decide these nets.

Two tool behaviours met on the way, for the record: the timer's slews at the
pins of nets made by ``insert_buffer`` in the tree stage kept their old
values after a new estimate (their capacitance was updated), so the split
read capacitance; and renaming a new buffer after an estimate stopped the
next estimate with EST-0104.

4. Clock routes on met1 and met2 (taken)
========================================

The flow sets the clock layers to met3 to met4 (``set_routing_layers
-clock`` in ``flow/constraints.tcl``), and the database keeps that range
(minimum and maximum clock layer 4 and 5). The routes do not follow it:
fresh global routes of C2's 4_cts database gave these guide lengths (um,
each guide counted by its longer side, so pin stubs add some on every
layer):

.. table:: Guides of clock nets, fresh global routes of C2's 4_cts

   ===========================================  =====  =====================  =====================
   net                                          HPWL   default                ``-resistance_aware``
   ===========================================  =====  =====================  =====================
   ``clknet_1_0_0_clk_trk_central_tap_net``     1,640  met1 1,519, met2 918,  met1 72, met2 72,
                                                       met3 1,194, met4 970;  met3 2,279, met4 1,686;
                                                       0.801 pF               0.755 pF
   ``clk_trk_central_net``                      996    met1 515, met2 1,032,  met1 24, met2 24,
                                                       met3 601, met4 116;    met3 648, met4 639;
                                                       0.363 pF               0.228 pF
   ``clk_trk_central_west_net``                 566    met1 444, met2 412,    met1 18, met2 18,
                                                       met3 381, met4 178;    met3 617, met4 195;
                                                       0.151 pF               0.132 pF
   ===========================================  =====  =====================  =====================

met1 and met2 are 5.7 times as resistive per micron as met3 and met4 in the
kit's layer values, so a clock net laid on them slews far more for the same
capacitance. With the router's ``-resistance_aware`` option the long clock
nets went to met3 and met4; ``-critical_nets_percentage 10`` gave routes
identical to the default ones.

.. table:: Fresh global routes of C2's 4_cts, whole tree

   ===============================  ================  =====================
   figure                           default           ``-resistance_aware``
   ===============================  ================  =====================
   clock nets over 0.5 ns           17                13
   clock nets over 0.4 ns           22                18
   worst load slew                  1.314 ns          1.150 ns
   latest register arrival          5.362 ns          4.716 ns
   mean register arrival            4.405 ns          4.010 ns
   setup WNS / TNS                  -0.36 / -6.16 ns  -0.16 / -0.58 ns
   hold WNS                         -0.66 ns          -0.12 ns
   ===============================  ================  =====================

The central tap's first-level net stays at 0.76 pF: its route is still 2.4
times its HPWL in the central strip, which the option does not change. On
the split tree's database of section 3 the option changed almost nothing:
fresh routes gave a latest arrival of 7.862 against 7.871 ns, and the split
tree carried through the flow's stages to 5_1_grt with the option (flow of
commit 060eaa0 with the split tree stage) read 11 clock nets over 0.5 ns,
worst 1.190 ns, balancing target 6.421 ns, latest register arrival 9.188 ns
and hold before repair -2.06 ns, its worst nets with the same capacitance to
the third decimal as without the option. Why the option leaves that
database's routes as they were was not found.

Commit 060eaa0 gives the first global route and every incremental one in the
flow (antenna, balancing, repair and post-route stages) the option.

5. Release run C3
=================

Run C3 is C2's clean clone and build folder brought to commit 060eaa0 and
``make signoff`` started again there (8 threads on 8 cores). Stages to
4_cts, whose sources are the same, were kept; it rebuilds from stage
5_0_antennas. At stage 5_1_grt, on the flow's global routes after the
antenna and balancing stages, against C2's same stage:

.. table:: Run C3 against run C2 at stage 5_1_grt

   ===============================  ==================  ==================
   figure                           C2                  C3
   ===============================  ==================  ==================
   clock nets over 0.5 ns           18                  14
   clock nets over 0.4 ns           20                  21
   worst clock load slew            1.672 ns            0.774 ns
   balancing target                 5.585 ns            4.462 ns
   latest register arrival          6.652 ns            4.845 ns
   setup WNS before repair          -0.32 ns            -0.23 ns
   hold WNS before repair           -0.67 ns            +0.03 ns
   setup / hold WNS after repair    +0.39 / +0.12 ns    +0.43 / +0.13 ns
   ===============================  ==================  ==================

C3's first antenna stage put 3,053 diodes in five rounds (1,864, 440, 261,
231 and 257) and left 31 violations for the later rounds; C2's log of the
same stage was overwritten by C3's, so they are not compared here.

The nets still over 0.5 ns are the builder's levels above the clusters
(0.34 to 0.44 pF), the strip taps' first level (0.38 to 0.50 pF) and three
trunk nets (0.34 to 0.37 pF), from 0.51 to 0.77 ns. C3 was stopped in its
detailed route (sixth optimization iteration, after about 70 minutes) for
run C4 (section 7), since a post-route repair cannot split clock nets
without undoing the balancing (run F7).

6. Leaves of 12 registers (taken)
=================================

Section 2's tree database with clusters of 12 registers, carried through the
flow's stages of commit 060eaa0 to 5_1_grt (6 threads; the tree stage had
``cts::set_max_char_slew`` 0.3 ns set, which section 2 found to change
nothing), against run C3 at the same stage:

.. table:: Leaves of 12 against C3 (leaves of 24), stage 5_1_grt

   ==================================  ==================  ==================
   figure                              C3                  leaves of 12
   ==================================  ==================  ==================
   clock nets over 0.5 ns              14                  7
   clock nets over 0.4 ns              21                  19
   worst clock load slew               0.774 ns            0.756 ns
   register clock pins over 0.21 ns    71 (4 nets)         12 (1 net)
   worst register clock pin slew       0.262 ns            0.216 ns
   balancing target                    4.462 ns            4.383 ns
   latest register arrival             4.845 ns            4.859 ns
   setup WNS before repair             -0.23 ns            -0.25 ns
   hold WNS before repair              +0.03 ns            -0.02 ns
   setup / hold WNS after repair       +0.43 / +0.13 ns    +0.41 / +0.15 ns
   clock buffers                       2,594               2,869
   ==================================  ==================  ==================

The nets still over 0.5 ns are the strip taps' first and second levels (the
north tap's two first-level nets at 0.45 and 0.50 pF, 0.68 and 0.76 ns; two
of the central tap's at 0.34 and 0.41 pF), two leaves' parent nets and one
trunk net (0.33 pF). Commit 4d5a312 takes leaves of 12.

A further trial with leaves of 12 hung each strip's registers on two taps,
west and east of the clock pin, instead of one (four taps in all), so that
each tap's subtree spans half the strip; carried through the same stages
(flow of commit 4d5a312 with that change) it read worse at 5_1_grt: 9 clock
nets over 0.5 ns, worst 0.984 ns, latest register arrival 6.091 ns, 74
register clock pins over 0.21 ns, setup -0.56 ns and hold -0.71 ns before
repair. It was not taken.

7. Release run C4
=================

Run C4 is the same clone and build folder brought to commit 4d5a312 and
``make signoff`` started again (8 threads on 8 cores); it rebuilds from
stage 4_cts. At stage 5_1_grt its figures are those of section 6's trial to
the last digit printed (7 clock nets over 0.5 ns, worst 0.756 ns, latest
register arrival 4.859 ns, 2,869 clock buffers, setup and hold after repair
+0.41 and +0.15 ns), so the trial's tree stage, run with an option that
changes nothing, and the committed one built the same tree. Its state after
that is in the run table (``runs/README.md``).

Of C4's nets still over the limit, the north tap's east first-level net
(``clknet_1_1_0_clk_trk_north_tap_net``, 0.540 pF on the placement
estimate) was read: it drives 13 leaf buffers, six of them at x 1,760 to
1,892 um in the strip, three at x 2,209 to 2,332 um, three at x 3,022 to
3,123 um, and one 400 um south of the strip at (1,886, 804) um;
the far group and the southern leaf set most of its wire.

8. Repeaters by the builder, with leaves of 12 (not taken)
==========================================================

The tree stage of commit b47110c with ``-distance_between_buffers 400`` and
``clkbuf_16`` as the only tree buffer, from C2's placed database (6
threads). Fresh global routes of its tree database (with
``-resistance_aware``, no antenna or balancing stage) read better than fresh
routes of C4's tree database made the same way: 8 clock nets over 0.5 ns
against 14, latest register arrival 4.73 ns against 6.61, hold -0.08 ns
against -1.41. Carried through the flow's stages to 5_1_grt it read worse
than C4 at the same stage: 13 clock nets over 0.5 ns against 7, worst 0.918
ns against 0.756, balancing target 4.718 ns against 4.383, latest register
arrival 5.207 ns against 4.859, with no register clock pin over 0.21 ns
(C4: 12). The north tap's two first-level nets were the same as C4's (0.44
and 0.50 pF): the option put no repeater on them. It was not taken. Fresh
routes of a tree database, without the antenna and balancing stages, did not
rank these trees as the flow's own stages did, so a tree is judged at stage
5_1_grt.


9. Copies of long subtree nets' buffers (not taken)
===================================================

Run C4's placement estimate and global routes of the same tree agree on
clock net capacitance within about 15% (the flow's estimate after the tree
stage against stage 5_1_grt's routes), and every clock net over 0.3 pF on
C4's global routes has a rectilinear spanning tree over 900 um through its
pins. A scratch version of the tree stage (commit 694192a plus the change,
C4's placed database, 7 threads) therefore split, right after the builder,
each clock buffer's net of four or more loads whose spanning tree exceeds
900 um: the loads went into two groups by place (two-means, seeded with
the two loads farthest apart), the second group got a copy of the buffer at
its centroid, fed from the same input net, and the buffer moved to the
first group's centroid, so that every path keeps its number of stages. Two
passes split 16 and then 7 nets (the third found none); the balancing and
the rest of the flow followed unchanged up to 5_1_grt.

.. table:: Copies of long subtree nets' buffers against run C4

   ==================================  ==================  ==================
   figure                              C4                  copies
   ==================================  ==================  ==================
   4_cts: nets over 0.5 ns (placement) 8                   1
   4_cts: nets over 0.4 ns (placement) 21                  11
   4_cts: worst load slew (placement)  0.807 ns            0.534 ns
   5_1: clock nets over 0.5 ns         7                   6
   5_1: clock nets over 0.4 ns         19                  13
   5_1: worst clock load slew          0.756 ns            1.050 ns
   5_1: balancing target               4.383 ns            4.770 ns
   5_1: latest register arrival        4.859 ns            6.082 ns
   5_1: hold WNS before repair         -0.02 ns            -0.60 ns
   5_1: setup / hold after repair      +0.41 / +0.15 ns    +0.42 / +0.12 ns
   clock buffers                       2,869               2,802
   ==================================  ==================  ==================

The copies moved the wire to their input nets. The extractor's level-2 net
``clknet_2_0_0_u_extract/extract_clock``, whose children were split, read
0.687 pF and 1.05 ns on the global routes (it was not over 0.3 pF on either
estimate before), lane 1's gate drive net 0.498 pF, and two of the copies'
own nets 0.39 and 0.41 pF; the north tap's own net (two loads) stayed at
0.34 pF. On the placement estimate the split met its aim, but the routes
again gave back most of the gain and spread the register arrivals, as in
section 3. It was not taken.

10. Smaller leaves for the strip taps, and leaves of 6 or 7 (not taken)
=======================================================================

With leaves of 12 the builder ends the north tap's subtree after one level
(24 clusters, 12 a region, each first-level net over half the strip) and
the central tap's after two (44 clusters, 11 a region). Smaller clusters
for those two subtrees alone would give them one level more. The builder
takes one cluster size a call, so a scratch version of the tree stage
called it three times (north tap with clusters of 6, central tap with 7,
the rest with 12). The second call stopped in the builder's
characterization with CTS-0065 ("Normalized values in the LUT should be in
the range [1, 1023]"); with ``-wire_unit 13`` on every call it passed the
characterization, built the central tap's tree with segment lengths of 1
(30 and 10 in a single call) and then crashed with signal 11 in
``TritonCTS::placeDummyCell``. One call a session is what this build of
the builder serves; the per-net sizes were not pursued.

The whole tree with clusters of 6 and of 7 (``CTS_CLUSTER_SIZE``, the flow
otherwise at commit db331a5, C4's placed database, 3 threads each) gave
every subtree one level more on the placement estimate. Clusters of 7
stopped in stage 5_0_antennas: the first global route left 7 congested
cells, over the stage's limit of 5. Clusters of 6 reached 5_1_grt:

.. table:: Leaves of 6 against run C4 (leaves of 12)

   ==================================  ==================  ==================
   figure                              C4                  leaves of 6
   ==================================  ==================  ==================
   4_cts: nets over 0.5 ns (placement) 8                   2
   4_cts: nets over 0.4 ns (placement) 21                  12
   4_cts: worst load slew (placement)  0.807 ns            0.604 ns
   5_1: clock nets over 0.5 ns         7                   13
   5_1: worst clock load slew          0.756 ns            1.237 ns
   5_1: latest register arrival        4.859 ns            6.286 ns
   5_1: setup / hold before repair     -0.25 / -0.02 ns    -1.25 / -1.57 ns
   5_1: setup / hold after repair      +0.41 / +0.15 ns    +0.27 / +0.14 ns
   clock buffers and delay cells       2,869               3,370
   ==================================  ==================  ==================

The cells did not move between the tree stage and global routing: every
clock net's rectilinear spanning tree through its pins was the same length
at both stages. The wire did: ``clknet_leaf_128_u_extract/extract_clock``
spans 240 um and read 0.384 pF on the global routes (0.063 pF on the
estimate), ``clknet_2_0_0_u_extract/extract_clock`` 659 um and 0.608 pF
(0.173), ``clknet_4_6_0_u_extract/extract_clock`` 1,615 um and 0.770 pF
(0.398). The global router detours clock nets, held to met3 and met4, round
congestion in the central strip, and more clock buffers there make more of
it. On C4's routes the nets over the limit are long by their pins (for
example the north tap's east first level: 2,141 um and 0.502 pF), not
detoured. Neither size was taken.

11. Leaf buffers of the flow's own (taken)
==========================================

The builder sees the sinks of a root and halves its region until a region
holds 15 sinks or fewer; with its clusters of 12 that left the north tap
one level (24 clusters, 12 a region over half the strip), the central tap
two (44 clusters, 11 a region) and the lanes and engines similar last
levels of 8 to 12 leaves over a quarter or an eighth of their units. The
tree stage now puts leaf buffers of its own under every root with 24
registers or more (the two strip taps and the nine clock gates' nets)
before the builder runs: registers are grouped greedily from the west,
each group the nearest registers within 100 um of its first, and the group
size is the largest of 12 down to 4 whose leaf count the builder halves to
at most 10 a region (``CTS_LAST_LEVEL_SINKS``) with the level above at 17.5
or more. The leaf buffers are plain ``buf_8`` cells while the builder runs
(it skips a net that already drives a clock buffer, CTS-0105) and
``clkbuf_8`` after. clk_cfg and the roots with fewer registers keep the
builder's clusters.

A first trial gave only the north tap's registers leaves of 6 (44 leaves,
two levels above them): the north tap's first-level nets left the list,
the worst clock load fell from 0.756 to 0.588 ns and no register clock pin
was over 0.21 ns, but 7 clock nets were still over 0.5 ns (the central
tap's leaf parents, the extractor's and the lanes'). The trial of every
root, at the flow of commit fe1c0ed with the change (C4's placed database,
7 threads), chose groups of up to 7 for the north and central taps and the
engines, 9 for the formatter, 10 to 12 for the lanes and the extractor,
and the builder's last level then held 9 to 11 leaves in every subtree.

.. table:: Leaf buffers of the flow's own against run C4, stage 5_1_grt

   ==================================  ==================  ==================
   figure                              C4                  own leaves
   ==================================  ==================  ==================
   clock nets over 0.5 ns              7                   3
   clock nets over 0.4 ns              19                  10
   worst clock load slew               0.756 ns            0.670 ns
   register clock pins over 0.21 ns    12                  0
   worst register clock pin slew       0.216 ns            0.187 ns
   latest register arrival             4.859 ns            4.697 ns
   setup / hold before repair          -0.25 / -0.02 ns    -0.18 / -0.01 ns
   setup / hold after repair           +0.41 / +0.15 ns    +0.47 / +0.13 ns
   clock buffers and delay cells       2,869               3,005
   congested cells, first route        0                   0
   ==================================  ==================  ==================

The three nets still over 0.5 ns are a central-tap net at the third level
(``clknet_3_7_0_clk_trk_central_tap_net``, 0.430 pF, 0.670 ns), a lane 1
net above its leaves (0.331 pF, 0.512 ns) and the trunk's north-west net
(``clk_trk_north_west_net``, 0.339 pF, 0.521 ns, laid out by the stage
itself). Commit a127499 takes the change; release run C5 builds it from
stage 4_cts.
