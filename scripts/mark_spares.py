#!/usr/bin/env python3
# ============================================================================
# mark_spares.py : spare clusters drawn over a layout picture
# ============================================================================
"""mark_spares.py LAYOUT.def PICTURE.png OUTPUT.png

The picture is the flow's save_image of the whole die. Each spare cluster is
outlined in red, so that the clusters show at the picture's scale."""

import re
import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    position = 8
    chunks = []
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        chunks.append((kind, data[position + 8:position + 8 + length]))
        position += 12 + length
    width, height, depth, color = struct.unpack(">IIBB", dict(chunks)[b"IHDR"][:10])
    if depth != 8 or color not in (2, 6):
        sys.exit("mark_spares: only 8-bit RGB or RGBA pictures")
    channels = 4 if color == 6 else 3
    raw = zlib.decompress(b"".join(body for kind, body in chunks if kind == b"IDAT"))
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for row in range(height):
        kind = raw[row * (stride + 1)]
        line = bytearray(raw[row * (stride + 1) + 1:(row + 1) * (stride + 1)])
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 255
            elif kind == 2:
                line[index] = (line[index] + up) & 255
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                to_left, to_up, to_corner = abs(estimate - left), abs(estimate - up), abs(estimate - corner)
                if to_left <= to_up and to_left <= to_corner:
                    best = left
                elif to_up <= to_corner:
                    best = up
                else:
                    best = corner
                line[index] = (line[index] + best) & 255
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, channels, rows):
    raw = b"".join(b"\x00" + bytes(line) for line in rows)
    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))
    header = struct.pack(">IIBBBBB", width, height, 8, 6 if channels == 4 else 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    layout, picture, output = sys.argv[1:4]
    text = open(layout).read()
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    clusters = {}
    for match in re.finditer(r"- (spare_(\d+)_\S+) \S+ .*?\+ \w+ \( (-?\d+) (-?\d+) \)", text):
        clusters.setdefault(match.group(2), []).append((int(match.group(3)), int(match.group(4))))
    if not clusters:
        sys.exit("mark_spares: no spare cells in the layout")
    width, height, channels, rows = read_png(picture)
    # The die fills the picture but for a thin margin, the same on every side.
    margin_x = width * 0.016
    scale = (width - 2 * margin_x) / (die[2] - die[0])
    margin_y = (height - scale * (die[3] - die[1])) / 2

    def pixel(x, y):
        return int(margin_x + (x - die[0]) * scale), int(height - margin_y - (y - die[1]) * scale)

    red = [220, 20, 20, 255][:channels]
    for points in clusters.values():
        x0, y1 = pixel(min(p[0] for p in points) - 1500, min(p[1] for p in points) - 1500)
        x1, y0 = pixel(max(p[0] for p in points) + 8000, max(p[1] for p in points) + 1800)
        for x in range(max(0, x0), min(width, x1 + 1)):
            for y in (y0, y0 + 1, y1 - 1, y1):
                if 0 <= y < height:
                    rows[y][x * channels:(x + 1) * channels] = bytes(red)
        for y in range(max(0, y0), min(height, y1 + 1)):
            for x in (x0, x0 + 1, x1 - 1, x1):
                if 0 <= x < width:
                    rows[y][x * channels:(x + 1) * channels] = bytes(red)
    write_png(output, width, height, channels, rows)
    print(f"mark_spares: {len(clusters)} clusters drawn on {output}")


if __name__ == "__main__":
    main()
