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

Release 1.0 (commit b3c7d24, section Status) is run C5
(`runs/c5_release.rst`): the base revision built by `make signoff` in a
clean clone, Revision B (the I/O ECO) built from it, and the hand-off views
of both. **The design is not signed off**: both sign-off runs end SIGNOFF
OPEN with slew and one SRAM output's capacitance open, as listed below
(section Status) and in `signoff/pending`; every other check passes (28 for
the base, 29 for Revision B), setup and hold at every corner and mode,
antenna, DRC and LVS among them. The own register skew limit (300 ps) is
not met either. RTL freeze is declared (section Status).

![Layout](runs/layout.png)

The picture shows run C5's routed database after the electrical stage and
before fill: four lane banks in the north row, the engine state banks and the
calibration table in the south row, logic in red and flops in blue. `make
picture` draws it. `runs/revb_pins.png` shows Revision B's south-edge pins and
command routes on its database rebuilt on C5 (`make revb-picture`).

## Targets and results

The table below compares the specification's targets with release 1.0's
measurements. Unless another source is named, figures come from run C5
(`runs/c5_release.rst`): `make signoff` in a clean clone, stages up to
detailed placement run C2's in the same build folder (same sources), the
tree stage to detailed routing at commit a127499, the electrical stage and
everything after it at commit aa30e5b, 8 threads in every stage; sign-off
by `signoff run --record` with the pending list of commit 8e232d4
(`runs/signoff/c5_signoff.txt`), at ss_100C_1v60 with 5% OCV and extracted
parasitics unless a corner is named.

| Target | Limit | Measured, base revision | Source |
|---|---|---|---|
| clk_trk setup | 12.0 ns period, slack at least 0 | +0.084 ns at ss (engine 0 operand select into multiplier 1); met at every corner and mode | sign-off slack, C5 (36 of 36 items) |
| Hold, all corners and modes | slack at least 0 | +0.048 ns worst (ff, a scan data input in engine 1) | sign-off slack, C5 |
| Scan shift at 25 MHz | setup slack at least 0 | +3.43 ns at ss | sign-off slack, shift mode, C5 |
| Port registers within the mean clock arrival | 0.5 ns (with macros) | 0.341 ns at ss, 0.159 ns at tt, 0.096 ns at ff (clk_trk) | sign-off clocks, C5 (16 of 16 items) |
| Clock pin slew at tt_025C_1v80 | 150 ps | 108.52 ps worst, 0 of 5,359 pins over | sign-off clocks, C5 |
| Slew | 0.5 ns | 76 pins over at ss (worst 0.938 ns), 17 at tt, 0 at ff; not met | sign-off electrical, C5 |
| Capacitance | Liberty limits, SRAM outputs 27.56 fF | 1 SRAM output over (lane 2 `dout0[29]`, 31.38 fF at ss, 29.61 fF at tt); not met | sign-off electrical, C5 |
| Antenna | none | 0 nets | sign-off antenna, C5 |
| update_cycles | at most 1,264 | 1,050 | sign-off goals (bench workload run), C5 |
| set_cycles | at most 80 | 73 | sign-off goals (bench workload run), C5 |
| latency_cycles | at most 32 | 26 | `make latency` beside C5 (RTL unchanged since d11d08d's findings B1 and B2) |
| RTL line and branch coverage | 90% | 98.9% lines, 97.3% branches | sign-off coverage, commit a8e0e08 (3 of 3 items passed again in C5) |
| Utilization | 46% | 50.30% routed (cells and taps with macros, fill and decap left out) | `make utilization`, C5 |
| Outline | frozen, die 4,467,700 to 4,512,600 um2 | core 3,623.88 x 1,210.40 um, die 3,644.12 x 1,232.16 um (4,490,139 um2) | sign-off goals, C5 |
| Scan chains | every flop, 7 + 1 chains, no SRAM access in shift | 5,359 flops, chains of 747 to 748 and 129, all flushed; every SRAM select at 1 | `make scan-shift`, C5 netlist |
| Control outputs after reset | never unknown | known at every edge from the fifth after reset | `make reset-sim`, C5 netlist |
| clk_trk insertion delay | 4.1 ns ss, 1.5 ns ff, within 15% (specification, section 9.3, from the tree's levels) | 4.143 ns ss, 1.507 ns ff (register mean, each corner on its own extraction) | `make clock-tree`, C5 |
| Register clock skew (own limit) | 300 ps | 0.902 ns ss, 0.323 ns ff; every macro clock pin within 0.177 ns of the register mean; not met | `make clock-tree`, C5 |
| IR drop | 3% per rail | 0.549% (9.87 mV), fed at both ends of every met5 strap | sign-off ir, C5 |
| DRC and LVS | clean | DRC passed (3 of 3 items), LVS matched (SRAMs as the kit's black boxes), routing passed | sign-off drc, lvs and routing, C5 |
| Power (workload run) | | 102.28 mW at tt (53.86 mW of it in the SRAMs) | sign-off power, C5 |
| Mutation check | the sign-off's bar | passed, with five surviving mutants noted; after bench run `answer`, four (argued equivalent, not proven) | sign-off mutants, C5; `signoff run --only bench,mutants` at 7b395cf |

Revision B, built from C5's final database with the ECO of commit b3c7d24
(`runs/rb_revision_b.rst`, section 7) and signed off by `signoff run
signoff/btk_revb.toml --record -j 4` (`runs/signoff/c5_revb_signoff.txt`):

| Target | Limit | Measured, Revision B | Source |
|---|---|---|---|
| Disturbed standard cells | at most 1,000, no flop added, tree unchanged | 169 (31 added, 101 removed, 12 resized, 25 moved); no flop, clock-tree cell or macro changed; only the 22 command pins moved | `make eco-compare` (`runs/signoff/c5_revb_eco_compare.txt`); sign-off frozen (8 of 8 items) and goal eco_cells: 144 (at most 1,000), as the frozen check counts them |
| Command output budget | 6.6 ns | +2.65 ns setup, +0.44 ns hold at ss (ECO's own report) | `build/revb/logs/revb_final.log` |
| Revision B port budgets | exactly 6.6 ns on `cmd_*` and `smp_ready`, 5.4 ns on the sample inputs | 121 functional-mode port delays at those budgets, the rest as the base | `make revb-sdc-check` |
| Setup and hold | slack at least 0 | +0.084 ns setup at ss, +0.048 ns hold worst (ff); met at every corner and mode | sign-off slack |
| Slew | 0.5 ns | 86 pins over at ss (the base's 76, and two ECO nets at 0.509 and 0.511 ns), 17 at tt, 0 at ff; not met | sign-off electrical |
| Capacitance | Liberty limits | the base's one SRAM output; not met | sign-off electrical |
| Antenna, DRC, LVS | none, clean | antenna 0 nets; DRC passed (3 of 3 items); LVS matched (SRAMs as black boxes) | sign-off antenna, drc, lvs |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN btk_revb: 29 passed; open: electrical | `runs/signoff/c5_revb_signoff.txt` |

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
overtaken by those fixes. Run C5 is the closing run of this revision.

**Open** (the sign-off misses are also in `signoff/pending`):

- Slew: 76 pins over 0.5 ns at ss and 17 at tt (none at ff), worst
  0.938 ns, on 19 nets (run C5's record, section 2): four clock tree
  nets that the electrical stage leaves to the tree (0.50 to 0.78 ns; the
  worst, `clknet_3_7_0_clk_trk_central_tap_net`, drives 15 leaf buffers
  over 0.48 pF), five repeaters into the calibration table's write inputs,
  which face the die's south edge so that each net runs about 600 um round
  the macro, small gates whose loads the stage itself upsized (it does not
  judge the nets into resized cells again), and the lane read address
  bit 7.
- Capacitance: one lane 2 SRAM output (`dout0[29]`, 31.38 fF at ss for
  27.56) that grew when the stage rerouted its neighbours.
- Own register skew limit (300 ps): 0.902 ns at ss, 0.323 ns at ff.
- Four mutants survive the bench (the mutation check passes with them
  noted). Of the five in C5's sign-off, mutant 101 is caught by the bench
  run `answer` added after the release run (commit 7b395cf); the other four
  are argued equivalent at the ports, without proof (run C5's record,
  section 4).

A study on a copy of C5's detailed routes (study T2 in the run table,
`runs/f7_electrical_repair.rst`, section 8) ran the electrical stage with
the clock tree nets split (`ELECTRICAL_CLOCK_SPLIT=1`): one round left 47
slow pins on 21 nets (three clock nets at 0.51 to 0.53 ns) and three SRAM
outputs over capacitance, with hold +0.043 ns. A second round, run as
the same stage on that result, crashed in the antenna repair (signal 11
in `RepairAntennas::insertDiode`): the first round takes out the diodes it
disconnected and leaves gaps in their numbering, and `repair_antennas`
then creates a name that is taken. The stage of the release runs one round
without the split (`ELECTRICAL_ROUNDS=1`), the setting that has run in
full; a second round needs the diode naming of Revision B's route stage
(below) first.

**Revision B** (`eco/`, `signoff/btk_revb.toml`, `runs/rb_revision_b.rst`,
section 7) is built from C5's final database. Its first build by `make
signoff` failed its cap (`make eco-compare`: 1,440 disturbed cells) because
its pin stage renamed 619 base diodes to close the gaps in their
numbering, which count as removed and added; the route stage now holds the
gaps with placeholders while `repair_antennas` runs (commit b3c7d24).
Rebuilt so, it disturbs 169 standard cells (31 added, 101 removed, 12
resized, 25 moved; no flop, clock-tree cell or macro), moves only the 22
command pins, and gives the command ports +2.65 ns of setup slack at ss by
its own report (`make eco-compare` passed,
`runs/signoff/c5_revb_eco_compare.txt`). Its sign-off ends SIGNOFF OPEN
btk_revb with 29 checks passed (frozen, slack, DRC and LVS among them) and
electrical open: the base's misses and two of the ECO's own nets just over
the slew limit (section Targets and results).

**Hand-off.** `make handoff` wrote the views of both revisions from C5's
databases (Revision B's rebuilt one) and read every one back
(`runs/handoff_readback.rst`, section H3); `doc/integration.rst` gives
their figures.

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
`signoff run --release` was not run. Commits after b3c7d24 change only
records, the pending rows' wording and the bench (run `answer`, commit
7b395cf, which `design.json` lists, so the next build resynthesizes from
the same RTL).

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
empty HOME passed in 885 s at commit 99668f9 (4 cores, beside other runs).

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
