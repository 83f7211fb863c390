#!/usr/bin/env python3
"""Static IR map of one level from sign-off's voltage files, as a small PNG and its figures"""
import argparse
import csv
import os
import re
import struct
import sys
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The ir check of sign-off runs at the typical corner, whose supply is 0.7 V
SUPPLY_VOLTS = 0.7


def fail(message):
    print(f"ir_map FAIL: {message}")
    sys.exit(1)


def read_layout(path):
    """Die and the placed hardened blocks of a DEF, in um"""
    if not os.path.exists(path):
        fail(f"no layout ({path})")
    text = open(path).read().replace("\\", "")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    placements = {}
    for name, master, x, y in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", section):
        placements[name] = (master, float(x) / units, float(y) / units)
    return die, placements


def read_map(path, ground):
    """Nodes as (x, y, drop in volts)"""
    if not os.path.exists(path):
        fail(f"no voltage map ({path})")
    with open(path) as stream:
        rows = list(csv.reader(stream))
    if len(rows) < 2:
        fail(f"{path} holds no nodes")
    header = [cell.strip().lower() for cell in rows[0]]

    def column(pattern):
        found = [index for index, name in enumerate(header) if re.search(pattern, name)]
        if not found:
            fail(f"{path} has no column like {pattern} in {rows[0]}")
        return found[0]

    x, y, volts = column(r"(^|[^a-z])x([^a-z]|$)"), column(r"(^|[^a-z])y([^a-z]|$)"), column(r"volt")
    nodes = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            value = float(row[volts])
            nodes.append((float(row[x]), float(row[y]), value if ground else SUPPLY_VOLTS - value))
        except (ValueError, IndexError):
            fail(f"{path} line {number} is not a node: {row}")
    return nodes


def colour(fraction):
    """Blue through green and yellow to red"""
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                    for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="a level's sign-off output folder")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--block", default="dmap_chan", help="hardened block whose copies get figures of their own")
    parser.add_argument("--width", type=int, default=600, help="picture width in pixels")
    parser.add_argument("--out", required=True, help="folder for the pictures")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    die, placements = read_layout(f"{arguments.folder}/layout/final.def")
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    copies = {name: placement for name, placement in placements.items() if placement[0] == arguments.block}
    if copies:
        block_die, _ = read_layout(f"{os.path.dirname(arguments.folder.rstrip('/'))}/{arguments.block}/layout/final.def")
        block_width, block_height = block_die[2] - block_die[0], block_die[3] - block_die[1]
    os.makedirs(arguments.out, exist_ok=True)
    level = os.path.basename(arguments.folder.rstrip("/"))

    # Each pixel shows the worst drop among the nodes in it, with black where there is none
    width = arguments.width
    height = max(8, round(width * die_height / die_width))
    for net in arguments.nets:
        nodes = read_map(f"{arguments.folder}/ir/{net}.voltage.csv", net.upper().startswith("VSS"))
        worst = max(drop for _, _, drop in nodes)
        cells = [None] * (width * height)
        for x, y, drop in nodes:
            column = min(width - 1, max(0, int((x - die[0]) / die_width * width)))
            row = min(height - 1, max(0, int((die[3] - y) / die_height * height)))
            index = row * width + column
            cells[index] = drop if cells[index] is None else max(cells[index], drop)
        scale = worst if worst > 0 else 1.0
        pixels = [(0, 0, 0) if drop is None else colour(drop / scale) for drop in cells]
        picture = f"{arguments.out}/{level}_{net}.png"
        write_png(picture, pixels, width, height)
        print(f"ir_map {level} {net}: worst drop {1000 * worst:.2f} mV ({100 * worst / SUPPLY_VOLTS:.3f}% of "
              f"{SUPPLY_VOLTS} V) over {len(nodes)} nodes, red at {1000 * scale:.2f} mV, picture {picture}")
        for name in sorted(copies, key=lambda name: copies[name][1]):
            _, origin_x, origin_y = copies[name]
            inside = [drop for x, y, drop in nodes
                      if origin_x <= x <= origin_x + block_width and origin_y <= y <= origin_y + block_height]
            if not inside:
                fail(f"no {net} node over {name}")
            print(f"ir_map {level} {net} at {name}: worst drop {1000 * max(inside):.2f} mV "
                  f"({100 * max(inside) / SUPPLY_VOLTS:.3f}%) over {len(inside)} nodes")
        # The level's own grid and cells: the nodes outside every copy of the block. Sign-off's
        # solver draws a block's whole current at one node at its centre, so the figure over a
        # copy says little about the grid around it.
        if copies:
            outside = [(drop, x, y) for x, y, drop in nodes
                       if not any(origin_x <= x <= origin_x + block_width and origin_y <= y <= origin_y + block_height
                                  for _, origin_x, origin_y in copies.values())]
            if not outside:
                fail(f"no {net} node outside the copies of {arguments.block}")
            drop, x, y = max(outside)
            print(f"ir_map {level} {net} outside the {arguments.block} copies: worst drop {1000 * drop:.2f} mV "
                  f"({100 * drop / SUPPLY_VOLTS:.3f}%) at ({x:.1f}, {y:.1f}) over {len(outside)} nodes")


if __name__ == "__main__":
    main()
