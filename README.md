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

The best routed design is run C6 (`runs/c6_second_round.rst`): release
1.0's run C5 (commit b3c7d24, section Status) with a second electrical
round, Revision B (the I/O ECO) rebuilt from it, and the hand-off views of
both, built up to commit 0a5f65e. **The design is not signed off**: both
sign-off runs end SIGNOFF OPEN with slew (18 pins at the slow corner) and
two SRAM outputs' capacitance open, as listed below (section Status) and in
`signoff/pending`; every other check passes (28 for the base, 29 for
Revision B), setup and hold at every corner and mode, antenna, DRC and LVS
among them. The own register skew limit (300 ps) is not met either. RTL
freeze is declared (section Status).

![Layout](runs/layout.png)

The picture shows run C6's routed database after the second electrical
stage and before fill: four lane banks in the north row, the engine state banks and the
calibration table in the south row, logic in red and flops in blue. `make
picture` draws it. `runs/revb_pins.png` shows Revision B's south-edge pins and
command routes on its database rebuilt on C6 (`make revb-picture`).

## Targets and results

The table below compares the specification's targets with run C6's
measurements. Unless another source is named, figures come from run C6
(`runs/c6_second_round.rst`): run C5's clone and build folder (stages up
to 5_4_electrical C5's: `make signoff` in a clean clone, stages up to
detailed placement run C2's, the tree stage to detailed routing at commit
a127499, the first electrical stage at aa30e5b, 8 threads), the second
electrical stage 5_5 and finishing at commit 66c3da7 (12 threads),
Revision B with the pin stage of 8ba9e2e; sign-off by `signoff run
--record -j 4` at 0a5f65e
(`runs/signoff/c6_signoff.txt`), at ss_100C_1v60 with 5% OCV and extracted
parasitics unless a corner is named.

| Target | Limit | Measured, base revision | Source |
|---|---|---|---|
| clk_trk setup | 12.0 ns period, slack at least 0 | +0.082 ns at ss (engine 0 operand select into multiplier 1); met at every corner and mode | sign-off slack, C6 (36 of 36 items) |
| Hold, all corners and modes | slack at least 0 | +0.049 ns worst (ff, a scan data input in the formatter) | sign-off slack, C6 |
| Scan shift at 25 MHz | setup slack at least 0 | +3.41 ns at ss | sign-off slack, shift mode, C6 |
| Port registers within the mean clock arrival | 0.5 ns (with macros) | 0.416 ns at ss, 0.202 ns at tt, 0.122 ns at ff (clk_trk) | sign-off clocks, C6 (16 of 16 items) |
| Clock pin slew at tt_025C_1v80 | 150 ps | 109.58 ps worst, 0 of 5,359 pins over | sign-off clocks, C6 |
| Slew | 0.5 ns | 18 pins over at ss (worst 0.571 ns), 0 at tt, 0 at ff; not met | sign-off electrical, C6 |
| Capacitance | Liberty limits, SRAM outputs 27.56 fF | 2 SRAM outputs over (lane 2 `dout0[12]` and `dout0[9]`, 33.94 fF at ss, 31.00 fF at tt); not met | sign-off electrical, C6 |
| Antenna | none | 0 nets | sign-off antenna, C6 |
| update_cycles | at most 1,264 | 1,050 | sign-off goals (bench workload run), C6 |
| set_cycles | at most 80 | 73 | sign-off goals (bench workload run), C6 |
| latency_cycles | at most 32 | 26 | `make latency` beside C6 (RTL unchanged since d11d08d's findings B1 and B2) |
| RTL line and branch coverage | 90% | 98.9% lines, 97.3% branches | sign-off coverage, commit a8e0e08 (3 of 3 items passed again in C6) |
| Utilization | 46% | 50.34% routed (cells and taps with macros, fill and decap left out) | `make utilization`, C6 |
| Outline | frozen, die 4,467,700 to 4,512,600 um2 | core 3,623.88 x 1,210.40 um, die 3,644.12 x 1,232.16 um (4,490,139 um2) | sign-off goals, C6 |
| Scan chains | every flop, 7 + 1 chains, no SRAM access in shift | 5,359 flops, chains of 747 to 748 and 129, all flushed; every SRAM select at 1 | `make scan-shift`, C6 netlist |
| Control outputs after reset | never unknown | known at every edge from the fifth after reset | `make reset-sim`, C6 netlist |
| clk_trk insertion delay | 4.1 ns ss, 1.5 ns ff, within 15% (specification, section 9.3, from the tree's levels) | 4.090 ns ss, 1.490 ns ff (register mean, each corner on its own extraction) | `make clock-tree`, C6 |
| Register clock skew (own limit) | 300 ps | 0.866 ns ss, 0.313 ns ff; every macro clock pin within 0.237 ns of the register mean; not met | `make clock-tree`, C6 |
| IR drop | 3% per rail | 0.550% (9.91 mV), fed at both ends of every met5 strap | sign-off ir, C6 |
| DRC and LVS | clean | DRC passed (3 of 3 items), LVS matched (SRAMs as the kit's black boxes), routing passed | sign-off drc, lvs and routing, C6 |
| Power (workload run) | | 102.53 mW at tt (53.9 mW of it in the SRAMs) | sign-off power, C6 |
| Mutation check | the sign-off's bar | passed, with four surviving mutants noted (2, 91, 93, 108; argued equivalent, not proven) | sign-off mutants, C6 |

Revision B, built from C6's final database with the ECO of commit 0a5f65e
(`runs/rb_revision_b.rst`, section 8) and signed off by `signoff run
signoff/btk_revb.toml --record -j 4` (`runs/signoff/c6_revb_signoff.txt`):

| Target | Limit | Measured, Revision B | Source |
|---|---|---|---|
| Disturbed standard cells | at most 1,000, no flop added, tree unchanged | 191 (53 added, 101 removed, 12 resized, 25 moved); no flop, clock-tree cell or macro changed; only the 22 command pins moved | `make eco-compare` (`runs/signoff/c6_revb_eco_compare.txt`); sign-off frozen (8 of 8 items) and goal eco_cells: 166 (at most 1,000), as the frozen check counts them |
| Command output budget | 6.6 ns | +2.35 ns setup, +0.52 ns hold at ss (ECO's own report) | `build/revb/logs/revb_final.log` |
| Revision B port budgets | exactly 6.6 ns on `cmd_*` and `smp_ready`, 5.4 ns on the sample inputs | 121 functional-mode port delays at those budgets, the rest as the base | `make revb-sdc-check` |
| Setup and hold | slack at least 0 | +0.076 ns setup at ss, +0.049 ns hold worst (ff); met at every corner and mode | sign-off slack |
| Slew | 0.5 ns | the base's 18 pins over at ss (worst 0.571 ns), 0 at tt and ff; no command net over; not met | sign-off electrical |
| Capacitance | Liberty limits | the base's two SRAM outputs; not met | sign-off electrical |
| Antenna, DRC, LVS | none, clean | antenna 0 nets; DRC passed (3 of 3 items); LVS matched (SRAMs as black boxes) | sign-off antenna, drc, lvs |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN btk_revb: 29 passed; open: electrical | `runs/signoff/c6_revb_signoff.txt` |

## Status

RTL freeze is declared at commit d11d08d. After it, two RTL changes landed
with review findings as their reason (commit 0b43ac4): every SRAM chip
select is held inactive while `scan_en` is high (B1), and the state banks'
unused port 1 clock is tied low (B2). The outline is written as numbers in
the floorplan (B3).

**Closure.** Each run that decided something has a record in `runs/` and a
row in the run table (`runs/README.md`). In short: run F2 correlated the
placement estimate with global routing and closed setup; F3 and F5 laid the
clock tree out from the floorplan and moved the antenna repair ahead of the
clock balancing (F5: setup and hold met at every corner); F6 added a
post-route repair, after which setup, hold, port register skew, clock pin
slew and capacitance passed at sign-off, with slew (504 pins at ss, worst
1.80 ns) and one antenna net open; F7 and the stage
5_4_electrical chose each slew repair on the extraction of the detailed
routes; study T1 traced the clock tree's slew misses to its heavy levels
and the global router's detours and led to routes with `-resistance_aware`
and leaf buffers of the flow's own; runs C2 to C4 were release runs
overtaken by those fixes; run C5 (release 1.0) took slew to 76 pins at
ss with one electrical round; run C6 ran a second round on C5's result
(stage 5_5_electrical, with the clock tree's slow nets split and the diode
names held so that a round can follow a round) and took it to 18.

**Open** (the sign-off misses are also in `signoff/pending`):

- Slew: 18 pins over 0.5 ns at ss (none at tt or ff), worst 0.571 ns, on
  8 nets (run C6's record, section 2): two extractor transport flops whose
  outputs carry hold buffers of the second round, that round's own
  repeater into a lane 1 SRAM input and one of its buffer splits, whose
  routed wires came out longer than placed, a `nor2_1` in engine 1, the
  lane 0 address bit 7, a lane 0 clock net that the round split and one of
  its clock buffer copies. The rounds so far cut the slow pins about
  fourfold each (298, 76, 18), but the worst net, the extractor's
  `transport_data_1[25]`, is of a kind that the round leaves: its flop is
  already at its largest drive and slow at its own pin, and its loads are
  too near for a repeater (run C7's log, C6 record section 6).
- Capacitance: two lane 2 SRAM outputs (`dout0[12]` and `dout0[9]`,
  33.94 fF at ss for 27.56) that grew over the limit when the second round
  rerouted their neighbours, as `dout0[29]` did in the first.
- Own register skew limit (300 ps): 0.866 ns at ss, 0.313 ns at ff.
- Four mutants survive the bench (the mutation check passes with them
  noted: 2, 91, 93 and 108 in C6). Of the five in C5's sign-off, mutant 101
  is caught by the bench run `answer` added after the release run (commit
  7b395cf); the other four are argued equivalent at the ports, without
  proof (run C5's record, section 4).

A third electrical stage, 5_6_electrical (the same round on 5_5's
database), and after it an ECO stage, 5_7_electrical_eco (a buffer beside
a slow driver that is at its largest drive, and at each SRAM output over
capacitance), are in the flow, and the final stage reads 5_7. Neither has
run in full: both run as run C8 in a copy of C6's build folder, and 5_7
ran dry on C6's 5_5 database (C6 record, section 6). Run C6's
figures are those of the flow at 0a5f65e, whose final stage reads 5_5.

**Revision B** (`eco/`, `signoff/btk_revb.toml`, `runs/rb_revision_b.rst`,
sections 7 and 8) is built from the base's final database. On C5 its first
build failed its cap (1,440 disturbed cells) because its pin stage renamed
619 base diodes to close the gaps in their numbering; the gaps are now
held with placeholders while `repair_antennas` runs
(`flow/antenna_names.tcl`). On C5, rebuilt so, two of its command nets
were just over the slew limit; the pin stage now keeps every command net
within 500 um of wire (commit 8ba9e2e). Rebuilt on C6, it disturbs 191
standard cells (53 added, 101 removed, 12 resized, 25 moved; no flop,
clock-tree cell or macro), moves only the 22 command pins, and gives the
command ports +2.35 ns of setup slack at ss by its own report. Its
sign-off ends SIGNOFF OPEN btk_revb with 29 checks passed (frozen, slack,
DRC and LVS among them) and electrical open on the base's misses only.

**Hand-off.** `make handoff-base` and `make handoff-revb` wrote the views
of both revisions from C6's databases and read every one back
(`runs/handoff_readback.rst`, section H4; C5's views in section H3);
`doc/integration.rst` gives their figures.

**Release 1.0** is commit b3c7d24 (tag `release-1.0`). Its databases,
views and sign-off runs are run C5's, in the release clone's build folder:
every stage was built by `make` from files whose content equals that
commit's (stages up to 3_4 from run C2's identical sources, 4_cts to 5_2 at
a127499, 5_4 and after at aa30e5b; the flow files did not change after
them). The base sign-off of that `make signoff` was stopped, because the
pending list still held run F6's antenna rows, and run again with the list
of 8e232d4; Revision B was rebuilt with the ECO fix of b3c7d24 and signed
off after it. No rebuild from an empty build folder at that commit has
been run (about 11 hours here). Neither revision is signed off, so
`signoff run --release` was not run. Commits after b3c7d24 up to 487bee9
change only records, the pending rows' wording and the bench (run
`answer`, commit 7b395cf). From 66c3da7 on, the flow has further
electrical stages and Revision B a shorter command net repair (runs C6 and
C7); they are not part of release 1.0. Synthesis now signs only
`design.json`'s source list, so a new bench run no longer rebuilds the
layout.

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
with its failing case (`make ci-gate`). `.ci/run` on a clean clone with an
empty HOME passed in 741 s at commit f531d1d (8 cores, beside other runs).

The whole flow and the sign-off are separate targets:

| Target | Result |
|---|---|
| `make place` | placed and stitched database, `build/btk/3_place.odb` |
| `make cts`, `make grt`, `make route`, `make eco`, `make electrical`, `make electrical-second`, `make electrical-third`, `make electrical-eco`, `make final` | clock trees and repair, balancing and global routes with repair, detailed routes, post-route repair on the placement estimate (5_3_eco, a study off the path to the final database), slew, SRAM output capacitance and antenna repair chosen on the extraction of the detailed routes (5_4_electrical), a second and a third such round, each on the round before (5_5 and 5_6, clock nets split), an ECO for the kinds of miss that the rounds leave (5_7_electrical_eco), fill with the final netlist and SPEF |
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
