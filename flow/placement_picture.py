#!/usr/bin/env python3
"""Draws the placement of a routed design as a small PNG, one colour per unit."""
import argparse
import collections
import json
import re
import struct
import zlib

UNITS = [
    ("subsystem.engine[0].", "engine 0", (230, 25, 75)),
    ("subsystem.engine[1].", "engine 1", (60, 180, 75)),
    ("subsystem.engine[2].", "engine 2", (0, 130, 200)),
    ("subsystem.engine[3].", "engine 3", (245, 130, 48)),
    ("subsystem.", "queues and completion", (145, 30, 180)),
    ("port0", "Ethernet port 0", (70, 240, 240)),
    ("port1", "Ethernet port 1", (240, 50, 230)),
    ("sdram_a", "SDRAM A", (128, 128, 0)),
    ("sdram_b", "SDRAM B", (0, 128, 128)),
    ("arbitration[0]", "SDRAM A", (128, 128, 0)),
    ("arbitration[1]", "SDRAM B", (0, 128, 128)),
    ("window", "USB and registers", (0, 0, 128)),
    ("trace", "trace", (170, 110, 40)),
    ("usb_bridge", "USB and registers", (0, 0, 128)),
    ("registers", "USB and registers", (0, 0, 128)),
]
OTHER = ("other", (128, 128, 128))
SCALE = 4
ENGINES = 4


def unit_of(name):
    for prefix, label, colour in UNITS:
        if name.startswith(prefix):
            return label, colour
    return OTHER


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def lighter(colour, share):
    return tuple(int(c + (255 - c) * share) for c in colour)


def draw_engines(module, args):
    """Every cell pale grey, each engine's array in its colour, its loop codecs lighter, its RAMs boxed."""
    from floorplan_report import CheckError, box, collect

    try:
        parts, problems = collect(module, ENGINES)
    except CheckError as error:
        raise SystemExit(f"error: {error}")
    if problems:
        raise SystemExit("error: " + "; ".join(problems[:4]))

    sites = [location for cell in module["cells"].values()
             for location in [re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))]
             if location]
    width = max(int(m.group(1)) for m in sites) + 1
    height = max(int(m.group(2)) for m in sites) + 1
    pixels = [[(255, 255, 255)] * (width * SCALE) for _ in range(height * SCALE)]

    def fill(x, y, colour, size=SCALE - 1, origin=(0, 0)):
        for dy in range(size):
            for dx in range(size):
                row, column = y * SCALE + origin[1] + dy, x * SCALE + origin[0] + dx
                if 0 <= row < len(pixels) and 0 <= column < len(pixels[0]):
                    pixels[row][column] = colour

    for match in sites:
        fill(int(match.group(1)), int(match.group(2)), (225, 225, 225))
    for engine, found in parts.items():
        colour = UNITS[engine][2]
        for _, (x, y) in found["codec"]:
            fill(x, y, lighter(colour, 0.55))
        for _, (x, y) in found["array"]:
            fill(x, y, colour)

    # array outline, then each RAM as a black-edged block of its engine's colour
    for engine, found in parts.items():
        colour = UNITS[engine][2]
        outline = box(found["array"])
        x0, x1 = outline["x"][0] * SCALE - 1, (outline["x"][1] + 1) * SCALE
        y0, y1 = outline["y"][0] * SCALE - 1, (outline["y"][1] + 1) * SCALE
        for x in range(max(x0, 0), min(x1, width * SCALE - 1) + 1):
            for y in (max(y0, 0), min(y1, height * SCALE - 1)):
                pixels[y][x] = (0, 0, 0)
        for y in range(max(y0, 0), min(y1, height * SCALE - 1) + 1):
            for x in (max(x0, 0), min(x1, width * SCALE - 1)):
                pixels[y][x] = (0, 0, 0)
        for _, (x, y) in found["ram"]:
            fill(x, y, (0, 0, 0), size=2 * SCALE + 2, origin=(-SCALE // 2 - 1, -SCALE // 2 - 1))
            fill(x, y, colour, size=2 * SCALE - 2, origin=(-SCALE // 2 + 1, -SCALE // 2 + 1))
    write_png(args.out, pixels, width * SCALE, height * SCALE)
    for engine, found in parts.items():
        print(f"engine {engine}: array {len(found['array'])} cells in rgb{UNITS[engine][2]}, loop codecs "
              f"{len(found['codec'])} cells lighter, 16 RAMs as black-edged blocks, array box outlined in black")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="placed netlist written by nextpnr --write")
    parser.add_argument("--out", required=True)
    parser.add_argument("--engines", action="store_true",
                        help="mark each engine's array, loop codecs and partial-parity RAMs on a grey device")
    args = parser.parse_args()

    design = json.load(open(args.json))
    module = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    if args.engines:
        draw_engines(module, args)
        return
    tiles = collections.defaultdict(collections.Counter)
    counts = collections.Counter()
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        label, colour = unit_of(name)
        tiles[(int(match.group(1)), int(match.group(2)))][(label, colour)] += 1
        counts[label] += 1
    if not tiles:
        raise SystemExit("error: no placed cells in the netlist")

    width = max(x for x, _ in tiles) + 1
    height = max(y for _, y in tiles) + 1
    pixels = [[(255, 255, 255)] * (width * SCALE) for _ in range(height * SCALE)]
    for (x, y), units in tiles.items():
        (_, colour), _ = units.most_common(1)[0]
        for dy in range(SCALE):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
    write_png(args.out, pixels, width * SCALE, height * SCALE)
    for label, count in counts.most_common():
        colour = next((c for _, l, c in UNITS if l == label), OTHER[1])
        print(f"{label:24s} {count:7d} cells  colour rgb{colour}")


if __name__ == "__main__":
    main()
