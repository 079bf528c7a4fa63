#!/usr/bin/env python3
"""Power of a sign-off run by group, from its instance table and report."""
import argparse
import csv
import json
import re
import sys
from pathlib import Path

import spares

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_CELL = re.compile(r"^ICG")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|u_tile_clock_mux|u_top_clock_mux|u_axi_clock_gate|u_scan_phase)")
ADDED_NAME = re.compile(r"^(hold|rebuffer|load_slew|max_length|wire|split|input|output|place)\d")
TILE_NOTE = re.compile(r"each (\S+) counts with the ([0-9.]+) mW of its own run")
ANNOTATED = re.compile(r"^([0-9.]+) % .* of (\d+) pins$")


def fail(message):
    print(f"power breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_run(folder):
    report_path = folder / "report.json"
    table_path = folder / "power" / "instances.tsv"
    left_path = folder / "power" / "unannotated.txt"
    for path in (report_path, table_path, left_path):
        if not path.is_file():
            fail(f"{path} is missing")
    report = json.loads(report_path.read_text())
    power = report["checks"].get("power")
    if power is None or "power_mw" not in power.get("figures", {}):
        fail(f"{report_path} has no power figures")
    return report, power, table_path, left_path


def group_of(name, cell):
    if cell.startswith("FILLER") or cell.startswith("TAPCELL") or cell.startswith("DECAP"):
        return "fill, taps and decap"
    try:
        if spares.spare_of(name, cell):
            return "spare cells and ties"
    except spares.SpareError as error:
        fail(str(error))
    if cell.startswith("fakeram"):
        return "SRAM " + name.split(".")[0]
    if CLOCK_CELL.match(cell) or CLOCK_NAME.match(name):
        return "clock network"
    if REGISTER.match(cell):
        return "registers"
    if ADDED_NAME.match(name):
        return "repair, hold and port buffers"
    return "combinational logic"


def breakdown(folder, macro_mw, hardened):
    report, power, table_path, left_path = read_run(folder)
    groups = {}
    counts = {}
    macros = {}
    with table_path.open() as table:
        rows = csv.DictReader(table, delimiter="\t")
        for row in rows:
            try:
                total_mw = float(row["total_w"]) * 1e3
            except (TypeError, ValueError, KeyError):
                fail(f"{table_path}: unparsed line {row}")
            name = row["instance"]
            cell = row["cell"]
            if cell in hardened:
                if total_mw != 0.0:
                    fail(f"{table_path}: {name} has {total_mw} mW in the instance table")
                macros.setdefault(cell, []).append(name)
                continue
            group = group_of(name, cell)
            groups[group] = groups.get(group, 0.0) + total_mw
            counts[group] = counts.get(group, 0) + 1

    # SRAMs also take the specified power on top of their Liberty power
    for group in [g for g in groups if g.startswith("SRAM ")]:
        groups[group] += macro_mw
    # A hardened block's power comes from its own run, where the run says so, and is otherwise not counted
    counted = dict(tile_notes(power))
    for cell, names in macros.items():
        for name in sorted(names):
            groups["tile " + name] = counted.get(cell, 0.0)
            counts["tile " + name] = 1
    uncounted = sorted(cell for cell in macros if cell not in counted)

    total = power["figures"]["power_mw"]["value"]
    listed = sum(groups.values())
    if abs(listed - total) > 0.01 * total:
        fail(f"{folder}: groups add up to {listed:.3f} mW against the run's {total:.3f} mW")

    annotated = None
    for item in power["items"]:
        if item["name"] == "annotated":
            match = ANNOTATED.match(item["text"])
            if not match:
                fail(f"{folder}: unparsed annotation item '{item['text']}'")
            annotated = (float(match.group(1)), int(match.group(2)))
    if annotated is None:
        fail(f"{folder}: no annotation item")
    unannotated = sum(1 for line in left_path.read_text().splitlines() if line.strip())
    total_item = next((i["text"] for i in power["items"] if i["name"] == "total"), "")
    return groups, counts, total, annotated, unannotated, total_item, uncounted


def tile_notes(power):
    found = []
    for note in power.get("notes", []):
        match = TILE_NOTE.search(note)
        if match:
            found.append((match.group(1), float(match.group(2))))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off output folders")
    parser.add_argument("--sram-mw", type=float, default=1.5, help="specified power of one SRAM")
    parser.add_argument("--hardened", nargs="*", default=["finkel_tile"], help="cells of hardened blocks")
    args = parser.parse_args()

    for folder in args.runs:
        groups, counts, total, annotated, unannotated, total_item, uncounted = breakdown(
            folder, args.sram_mw, set(args.hardened))
        print(f"{folder.name}: {total_item}")
        print(f"  pins with simulated activity: {annotated[0]:.1f}% of {annotated[1]}, "
              f"{unannotated} pins listed without")
        merged = {}
        for group, value in groups.items():
            key = "SRAMs (8)" if group.startswith("SRAM ") else "tiles (8)" if group.startswith("tile ") else group
            merged[key] = merged.get(key, 0.0) + value
        for cell in uncounted:
            print(f"  {cell}: the run counts no power for it")
        print("  | group | cells | mW | share |")
        print("  | --- | --- | --- | --- |")
        for group, value in sorted(merged.items(), key=lambda item: -item[1]):
            cells = sum(c for g, c in counts.items()
                        if g == group or (group == "SRAMs (8)" and g.startswith("SRAM "))
                        or (group == "tiles (8)" and g.startswith("tile ")))
            print(f"  | {group} | {cells} | {value:.3f} | {100 * value / total:.1f}% |")
        per_instance = [g for g in groups if g.startswith("SRAM ") or g.startswith("tile ")]
        if per_instance:
            print("  " + ", ".join(f"{g.split(' ', 1)[1]} {groups[g]:.3f}" for g in sorted(per_instance)))
        print()


if __name__ == "__main__":
    main()
