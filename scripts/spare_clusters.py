import argparse
import math
import re
import sys

from spares import KINDS, SpareError, spare_of


# LAYOUT
def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for macro, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                               re.M | re.S):
            sizes[macro] = (float(width), float(height))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise SpareError(f"{path}: no UNITS line")
    scale = float(units.group(1))
    rows = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text,
                                                re.M)]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not rows or not section:
        raise SpareError(f"{path}: no rows or no components")
    cells = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section.group(1), re.M):
        cells.append((name, master, int(x) / scale, int(y) / scale, orient))
    return rows, cells


# CLUSTERS
def clusters_of(cells, sizes):
    clusters = {}
    for name, master, x, y, orient in cells:
        spare = spare_of(name, master)
        if spare is None:
            continue
        if master not in sizes:
            raise SpareError(f"no LEF gives the size of {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cluster = clusters.setdefault(spare[0], {"box": [x, y, x + width, y + height], "cells": 0, "area": 0.0,
                                                 "kinds": dict.fromkeys(KINDS, 0)})
        box = cluster["box"]
        cluster["box"] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
        cluster["cells"] += 1
        cluster["area"] += width * height
        cluster["kinds"][spare[1]] += 1
    return clusters


def box_distance(box, x, y):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return math.hypot(dx, dy)


# The farthest point of the core from every cluster, on a grid of half a micron over the rows.
def farthest_point(rows, clusters, step=0.5):
    row_height = min(abs(b[1] - a[1]) for a, b in zip(sorted(rows, key=lambda r: r[1]),
                                                      sorted(rows, key=lambda r: r[1])[1:]) if b[1] != a[1])
    worst = (0.0, 0.0, 0.0)
    for row_x, row_y, row_width in rows:
        y = row_y
        while y <= row_y + row_height:
            x = row_x
            while x <= row_x + row_width:
                distance = min(box_distance(c["box"], x, y) for c in clusters.values())
                if distance > worst[0]:
                    worst = (distance, x, y)
                x += step
            y += row_height / 2
    return worst


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def main():
    parser = argparse.ArgumentParser(description="Spare clusters of a layout: extents, kinds and spacing.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        rows, cells = read_def(args.def_path)
        clusters = clusters_of(cells, sizes)
    except (OSError, SpareError) as error:
        print(f"spare_clusters: {error}", file=sys.stderr)
        return 1
    if not clusters:
        print(f"spare_clusters: {args.def_path} holds no spare cell", file=sys.stderr)
        return 1

    print(f"# {args.label}: spare clusters of {args.def_path}, in um")
    print("cluster\tx_low\tx_high\ty_low\ty_high\tcells\tarea_um2")
    for number, cluster in sorted(clusters.items()):
        box = cluster["box"]
        print(f"{number}\t{box[0]:.1f}\t{box[2]:.1f}\t{box[1]:.1f}\t{box[3]:.1f}\t{cluster['cells']}\t"
              f"{cluster['area']:.2f}")
    totals = dict.fromkeys(KINDS, 0)
    for cluster in clusters.values():
        for kind, count in cluster["kinds"].items():
            totals[kind] += count
    print("kinds\t" + " ".join(f"{kind}={count}" for kind, count in totals.items()))
    count = sum(c["cells"] for c in clusters.values())
    area = sum(c["area"] for c in clusters.values())
    print(f"RESULT {args.label}  {len(clusters)} clusters  {count} cells  {area:.2f} um2")

    distance, x, y = farthest_point(rows, clusters)
    print(f"RESULT {args.label}  farthest core point from a cluster: {distance:.1f} um at ({x:.1f}, {y:.1f})")
    ordered = sorted(clusters.items(), key=lambda item: centre(item[1]["box"])[0])
    gaps = [(math.dist(centre(a[1]["box"]), centre(b[1]["box"])), a[0], b[0]) for a, b in zip(ordered, ordered[1:])]
    if gaps:
        gap, first, second = max(gaps)
        print(f"RESULT {args.label}  widest step between clusters in x order, centre to centre: {gap:.1f} um "
              f"(clusters {first} and {second})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
