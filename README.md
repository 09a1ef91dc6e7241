<!-- ----------------------------------------------------------------------- -->
<!-- README.md: beam tracker block, status and build                         -->
<!-- ----------------------------------------------------------------------- -->

# Fagaras-BTK beam tracker

`btk` tracks the phase and phase rate of each of the 256 elements of one
antenna tile of a Ku-band satcom terminal and sends one 12-bit phase command
per element and interval to the beam-steering controller. Four correlator
lanes accumulate the element samples against the tile's reference, a CORDIC
extractor turns the finished sums into magnitude and phase, two Kalman engines
update the tracks, and a formatter adds each element's calibration offset. The
block is one flat level in sky130hd at 83.3 MHz with seven OpenRAM SRAMs.
It is routed to GDS five times (runs F1, F2, F3, F5 and F6) and is not
signed off: the whole sign-off run on F6 ends SIGNOFF OPEN with slew and one
antenna net open, as listed below (section Status); setup and hold pass at every corner
and mode. Revision B, the I/O ECO, is built on F6's database (section
Status). RTL freeze is declared (section Status).

![Layout](runs/layout.png)

The picture shows the routed database of run F6 (`runs/README.md`) before
fill: four lane banks in the north row, the engine state banks and the
calibration table in the south row, logic in red and flops in blue. `make picture` draws it.
`runs/revb_pins.png` shows Revision B's south-edge pins and command routes on F6's database (`make revb-picture`).

## Targets and results

The table below compares the specification's targets with the latest
measurements. Sign-off figures come from the whole `signoff run --record` on
run F6 (`runs/signoff/f6_signoff.txt`): stages up to detailed routing of run
F5 (flow of commit c363fcd from an empty build folder, RTL with findings B1
and B2 of commit 0b43ac4), then the post-route ECO stage and finishing of
commit c0601c3 (flow files otherwise unchanged), 8 threads in every stage,
at ss_100C_1v60 with 5% OCV and extracted parasitics unless a corner is
named. Report excerpts are in `runs/signoff/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_trk setup | 12.0 ns period, slack at least 0 | met at every corner and mode (`slack`: 36 of 36 items passed); +0.109 ns by the flow's own extraction | sign-off slack, F6 |
| Hold, all corners and modes | slack at least 0 | met at every corner and mode; +0.075 ns worst by the flow's own extraction (slow and fast corners) | sign-off slack, F6; `build/btk/reports/post_route.txt` |
| Scan shift at 25 MHz | setup slack at least 0 | met (shift mode items of the same check) | sign-off slack, shift mode, F6 |
| Port registers within the mean clock arrival | 0.5 ns (with macros) | met | sign-off clocks, F6 (16 of 16 items passed) |
| Clock pin slew at tt_025C_1v80 | 150 ps | met (the one pin over it on F5, 172.94 ps, moved to a leaf by the post-route ECO) | sign-off clocks, F6 |
| Slew | 0.5 ns | 504 pins over at ss (worst 1.795 ns, `track_element[0]` into the formatter and register file; 5.86 ns on F5), 145 at tt, 96 at ff; not met | sign-off electrical, F6 |
| Capacitance | Liberty limits, SRAM outputs 27.56 fF | met (2 SRAM outputs over on F5, buffered at the pin) | sign-off electrical, F6 |
| Antenna | none | 1 net, clock net `clknet_leaf_8_u_extract/extract_clock` (met1 ratio 519.58 for 400); not met | sign-off antenna, F6 |
| update_cycles | at most 1,264 | 1,050 | bench workload run |
| set_cycles | at most 80 | 73 | bench workload run |
| latency_cycles | at most 32 | 26 | bench and `make latency` (RTL, run at F2's commit; RTL unchanged since) |
| RTL line and branch coverage | 90% | 98.9% lines, 97.3% branches | sign-off coverage, commit a8e0e08 |
| Utilization | 46% | 50.50% routed (cells and taps with macros, fill and decap left out) | `make utilization`, F6 |
| Outline | frozen, die 4,467,700 to 4,512,600 um2 | core 3,623.88 x 1,210.40 um, die 3,644.12 x 1,232.16 um (4,490,139 um2) | F6, sign-off goals |
| Scan chains | every flop, 7 + 1 chains, no SRAM access in shift | 5,359 flops, chains of 747 to 748 and 129, all flushed; every SRAM select at 1 | `make scan-shift`, F6 netlist |
| Control outputs after reset | never unknown | known at every edge from the fifth after reset | `make reset-sim`, F6 netlist |
| clk_trk insertion delay | 4.6 ns ss, 1.7 ns ff, within 15% (specification, section 9.3, derived from the tree's levels) | 4.62 ns ss, 1.68 ns ff (register mean, each corner on its own extraction) | `make clock-tree`, F6 |
| Register clock skew (own limit) | 300 ps | 1.006 ns ss, 0.321 ns ff (latest: an extractor transport register on a slow leaf, 5.20 ns); all 12 macro clock pins within 0.5 ns of the register mean (worst +0.460 ns, lane 1 bank); not met | `make clock-tree`, F6 |
| IR drop | 3% per rail | passed, fed at both ends of every met5 strap | sign-off ir, F6 |
| DRC and LVS | clean | DRC passed (3 of 3 items), LVS matched (SRAMs as the kit's black boxes), routing passed | sign-off drc, lvs and routing, F6 |
| Power (workload run) | | power check passed, 102.09 mW | sign-off power, F6 |
| Revision B disturbed cells | at most 1,000, no flop added, tree unchanged | 197 on F6's database (42 added, 88 removed, 12 resized, 55 moved), no flop or clock-tree cell changed, only the 22 command pins moved (`runs/signoff/f6_revb_eco_compare.txt`); Revision B's sign-off on F6: frozen passed, only the base's slew and antenna net open | `make eco-compare` |

## Status

RTL freeze is declared at commit d11d08d. After it, two RTL changes landed
with review findings as their reason (commit 0b43ac4): every SRAM chip
select is held inactive while `scan_en` is high (B1), and the state banks'
unused port 1 clock is tied low (B2). The outline is now written as numbers
in the floorplan (B3).

Run F2 resynthesized the netlist (70,432 cells) and ran the whole flow with a
clock tree built from the floorplan, balancing on the placement estimate and
on global routes, a correlated placement estimate and the kit's extraction
rules (`runs/f2_closure.rst`); setup closed there.

Run F3 (`runs/f3_clock_and_repair_order.rst`) redid the stages from the
clock tree on F2's placement and closed the antenna check, but left hold,
slew and capacitance, port register skew and clock pin slew open; its engine
0 branch came out 0.9 ns late on the routes.

Run F5 (`runs/f5_route_order_and_eco.rst`) is the whole flow of commit
c363fcd from an empty build folder. It adds a clock buffer after each
multi-load clock gate, a branch of its own for the calibration table's
south-facing clock pin and leaves of 24 registers to the tree, and runs the
antenna repair on fresh global routes ahead of the clock balancing, which,
with the electrical repair, then works on the routes so kept. On its routed
database setup and hold pass at every corner and mode; its post-route ECO
stage stopped on RSZ-0074.

Run F6 (`runs/f6_post_route_eco.rst`) is the post-route ECO stage of commit
c0601c3 on F5's routed database, then finishing and the whole sign-off. The
ECO now repairs on the placement estimate (the stored global routes missed
11,256 pins after detailed routing), takes the wires off the changed nets
before the incremental global route, buffers the SRAM outputs over
capacitance and moves the one register clock pin over the slew limit to its
nearest leaf. Setup, hold, port skew, clock-pin slew and capacitance pass at
sign-off. Open, each in `signoff/pending` with its figure: slew (504 pins at
ss, worst 1.795 ns, down from 5.86 ns; about half are antenna diodes added by
the ECO's own antenna rounds after its electrical repair, and the worst are
nets whose routes are far longer than their pins' distance) and one antenna
net on an extractor clock leaf. The own register skew limit (300 ps) is not
met (1.006 ns at ss; an extractor subtree). The ECO stage takes 4.3 hours on
this machine (four detailed routes of the whole design), so a full rebuild
to GDS takes about 8.5 hours. The design is not signed off.

Revision B (`eco/`, `signoff/btk_revb.toml`, `runs/rb_revision_b.rst`) was
built and judged on F1's database, and built on F5's and compared with it
(175 disturbed cells, `make eco-compare` passed). Its sign-off on F5's
database (`runs/signoff/f5_revb_signoff.txt`) failed on frozen, because the
exception list named four cells that the route stage had given back their
base size and place; the list is now written at the final stage from the
cells that really differ, and Revision B was rebuilt on F6's database
with it. It showed the base's open classes (slew, one antenna net, the clock
pin since moved) and passed every other check but record, whose cell area
differs from the last recorded Revision B run. On F6's database it is built
(`make revb`, frozen exceptions 148 of 155 candidates) and compared with the
base (197 disturbed cells, `make eco-compare` passed); its sign-off run
(`runs/signoff/f6_revb_signoff.txt`) passes frozen, slack, clocks, LVS and
the eco_cells goal, with the base's slew and antenna net open; drc: PASS (3 of 3 items passed);
verdict: SIGNOFF OPEN btk_revb (not signed off): 28 passed; open: antenna, electrical; not applicable: rebuilt, levels, faults, record. `make handoff` wrote the views of both
revisions from F6 and read every one back (`runs/handoff_readback.rst`,
section H2); `doc/integration.rst` gives their figures. Release 1.0 is not
made: the base is not signed off, and no clean checkout's `make signoff` has
been run (a full rebuild takes about 8.5 hours here).

Run F7 (`runs/f7_electrical_repair.rst`) is a new stage, 5_4_electrical,
on F6's post-route database: it chooses each repair on the extraction
(clock buffers copied, repeaters halfway along long nets, drivers resized,
tie cells split, diodes taken off rebuilt nets) and reroutes only the changed
nets. Its one round (3 h 15 min) took slew from 501 to 142 pins at the slow
corner and cleared the antenna net, but the clock buffer copies moved
register arrivals by up to 1.2 ns and hold failed (-0.447 ns, 76 endpoints
by the flow's extraction), with new slew and capacitance misses on hold
buffers. F7 was neither finished nor signed off, and F6 remains the
reference for every figure here. Since commit 0530188 the stage leaves the
clock tree's nets to the tree stage (ELECTRICAL_CLOCK_SPLIT = 0) and is on the
path to the final database. A dry run of its first round on F6's post-route
database (edits and legalization, no routing) then changed 67 cells and left
152 nets to route again, against F7's 474 and 957, with setup +0.11 ns and
hold +0.08 ns on the extraction and no hold buffer added
(`runs/f7_electrical_repair.rst`, section 6); the clock nets over the limit
(16 on F6's tree) stay until the tree stage builds them under it. Since
commit 6474299 the stage reads the detailed routes itself and also buffers
the SRAM outputs over capacitance, and the post-route stage 5_3_eco (4.3
hours on F6) is off the path. Run on a copy of C4's detailed routes
(scratch folder, 7 threads, 2.3 hours for one round), it took slew from 392
to 177 pins at ss and from 122 to 0 at ff, capacitance from 3 to 1 pin, with
no antenna net, setup +0.245 ns and hold +0.057 ns by the flow's extraction;
12 of the 26 nets left are C4's clock tree nets, the others data nets just
over the limit, so the stage now runs up to two rounds
(`runs/f7_electrical_repair.rst`, section 7).

A clean clone's `make signoff` (run C2, `runs/c2_clean_rebuild.rst`),
started as the release run, matched run F5 byte for byte up to detailed
placement and then diverged at the clock tree: the balancing ordered the port
registers by the memory address of their handles, and a later balancing round
stopped on EST-0104. Both are fixed in commit 24cea2f, after which two runs of
the clock tree stage wrote identical databases. Runs F5 to F7 were built with
the old order, so no rebuild from the present flow gives their databases; the
release run builds its own. C2 stopped in stage 5_2 (detailed routing) at the
end of a working session.

Study T1 (`runs/t1_tree_levels_and_routes.rst`) traced the clock-tree slew
misses to the tree stage and the global routes. Splitting the tree's heavy
levels in the tree stage cleared them on the placement estimate (worst 0.744
to 0.317 ns) but not on the global routes (18 to 10 nets over 0.5 ns, with
the balancing target up from 5.59 to 7.01 ns and hold before repair down to
-1.57 ns), and was not taken. The global router laid clock nets on met1 and
met2 despite the met3-met4 clock range; its `-resistance_aware` option moves
them up (fresh routes of C2's tree: 17 to 13 nets over 0.5 ns, latest
register clock 5.36 to 4.72 ns, setup -0.36 to -0.16 ns, hold -0.66 to
-0.12 ns), and since commit 060eaa0 every route of the flow takes it. Release
run C3 continues C2's folder at that commit from stage 5_0_antennas. At
global routing it reads 14 clock nets over 0.5 ns against C2's 18, the worst
0.77 ns against 1.67, a balancing target of 4.46 ns against 5.59 and hold
before repair +0.03 ns against -0.67. Leaves of 12 registers instead of 24
(commit 4d5a312) halved the rest at global routing (7 clock nets over 0.5
ns, 12 register clock pins over 0.21 ns against 71), so C3 was stopped in
detailed routing and release run C4 rebuilds from the tree stage at that
commit; it was in progress when this was written (detailed routing, cut
once by the end of a working session and started again), and F6 stays the
reference for every figure above. A further tree-stage trial, copies of the
buffers of long subtree nets at their loads' centroids (T1, section 9),
cleared the placement estimate but read worse than C4 at global routing (6
clock nets over 0.5 ns, worst 1.05 ns, latest register clock 6.08 ns against
4.86) and was not taken; so were leaves of 6 (13 clock nets over 0.5 ns:
the router detours clock nets round the central strip's congestion) and
leaves of 7 (global routing overflowed). Leaf buffers of the flow's own under
every tap and clock gate, grouped so that the builder's last level holds
about ten leaves (commit a127499, T1 section 11), read at global routing 3
clock nets over 0.5 ns against C4's 7 (worst 0.670 ns against 0.756), no
register clock pin over 0.21 ns against 12, and setup and hold after repair
+0.47 and +0.13 ns. C4, whose detailed routes were clean (by the flow's
extraction: slew 392 pins over at ss, 0 antenna nets, setup +0.274 ns, hold
+0.069 ns), was stopped in its post-route stage, and release run C5 builds
the new tree from stage 4_cts in the same clone and folder. At global
routing it matched the trial to the digit printed; it was in detailed
routing when this was written. Its next stages are 5_4_electrical on the
detailed routes, finishing, sign-off, Revision B and the hand-off
(`make signoff` resumes from the last stage written).

The design is one level: every unit is flattened into `btk`, and no unit is
hardened as a partition of its own, so flat timing across a hierarchy of
partitions does not apply. Sign-off times the whole block flat.

## Build and test

The test command, which CI runs, is:

    make test

It runs the model's unit tests, `signoff run signoff/btk.toml --only
lock,design,bench,coverage,mutants`, the SRAM select check in RTL with its failing case (`make select-check`), synthesis and the flow through global
placement and scan stitching with the constraint, grid and floorplan checks
(`make ci-place`), `signoff run --early` on a legalized copy of that
placement, and the scan shift and four-state reset runs on its netlist, each
with its failing case (`make ci-gate`).

The whole flow and the sign-off are separate targets:

| Target | Result |
|---|---|
| `make place` | placed and stitched database, `build/btk/3_place.odb` |
| `make cts`, `make grt`, `make route`, `make eco`, `make electrical`, `make final` | clock trees and repair, balancing and global routes with repair, detailed routes, post-route repair on the placement estimate (5_3_eco, a study off the path to the final database), slew, SRAM output capacitance and antenna repair chosen on the extraction of the detailed routes (5_4_electrical), fill with the final netlist and SPEF |
| `make gds` | `build/btk/6_final.gds` with the SRAM layouts merged |
| `make handoff` | per revision in `build/handoff/base` and `build/handoff/revb`: GDS, netlist, SPEF and standalone SDC per corner, abstract LEF, Liberty at ss, tt and ff, each read back |
| `make revb` | Revision B from the routed base database, in `build/revb/` |
| `make signoff` | both revisions built, then `signoff run` on `signoff/btk.toml` and `signoff/btk_revb.toml` |
| `make scan-shift reset-sim` | flush of all eight scan chains and the four-state reset run on `build/btk/6_final.v` |
| `make utilization clock-tree latency` | utilization, clock skew and insertion delay per corner, command latency |
| `make picture` | `runs/layout.png` |

Each stage writes its database under `build/btk/` and is redone when the
content of one of its sources changes. Every own check has a `-bad` target
that must see it fail on a broken input kept in `tests/cases/`.

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, KLayout, the sky130A kit with `sky130_fd_sc_hd` and the
`sky130_sram_macros` in `$PDK_ROOT`, and Python 3 with pytest, which `.ci/run`
installs.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | self-checking testbench |
| `model/` | bit-accurate reference model |
| `tests/` | model tests, case generator, generated cases, failing cases of the own checks, gate-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the floorplan, grid, scan, placement, clock tree, routing, finishing and hand-off stages |
| `scripts/` | own checks and measurements, power sources, layout picture |
| `signoff/` | sign-off configuration, static drop sources and the locked limits |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and sign-off report excerpts |
