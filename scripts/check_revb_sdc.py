# -----------------------------------------------------------------------------
# check_revb_sdc.py: Revision B port budgets against the base SDC
# -----------------------------------------------------------------------------
"""Usage: check_revb_sdc.py DATABASE WORK_DIR REVB_FUNC_SDC REVB_SHIFT_SDC

Each mode's base and Revision B constraints are read by OpenSTA on the
database and written back out, one port a line. In the functional mode the
command outputs and smp_ready must carry an output delay of 6.6 ns and the
sample inputs an input delay of 5.4 ns, both as maximum. Every other line must
equal the base revision's, in both modes. The locked port limits bind only as
minimums, so this check holds the budgets to their exact values.
"""

import concurrent.futures
import fnmatch
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BASE = {
    "func": os.path.join(ROOT, "constraints", "btk_func.sdc"),
    "shift": os.path.join(ROOT, "constraints", "btk_shift.sdc"),
}

# (mode, command, min or max, port patterns): the Revision B value in ns
SAMPLE_INPUTS = ["smp_valid", "smp_first", "smp_elem_i*", "smp_elem_q*", "smp_ref_i*", "smp_ref_q*"]
BUDGETS = [
    ("func", "set_output_delay", "-max", ["cmd_*", "smp_ready"], 6.6),
    ("func", "set_input_delay", "-max", SAMPLE_INPUTS, 5.4),
]

DELAY = re.compile(
    r"^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (-min|-max) -add_delay "
    r"\[get_ports \{(\S+)\}\]$"
)


def written(database, sdc, out):
    env = dict(os.environ, SDC_DB=database, SDC_FILE=sdc, SDC_OUT=out)
    log = out + ".log"
    with open(log, "w") as file:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
             os.path.join(ROOT, "scripts", "check_revb_sdc.tcl")],
            env=env, stdout=file, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or not os.path.exists(out):
        raise SystemExit(f"FAIL  OpenSTA could not read {sdc} (see {log})")
    lines = []
    with open(out) as file:
        pending = ""
        for line in file:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                pending += line[:-1]
                continue
            line = " ".join((pending + line).split())
            pending = ""
            if line and not line.startswith("#"):
                lines.append(line)
    return lines


def delays(lines):
    found = {}
    rest = []
    for line in lines:
        match = DELAY.match(line)
        if match:
            command, value, clock, side, port = match.groups()
            found[(command, side, port)] = (float(value), clock)
        else:
            rest.append(line)
    return found, rest


def expected(mode, command, side, port):
    for budget_mode, budget_command, budget_side, patterns, value in BUDGETS:
        if (mode, command, side) == (budget_mode, budget_command, budget_side) and any(
            fnmatch.fnmatchcase(port, pattern) for pattern in patterns
        ):
            return value
    return None


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    database, work, revb_func, revb_shift = sys.argv[1:]
    os.makedirs(work, exist_ok=True)
    revb = {"func": revb_func, "shift": revb_shift}

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(4) as pool:
        for mode in ("func", "shift"):
            for revision, path in (("base", BASE[mode]), ("revb", revb[mode])):
                out = os.path.join(work, f"{revision}_{mode}.sdc")
                jobs[(revision, mode)] = pool.submit(written, database, path, out)
    read = {key: job.result() for key, job in jobs.items()}

    failures = []
    for mode in ("func", "shift"):
        base_delays, base_rest = delays(read[("base", mode)])
        revb_delays, revb_rest = delays(read[("revb", mode)])
        print(f"{mode}: {len(base_delays)} base and {len(revb_delays)} Revision B port delays")

        # Port budgets
        changed = 0
        for key in sorted(base_delays.keys() | revb_delays.keys()):
            command, side, port = key
            if key not in revb_delays or key not in base_delays:
                failures.append(f"{mode} {command} {side} {port}: only in one revision")
                continue
            value, clock = revb_delays[key]
            base_value, base_clock = base_delays[key]
            target = expected(mode, command, side, port)
            if target is None:
                target = base_value
            else:
                changed += 1
            if abs(value - target) > 1e-6 or clock != base_clock:
                failures.append(f"{mode} {command} {side} {port}: {value} ns on {clock}, expected {target} ns on {base_clock}")
        print(f"{mode}: {changed} port delays at the Revision B budgets")
        for budget_mode, command, side, patterns, value in BUDGETS:
            for pattern in patterns:
                if budget_mode == mode and not any(
                    key[:2] == (command, side) and fnmatch.fnmatchcase(key[2], pattern) for key in revb_delays
                ):
                    failures.append(f"{mode} {command} {side} {pattern}: no such port delay")

        # Everything else
        for line in sorted(set(base_rest) ^ set(revb_rest)):
            side = "base" if line in base_rest else "Revision B"
            failures.append(f"{mode} only in {side}: {line}")

    for mode, command, side, patterns, value in BUDGETS:
        print(f"budget: {mode} {command} {side} {value} ns on {' '.join(patterns)}")
    for failure in failures:
        print(f"FAIL  {failure}")
    print("Revision B SDC check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
