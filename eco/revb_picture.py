# -----------------------------------------------------------------------------
# revb_picture.py: draw the Revision B command pins as a PNG
# -----------------------------------------------------------------------------
"""Usage: revb_picture.py DUMP OUT.png [WIDTH]

The dump comes from eco/revb_picture.tcl. Macros are grey outlines, logic
light red and flops light blue, pins on the south edge green and the command
pins orange, with the routed wires from each command flop through its buffers
to its pin in orange. A dark bar under the die marks the middle third of
the south edge.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from placement_picture import write_png  # noqa: E402

MACRO = (90, 90, 90)
LOGIC = (255, 205, 205)
FLOP = (190, 190, 255)
PIN = (0, 150, 0)
COMMAND = (240, 120, 0)
THIRD = (40, 40, 40)

# Margin below the die for the bar, and pins drawn larger so that they show
BAR_PIXELS = 6
PIN_MARGIN = 2000


def main():
    dump, out = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    rows = [line.split() for line in open(dump)]
    if not rows or rows[0][0] != "window" or rows[1][0] != "third":
        sys.exit(f"{dump}: no window or third line")
    x0, y0, x1, y1 = map(int, rows[0][1:5])
    scale = width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1 + BAR_PIXELS
    pixels = [[(255, 255, 255)] * width for _ in range(height)]

    def point(x, y):
        return int((x - x0) * scale), height - 1 - BAR_PIXELS - int((y - y0) * scale)

    def rectangle(box, colour, filled):
        left, top = point(box[0], box[3])
        right, bottom = point(box[2], box[1])
        for y in range(max(0, top), min(height, bottom + 1)):
            for x in range(max(0, left), min(width, right + 1)):
                if filled or y in (top, bottom) or x in (left, right):
                    pixels[y][x] = colour

    def line(start, end, colour):
        (xa, ya), (xb, yb) = point(*start), point(*end)
        steps = max(abs(xb - xa), abs(yb - ya), 1)
        for step in range(steps + 1):
            x = round(xa + (xb - xa) * step / steps)
            y = round(ya + (yb - ya) * step / steps)
            if 0 <= x < width and 0 <= y < height:
                pixels[y][x] = colour

    # Cells first, then macros, paths and pins on top
    layers = {"logic": [], "flop": [], "macro": [], "pin": [], "command": [], "segment": []}
    for row in rows[2:]:
        layers[row[0]].append(list(map(int, row[1:])))
    for box in layers["logic"]:
        rectangle(box, LOGIC, True)
    for box in layers["flop"]:
        rectangle(box, FLOP, True)
    for box in layers["macro"]:
        rectangle(box, MACRO, False)
    for segment in layers["segment"]:
        line(segment[0:2], segment[2:4], COMMAND)
    for kind, colour in (("pin", PIN), ("command", COMMAND)):
        for box in layers[kind]:
            rectangle((box[0] - PIN_MARGIN, box[1], box[2] + PIN_MARGIN, box[3] + PIN_MARGIN * 2), colour, True)

    # Middle third of the south edge
    third_start, third_end = map(int, rows[1][1:3])
    left, right = point(third_start, y0)[0], point(third_end, y0)[0]
    for y in range(height - BAR_PIXELS + 2, height):
        for x in range(max(0, left), min(width, right + 1)):
            pixels[y][x] = THIRD

    write_png(out, pixels, width, height)


if __name__ == "__main__":
    main()
