#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layout_map.py  Floorplan, cell density and overflow as a picture
# -----------------------------------------------------------------------------

import argparse
import re
import struct
import sys
import zlib

import numpy as np

COLOURS = {
    "core":       (245, 245, 245),
    "logic":      (120, 90, 40),
    "tile":       (190, 190, 190),
    "sram":       (140, 170, 225),
    "region":     (30, 140, 30),
    "outline":    (60, 60, 60),
    "horizontal": (220, 30, 30),
    "vertical":   (30, 30, 220),
}

# Fill, decap and tap cells are left out of the logic density
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_def(path, sizes, blocks):
    """Die, block, region and standard cell rectangles of a DEF, in um."""
    units = 1000.0
    die = None
    macros = []
    cells = []
    regions = []
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(v) / units for v in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("REGIONS"):
                section = "regions"
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                break
            elif line.startswith("END "):
                section = None
            elif section == "regions" and line.strip().startswith("-"):
                numbers = [float(v) / units for v in re.findall(r"-?\d+", line.split(None, 2)[2])]
                regions.append(tuple(numbers[:4]))
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*(FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(6) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x = float(match.group(4)) / units
                    y = float(match.group(5)) / units
                    rect = (x, y, x + width, y + height)
                    if match.group(2) in blocks:
                        macros.append((match.group(2), rect, match.group(6)))
                    elif not PHYSICAL.match(match.group(2)):
                        cells.append(rect)
    if die is None:
        sys.exit(f"layout_map.py: no DIEAREA in {path}")
    return die, macros, cells, regions


def read_sizes(lefs):
    """Sizes of the LEF macros, in um, and the names of the blocks among them."""
    sizes = {}
    blocks = set()
    for path in lefs:
        name = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 2 and words[0] == "CLASS" and words[1].startswith("BLOCK"):
                    blocks.add(name)
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes, blocks


def read_report(path):
    """Overflowing gcell edges of a global-route congestion report."""
    text = open(path).read()
    pattern = (r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) "
               r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    edges = []
    for kind, capacity, usage, excess, *box in re.findall(pattern, text, re.S):
        edges.append((kind.lower(), int(capacity), int(usage), int(excess), tuple(float(v) for v in box)))
    if not edges and "violation type" in text:
        sys.exit(f"layout_map.py: unparsed entries in {path}")
    return edges


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--congestion", help="a global-route congestion report to draw over the layout")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--inner", action="append", default=[],
                        help="BLOCK=DEF: draw the cells of a block's own layout inside each copy")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per um")
    parser.add_argument("--height", type=float, default=0.0, help="draw the die up to this y (um)")
    args = parser.parse_args()

    sizes, blocks = read_sizes(args.lef)
    die, macros, cells, regions = read_def(args.def_file, sizes, blocks)
    edges = read_report(args.congestion) if args.congestion else []

    # A hardened block's own cells, moved to each of its copies
    inner = {}
    for entry in args.inner:
        name, _, path = entry.partition("=")
        inner_die, _, inner_cells, _ = read_def(path, sizes, blocks)
        inner[name] = (inner_die, inner_cells)
    for master, rect, orient in macros:
        if master in inner:
            if orient != "N":
                sys.exit(f"layout_map.py: a copy of {master} is placed {orient}, and only N is drawn")
            inner_die, inner_cells = inner[master]
            dx = rect[0] - inner_die[0]
            dy = rect[1] - inner_die[1]
            cells.extend((x0 + dx, y0 + dy, x1 + dx, y1 + dy) for x0, y0, x1, y1 in inner_cells)

    top = args.height if args.height > 0 else die[3]
    width = int(round((die[2] - die[0]) * args.scale))
    height = int(round((top - die[1]) * args.scale))
    image = np.empty((height, width, 3), dtype=np.uint8)
    image[:, :] = COLOURS["core"]

    def box(rect, colour, outline=False):
        x0 = int((rect[0] - die[0]) * args.scale)
        x1 = int((rect[2] - die[0]) * args.scale)
        y0 = int((rect[1] - die[1]) * args.scale)
        y1 = int((rect[3] - die[1]) * args.scale)
        x0, x1 = max(0, x0), min(width, max(x1, x0 + 1))
        rows0, rows1 = max(0, height - y1), min(height, height - y0)
        if rows0 >= rows1 or x0 >= x1:
            return
        if outline:
            image[rows0, x0:x1] = colour
            image[rows1 - 1, x0:x1] = colour
            image[rows0:rows1, x0] = colour
            image[rows0:rows1, x1 - 1] = colour
        else:
            image[rows0:rows1, x0:x1] = colour

    # Logic density in bins of 2 um, shaded from the core colour to full
    bin_um = 2.0
    columns = int((die[2] - die[0]) / bin_um) + 1
    rows = int((top - die[1]) / bin_um) + 1
    density = np.zeros((rows, columns))
    for x0, y0, x1, y1 in cells:
        if y0 >= top:
            continue
        density[int((y0 - die[1]) / bin_um), int((x0 - die[0]) / bin_um)] += (x1 - x0) * (y1 - y0)
    density = np.clip(density / (bin_um * bin_um), 0.0, 1.0)
    core = np.array(COLOURS["core"], dtype=float)
    logic = np.array(COLOURS["logic"], dtype=float)
    for row in range(rows):
        for column in range(columns):
            if density[row, column] > 0:
                colour = core + (logic - core) * density[row, column]
                x = die[0] + column * bin_um
                y = die[1] + row * bin_um
                box((x, y, x + bin_um, y + bin_um), tuple(int(v) for v in colour))

    for rect in regions:
        box(rect, COLOURS["region"], outline=True)
    for master, rect, _ in macros:
        if master not in inner:
            box(rect, COLOURS["sram"] if "ram" in master else COLOURS["tile"])
        box(rect, COLOURS["outline"], outline=True)

    # Each edge is drawn a little larger than its gcell, so that lone ones show
    grow = 1.0 / args.scale
    counts = {"horizontal": 0, "vertical": 0}
    for kind, _, _, excess, rect in edges:
        counts[kind] += excess
        box((rect[0] - grow, rect[1] - grow, rect[2] + grow, rect[3] + grow), COLOURS[kind])

    write_png(args.png, image)
    print(f"layout_map.py: {len(cells)} cells, {len(macros)} blocks, {len(edges)} overflowing edges, {counts['horizontal']} tracks short horizontally, "
          f"{counts['vertical']} vertically, {width} x {height} px")


if __name__ == "__main__":
    main()
