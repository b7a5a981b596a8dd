# ============================================================================
# layout_png.py : draw a placement dump as a PNG picture
# ============================================================================

import colorsys
import re
import struct
import sys
import zlib

source, target, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
rows = [line.split() for line in open(source)]
die = [int(value) for value in rows[0][1:5]]
scale = width / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 1
image = bytearray([255] * (width * height * 3))


def rectangle(box, colour, fill=True):
    x0 = int((box[0] - die[0]) * scale)
    x1 = int((box[2] - die[0]) * scale)
    y0 = int((box[1] - die[1]) * scale)
    y1 = int((box[3] - die[1]) * scale)
    for y in range(max(0, y0), min(height, y1 + 1)):
        row = height - 1 - y
        for x in range(max(0, x0), min(width, x1 + 1)):
            if fill or x in (x0, x1) or y in (y0, y1):
                offset = (row * width + x) * 3
                image[offset:offset + 3] = bytes(colour)


colours = {}


def colour_of(group):
    if group not in colours:
        hue = (len(colours) * 0.618) % 1
        colours[group] = tuple(int(v * 255) for v in colorsys.hsv_to_rgb(hue, 0.6, 0.85))
    return colours[group]


# Soft blockages pale red, hard ones pale blue
for row in rows:
    if row[0] == "blockage":
        box = [int(v) for v in row[1:5]]
        rectangle(box, (255, 220, 220) if row[5] == "1" else (200, 200, 255))

# Cells by unit
for row in rows:
    if row[0] == "inst" and row[5] not in ("macro", "tap"):
        group = re.sub(r"\\?\[\d+\\?\]", "", row[5])
        if not group.startswith(("u_", "g_")):
            group = "top"
        rectangle([int(v) for v in row[1:5]], colour_of(group))

# Macros and pins on top
for row in rows:
    if row[0] == "inst" and row[5] == "macro":
        box = [int(v) for v in row[1:5]]
        rectangle(box, (90, 90, 90))
        rectangle(box, (0, 0, 0), False)
    if row[0] == "pin":
        rectangle([int(v) for v in row[1:5]], (0, 0, 0))

raw = b"".join(b"\x00" + bytes(image[y * width * 3:(y + 1) * width * 3]) for y in range(height))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
with open(target, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
