#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_sim.py: four-state reset run of a gate netlist
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

from scan_shift import DEFAULT_BUILD, DEFAULT_NETLIST, ROOT, CannotRun, compile_netlist, simulate

INTERFACE = os.path.join(ROOT, "doc", "interface.rst")
TRK_PERIOD_NS = 12.0
CFG_PERIOD_NS = 40.0
CFG_PHASE_NS = 7.3
CYCLES_AFTER_RESET = 500

# Reset takes effect at the third or fourth edge after the pin falls, so the
# outputs are judged from the sample ahead of the fifth edge on.
FIRST_JUDGED_EDGE = 4

# Control outputs by clock, in the order of their sample fields
CONTROLS = {
    "trk": ("clk_trk", ["smp_ready", "cmd_valid", "cmd_boundary"]),
    "cfg": ("clk_cfg", ["cfg_ack"]),
}


def reset_lengths():
    """Minimum low times of the reset pins from the interface specification."""
    try:
        with open(INTERFACE) as handle:
            text = handle.read()
    except OSError:
        raise CannotRun(f"no {INTERFACE}")
    table = text.split("Reset minimum lengths", 1)[-1]
    lengths = {pin: float(value) for pin, value in
               re.findall(r"^\s*``(rst_trk_n|rst_cfg_n)``\s+(\d+(?:\.\d+)?)\s*ns", table, re.M)}
    if set(lengths) != {"rst_trk_n", "rst_cfg_n"}:
        raise CannotRun("reset minimum lengths not found in the interface specification")
    return lengths


def judge(samples, clock, names, release_ns):
    """One line per output: known at every judged edge, or where it was not."""
    results = []
    for position, name in enumerate(names):
        judged, unknown, first = 0, 0, None
        for edge, line in enumerate(samples):
            if edge < FIRST_JUDGED_EDGE:
                continue
            time_ns = float(line[1])
            value = line[4 + position]
            judged += 1
            if value not in ("0", "1"):
                unknown += 1
                if first is None:
                    first = (time_ns, edge + 1, value)
        if judged == 0:
            raise CannotRun(f"no {clock} samples")
        start, end = float(samples[FIRST_JUDGED_EDGE][1]), float(samples[-1][1])
        if first is None:
            results.append((True, f"{name}: known at {judged} {clock} edges from {start:.1f} ns to {end:.1f} ns, "
                                  f"reset released at {release_ns:.1f} ns"))
        else:
            time_ns, edge, value = first
            phase = "in reset" if time_ns < release_ns else "after release"
            results.append((False, f"{name}: {value} at {time_ns:.1f} ns ({clock} edge {edge}, {phase}), "
                                   f"unknown at {unknown} of {judged} edges"))
    return results


def main():
    parser = argparse.ArgumentParser(description="Four-state reset run of a gate netlist")
    parser.add_argument("netlist", nargs="?", default=DEFAULT_NETLIST)
    parser.add_argument("--build", default=DEFAULT_BUILD)
    parser.add_argument("--cfg-phase", type=float, default=CFG_PHASE_NS)
    arguments = parser.parse_args()

    try:
        lengths = reset_lengths()
        run_ns = max(lengths.values()) + CYCLES_AFTER_RESET * TRK_PERIOD_NS
        print(f"rst_trk_n low for {lengths['rst_trk_n']:.0f} ns, rst_cfg_n for {lengths['rst_cfg_n']:.0f} ns, "
              f"clk_trk {TRK_PERIOD_NS} ns, clk_cfg {CFG_PERIOD_NS} ns from {arguments.cfg_phase} ns, "
              f"run {run_ns:.0f} ns")
        program = compile_netlist(arguments.netlist, arguments.build)
        folder = os.path.join(arguments.build, os.path.splitext(os.path.basename(arguments.netlist))[0], "reset")
        samples = simulate(program, folder, [
            "+shift=0", f"+trk_period={TRK_PERIOD_NS}", f"+cfg_period={CFG_PERIOD_NS}",
            f"+cfg_phase={arguments.cfg_phase}", f"+trk_reset={lengths['rst_trk_n']}",
            f"+cfg_reset={lengths['rst_cfg_n']}", f"+run={run_ns}"])
        results = []
        for key, (clock, names) in CONTROLS.items():
            release = lengths["rst_trk_n" if clock == "clk_trk" else "rst_cfg_n"]
            results += judge(samples[key], clock, names, release)
    except (CannotRun, OSError) as error:
        print(f"FAIL  reset run could not run: {error}")
        return 1

    for passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {detail}")
    return 0 if all(passed for passed, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
