#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_compare.py: port slack of a hand-off view against the block
# -----------------------------------------------------------------------------
# python3 scripts/handoff_compare.py LABEL TABLE REFERENCE TEST TOLERANCE_NS [PORT ...]
# Ports named after the tolerance are left out of the comparison.

import fnmatch
import sys
from pathlib import Path


def read_table(path, label):
    rows = {}
    checks = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] in ("#", "arrival"):
            continue
        if fields[0] == "check":
            checks.append(line)
            continue
        if len(fields) != 4 or fields[0] not in ("constrained", "nominal"):
            sys.exit(f"FAIL  {path}:{number}: unparsed line: {line}")
        if fields[0] == label:
            rows[fields[1]] = (fields[2], fields[3])
    if not rows:
        sys.exit(f"FAIL  {path}: no {label} table")
    return rows, checks


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: handoff_compare.py LABEL TABLE REFERENCE TEST TOLERANCE_NS [PORT ...]")
    label, table, reference_path, test_path, tolerance = sys.argv[1:6]
    tolerance = float(tolerance)
    excluded = sys.argv[6:]
    reference, _ = read_table(reference_path, table)
    test, checks = read_table(test_path, table)

    failures = []
    for line in checks:
        if " FAIL " in line:
            failures.append(line)

    worst = {"setup": (0.0, ""), "hold": (0.0, "")}
    compared = 0
    for port in sorted(set(reference) | set(test)):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in excluded):
            continue
        if port not in reference or port not in test:
            failures.append(f"{port} only in {'the reference' if port in reference else 'the view'}")
            continue
        compared += 1
        for kind, want, got in zip(("setup", "hold"), reference[port], test[port]):
            if (want == "none") != (got == "none"):
                failures.append(f"{port} {kind}: {want} in the reference, {got} in the view")
                continue
            if want == "none":
                continue
            difference = float(got) - float(want)
            if abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, port)
            if abs(difference) > tolerance:
                failures.append(f"{port} {kind}: {want} ns in the reference, {got} ns in the view")

    print(f"{label}: {compared} ports, {table} slack, tolerance {tolerance * 1000:.0f} ps"
          + (f", {', '.join(excluded)} left out" if excluded else ""))
    for kind, (difference, port) in worst.items():
        print(f"  worst {kind} difference {difference * 1000:+7.1f} ps {port}")
    for failure in failures:
        print(f"FAIL  {label}: {failure}")
    if not failures:
        print(f"pass  {label}")
    sys.exit(1 if failures else 0)


main()
