#!/usr/bin/env python3
"""PNG of a placed database: cell density in grey, macros in blue, signal pins in red.

usage: layout_picture.py DUMP OUT.png LONGEST_SIDE_PIXELS (DUMP from layout_picture.tcl)
"""

import struct
import sys
import zlib


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(png)

dump, out, longest = sys.argv[1], sys.argv[2], int(sys.argv[3])
lines = [line.split() for line in open(dump)]
x0, y0, x1, y1, units = map(int, lines[0][1:])
scale = longest / max(x1 - x0, y1 - y0)
width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1
area = [0.0] * (width * height)
macro = [False] * (width * height)
pin = [False] * (width * height)
for kind, *box in lines[1:]:
    a, b, c, d = (int(v) for v in box)
    px0, px1 = int((a - x0) * scale), max(int((c - x0) * scale), int((a - x0) * scale))
    py0, py1 = int((b - y0) * scale), max(int((d - y0) * scale), int((b - y0) * scale))
    for py in range(py0, min(py1, height - 1) + 1):
        for px in range(px0, min(px1, width - 1) + 1):
            index = (height - 1 - py) * width + px
            if kind == "macro":
                macro[index] = True
            elif kind == "pin":
                pin[index] = True
            else:
                area[index] += (c - a) * (d - b) / max(1, (px1 - px0 + 1) * (py1 - py0 + 1))
pixel_area = (1 / scale) ** 2
pixels = []
for index in range(width * height):
    if pin[index]:
        pixels += (200, 30, 30)
    elif macro[index]:
        pixels += (70, 110, 180)
    else:
        density = min(1.0, area[index] / pixel_area)
        level = int(255 - 200 * density)
        pixels += (level, level, level)
write_png(out, width, height, pixels)
