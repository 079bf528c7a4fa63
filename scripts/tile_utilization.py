#!/usr/bin/env python3
import argparse
import re
import sys

import spares


def fail(message):
    sys.exit(f"tile_utilization: {message}")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# LEF
# Class and size of every macro, and the size of every site.
def read_lefs(paths):
    macros, sites = {}, {}
    for path in paths:
        text = read(path)
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            if size and kind:
                macros[name] = (kind.group(1).split(), float(size.group(1)) * float(size.group(2)))
        for name, body in re.findall(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    return macros, sites


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF, repeated")
parser.add_argument("--target", type=float, required=True, help="utilization in percent")
parser.add_argument("--tolerance", type=float, required=True, help="allowed distance in points")
args = parser.parse_args()

macros, sites = read_lefs(args.lef)
design = read(args.def_file)

# CORE AREA
# The rows make up the core.
units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", design, re.M)
rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", design, re.M)
if not units or not rows:
    fail(f"{args.def_file}: no UNITS or ROW statements")
core_area = 0.0
for site, count_x, count_y in rows:
    if site not in sites:
        fail(f"site {site} is in no LEF given")
    width, height = sites[site]
    core_area += int(count_x) * width * int(count_y) * height

# CELL AREA
# Cells, taps and spares count, decap and fill cells (CORE SPACER) do not.
section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", design, re.S | re.M)
if not section:
    fail(f"{args.def_file}: no COMPONENTS section")
components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
if len(components) != int(section.group(1)):
    fail(f"{args.def_file}: {len(components)} components read, {section.group(1)} declared")
cell_area = 0.0
cells = 0
spacers = {"decap": [0, 0.0], "fill": [0, 0.0]}
spare_cells = [0, 0.0]
for name, master in components:
    if master not in macros:
        fail(f"{master} is in no LEF given")
    kind, area = macros[master]
    if kind[0] != "CORE":
        fail(f"{master} is a {' '.join(kind)}, the tile should hold standard cells only")
    if kind[1:2] == ["SPACER"]:
        group = "decap" if spares.DECAP.match(master) else "fill" if spares.FILLER.match(master) else None
        if group is None:
            fail(f"{master} is a spacer of neither decap nor fill")
        spacers[group][0] += 1
        spacers[group][1] += area
        continue
    try:
        if spares.spare_of(name, master):
            spare_cells[0] += 1
            spare_cells[1] += area
    except spares.SpareError as error:
        fail(str(error))
    cells += 1
    cell_area += area

utilization = 100.0 * cell_area / core_area
low, high = args.target - args.tolerance, args.target + args.tolerance
verdict = "ok" if low <= utilization <= high else "FAIL"
print(f"RESULT finkel_tile  {cells} cells  cell area {cell_area:.1f} um2  core area {core_area:.1f} um2  "
      f"utilization {utilization:.1f}%  allowed {low:g}% to {high:g}%  {verdict}")
print(f"  in: {spare_cells[0]} spare and tie cells, {spare_cells[1]:.1f} um2 "
      f"({100.0 * (cell_area - spare_cells[1]) / core_area:.1f}% without them); "
      f"out: {spacers['decap'][0]} decap cells, {spacers['decap'][1]:.1f} um2, "
      f"and {spacers['fill'][0]} fillers, {spacers['fill'][1]:.1f} um2")
if verdict != "ok":
    fail(f"utilization {utilization:.1f}% is outside {low:g}% to {high:g}%")
