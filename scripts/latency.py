#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# latency.py: command latency of the testbench workload run
# -----------------------------------------------------------------------------
# python3 scripts/latency.py [LOG] [--work DIR] [--jobs N]

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LATENCY_LIMIT = 32
WORKLOAD = "+test=workload"
FIGURE = re.compile(r"^FIGURE latency_cycles\b(.*)$", re.M)


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# =============================================================================
# Workload run
# =============================================================================

def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    cells = Path(pdk) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    memories = Path(pdk) / "sky130A/libs.ref/sky130_sram_macros/verilog"
    with open(ROOT / "design.json") as handle:
        design = json.load(handle)
    models = [memories / f"{name}.v" for name in design["macros"]]
    libraries = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
    missing = [str(path) for path in libraries + models if not path.is_file()]
    if missing:
        fail(f"missing models {', '.join(missing)}")
    return design, libraries, models


def run_workload(work, jobs):
    design, libraries, models = kit_models()
    bench = design["bench"]
    plusargs = next((entry for entry in bench["plusargs"] if entry.split()[0] == WORKLOAD), None)
    if plusargs is None:
        fail(f"design.json has no {WORKLOAD} run")
    period = design["clocks"][0]["period_ns"]

    # The kit's cell models stand for the clock gate cells that the RTL
    # instantiates, and the OpenRAM models for the banks.
    work.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "--timescale", bench.get("timescale") or "1ns/1ps",
               "--build-jobs", str(jobs), "-DFUNCTIONAL", "-DUNIT_DELAY=", "-Mdir", str(work / "obj"), "-o", bench["top"]]
    command += [argument for path in libraries for argument in ("-v", str(path))]
    command += [str(path) for path in models]
    command += [str(ROOT / name) for name in design["files"] + bench["files"]]
    with open(work / "build.log", "w") as log:
        built = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode:
        fail(f"Verilator build failed, see {work / 'build.log'}")

    # The bench reads its cases relative to the project root
    program = work / "obj" / bench["top"]
    arguments = plusargs.split() + [f"+period_ns={period}"]
    print(f"{program.name} {' '.join(arguments)}")
    try:
        result = subprocess.run([str(program)] + arguments, cwd=ROOT, capture_output=True, text=True,
                                timeout=bench.get("seconds") or 40)
    except subprocess.TimeoutExpired:
        fail(f"workload run timed out after {bench.get('seconds') or 40} s")
    log = work / "workload.log"
    log.write_text(result.stdout + result.stderr)
    if result.returncode:
        fail(f"workload run exited with {result.returncode}, see {log}")
    return log


# =============================================================================
# Figure
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Command latency of the workload run")
    parser.add_argument("log", nargs="?", help="log of a workload run, instead of running it")
    parser.add_argument("--work", default=str(ROOT / "build" / "latency"), help="build and log folder")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator build jobs")
    options = parser.parse_args()

    log = Path(options.log) if options.log else run_workload(Path(options.work).resolve(), options.jobs)
    if not log.is_file():
        fail(f"no log {log}")
    text = log.read_text(errors="replace")
    print(f"Command latency from {log}")

    figures = FIGURE.findall(text)
    if len(figures) != 1 or not re.fullmatch(r" (\d+)", figures[0]):
        fail(f"expected one line 'FIGURE latency_cycles N', found {len(figures)}: {figures[:3]}")
    latency = int(figures[0])
    lines = text.splitlines()
    finished = [line for line in lines if line.startswith("BENCH ")]

    checks = [
        (finished[-1:] == ["BENCH PASS"] and not any(line.startswith("BENCH FAIL") for line in lines),
         "workload run", finished[-1] if finished else "no BENCH line"),
        (latency <= LATENCY_LIMIT, "latency_cycles", f"{latency} cycles, limit {LATENCY_LIMIT}"),
    ]
    failures = 0
    for passed, label, detail in checks:
        print(f"{'pass' if passed else 'FAIL':4s}  {label}: {detail}")
        failures += not passed
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
