<!-- ----------------------------------------------------------------------- -->
<!-- README.md: table of flow runs                                           -->
<!-- ----------------------------------------------------------------------- -->

# Runs

Each row is one run of the flow that decided something. Slack is at
ss_100C_1v60 with 5% OCV, 0.36 ns setup and 0.05 ns hold uncertainty and scan
flops in; before the clock tree the clocks are ideal. Area is the standard-cell
area from the last stage reached. Overflow and DRC count are blank where the
stage does not give them.

| Run | Commit | Stage reached | WNS (ns) | TNS (ns) | Hold WNS (ns) | Overflow | DRC | Cell area (um2) | Record |
|---|---|---|---|---|---|---|---|---|---|
| S1 | e4c3420 | synthesis | | | | | | 417,124 | `trial_synthesis.rst` |
| P1 | RTL of e4c3420 with uncommitted edits, before the cfg_rdata fix of 67c6e6d; flow as committed in 085ba23 | detailed placement | +1.06 | 0.00 | +0.06 (ideal clocks) | | | 0.495 mm2 after repair | `p1_first_placement.rst` |
| C1 | 568e81e | detailed placement, from a clean checkout | -0.12 | -0.13 | +0.06 (ideal clocks) | | | 0.684 mm2 cells and taps after repair | `c1_clean_checkout.rst` |
| R1 | 05f8069 and 59404fe, RTL before d11d08d | global route | +0.44 | 0.00 | +0.05 | 0 | | 632,341 um2 cells and taps | `r1_clock_and_routes.rst` |
| F1 | de669fe (RTL frozen at d11d08d), 14 threads after placement | GDS, whole sign-off | -0.171 | -0.658 | met | 0 | 0 router violations | 640,624 um2 cells and taps | `f1_first_signoff.rst` |
| F2 | 51121dc with 6ca0f4a (RTL with B1 and B2), 12 to 14 threads after placement | GDS, whole sign-off | +0.287 | 0.000 | -0.136 (tt) | 1 cell, one track | 0 router violations; 1,148 m3.6 min-area in sign-off DRC | 611,890 um2 cells and taps | `f2_closure.rst` |
| F3 | 721d479 from F2's placed database, 8 threads to global route and 14 after | GDS, whole sign-off | +0.317 | 0.000 | -0.461 (ss) | 1 cell | 0 router violations; 0 sign-off DRC faults | 646,060 um2 cells and taps | `f3_clock_and_repair_order.rst` |
| F5 | c363fcd, from an empty build folder, 8 threads in every stage | GDS from the routed database (post-route ECO stopped on RSZ-0074), whole sign-off | met at every corner (sign-off); +0.076 by the flow's extraction | 0.000 | +0.091 (flow's extraction); met at every corner (sign-off) | 0 | 0 router violations | 686,356 um2 cells and taps | `f5_route_order_and_eco.rst` |
| F6 | c0601c3 stage 5_3_eco on F5's routed database (stages before it F5's), 8 threads | GDS, whole sign-off | met at every corner (sign-off); +0.109 by the flow's extraction | 0.000 | +0.075 (flow's extraction); met at every corner (sign-off) | 0 | 0 router violations; 0 sign-off DRC faults | 692,325 um2 cells and taps | `f6_post_route_eco.rst` |
| F7 | 87f3faa and 497388e, stage 5_4_electrical on F6's post-route database (its 5_3_eco.odb rebuilt from F6's 6_final.odb by taking out the fill), 8 threads | stage 5_4 (one round), no finishing or sign-off | +0.039 by the flow's extraction | 0.000 | -0.447 (flow's extraction, 76 endpoints) | | 0 router violations | 120,270 cells with taps (F6: 120,327) | `f7_electrical_repair.rst` |
| C2 | 53ec643, then 24cea2f in the same folder; clean clone, empty build folder, 8 threads on 7 cores | first try: stage 5_0_balance (EST-0104); second try: stage 5_1 written, stopped in stage 5_2 (detailed routing) when the working session ended; continued as C3 | 5_1: +0.39 after repair | 0.00 | +0.12 after repair | 0 | | | `c2_clean_rebuild.rst` |
| T1 | studies on C2's databases (24cea2f), and on C4's placed database (sections 9 to 11), scratch copies of the flow, 4 to 8 threads | tree stage and global routes (level split, builder settings, router options, copies of long subtree nets' buffers); not a flow run | split to 5_1: +0.39 after repair | 0.00 | split to 5_1: -1.57 before repair | 0 | | 2,324 clock buffers with the split (C2: 2,190) | `t1_tree_levels_and_routes.rst` |
| C3 | 060eaa0 in C2's clone and build folder (stages to 4_cts C2's, same sources), 8 threads on 8 cores | stage 5_1 written (figures here); stopped in stage 5_2 (detailed routing) for C4 | 5_1: +0.43 after repair | 0.00 | +0.13 after repair | 0 | | | `t1_tree_levels_and_routes.rst` section 5 |
| C4 | 4d5a312 in the same clone and build folder (stages to 3_4 C2's, same sources), 8 threads on 8 cores; detailed routing restarted from 5_1 at 0a8a170 (no stage file changed) | stage 5_2 written (10,539 s); by the flow's extraction of the routed database: slew 392 pins over at ss and 122 at ff, capacitance 3, antenna nets 0; stopped in stage 5_3 for C5 | routed: +0.274 by the flow's extraction | 0.000 | routed: +0.069 | 0 | 0 router violations | 119,593 cells with taps (3,300 diodes) | `t1_tree_levels_and_routes.rst` section 7 |
| C5 | a127499 (leaf buffers of the flow's own) in the same clone and build folder (stages to 3_4 C2's, same sources), from stage 4_cts; stage 5_4 and after at aa30e5b, sign-off with the pending list of 8e232d4; 8 threads (sign-off -j 4) | GDS, whole sign-off of both revisions (`--record`), hand-off views of both. 5_1 as T1 section 11's trial to the digit; 5_2 (10,487 s): slew 298 / 114 pins at ss / ff by the flow's extraction, antenna 0; 5_4 (one round, 11,810 s): slew 76 / 0, capacitance 1, antenna 0; sign-off of the base: SIGNOFF OPEN, 28 passed, open: electrical (76 / 17 / 0 slew pins at ss / tt / ff, worst 0.938 ns; 1 SRAM output over capacitance); Revision B first built with renamed base diodes (1,440 disturbed cells, over the cap), rebuilt at b3c7d24: 169 disturbed cells, sign-off SIGNOFF OPEN, 29 passed, open: electrical (86 / 17 / 0 pins) | +0.085 by the flow's extraction; met at every corner and mode (sign-off) | 0.000 | +0.049 (flow's extraction); met at every corner and mode (sign-off) | 0 | 0 router violations; 0 sign-off DRC faults | 683,753 um2 cells and taps (118,658 cells with taps and diodes after 5_4) | `c5_release.rst` |
| T2 | aa30e5b with `ELECTRICAL_CLOCK_SPLIT=1`, stage 5_4 on a copy of C5's detailed routes (scratch folder, 6 threads); then the same stage on that result (4 threads) | stage 5_4 one round (slew 47 / 0 pins at ss / ff, capacitance 3, antenna 0); the second run crashed in its antenna repair on diode names; not a flow run | round 1: +0.077 by the flow's extraction | 0.000 | round 1: +0.043 (-0.522 before its hold repair) | | 0 router violations | round 1: 118,814 cells with taps | `f7_electrical_repair.rst` section 8 |
| C6 | 66c3da7 (stage 5_5_electrical, 12 threads) in C5's clone and build folder, stages to 5_4 C5's; finishing, Revision B (with 8ba9e2e's command net repair, 8 threads) and sign-off at 0a5f65e | GDS, whole sign-off of both revisions (`--record -j 4`), hand-off views of both. 5_5 (second electrical round, clock nets split, 10,939 s): slew 76 → 18 / 0 pins at ss / ff by the flow's extraction, capacitance 2, antenna 0; sign-off of the base: SIGNOFF OPEN, 28 passed, open: electrical (18 / 0 / 0 slew pins at ss / tt / ff, worst 0.571 ns; 2 SRAM outputs over capacitance); Revision B: 191 disturbed cells, sign-off SIGNOFF OPEN, 29 passed, open: electrical (the base's misses only) | +0.083 by the flow's extraction; +0.082 at sign-off, met at every corner and mode | 0.000 | +0.046 (flow's extraction); +0.049 (ff) at sign-off, met at every corner and mode | 0 | 0 router violations; 0 sign-off DRC faults | 685,304 um2 cells and taps (118,641 cells with taps and diodes after 5_5) | `c6_second_round.rst` |
| C7 | 22a9818 (stage 5_6_electrical, 4 threads) in a clone with a copy of C6's build folder, stages to 5_5 C6's | round 3 listed 27 nets over 0.45 ns and changed 25 cells (62 nets to route again), leaving the worst net (`transport_data_1[25]`, a flop at its largest drive into near loads) unchanged; stopped by hand in its first detailed route, since the stage's script changed (header) and stage 5_7 was added | | | | | | | `c6_second_round.rst`, section 6 |
| C8 | b98ff11 (stage 5_6_electrical, 14 threads; a first start at 10 threads ended with the working session) and b9c8e4c (stage 5_7_electrical_eco with the exact SRAM output check, 14 threads) in C7's clone and build folder, stages to 5_5 C6's; sign-off and Revision B at f943b73 | GDS, whole sign-off of both revisions (`--record -j 4`), hand-off views. 5_6 (third round, 8,465 s): slew 18 → 3 / 0 pins at ss / ff, SRAM outputs over 2 → 2 (exact check); 5_7 first run (b98ff11): 0 / 0 by its figures, but the sign-off found lane 2 `dout0[23]` at 28.06 fF, under 1 fF over and so missing from the violator list; 5_7 again (b9c8e4c, 4,879 s): pass 1 slew 0, one SRAM output pushed over, pass 2 buffered it and disturbed an extractor clock split net (11 pins, 0.585 ns at ss at sign-off); sign-off of the base: SIGNOFF OPEN, 28 passed, open: electrical (that net only; every SRAM output within its limit); Revision B rebuilt on it: 177 disturbed cells, SIGNOFF OPEN, 29 passed, open: electrical (the base's net and one command net segment, 0.512 ns); hand-off views of both read back | +0.083 by the flow's extraction | 0.000 | +0.013 (flow's extraction) | 0 | 0 router violations | 118,666 cells with taps and diodes after 5_7 | `c8_electrical_eco.rst` |
| C9 | 44a9e4d (stage thread counts of C8 by default) in a clean clone with an empty build folder, 8 threads to 5_4, 12 in 5_5, 14 after; Revision B (ECO scripts of 21ebf4b), own checks, sign-off (`--record -j 4`) and hand-off at d397932 | GDS, whole sign-off of both revisions, hand-off views of both read back. Every stage report equals C5's (to 5_4), C6's (5_5) and C8's (5_6, 5_7) to the digit; 5_2 8,039 s, 5_4 8,001 s, 5_5 6,582 s, 5_6 3,641 s, 5_7 2,324 s; sign-off of the base: SIGNOFF OPEN as C8's (27 passed in the clone, lock passed in the working copy; open: electrical, the same 11 pins at ss on one extractor clock net, worst 0.585 ns); Revision B: 187 disturbed cells, worst command net 0.362 ns by the flow's extraction, SIGNOFF OPEN (28 passed in the clone, lock passed in the working copy; open: electrical, the base's 11 pins only, worst 0.583 ns) | +0.083 by the flow's extraction; +0.082 at sign-off, met at every corner and mode | 0.000 | +0.013 (flow's extraction); +0.048 (ff) at sign-off, met at every corner and mode | 0 | 0 router violations; 0 sign-off DRC faults | 118,666 cells with taps and diodes after 5_7 | `c9_rebuild.rst` |
| T3 | 326653e, then 21ebf4b (corner repeaters in the channels): Revision B on a copy of C9's detailed routes (5_2), 6 threads; a study, not a Revision B build | Revision B final stage. Worst command net slew on the flow's extraction 0.467 ns with the base's estimate and margins alone, 0.350 ns with the corner repeaters; 184 and 186 disturbed cells; command setup +2.24 ns (21ebf4b) | | | | | | | `rb_revision_b.rst` section 10 |
| T4 | d397932 (ECO scripts of 21ebf4b): Revision B on a copy of C9's first electrical round (5_4), 3 threads; a study, not a Revision B build | Revision B final stage. Worst command net slew on the flow's extraction 0.350 ns (114 nets, 0 over a limit); 187 disturbed cells; command setup +2.21 ns | | | | | | | `rb_revision_b.rst` section 10 |
