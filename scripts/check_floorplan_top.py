#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import spares

MAX_CHANNEL_UM = 10.0
TOP_SIGNAL_LAYER = 7
M7_SPACING_UM = 0.072             # wide-wire spacing of the technology LEF
SUPPLY_NETS = {"VDD", "VSS"}
ROTATED = {"E", "W", "FE", "FW"}
SCAN_CHAINS = (16, 17)
SKIPPED_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^\s*SITE\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


# The chain file lists each chain's flops under its name and closes it with its length.
def read_chains(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SystemExit(f"error: cannot read {path}: {error.strerror}")
    chains = {}
    for chain, body, length in re.findall(r"^chain\s+(\d+)\s*\n(.*?)^length\s+(\d+),", text, re.S | re.M):
        chains[int(chain)] = ([name.replace("\\", "") for name in body.split()], int(length))
    if not chains:
        raise SystemExit(f"error: {path} lists no chain")
    return chains


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not found:
        raise SystemExit(f"error: the DEF has no {name} section")
    return [item.strip() for item in found.group(1).split(";") if item.strip().startswith("-")]


def read_def(path, sizes, cell_sizes):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / scale for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    macros = {}
    cells = {}
    for item in section(text, "COMPONENTS"):
        name, master = item.split()[1:3]
        cells[name.replace("\\", "")] = master
        if master not in sizes:
            continue
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
        if not place:
            macros[name] = {"master": master, "placed": False}
            continue
        width, height = sizes[master]
        if place.group(4) in ROTATED:
            width, height = height, width
        x, y = int(place.group(2)) / scale, int(place.group(3)) / scale
        macros[name.replace("\\", "")] = {"master": master, "placed": True, "orient": place.group(4),
                                          "box": (x, y, x + width, y + height),
                                          "raw": (int(place.group(2)), int(place.group(3)))}

    pins = {}
    for item in section(text, "PINS"):
        name = item.split()[1]
        layer = re.search(r"\bLAYER\s+M(\d+)", item)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        special = re.search(r"\+\s*SPECIAL\b", item) or re.search(r"\+\s*USE\s+(POWER|GROUND)", item)
        pins[name] = {"layer": int(layer.group(1)) if layer else None, "special": bool(special),
                      "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None}

    wire_layers = {}
    nets = {}
    for item in section(text, "NETS"):
        name = item.split()[1]
        wire_layers[name] = {int(layer) for layer in re.findall(r"(?:ROUTED|NEW)\s+M(\d+)", item)}
        nets[name.replace("\\", "")] = [(owner.replace("\\", ""), pin) for owner, pin in
                                         re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])]

    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", text, re.M)
    if not rows:
        raise SystemExit("error: the DEF has no rows")
    for site, _, _ in rows:
        if site not in cell_sizes:
            raise SystemExit(f"error: no LEF gives the size of site {site}")
    row_area = sum(int(across) * int(up) * cell_sizes[site][0] * cell_sizes[site][1] for site, across, up in rows)

    # Supply stripes on M7 as boxes; vias are written with width 0 and are left out.
    straps = []
    segment = re.compile(r"(?:ROUTED|NEW)\s+M7\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                         r"\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")
    for item in section(text, "SPECIALNETS"):
        name = item.split()[1]
        for width, x1, y1, x2, y2 in segment.findall(item):
            half = int(width) / 2
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            if int(width) == 0:
                continue
            across_x = half if x1 == x2 else 0
            across_y = 0 if x1 == x2 else half
            straps.append((name, (min(x1, x2) - across_x) / scale, (min(y1, y2) - across_y) / scale,
                           (max(x1, x2) + across_x) / scale, (max(y1, y2) + across_y) / scale))
    return die, macros, pins, wire_layers, straps, cells, nets, row_area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("lef_files", nargs="+")
    parser.add_argument("--scan", help="the top's chain file; scan_chains.txt beside the DEF unless given")
    parser.add_argument("--cell-lef", action="append", help="technology and cell LEF; the platform's unless given")
    args = parser.parse_args()

    cell_lefs = args.cell_lef or sorted(glob.glob(os.path.join(
        os.environ.get("FLOW_HOME", "/nonexistent"), "platforms/asap7/lef/asap7*_1x_2*.lef")))
    if not cell_lefs:
        raise SystemExit("error: no cell LEF found (set FLOW_HOME or give --cell-lef)")
    sizes = read_sizes(args.lef_files)
    cell_sizes = read_sizes(cell_lefs)
    for master in ("finkel_tile", "fakeram7_256x34"):
        if master not in sizes:
            raise SystemExit(f"error: no LEF gives the size of {master}")
    die, macros, pins, wire_layers, straps, cells, nets, row_area = read_def(args.def_file, sizes, cell_sizes)
    chains = read_chains(args.scan or os.path.join(os.path.dirname(args.def_file), "scan_chains.txt"))
    failures = []
    checks = 0

    def check(condition, message):
        nonlocal checks
        checks += 1
        if not condition:
            failures.append(message)
        return condition

    # MACROS PRESENT AND PLACED
    tiles = [macros.get(f"u_tile_{tile}") for tile in range(8)]
    srams = {int(re.search(r"u_ctx_sram_(\d+)", name).group(1)): macro
             for name, macro in macros.items() if macro["master"] == "fakeram7_256x34"}
    check(all(tile and tile["master"] == "finkel_tile" for tile in tiles), "u_tile_0 to u_tile_7 are not all finkel_tile")
    check(sorted(srams) == list(range(8)), f"context SRAM banks found: {sorted(srams)}")
    check(all(macro["placed"] for macro in macros.values()), "a macro is not placed")
    if failures:
        return report(checks, failures)

    # LEGAL AND APART
    for name, macro in macros.items():
        left, bottom, right, top = macro["box"]
        check(left >= die[0] and bottom >= die[1] and right <= die[2] and top <= die[3], f"{name} leaves the die")
        check(all(value % 1 == 0 for value in macro["raw"]), f"{name} is off the manufacturing grid")
    names = sorted(macros)
    for first, name in enumerate(names):
        for other in names[first + 1:]:
            a, b = macros[name]["box"], macros[other]["box"]
            overlap = min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6
            check(not overlap, f"{name} overlaps {other}")

    # TILE ROWS
    north, south = tiles[:4], tiles[4:]
    check(all(tile["orient"] == "N" for tile in north), "tiles 0 to 3 are not all R0")
    check(all(tile["orient"] == "FS" for tile in south), "tiles 4 to 7 are not all MX")
    check(len({round(tile["box"][1], 3) for tile in north}) == 1, "tiles 0 to 3 are not in one row")
    check(len({round(tile["box"][1], 3) for tile in south}) == 1, "tiles 4 to 7 are not in one row")
    spine_bottom = max(tile["box"][3] for tile in south)
    spine_top = min(tile["box"][1] for tile in north)
    check(spine_top > spine_bottom, "the tile rows leave no spine between them")
    axis = (spine_top + spine_bottom) / 2
    for column in range(4):
        upper, lower = north[column]["box"], south[column]["box"]
        check(abs(upper[0] - lower[0]) < 1e-6 and abs((upper[1] - axis) - (axis - lower[3])) < 1e-6,
              f"tiles {column} and {column + 4} are not mirror images across the spine")
    for row in (north, south):
        for column in range(3):
            channel = row[column + 1]["box"][0] - row[column]["box"][2]
            check(0 <= channel <= MAX_CHANNEL_UM + 1e-6,
                  f"channel of {channel:.3f} um east of tile {tiles.index(row[column])}")

    # CONTEXT SRAMS
    for bank, sram in sorted(srams.items()):
        left, bottom, right, top = sram["box"]
        column = tiles[bank % 4]["box"]
        check(bottom >= spine_bottom and top <= spine_top, f"SRAM bank {bank} is not inside the spine")
        check(top - bottom > right - left, f"SRAM bank {bank} is not upright")
        check(column[0] <= (left + right) / 2 <= column[2], f"SRAM bank {bank} is not under tile column {bank % 4}")
        facing = ("N", "FS") if bank < 4 else ("FN", "S")
        check(sram["orient"] in facing,
              f"SRAM bank {bank} ({sram['orient']}) does not face its pins {'west' if bank < 4 else 'east'}")

    # LAYERS
    for name, layers in wire_layers.items():
        if name not in SUPPLY_NETS:
            highest = max(layers, default=0)
            check(highest <= TOP_SIGNAL_LAYER, f"signal net {name} is routed on M{highest}")
    for name, pin in pins.items():
        if pin["special"] or name in SUPPLY_NETS:
            continue
        check(pin["layer"] is not None and pin["layer"] <= TOP_SIGNAL_LAYER, f"pin {name} is on M{pin['layer']}")

    # SUPPLY STRAPS CLEAR OF THE TILES
    # The tile abstracts block all of M7, so an M7 strap of the top must end a full spacing from a tile.
    check(len(straps) > 0, "the DEF has no M7 supply straps")
    for net, left, bottom, right, top in straps:
        for index, tile in enumerate(tiles):
            t_left, t_bottom, t_right, t_top = tile["box"]
            if right <= t_left or left >= t_right:
                continue
            gap = max(bottom - t_top, t_bottom - top)
            check(gap >= M7_SPACING_UM - 1e-6,
                  f"{net} strap on M7 at x {(left + right) / 2:.3f} um is {gap:.3f} um from u_tile_{index}")

    # PORTS ON THE SHORT ENDS
    for name, pin in pins.items():
        if pin["special"] or name in SUPPLY_NETS:
            continue
        if not check(pin["at"] is not None, f"pin {name} is not placed"):
            continue
        x, y = pin["at"]
        west = abs(x - die[0]) < 1.0
        east = abs(x - die[2]) < 1.0
        check((west or east) and spine_bottom <= y <= spine_top, f"pin {name} is not on a short end of the spine")
        lane = re.match(r"([sm]_axis_t(?:data|valid|ready))\[(\d+)\]", name)
        if lane:
            index = int(lane.group(2)) // (32 if lane.group(1).endswith("tdata") else 1)
            check(west if index < 2 else east, f"pin {name} of lane {index} is on the wrong end")

    # REGISTERS AND SPARES
    # The spine's scan flops are on chains 16 and 17, the spare flops on none. The few plain flops (reset
    # synchronizers, clock gate enable, scan phase) were never scan flops and are only counted.
    try:
        spare_cells, tie_problems = spares.check_ties(cells, nets, spares.read_pin_directions(cell_lefs))
    except spares.SpareError as error:
        raise SystemExit(f"error: {error}")
    for problem in tie_problems:
        check(False, problem)
    spare_flops = {name for name, (_, kind, _) in spare_cells.items() if kind == "flop"}
    registers = {name for name, master in cells.items() if master.startswith("SDF") and name not in spare_flops}
    plain = [name for name, master in cells.items() if re.match(r"DFF|DHL|DLL", master)]
    check(sorted(chains) == list(SCAN_CHAINS), f"chain file holds chains {sorted(chains)}")
    chained = []
    for chain, (names, length) in sorted(chains.items()):
        check(len(names) == length, f"chain {chain} lists {len(names)} flops but states length {length}")
        chained += names
    check(len(chained) == len(set(chained)), f"{len(chained) - len(set(chained))} flops are on two chains")
    on_chain_spares = sorted(set(chained) & spare_flops)
    check(not on_chain_spares, f"spare flops on a chain: {', '.join(on_chain_spares[:5])}")
    unchained = sorted(registers - set(chained))
    check(not unchained, f"{len(unchained)} scan flops on no chain: {', '.join(unchained[:5])}")
    unknown = sorted(set(chained) - registers - spare_flops)
    check(not unknown, f"{len(unknown)} chain entries are no scan flop of the DEF: {', '.join(unknown[:5])}")
    spare_tied = not any(problem.split()[0] in spare_flops for problem in tie_problems)
    ties = sum(1 for _, kind, _ in spare_cells.values() if kind == "tie")
    clusters = len({cluster for cluster, _, _ in spare_cells.values()})
    print(f"registers: {len(set(chained) & registers)} of {len(registers)} scan flops on chains 16 and 17, "
          f"{len(spare_flops)} spare flops off the chains, {'tied' if spare_tied else 'not all tied'}, "
          f"{len(plain)} plain flops")
    print(f"spares: {len(spare_cells) - ties} spares ({len(spare_flops)} flops) and {ties} ties in {clusters} clusters, "
          f"{len(tie_problems)} tie faults")

    # UTILIZATION
    # Standard cells over the rows, which the macros and their halos cut. It is reported, not held to a bar.
    standard = [master for master in cells.values() if master not in sizes and not SKIPPED_CELLS.match(master)]
    missing = sorted({master for master in standard if master not in cell_sizes})
    if missing:
        raise SystemExit(f"error: no LEF gives the size of {', '.join(missing[:5])}")
    cell_area = sum(cell_sizes[master][0] * cell_sizes[master][1] for master in standard)
    spare_area = sum(cell_sizes[master][0] * cell_sizes[master][1] for _, _, master in spare_cells.values())
    print(f"utilization: {100 * cell_area / row_area:.1f}% of {row_area:.1f} um2 of rows with {len(spare_cells)} spare "
          f"and tie cells ({spare_area:.1f} um2), {100 * (cell_area - spare_area) / row_area:.1f}% without; "
          f"taps, decap and fill left out")

    return report(checks, failures)


def report(checks, failures):
    for message in failures:
        print(f"FAIL: {message}")
    print(f"{checks - len(failures)} passed, {len(failures)} failed")
    return 1 if failures or checks == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
