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
It is routed to GDS and has had one whole sign-off run, which is open: setup,
slew, capacitance, port skew, clock slew and three antenna nets are missed, as
listed below. RTL freeze is declared (section Status).

![Layout](runs/layout.png)

The picture shows the routed database of run F1 (`runs/README.md`) before
fill: four lane banks in the north row, the engine state banks and the
calibration table in the south row, logic in red and flops in blue. `make picture` draws it.

## Targets and results

The table below compares the specification's targets with the latest
measurements. Sign-off figures come from the whole
`signoff run` on run F1 (flow and frozen RTL of commit de669fe, 14 threads after placement), at
ss_100C_1v60 with 5% OCV and extracted parasitics unless a corner is named.
Report excerpts are in `runs/signoff/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_trk setup | 12.0 ns period, slack at least 0 | -0.171 ns, 7 of 11,056 endpoints, TNS -0.658 ns (engine 0 operand select into multiplier 1) | sign-off slack, F1 |
| Hold, all corners and modes | slack at least 0 | met, +0.043 ns worst (ff_n40C_1v95) | sign-off slack, F1 |
| Scan shift at 25 MHz | slack at least 0 | met | sign-off slack, shift mode, F1 |
| Port registers within the mean clock arrival | 0.5 ns (with macros) | 0.595 ns, 69 of 133 port registers over | sign-off clocks, F1 |
| Clock pin slew at tt_025C_1v80 | 150 ps | 466 ps at the reset synchronizer, 7 of 5,359 pins | sign-off clocks, F1 |
| Slew and capacitance | 0.5 ns, Liberty capacitance | 2,645 pins over 0.5 ns (worst an SRAM address pin, 9.6 ns), 16 SRAM output pins over capacitance | sign-off electrical, F1 |
| Antenna | none | 3 nets into lane SRAM data inputs | sign-off antenna, F1 |
| update_cycles | at most 1,264 | 1,050 | bench workload run |
| set_cycles | at most 80 | 73 | bench workload run |
| latency_cycles | at most 32 | 26 | bench and `make latency` |
| RTL line and branch coverage | 90% | 98.6% lines, 97.0% branches | sign-off coverage |
| Utilization | 46% | 48.07% placed, 49.32% routed (cells and taps with macros, fill and decap left out) | `make utilization`, F1 |
| Outline | about 3:1 | core 3,623.88 x 1,210.40 um, die 3,644.12 x 1,232.16 um (4,490,139 um2) | F1 |
| Scan chains | every flop, 7 + 1 chains | 5,359 flops, chains of 747 to 748 and 129, all flushed | `make scan-shift`, F1 netlist |
| Control outputs after reset | never unknown | known at every edge from the fifth after reset | `make reset-sim`, F1 netlist |
| Register clock skew (own limit) | 300 ps | 1.39 ns slow, 0.60 ns fast, with the final SPEF; 3 SRAM clock pins 0.54 to 0.71 ns from the register mean | `make clock-tree`, F1 |
| IR drop | 3% per rail | 0.56% (10.1 mV), fed at both ends of every met5 strap | sign-off ir, F1 |
| DRC and LVS | clean | 0 DRC violations, LVS matched (SRAMs as the kit's black boxes) | sign-off drc and lvs, F1 |
| Power (workload run) | | 105.3 mW, 55.9 mW of it in the SRAMs | sign-off power, F1 |

## Status

RTL freeze is declared at commit d11d08d. After it, an RTL change needs a
reason from a report, a review or a failing test. The frozen netlist has
70,706 cells by Yosys's count with 416,622 um2 of standard-cell area (1,939,262 um2 with the
seven macros); at 46% utilization and about 3:1 it gives the core and die
above.

Closed: specification, reference model, RTL, testbench (eleven runs), coverage,
mutants, both modes' constraints, the floorplan, scan, placement, clock tree,
routing with no router or DRC violations, fill, GDS, equivalence with the
synthesized netlist and with the RTL, crossings, LVS, static drop, and the own
scan, reset, utilization and latency checks. The whole sign-off run on F1
with `--record` and the present pending list ends `SIGNOFF OPEN`: 25 checks
pass and antenna, slack, clocks and electrical are open
(`runs/signoff/f1_signoff.txt`, figures in `runs/signoff.csv`).

Open, each in `signoff/pending` with its figure: setup at ss_100C_1v60
(-0.171 ns), slew and capacitance on long nets into and out of the SRAMs,
port register skew, clock slew at the reset synchronizer and three antenna
nets. The own register skew limit is missed too (`runs/signoff/clock_tree.txt`).
The last detailed routing added antenna diodes after the repair, and no
repair follows them yet.

The design is one level: every unit is flattened into `btk`, and no unit is
hardened as a partition of its own, so flat timing across a hierarchy of
partitions does not apply. Sign-off times the whole block flat.

## Build and test

The test command, which CI runs, is:

    make test

It runs the model's unit tests, `signoff run signoff/btk.toml --only
lock,design,bench,coverage,mutants`, synthesis and the flow through global
placement and scan stitching with the constraint, grid and floorplan checks
(`make ci-place`), `signoff run --early` on a legalized copy of that
placement, and the scan shift and four-state reset runs on its netlist, each
with its failing case (`make ci-gate`).

The whole flow and the sign-off are separate targets:

| Target | Result |
|---|---|
| `make place` | placed and stitched database, `build/btk/3_place.odb` |
| `make cts`, `make grt`, `make route`, `make final` | clock trees and repair, global routes, detailed routes, fill with the final netlist and SPEF |
| `make gds` | `build/btk/6_final.gds` with the SRAM layouts merged |
| `make handoff` | GDS, netlist, SPEF, both modes' SDC, abstract LEF and Liberty at both corners in `build/handoff/` |
| `make signoff` | `signoff run signoff/btk.toml`, the whole sign-off |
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
