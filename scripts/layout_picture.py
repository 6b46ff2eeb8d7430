#!/usr/bin/env python3
"""Layout picture: placed cells coloured by unit, clock tree buffers, spare cells, macros, outline and notch."""

import re
import struct
import sys
import zlib

COLOURS = {
    "u_engine": (200, 60, 60),
    "u_parser": (60, 110, 210),
    "u_reg_file": (150, 90, 200),
    "u_ring": (150, 90, 200),
    "u_event_queue": (230, 150, 40),
    "u_capture": (40, 170, 170),
    "u_staging": (40, 170, 170),
    "u_event_port": (230, 150, 40),
    "u_capture_port": (40, 170, 170),
    "u_deskew": (60, 170, 70),
    "u_timebase": (60, 170, 70),
    "g_lane": (120, 200, 90),
}
OTHER = (150, 150, 150)
MACRO = (70, 70, 70)
BACKGROUND = (250, 250, 250)
NOTCH = (215, 205, 180)
CLOCK = (20, 20, 20)
SPARE = (230, 0, 160)
SPARE_FLOP = (120, 0, 90)


def unit_colour(unit):
    for prefix, colour in COLOURS.items():
        if unit.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    boxes_file, png_file = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 600
    records = [line.split() for line in open(boxes_file)]
    die = next(r for r in records if r[0] == "die")
    x0, y0, x1, y1 = map(float, die[1:5])
    scale = width / (x1 - x0)
    height = int((y1 - y0) * scale + 0.5)
    pixels = bytearray(BACKGROUND * (width * height))

    # fill a box in micrometres, y upwards, at least size pixels a side
    def fill(box, colour, size=1):
        left = max(0, int((box[0] - x0) * scale))
        right = min(width, max(left + 1, int((box[2] - x0) * scale + 0.5)))
        top = max(0, int((y1 - box[3]) * scale))
        bottom = min(height, max(top + 1, int((y1 - box[1]) * scale + 0.5)))
        if right - left < size:
            left = max(0, (left + right - size) // 2)
            right = min(width, left + size)
        if bottom - top < size:
            top = max(0, (top + bottom - size) // 2)
            bottom = min(height, top + size)
        for y in range(top, bottom):
            start = (y * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    print("layout picture: %d records, %d x %d pixels" % (len(records), width, height))
    for record in records:
        if record[0] == "notch":
            fill(list(map(float, record[1:5])), NOTCH)
    for record in records:
        if record[0] == "cell":
            fill(list(map(float, record[2:6])), unit_colour(record[1]))
    for record in records:
        if record[0] == "clock":
            fill(list(map(float, record[2:6])), CLOCK)
    for record in records:
        if record[0] == "macro":
            fill(list(map(float, record[2:6])), MACRO)

    # spare cells drawn over the rest, large enough to see
    spare_size = max(3, width // 200)
    for record in records:
        if record[0] == "spare":
            fill(list(map(float, record[2:6])), SPARE, spare_size)
    for record in records:
        if record[0] == "spare_flop":
            fill(list(map(float, record[2:6])), SPARE_FLOP, spare_size + 2)
    spares = sum(1 for record in records if record[0].startswith("spare"))
    print("layout picture: %d spare cells" % spares)
    write_png(png_file, width, height, pixels)
    print("layout picture written to %s" % png_file)


if __name__ == "__main__":
    main()
