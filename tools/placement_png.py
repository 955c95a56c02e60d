#!/usr/bin/env python3
"""Placement picture of a routed design.

Reads routed.json.gz from flow/post_route.py and draws every placed cell as a
dot coloured by its unit. Usage: placement_png.py ROUTED_JSON_GZ OUTPUT_PNG
"""

import gzip
import json
import struct
import sys
import zlib

SCALE = 4

# unit colours by instance prefix
UNITS = [
    ("u_link", (230, 80, 60)),
    ("g_variant.u_engine", (250, 170, 30)),
    ("g_variant.u_buffer", (60, 160, 230)),
    ("u_cache", (150, 90, 200)),
    ("u_ctl", (90, 200, 90)),
    ("u_bridge", (90, 200, 90)),
    ("u_core_regs", (90, 200, 90)),
    ("u_clk_rst", (200, 200, 200)),
    ("g_actuator[0]", (40, 120, 90)),
    ("g_actuator[1]", (160, 60, 110)),
]
OTHER = (120, 120, 120)
BACKGROUND = (20, 20, 28)


def colour_of(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix) or ("." + prefix) in name:
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py ROUTED_JSON_GZ OUTPUT_PNG")
    with gzip.open(sys.argv[1], "rt") as handle:
        cells = json.load(handle)["cells"]
    placed = [(cell["x"], cell["y"], name) for name, cell in cells.items() if "x" in cell]
    if not placed:
        sys.exit("placement_png: no placed cells")
    width = (max(x for x, _, _ in placed) + 2) * SCALE
    height = (max(y for _, y, _ in placed) + 2) * SCALE
    pixels = [[channel for _ in range(width) for channel in BACKGROUND] for _ in range(height)]

    # draw one small square per cell, later cells over earlier ones
    for x, y, name in placed:
        colour = colour_of(name)
        for dy in range(SCALE - 1):
            row = pixels[y * SCALE + dy]
            for dx in range(SCALE - 1):
                base = (x * SCALE + dx) * 3
                row[base:base + 3] = colour
    write_png(sys.argv[2], width, height, pixels)
    print(f"placement_png: {len(placed)} cells drawn into {sys.argv[2]} ({width} x {height})")


if __name__ == "__main__":
    main()
