# -----------------------------------------------------------------------------
# bump_sources.py  Bump feed points of the top's grid
# -----------------------------------------------------------------------------
"""Usage: bump_sources.py DEF TOML (--write | --check)

Lists the bump sites of the top that fall on the die of a layout, each fed
at three points along the M9 strap under its pad, and writes them as the
power sources of a sign-off configuration (--write) or fails where the
configuration's list differs from them or a point misses its strap
(--check).
"""

import re
import sys
from pathlib import Path

# Bump lattice, um. Sites of each rail are 40 um apart both ways, and the
# VSS lattice is offset by 25 um in x and 20 um in y from the VDD one. Each
# site lies over an M9 strap of its own net (pdn.tcl: straps every 10 um,
# VDD at 8.58 and VSS at 3.58 um modulo 10).
PITCH = 40.0
ORIGINS = {"VDD": (18.58, 20.0), "VSS": (43.58, 40.0)}
PAD = 16.0
FEEDS = (-6.0, 0.0, 6.0)


def straps(def_text):
    """M9 straps of each supply net as (x, y_low, y_high, half_width) in um"""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    section = def_text[def_text.index("\nSPECIALNETS"):def_text.index("\nEND SPECIALNETS")]
    found = {}
    net = None
    for line in section.splitlines():
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
        shape = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
        if shape and net:
            width, x0, y0, x1, y1 = (int(value) / units for value in shape.groups())
            if x0 == x1:
                found.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1), width / 2))
    return found


def sites(def_text):
    """Feed points of every bump whose pad lies on the die and on a strap of its net"""
    all_straps = straps(def_text)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text).groups()]
    points = {}
    for net, (x0, y0) in ORIGINS.items():
        points[net] = []
        net_straps = all_straps.get(net, [])
        i = 0
        while x0 + i * PITCH < 1e4:
            x = x0 + i * PITCH
            j = 0
            while y0 + j * PITCH < 1e4:
                y = y0 + j * PITCH
                on_die = die[0] <= x - PAD / 2 and x + PAD / 2 <= die[2]
                under = [s for s in net_straps
                         if abs(s[0] - x) <= s[3] and s[1] <= y - PAD / 2 and y + PAD / 2 <= s[2]]
                if on_die and under:
                    points[net].extend((round(x, 3), round(y + feed, 3)) for feed in FEEDS)
                j += 1
            i += 1
    return points


def toml_block(points):
    lines = []
    for net in ORIGINS:
        lines.append(f"sources.{net} = [")
        row = []
        for x, y in points[net]:
            row.append(f'["M9", {x:.2f}, {y:.1f}]')
            if len(row) == len(FEEDS):
                lines.append("  " + ", ".join(row) + ",")
                row = []
        lines.append("]")
    return "\n".join(lines) + "\n"


SOURCES = re.compile(r"sources\.VDD = \[.*?\n\]\nsources\.VSS = \[.*?\n\]\n", re.S)


def main(argv):
    if len(argv) != 4 or argv[3] not in ("--write", "--check"):
        print(__doc__)
        return 2
    def_text = Path(argv[1]).read_text()
    toml = Path(argv[2])
    text = toml.read_text()
    if not SOURCES.search(text):
        print(f"CHECK vre_top.bump_sources no_list_in_{toml.name} - FAIL")
        return 1
    points = sites(def_text)
    block = toml_block(points)
    count = sum(len(p) for p in points.values()) // len(FEEDS)
    if argv[3] == "--write":
        toml.write_text(SOURCES.sub(lambda match: block, text, count=1))
        print(f"{count} bump sites written to {toml}")
        return 0
    same = SOURCES.search(text).group(0) == block
    print(f"CHECK vre_top.bump_sources {count} sites {'PASS' if same and count else 'FAIL'}")
    return 0 if same and count else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
