# -----------------------------------------------------------------------------
# placement_picture.py: draw a placement dump as a PNG
# -----------------------------------------------------------------------------
"""Usage: placement_picture.py DUMP OUT.png [WIDTH]

Logic is drawn red and flops blue, darker where denser, macros as grey
outlines, blockages green outlines and pins as green marks.
"""

import struct
import sys
import zlib

MACRO = (90, 90, 90)
BLOCKAGE = (0, 160, 0)
PIN = (0, 150, 0)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


def main():
    dump, out = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    rows = [line.split() for line in open(dump)]
    if not rows or rows[0][0] != "die":
        sys.exit(f"{dump}: no die line")
    x0, y0, x1, y1 = map(int, rows[0][1:5])
    scale = width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    area = [[0.0] * width for _ in range(height)]
    flops = [[0.0] * width for _ in range(height)]
    outlines = []

    # Covered area per pixel
    def cover(box, grid):
        left, right = (box[0] - x0) * scale, (box[2] - x0) * scale
        bottom, top = (box[1] - y0) * scale, (box[3] - y0) * scale
        for y in range(max(0, int(bottom)), min(height, int(top) + 1)):
            overlap_y = min(top, y + 1) - max(bottom, y)
            if overlap_y <= 0:
                continue
            for x in range(max(0, int(left)), min(width, int(right) + 1)):
                overlap_x = min(right, x + 1) - max(left, x)
                if overlap_x > 0:
                    grid[height - 1 - y][x] += overlap_x * overlap_y

    for row in rows[1:]:
        kind, box = row[0], tuple(map(int, row[1:5]))
        if kind in ("macro", "blockage", "pin"):
            outlines.append((kind, box))
        elif kind in ("logic", "flop"):
            cover(box, area)
            if kind == "flop":
                cover(box, flops)

    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for y in range(height):
        for x in range(width):
            density = min(1.0, area[y][x])
            if density > 0:
                shade = int(255 * (1 - density))
                pixels[y][x] = (shade, shade, 255) if flops[y][x] > area[y][x] * 0.5 else (255, shade, shade)

    # Outlines and pins
    def rectangle(box, colour, filled):
        left, right = int((box[0] - x0) * scale), int((box[2] - x0) * scale)
        bottom, top = int((box[1] - y0) * scale), int((box[3] - y0) * scale)
        for y in range(max(0, bottom), min(height, top + 1)):
            for x in range(max(0, left), min(width, right + 1)):
                if filled or y in (bottom, top) or x in (left, right):
                    pixels[height - 1 - y][x] = colour

    # Pins are marked 3 um larger on each side so they show at this scale
    margin = 3000
    for kind, box in outlines:
        if kind == "macro":
            rectangle(box, MACRO, False)
        elif kind == "blockage":
            rectangle(box, BLOCKAGE, False)
        else:
            rectangle((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin), PIN, True)

    write_png(out, pixels, width, height)


if __name__ == "__main__":
    main()
