# -----------------------------------------------------------------------------
# notes.py  Notes that go with a level's hand-off views
# -----------------------------------------------------------------------------
"""Usage: notes.py LEVEL LEF DATABASE OUT [--empty CELL] [--bumps TOML] [--note TEXT]

Writes the notes of one level: where its views come from, its supply pins as
the abstract gives them and, with --bumps, the bump sites that its power grid
assumes, taken from the power sources of a sign-off configuration. Each
--note is a line of its own after the paragraph on timing views.
"""

import argparse
import re
import tomllib
from collections import defaultdict


def pins(lef_text):
    """Pins of the abstract as {name: (use, layers, [rectangles])}"""
    found = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", lef_text, re.S):
        use = re.search(r"USE (\S+) ;", body).group(1)
        layers = " ".join(sorted(set(re.findall(r"LAYER (\S+) ;", body))))
        boxes = [tuple(map(float, box)) for box in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)]
        found[name] = (use, layers, boxes)
    return found


def bump_sites(toml_path):
    """Pad centres of each net's bumps. Sign-off feeds a bump at three points
    along its strap, so the middle point of each three is the centre."""
    with open(toml_path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    sites = {}
    for net, points in sources.items():
        columns = defaultdict(list)
        for layer, x, y in points:
            columns[(layer, x)].append(y)
        sites[net] = []
        for (layer, x), ys in sorted(columns.items(), key=lambda item: item[0][1]):
            ys.sort()
            if len(ys) % 3:
                raise SystemExit(f"notes.py: {net} at x = {x} has {len(ys)} feed points, not threes")
            sites[net] += [(layer, x, ys[index + 1]) for index in range(0, len(ys), 3)]
    return sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("lef")
    parser.add_argument("database")
    parser.add_argument("out")
    parser.add_argument("--empty", action="append", default=[])
    parser.add_argument("--bumps")
    parser.add_argument("--note", action="append", default=[])
    args = parser.parse_args()

    level = args.level
    lef_text = open(args.lef).read()
    size = re.search(r"SIZE (\S+) BY (\S+) ;", lef_text).groups()
    lines = [
        f"{level} hand-off views",
        "",
        f"Written by make handoff from {args.database}/6_final.*, the database that sign-off reads.",
        f"The block is {size[0]} x {size[1]} um.",
        "",
        "Timing views are written one corner to a session, with only that corner's libraries",
        "loaded, from the final constraints of the layout without set_driving_cell. Parasitics",
        "are read, clocks are propagated and the source latency is 0. The model leaves out path",
        "exceptions with -through or -to, so it can be tighter than the block on such paths.",
    ]
    lines += args.note
    lines += [
        "",
        "The extraction rules of the kit hold one RC set for every corner, so the three SPEF",
        "files hold one extraction, written under each corner's name.",
        "",
        "The func and shift constraints are the files that sign-off reads. They source sdc.tcl",
        "of the sign-off command for at_mean_arrival and take the mode from SIGNOFF_MODE. With",
        "::clock_tree_built set to 1, port delays count from the mean clock arrival of the tree.",
    ]
    for cell in args.empty:
        lines += ["", f"The kit has no layout of {cell}, which stays an empty cell in the GDS."]

    lines += ["", "Pins of the abstract:"]
    signal = [layers for use, layers, boxes in pins(lef_text).values() if use not in ("POWER", "GROUND")]
    for layers in sorted(set(signal)):
        lines.append(f"  {signal.count(layers)} signal pins on {layers}")
    for name, (use, layers, boxes) in pins(lef_text).items():
        if use in ("POWER", "GROUND"):
            widths = sorted({round(min(x1 - x0, y1 - y0), 3) for x0, y0, x1, y1 in boxes})
            lines.append(f"  {name} as {len(boxes)} straps on {layers}, {' '.join(map(str, widths))} um wide")

    if args.bumps:
        sites = bump_sites(args.bumps)
        lines += ["", "Bump sites that the power grid assumes, pad centres in um, each pad 16 um:"]
        lines.append(f"  {'net':4} {'layer':5} {'x':>8} {'y':>8}")
        for net, net_sites in sites.items():
            for layer, x, y in net_sites:
                lines.append(f"  {net:4} {layer:5} {x:8.2f} {y:8.2f}")
        lines.append("  " + ", ".join(f"{len(net_sites)} {net}" for net, net_sites in sites.items()))

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
