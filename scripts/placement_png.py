#!/usr/bin/env python3
import argparse
import collections
import json
import re
import struct
import sys
import zlib

PALETTE = [(230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48), (145, 30, 180),
           (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212), (0, 128, 128), (220, 190, 255),
           (170, 110, 40), (128, 0, 0), (170, 255, 195), (128, 128, 0), (0, 0, 128), (255, 215, 180)]
OTHER = (128, 128, 128)
BACKGROUND = (24, 24, 24)
EMPTY_TILE = (44, 44, 44)
SCALE = 4


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in pixels[row * width:(row + 1) * width] for channel in pixel)
                   for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def group_of(cell, depth):
    parts = re.split(r"\.", cell)
    return ".".join(parts[:depth]) if len(parts) > depth else "(top level)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="design JSON written by nextpnr --write")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels that name a group")
    arguments = parser.parse_args()

    cells = json.load(open(arguments.routed))["modules"][arguments.top]["cells"]
    placed = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        found = re.match(r"X(\d+)/Y(\d+)/", bel)
        if found:
            placed.append((int(found.group(1)), int(found.group(2)), group_of(name, arguments.depth)))
    if not placed:
        print(f"{arguments.routed}: no cell carries a NEXTPNR_BEL placement")
        return 2

    sizes = collections.Counter(group for _, _, group in placed)
    ranked = [group for group, _ in sizes.most_common()]
    colours = {group: PALETTE[index] if index < len(PALETTE) else OTHER for index, group in enumerate(ranked)}

    # Each tile takes the colour of the group with most cells in it.
    tiles = collections.defaultdict(collections.Counter)
    for x, y, group in placed:
        tiles[(x, y)][group] += 1
    columns = 1 + max(x for x, _, _ in placed)
    rows = 1 + max(y for _, y, _ in placed)
    columns, rows = max(columns, 127), max(rows, 96)
    width, height = columns * SCALE, rows * SCALE
    pixels = [BACKGROUND] * (width * height)
    for y in range(rows):
        for x in range(columns):
            colour = colours[tiles[(x, y)].most_common(1)[0][0]] if (x, y) in tiles else EMPTY_TILE
            for row in range(y * SCALE, y * SCALE + SCALE - 1):
                start = row * width + x * SCALE
                pixels[start:start + SCALE - 1] = [colour] * (SCALE - 1)
    write_png(arguments.output, width, height, pixels)

    # Legend with each group's centre and the columns and rows that hold the
    # middle 90% of its cells.
    spread = collections.defaultdict(lambda: ([], []))
    for x, y, group in placed:
        spread[group][0].append(x)
        spread[group][1].append(y)

    def span(values):
        values = sorted(values)
        return values[len(values) // 20], values[len(values) - 1 - len(values) // 20]

    print(f"{'group':44} {'cells':>7}  colour   centre     columns   rows")
    for group in ranked:
        red, green, blue = colours[group]
        xs, ys = spread[group]
        centre = f"{sum(xs) // len(xs)},{sum(ys) // len(ys)}"
        (left, right), (top, bottom) = span(xs), span(ys)
        print(f"{group:44} {sizes[group]:7d}  #{red:02x}{green:02x}{blue:02x}  {centre:>8}  {left:3d}-{right:<3d}  {top:3d}-{bottom:<3d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
