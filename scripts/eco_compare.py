# -----------------------------------------------------------------------------
# eco_compare.py: disturbed cells of an ECO against its cap
# -----------------------------------------------------------------------------
"""Usage: eco_compare.py BASE_DUMP ECO_DUMP [--cap N] [--moved-pins PATTERN ...]

Both dumps come from scripts/eco_dump.tcl. Standard cells that were added,
removed, resized or moved count against the cap, by class: clock tree, flops
and other logic (antenna diodes included). Fill, decap and taps are
physical-only and are listed apart, outside the cap. The ECO fails on any
added flop, any changed clock-tree cell or macro, any changed pin but those
named, or more disturbed cells than the cap.
"""

import argparse
import fnmatch
import sys

CLASSES = ("clock", "flop", "other")
CHANGES = ("added", "removed", "resized", "moved")


def read_dump(path):
    cells = {}
    pins = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "cell" and len(fields) == 8:
                name, master, kind, x, y, orient, status = fields[1:]
                cells[name] = (master, kind, int(x), int(y), orient, status)
            elif fields[0] == "pin" and len(fields) == 7:
                pins.setdefault(fields[1], []).append(tuple(fields[2:]))
            else:
                raise SystemExit(f"{path}:{number}: unreadable line: {line.rstrip()}")
    if not cells:
        raise SystemExit(f"{path}: no cells")
    return cells, pins


def compare(base, eco):
    changes = {}
    for name in eco.keys() - base.keys():
        changes[name] = ("added", eco[name][1])
    for name in base.keys() - eco.keys():
        changes[name] = ("removed", base[name][1])
    for name in base.keys() & eco.keys():
        before, after = base[name], eco[name]
        if before[0] != after[0]:
            changes[name] = ("resized", before[1])
        elif before[2:5] != after[2:5]:
            changes[name] = ("moved", before[1])
    return changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--cap", type=int, default=1000)
    parser.add_argument("--moved-pins", nargs="*", default=[])
    parser.add_argument("--list", type=int, default=20, help="names shown for each class")
    args = parser.parse_args()

    base_cells, base_pins = read_dump(args.base)
    eco_cells, eco_pins = read_dump(args.eco)
    changes = compare(base_cells, eco_cells)

    # Counts
    table = {(change, kind): [] for change in CHANGES for kind in CLASSES + ("physical", "macro")}
    for name, (change, kind) in sorted(changes.items()):
        table[(change, kind)].append(name)
    disturbed = sum(len(table[(change, kind)]) for change in CHANGES for kind in CLASSES)

    print(f"Base cells {len(base_cells)}, ECO cells {len(eco_cells)}")
    print()
    print(f"{'Class':<10}" + "".join(f"{change:>10}" for change in CHANGES) + f"{'total':>10}")
    for kind in CLASSES + ("physical", "macro"):
        counts = [len(table[(change, kind)]) for change in CHANGES]
        print(f"{kind:<10}" + "".join(f"{count:>10}" for count in counts) + f"{sum(counts):>10}")
    print()
    print(f"Disturbed standard cells {disturbed}, cap {args.cap} (physical-only cells not counted)")

    for kind in CLASSES + ("macro",):
        for change in CHANGES:
            names = table[(change, kind)]
            if names:
                shown = " ".join(names[: args.list]) + (" ..." if len(names) > args.list else "")
                print(f"  {kind} {change}: {shown}")

    # Pins
    moved_pins = []
    for name in sorted(base_pins.keys() | eco_pins.keys()):
        if sorted(base_pins.get(name, [])) != sorted(eco_pins.get(name, [])):
            moved_pins.append(name)
    allowed = [name for name in moved_pins if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.moved_pins)]
    other_pins = [name for name in moved_pins if name not in allowed]
    print(f"Pins changed {len(moved_pins)}: {len(allowed)} allowed, {len(other_pins)} others")

    # Verdict
    failures = []
    if disturbed > args.cap:
        failures.append(f"disturbed cells: {disturbed} over the cap of {args.cap}")
    if table[("added", "flop")]:
        failures.append(f"flops added: {len(table[('added', 'flop')])} ({table[('added', 'flop')][0]})")
    clock_changed = [name for change in CHANGES for name in table[(change, "clock")]]
    if clock_changed:
        failures.append(f"clock tree changed: {len(clock_changed)} cells ({clock_changed[0]})")
    macro_changed = [name for change in CHANGES for name in table[(change, "macro")]]
    if macro_changed:
        failures.append(f"macros changed: {len(macro_changed)} ({macro_changed[0]})")
    if other_pins:
        failures.append(f"frozen pins changed: {len(other_pins)} ({other_pins[0]})")
    if args.moved_pins and not allowed:
        failures.append("no pin of " + " ".join(args.moved_pins) + " changed")

    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    print("ECO compare: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
