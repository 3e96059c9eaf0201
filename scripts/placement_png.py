#!/usr/bin/env python3
"""Draw the placed cells of a routed nextpnr JSON as a small PNG, coloured by unit."""
import json
import re
import struct
import sys
import zlib

GROUPS = [
    (r"^capture|ports|lvds_port", (220, 60, 60), "LVDS ports"),
    (r"timeline|correction", (240, 150, 40), "timeline and correction"),
    (r"\.fft|^fft", (230, 210, 40), "FFT"),
    (r"\.comb|^comb|window_alloc", (70, 190, 70), "comb transform and window buffer"),
    (r"aligners", (60, 110, 230), "aligners"),
    (r"scheduler|estimator", (160, 80, 210), "scheduler and estimator"),
    (r"history_store|report_mac|mdio|rgmii|sdram", (40, 190, 200), "SDRAM and MAC"),
    (r"ctrl_unit", (140, 140, 140), "ctrl"),
]
OTHER = (90, 90, 90)
SCALE = 4


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(routed, picture):
    with open(routed) as handle:
        design = json.load(handle)
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    placed = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), name))
    if not placed:
        sys.exit("placement_png: no placed cells in " + routed)
    columns = max(x for x, _, _ in placed) + 1
    rows = max(y for _, y, _ in placed) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = [[255] * (3 * width) for _ in range(height)]
    counts = {}
    for x, y, name in placed:
        colour = OTHER
        for pattern, group_colour, label in GROUPS:
            if re.search(pattern, name):
                colour = group_colour
                counts[label] = counts.get(label, 0) + 1
                break
        for dy in range(SCALE - 1):
            row = pixels[y * SCALE + dy]
            for dx in range(SCALE - 1):
                base = 3 * (x * SCALE + dx)
                row[base:base + 3] = colour
    write_png(picture, width, height, pixels)
    print(f"placement_png: {len(placed)} cells on {columns} x {rows} tiles -> {picture}")
    for label, count in sorted(counts.items()):
        print(f"placement_png:   {label}: {count}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
