#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_mix.py  Hold-buffer area and SLVT share of a layout
# -----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("lefs", nargs="+")
parser.add_argument("--hold-limit-pct", type=float, required=True)
parser.add_argument("--slvt-limit-pct", type=float, required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()


def fail(message):
    print(f"cell_mix.py: {message}")
    print(f"CHECK hold_buffer_area - {args.hold_limit_pct} FAIL")
    print(f"CHECK slvt_share - {args.slvt_limit_pct} FAIL")
    sys.exit(1)


# -----------------------------------------------------------------------------
# Masters from the LEFs
# -----------------------------------------------------------------------------

masters = {}
for lef in args.lefs:
    try:
        text = open(lef).read()
    except OSError as error:
        fail(f"cannot read {lef}: {error}")
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        if not kind or not size:
            fail(f"{name} in {lef} has no CLASS or SIZE")
        masters[name] = (" ".join(kind.group(1).split()), float(size.group(1)) * float(size.group(2)))

# -----------------------------------------------------------------------------
# Components of the DEF
# -----------------------------------------------------------------------------

try:
    text = open(args.def_file).read()
except OSError as error:
    fail(f"cannot read {args.def_file}: {error}")

section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
if not section:
    fail(f"{args.def_file} has no COMPONENTS section")
declared = int(section.group(1))
components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
if len(components) != declared:
    fail(f"read {len(components)} of {declared} components")

# Logic cells are the core cells that the netlist holds. Fill, decap and taps
# carry no function, and macros and hardened blocks are no standard cells.
hold_name = re.compile(r"^\\?hold\d+$")
cells = hold_cells = slvt_cells = macros = physical = 0
cell_area = hold_area = 0.0
missing = set()
for instance, master in components:
    if master not in masters:
        missing.add(master)
        continue
    kind, area = masters[master]
    if kind.startswith("BLOCK") or kind.startswith("PAD") or kind.startswith("RING"):
        macros += 1
        continue
    if kind in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL") or kind.startswith("COVER"):
        physical += 1
        continue
    cells += 1
    cell_area += area
    if master.endswith("_ASAP7_75t_SL"):
        slvt_cells += 1
    if hold_name.match(instance):
        hold_cells += 1
        hold_area += area
if missing:
    fail(f"no LEF holds {', '.join(sorted(missing)[:5])}")
if cells == 0:
    fail("no logic cells")

hold_pct = 100.0 * hold_area / cell_area
slvt_pct = 100.0 * slvt_cells / cells

# -----------------------------------------------------------------------------
# Report and verdict
# -----------------------------------------------------------------------------

with open(args.report, "w") as report:
    report.write(f"Cell mix of {args.def_file}\n")
    for label, value in [("Logic cells", cells), ("Cell area um2", f"{cell_area:.1f}"),
                         ("Hold buffers", hold_cells), ("Hold area um2", f"{hold_area:.1f}"),
                         ("Hold area %", f"{hold_pct:.2f}"), ("SLVT cells", slvt_cells),
                         ("SLVT share %", f"{slvt_pct:.2f}"), ("Macros", macros),
                         ("Fill and taps", physical)]:
        report.write(f"{label:16s} {value}\n")

if hold_cells == 0:
    print("cell_mix.py: note: no instance carries the hold repair's name")

failed = False
for name, value, limit in [("hold_buffer_area", hold_pct, args.hold_limit_pct),
                           ("slvt_share", slvt_pct, args.slvt_limit_pct)]:
    verdict = "PASS" if value <= limit else "FAIL"
    failed |= verdict == "FAIL"
    print(f"CHECK {name} {value:.2f} {limit} {verdict}")
sys.exit(1 if failed else 0)
