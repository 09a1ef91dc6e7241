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
block is one flat level in sky130hd at 83.3 MHz with seven OpenRAM SRAMs. It is
not signed off: the design has been placed, not yet routed.

![Placed design](runs/placed.png)

The picture shows the placed database of run C1 (`runs/README.md`), the flow
of this commit from a clean checkout: four lane banks in the north row, the
engine state banks and the calibration table in the south row, and the logic
in the strips between them. `make picture` draws it.

## Targets and results

The table below compares the specification's targets with the latest
measurements. Slack at placement uses ideal clocks with 5% OCV, 0.36 ns setup
uncertainty and scan flops in, at ss_100C_1v60.

| Target | Limit | Measured | Source |
|---|---|---|---|
| clk_trk period | 12.0 ns | placed WNS -0.12 ns, TNS -0.13 ns | run C1, commit 568e81e |
| First placed run, worst setup slack | -0.6 ns or better | -0.12 ns (C1), +1.06 ns (P1, earlier floorplan) | runs C1 and P1 |
| update_cycles | at most 1,264 | 1,050 | bench workload run, `make function` |
| set_cycles | at most 80 | 73 | bench workload run |
| latency_cycles | at most 32 | 26 | bench workload run |
| RTL line and branch coverage | 90% | 98.6% lines, 97.0% branches | `make function` |
| Utilization | 46% | 44.2% at the floorplan, 50.3% after placement repair | run C1 |
| Outline | about 3:1 | core 3,624.8 x 1,210.4 um, die 3,645.0 x 1,232.2 um | run C1 |
| Hold, IR drop, DRC, LVS, routing | | not run yet | |

## Status

Closed: specification, reference model, RTL of every unit, the self-checking
testbench (eleven runs, all passing), coverage, mutants, both modes'
constraints (the early sign-off run passes on the placed database), and
the flow through detailed placement on the designed floorplan.

Open: setup at placement (C1 misses by 0.12 ns inside engine 1's multiplier),
clock tree, routing, GDS, a whole sign-off run, the static IR-drop analysis
and RTL freeze. Global placement takes 35 minutes, so CI takes about 50
minutes against an aim of 20. The engine count is kept at two (see
`runs/trial_synthesis.rst`). Open items stand in `signoff/pending`.

## Build and test

The test command, which CI runs, is:

    make test

It runs the model's unit tests, `signoff run signoff/btk.toml --only
lock,design,bench,coverage,mutants`, synthesis and the flow through global
placement, scan stitching and detailed placement with the constraint, grid
and floorplan checks (`make ci-place`), and `signoff run --early` on the
placed database. Each stage writes its database under `build/btk/`.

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
| `tests/` | model tests, case generator and generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the floorplan, grid, scan and placement stages |
| `scripts/` | floorplan and scan check of the placed design |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface and design review |
| `runs/` | run table and run records |
