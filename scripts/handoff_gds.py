#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff_gds.py: GDS top cell against the abstract LEF
# -----------------------------------------------------------------------------
# $PYTHON_EXE scripts/handoff_gds.py GDS LEF

import re
import sys

import klayout.db as db

# sky130 GDS layers: drawing 20, pin 16, label 5
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
BOUNDARY = (235, 4)

failures = 0


def check(passed, label, detail):
    global failures
    print(f"{'pass' if passed else 'FAIL':<4}  {label}: {detail}")
    if not passed:
        failures += 1


def read_lef(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
        elif keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = []
        elif keyword == "PORT":
            in_port = True
        elif keyword == "LAYER" and in_port:
            layer = words[1]
        elif keyword == "RECT" and in_port:
            if layer not in METALS:
                sys.exit(f"FAIL  {path}:{number}: pin {pin} on {layer}")
            pins[pin].append((layer, *[float(value) for value in words[1:5]]))
        elif keyword == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            in_port = False
        elif keyword == "END" and in_port and len(words) == 1:
            in_port = False
    if macro is None or size is None or not pins:
        sys.exit(f"FAIL  {path}: no macro, size or pins")
    return macro, size, pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_gds.py GDS LEF")
    gds, lef = sys.argv[1:]
    macro, (width, height), pins = read_lef(lef)

    layout = db.Layout()
    layout.read(gds)
    dbu = layout.dbu

    def box(x0, y0, x1, y1):
        return db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))

    # Top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    check(tops == [macro], "top cell", f"{', '.join(tops)}, view {macro}")
    if tops != [macro]:
        return
    top = layout.top_cell()
    outline = box(0, 0, width, height)
    check(top.bbox() == outline, "outline",
          f"bounding box {top.bbox().to_dtype(dbu)}, view 0 0 {width} {height}")
    boundary = layout.find_layer(*BOUNDARY)
    boundary_box = db.Region(top.shapes(boundary)).bbox() if boundary is not None else db.Box()
    check(boundary_box == outline, "boundary", f"{BOUNDARY[0]}/{BOUNDARY[1]} {boundary_box.to_dtype(dbu)}")

    # Labels and pin shapes on each pin's own layer
    labels = {}
    for name, number in METALS.items():
        index = layout.find_layer(number, 5)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((name, shape.text_pos))
    unlabelled = []
    misplaced = []
    uncovered = []
    for name, rects in pins.items():
        boxes = [(layer, box(*corners)) for layer, *corners in rects]
        found = labels.get(name, [])
        if not found:
            unlabelled.append(name)
            continue
        for layer, position in found:
            if not any(layer == rect_layer and rect.contains(position) for rect_layer, rect in boxes):
                misplaced.append(name)
        for layer, rect in boxes:
            index = layout.find_layer(METALS[layer], 16)
            covered = db.Region(top.shapes(index)) if index is not None else db.Region()
            if not (db.Region(rect) - covered).is_empty():
                uncovered.append(name)
                break
    unknown = sorted(set(labels) - set(pins))
    check(not unlabelled and not unknown, "labels",
          f"{len(labels)} in the GDS, {len(pins)} pins in the view, "
          f"unlabelled {unlabelled[:4]}, without a pin {unknown[:4]}")
    check(not misplaced, "label positions", f"{len(misplaced)} outside their pin {misplaced[:4]}")
    check(not uncovered, "pin shapes", f"{len(uncovered)} view pins without a GDS pin shape {uncovered[:4]}")

    # Met5 holds only the supply straps, which the view leaves unblocked
    met5 = layout.find_layer(METALS["met5"], 20)
    drawn = db.Region(top.begin_shapes_rec(met5)) if met5 is not None else db.Region()
    straps = db.Region()
    for name in ("VDD", "VSS"):
        for layer, *corners in pins.get(name, []):
            if layer == "met5":
                straps.insert(box(*corners))
    outside = drawn - straps
    check(not drawn.is_empty() and outside.is_empty(), "met5",
          f"{drawn.count()} shapes, {outside.count()} outside the supply pins"
          + (f", first at {outside.bbox().to_dtype(dbu)}" if not outside.is_empty() else ""))

    print(f"{failures} failed")


main()
sys.exit(1 if failures else 0)
