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

The best routed design is run C9 (`runs/c9_rebuild.rst`): one `make`
from an empty build folder at commit 44a9e4d, whose every stage report,
through three electrical rounds after the detailed routes and an
electrical ECO stage, reads as in runs C5, C6 and C8 to the last digit,
and whose sign-off repeats C8's. The sign-off runs of both revisions
were made at commit d397932. **The design is not signed off**: the base sign-off
ends SIGNOFF OPEN with slew open on one extractor clock net (11 pins at
the slow corner, worst 0.585 ns), as listed below (section Status) and
in `signoff/pending`; every other check passes (28, the lock by
`signoff run --only lock` in the working copy), setup and hold at every
corner and mode, capacitance, antenna, DRC and LVS among them. The
own register skew limit (300 ps) is not met either. Revision B, built on
C9 by the ECO scripts of commit 21ebf4b, ends SIGNOFF OPEN on the same
11 pins of the base's clock net alone; 29 of its checks pass, and no
command net pin is over a limit. The hand-off views of both revisions
were written from C9 and read back. RTL freeze is declared (section
Status).

![Layout](runs/layout.png)

The picture shows run C9's routed database after the electrical ECO
stage and before fill (the same picture, byte for byte, as run C8's): four lane banks in the north row, the engine state banks and the
calibration table in the south row, logic in red and flops in blue. `make
picture` draws it. `runs/revb_pins.png` shows Revision B's south-edge pins and
command routes on its database built on C9 (`make revb-picture`).

## Targets and results

The table below compares the specification's targets with run C9's
measurements. Unless another source is named, figures come from run C9
(`runs/c9_rebuild.rst`): one `make` from an empty build folder at commit
44a9e4d (8 threads to stage 5_4, 12 in 5_5, 14 from 5_6 on); sign-off by
`signoff run --record -j 4` at d397932 (`runs/signoff/c9_signoff.txt`),
at ss_100C_1v60 with 5% OCV and extracted parasitics unless a corner is
named.

| Target | Limit | Measured, base revision | Source |
|---|---|---|---|
| clk_trk setup | 12.0 ns period, slack at least 0 | +0.082 ns at ss (engine 0 operand select into multiplier 1); met at every corner and mode | sign-off slack, C9 (36 of 36 items) |
| Hold, all corners and modes | slack at least 0 | +0.048 ns worst (ff, a lane 3 write data flop into a scan data input of engine 1's multiplier) | sign-off slack, C9 |
| Scan shift at 25 MHz | setup slack at least 0 | +3.40 ns at ss | sign-off slack, shift mode, C9 |
| Port registers within the mean clock arrival | 0.5 ns (with macros) | 0.420 ns at ss, 0.198 ns at tt, 0.118 ns at ff (clk_trk) | sign-off clocks, C9 (16 of 16 items) |
| Clock pin slew at tt_025C_1v80 | 150 ps | 109.58 ps worst, 0 of 5,359 pins over | sign-off clocks, C9 |
| Slew | 0.5 ns | 11 pins over at ss on one extractor clock net (worst 0.585 ns), 0 at tt, 0 at ff; not met | sign-off electrical, C9 |
| Capacitance | Liberty limits, SRAM outputs 27.56 fF | 0 pins over (worst lane 0 `dout0[28]`, 26.29 fF at ss) | sign-off electrical, C9 |
| Antenna | none | 0 nets | sign-off antenna, C9 |
| update_cycles | at most 1,264 | 1,050 | sign-off goals (bench workload run), C9 |
| set_cycles | at most 80 | 73 | sign-off goals (bench workload run), C9 |
| latency_cycles | at most 32 | 26 | `make latency` beside C9 (RTL unchanged since d11d08d's findings B1 and B2) |
| RTL line and branch coverage | 90% | 99.0% lines, 97.5% branches | sign-off coverage, C9 (3 of 3 items) |
| Utilization | 46% | 50.34% routed (cells and taps with macros, fill and decap left out) | `make utilization`, C9 |
| Outline | frozen, die 4,467,700 to 4,512,600 um2 | core 3,623.88 x 1,210.40 um, die 3,644.12 x 1,232.16 um (4,490,139 um2) | sign-off goals, C9 |
| Scan chains | every flop, 7 + 1 chains, no SRAM access in shift | 5,359 flops, chains of 747 to 748 and 129, all flushed; every SRAM select at 1 | `make scan-shift`, C9 netlist |
| Control outputs after reset | never unknown | known at every edge from the fifth after reset | `make reset-sim`, C9 netlist |
| clk_trk insertion delay | 4.1 ns ss, 1.5 ns ff, within 15% (specification, section 9.3, from the tree's levels) | 4.094 ns ss, 1.492 ns ff (register mean, each corner on its own extraction) | `make clock-tree`, C9 |
| Register clock skew (own limit) | 300 ps | 0.915 ns ss, 0.328 ns ff; every macro clock pin within 0.271 ns of the register mean; not met | `make clock-tree`, C9 |
| IR drop | 3% per rail | 0.551% (9.92 mV), fed at both ends of every met5 strap | sign-off ir, C9 |
| DRC and LVS | clean | DRC passed (3 of 3 items), LVS matched (SRAMs as the kit's black boxes), routing passed | sign-off drc, lvs and routing, C9 |
| Power (workload run) | | 102.72 mW at tt (53.9 mW of it in the SRAMs) | sign-off power, C9 |
| Mutation check | the sign-off's bar | passed, with four surviving mutants noted (2, 91, 93, 108); 2 and 91 proved equivalent at their units' outputs, 93 only under an assumption the specification does not state, 108 undecided | sign-off mutants, C9; `make mutant-proofs` (`runs/m1_mutant_survivors.rst`) |

Revision B, built on C9's final database with the ECO scripts of commit
21ebf4b at commit d397932 (`runs/c9_rebuild.rst`, section 5) and signed
off by `signoff run signoff/btk_revb.toml --record -j 4`
(`runs/signoff/c9_revb_signoff.txt`):

| Target | Limit | Measured, Revision B | Source |
|---|---|---|---|
| Disturbed standard cells | at most 1,000, no flop added, tree unchanged | 187 (49 added, 101 removed, 12 resized, 25 moved); no flop, clock-tree cell or macro changed; only the 22 command pins moved | `make eco-compare` (`runs/signoff/c9_revb_eco_compare.txt`); sign-off frozen (8 of 8 items) and goal eco_cells: 180 (at most 1,000), as the frozen check counts them |
| Command output budget | 6.6 ns | +1.86 ns setup, +0.64 ns hold at ss (ECO's own report) | `build/revb/logs/revb_final.log` |
| Command net slew | 0.5 ns | 0.362 ns worst (`wire4736/A`), 0 of 114 command nets over a slew or capacitance limit, by the flow's extraction at ss | `build/revb/reports/revb_command_nets.rpt` |
| Revision B port budgets | exactly 6.6 ns on `cmd_*` and `smp_ready`, 5.4 ns on the sample inputs | 121 functional-mode port delays at those budgets, the rest as the base | `make revb-sdc-check` |
| Setup and hold | slack at least 0 | +0.082 ns setup at ss, +0.048 ns hold worst (ff); met at every corner and mode | sign-off slack |
| Slew | 0.5 ns | 11 pins over at ss, all on the base's extractor clock net (worst 0.583 ns); no command net pin; 0 at tt and ff; not met | sign-off electrical |
| Capacitance | Liberty limits | 0 pins over | sign-off electrical |
| Antenna, DRC, LVS | none, clean | antenna 0 nets; DRC passed (3 of 3 items); LVS matched (SRAMs as black boxes) | sign-off antenna, drc, lvs |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN btk_revb: 29 passed (lock by `--only lock` in the working copy); open: electrical | `runs/signoff/c9_revb_signoff.txt` |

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
names held so that a round can follow a round) and took it to 18; run C8
ran a third round (3 pins left, on a flop at its largest drive) and an ECO
stage after the rounds (5_7_electrical_eco), which closed slew and every
SRAM output's capacitance on its first pass but, buffering one more lane 2
output in its second pass, pushed an extractor clock net over the slew
limit; run C9 rebuilt that layout from an empty build folder and repeated
it.

**Open** (the sign-off misses are also in `signoff/pending`, each row
keyed to its failing items only):

- Slew: 11 pins over 0.5 ns at ss (none at tt or ff), worst 0.585 ns, all
  on one net (`runs/c8_electrical_eco.rst`, section 3, and
  `runs/c9_rebuild.rst`, section 6), in both revisions: the second round's clock split
  buffer `electrical_split_59`, a `clkbuf_16` just south of lane 2's SRAM
  output pins, into seven leaf buffers of the extractor's clock. The ECO
  stage's second pass rerouted it while it routed a buffer at lane 2
  `dout0[3]`, which its first pass had pushed over the capacitance limit.
  The first pass alone left slew closed and one SRAM output over. Routes
  near lane 2's read data pins have moved some neighbouring net over a
  limit in every round and pass; the lane 2 outputs carry 24 to 25.5 fF
  of wire to their first buffers against the 27.56 fF limit.
- The flow's violator lists leave out a pin under about 1 fF over its
  capacitance limit (its slack in farads is within the timer's tolerance
  of zero). The ECO stage now judges every SRAM output on its own verbose
  check (commit b9c8e4c); the rounds (stages 5_4 to 5_6) still read the
  list.
- Own register skew limit (300 ps): 0.915 ns at ss, 0.328 ns at ff (C6:
  0.866 and 0.313 ns).
- Four mutants survive the bench (the mutation check passes with them
  noted: 2, 91, 93 and 108). `make mutant-proofs` proves 2 and 91
  equivalent at their units' outputs (2 under the specified reset length,
  91 with scan off), 93 only under an assumption that the specification
  does not state (no reset in slot 6 of an engine frame), and makes no
  proof for 108 (`runs/m1_mutant_survivors.rst`). No legal stimulus was
  found that shows any of them at the ports.

Run C9's figures are those of the flow at 44a9e4d (no base stage's
source changed after b9c8e4c), and Revision B's of its ECO scripts at
21ebf4b.

**Revision B** (`eco/`, `signoff/btk_revb.toml`, `runs/rb_revision_b.rst`)
is built from the base's final database in three stages, on the base
back end's wire estimate (0.22 fF/um). The pin stage moves the 22 command
pins to the middle third of the south edge, takes out the base's command
repeater chains, gives each chain whose straight course crosses a south
row macro a `buf_16` at the corner of its way down the channel, and
repairs the command nets with the base's 20% slew and capacitance
margins and at most 500 um of wire a segment; the route stage routes the
changed nets and repairs antennas; the final stage fills, extracts
and checks every command net's slew and capacitance on the extraction,
and stops if a net's check is missing. The base's diode names are held
while `repair_antennas` runs (`flow/antenna_names.tcl`), so that the ECO
disturbs only the cells it changes. On C9 it disturbs 187 standard cells
with no flop, clock-tree cell or macro, moves only the 22 command pins,
and its command nets read at most 0.362 ns of slew; its sign-off ends
OPEN on the base's clock net alone (table above).

**Hand-off.** `make handoff-base` and `make handoff-revb` wrote the views
of both revisions from C9's databases and read every one back
(`runs/handoff_readback.rst`, section H6); `doc/integration.rst` gives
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
`signoff run --release` was not run. Commits after b3c7d24 up to 487bee9
change only records, the pending rows' wording and the bench (run
`answer`, commit 7b395cf). From 66c3da7 on, the flow has further
electrical stages and Revision B a shorter command net repair (runs C6 to
C8); they are not part of release 1.0. Synthesis now signs only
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
empty HOME passed in 458 s at commit 7e557b2 (8 cores); the commits after it change only the README.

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
| `make mutant-proofs` | formal equivalence proofs of surviving mutants 2, 91 and 93 under the interface's rules, each with a run that must fail (about a minute, not part of `make test`) |

Each stage writes its database under `build/btk/` and is redone when the
content of one of its sources changes. A stage repeats exactly only at the
thread count it was built with, so stage 5_5 runs at 12 threads and stages
5_6 to 6_final at 14, as in run C8, and every other stage at `THREADS` (8);
`THREADS_<stage>=N` sets one stage's count. Every own check has a `-bad` target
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
