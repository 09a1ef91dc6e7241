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
It is routed to GDS three times (runs F1, F2 and F3) and is not signed off:
the whole sign-off run on F3 leaves hold, slew, capacitance and clock items
open, as listed below (section Status). Revision B, the
I/O ECO, has scripts and one development run on F1 only. RTL freeze is
declared (section Status).

![Layout](runs/layout.png)

The picture shows the routed database of run F3 (`runs/README.md`) before
fill: four lane banks in the north row, the engine state banks and the
calibration table in the south row, logic in red and flops in blue. `make picture` draws it.
`runs/revb_pins.png` shows Revision B's south-edge pins on F1's database.

## Targets and results

The table below compares the specification's targets with the latest
measurements. Sign-off figures come from the whole `signoff run --record` on
run F3 (flow of commit 721d479 from run F2's placed database, RTL with
findings B1 and B2 of commit 0b43ac4, 8 threads to global routing and 14
after), at ss_100C_1v60 with 5% OCV and extracted parasitics unless a corner
is named. Report excerpts are in `runs/signoff/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_trk setup | 12.0 ns period, slack at least 0 | met, +0.317 ns | sign-off slack, F3 |
| Hold, all corners and modes | slack at least 0 | -0.461 ns at ss, -0.279 ns at tt_025C_1v80, -0.172 ns at ff_n40C_1v95 (9, 27 and 35 endpoints), worst into an engine 0 scan data input | sign-off slack, F3 |
| Scan shift at 25 MHz | setup slack at least 0 | setup met; hold as in function mode | sign-off slack, shift mode, F3 |
| Port registers within the mean clock arrival | 0.5 ns (with macros) | 0.737 ns, 15 of 132 port registers over (engine 0) | sign-off clocks, F3 |
| Clock pin slew at tt_025C_1v80 | 150 ps | 159.8 ps, 52 of 5,359 pins on leaves of 20 to 30 registers | sign-off clocks, F3 |
| Slew and capacitance | 0.5 ns, Liberty capacitance | 768 pins over 0.5 ns (473 of them diode pins; worst an SRAM address pin, 7.8 ns), 2 SRAM output pins over capacitance | sign-off electrical, F3 |
| Antenna | none | passed, 0 nets | sign-off antenna, F3 |
| update_cycles | at most 1,264 | 1,050 | bench workload run |
| set_cycles | at most 80 | 73 | bench workload run |
| latency_cycles | at most 32 | 26 | bench and `make latency` (RTL, run at F2's commit; RTL unchanged since) |
| RTL line and branch coverage | 90% | 98.9% lines, 97.3% branches | sign-off coverage, commit a8e0e08 |
| Utilization | 46% | 50.49% routed (cells and taps with macros, fill and decap left out) | `make utilization`, F3 |
| Outline | frozen, die 4,467,700 to 4,512,600 um2 | core 3,623.88 x 1,210.40 um, die 3,644.12 x 1,232.16 um (4,490,139 um2) | F3, sign-off goals |
| Scan chains | every flop, 7 + 1 chains, no SRAM access in shift | 5,359 flops, chains of 747 to 748 and 129, all flushed; every SRAM select at 1 | `make scan-shift`, F3 netlist |
| Control outputs after reset | never unknown | known at every edge from the fifth after reset | `make reset-sim`, F3 netlist |
| clk_trk insertion delay | 5.8 ns ss, 2.2 ns ff, within 15% (specification, section 9.3) | 5.52 ns ss, 2.12 ns ff (register mean) | `make clock-tree`, F3 |
| Register clock skew (own limit) | 300 ps | 1.57 ns ss, 0.68 ns ff with the final SPEF; the state banks' clock pins +0.91 and +0.88 ns from the register mean at ss | `make clock-tree`, F3 |
| IR drop | 3% per rail | passed, fed at both ends of every met5 strap | sign-off ir, F3 |
| DRC and LVS | clean | 0 DRC faults; routing passed; LVS matched (SRAMs as the kit's black boxes) | sign-off drc, routing and lvs, F3 |
| Power (workload run) | | 102.2 mW | sign-off power, F3 |
| Revision B disturbed cells | at most 1,000, no flop added, tree unchanged | 164, on F1's database only | `make eco-compare`, `runs/rb_revision_b.rst` |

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
clock tree on F2's placement: own tie cells for the tied macro clock pins, a
clock buffer beside single clock pins on long tree nets, drive-2 delay
cells, and antenna repair ahead of the electrical repair on global routes.
The whole sign-off run ends `SIGNOFF FAIL` with 25 checks passed: the
antenna check found no net (it is reported failed only because the
`btk:antenna` pending row was still in place, and that row is now removed),
and routing, DRC and LVS pass; open, each in `signoff/pending` with its figure, are hold at
all corners, slew and capacitance (768 pins and 2 SRAM outputs), port
register skew (15 registers) and clock pin slew (52 pins, 159.8 ps). Hold and
port skew are worse than in F2 because the engine 0 branch of the routed
tree came out 0.9 ns late. The design is not signed off.

Revision B (`eco/`, `signoff/btk_revb.toml`) was built and judged on F1's
database only; it was not run on F3's (`runs/rb_revision_b.rst`). On F2's database its detailed
routing stopped on diagonal wires read from stored extended points
(DRT-1010), and routing those nets again ended on DRT-0206. The hand-off
views were built and read back on F1 only (`runs/handoff_readback.rst`).
Release 1.0 is not made.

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
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | clock trees and repair, balancing and global routes with repair, detailed routes, post-route figures, fill with the final netlist and SPEF |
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
