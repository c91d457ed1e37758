#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_map.py    Static drop map of each rail, by tile
# ---------------------------------------------------------------------------

import argparse
import csv
import struct
import sys
import zlib


def fail(message):
    print(f"ir_map: FAIL, {message}")
    sys.exit(1)


def read_rail(path, supply, ground):
    drops = []
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
                fail(f"{path}: unexpected header {header}")
            for number, row in enumerate(rows, start=2):
                try:
                    x, y, volts = float(row[3]), float(row[4]), float(row[5])
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: unparsed line {row}")
                drop = volts if ground else supply - volts
                drops.append((x, y, drop, row[0]))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not drops:
        fail(f"{path} holds no pins")
    return drops


# Worst drop of each tile, over the pins that lie in it
def tile_map(drops, tile):
    tiles = {}
    for x, y, drop, name in drops:
        key = (int(x // tile), int(y // tile))
        if key not in tiles or drop > tiles[key][0]:
            tiles[key] = (drop, name)
    return tiles


# Blue for no drop through red at the worst tile, white above the limit
def colour(share, over):
    if over:
        return (255, 255, 255)
    share = min(1.0, max(0.0, share))
    red = int(255 * min(1.0, 2 * share))
    blue = int(255 * min(1.0, 2 * (1 - share)))
    green = int(160 * (1 - abs(2 * share - 1)))
    return (red, green, blue)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Static drop map of each rail")
    parser.add_argument("--ir-dir", required=True, help="folder with NET.voltage.csv of a sign-off run")
    parser.add_argument("--rails", default="VDD:supply,VSS:ground")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the power corner")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile edge")
    parser.add_argument("--png", required=True, help="picture path, with RAIL in place of the rail name")
    parser.add_argument("--name", default="ir_map")
    arguments = parser.parse_args()

    limit = arguments.limit_pct / 100.0 * arguments.supply
    failed = False
    for entry in arguments.rails.split(","):
        rail, kind = entry.split(":")
        drops = read_rail(f"{arguments.ir_dir}/{rail}.voltage.csv", arguments.supply, kind == "ground")
        tiles = tile_map(drops, arguments.tile)
        columns = 1 + max(key[0] for key in tiles)
        rows = 1 + max(key[1] for key in tiles)

        (worst_column, worst_row), (worst, pin) = max(tiles.items(), key=lambda item: item[1][0])

        # North at the top of the picture, tiles without pins black
        scale = arguments.scale
        pixels = []
        for row in range(rows - 1, -1, -1):
            line = []
            for column in range(columns):
                if (column, row) in tiles:
                    drop = tiles[(column, row)][0]
                    line.extend([colour(drop / worst if worst > 0 else 0.0, drop > limit)] * scale)
                else:
                    line.extend([(0, 0, 0)] * scale)
            pixels.extend([line] * scale)
        picture = arguments.png.replace("RAIL", rail)
        write_png(picture, columns * scale, rows * scale, pixels)

        share = 100.0 * worst / arguments.supply
        verdict = "PASS" if worst <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{arguments.name}: {rail} {verdict}, worst tile at "
              f"({worst_column * arguments.tile:.0f} {worst_row * arguments.tile:.0f}) um "
              f"of {arguments.tile:.0f} um: {1000 * worst:.2f} mV, {share:.3f} % of {arguments.supply} V "
              f"(limit {arguments.limit_pct} %), at {pin}; {len(drops)} pins in {len(tiles)} tiles; map {picture}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
