#!/usr/bin/env python3
import argparse
import csv
import statistics

# GROUPS
# A net is grouped by what its driver is reached from and what its loads reach, through logic up to the
# next register, block or port (labels written by scripts/repair_buffers.tcl). The first rule that fits wins.
GROUPS = [
    ("scan enable and mode", lambda net: net["from"] <= {"scan_enable"}),
    ("scan links", lambda net: net["to"] <= {"scan_link", "scan"}),
    ("core reset fan-out", lambda net: net["from"] == {"reset"}),
    ("SRAM read data", lambda net: "sram_read" in net["from"]),
    ("hop enables", lambda net: net["from"] <= {"region", "reset"} and "hop" in net["to"]),
    ("tile-to-tile hops", lambda net: "tile_link_out" in net["from"] or "tile_link_in" in net["to"]
        or "hop" in net["from"] or "hop" in net["to"]),
    ("SRAM inputs", lambda net: "sram_in" in net["to"]),
    ("region table and tile controls", lambda net: "region" in net["from"] or "tile_cfg" in net["to"]),
    ("load channels", lambda net: "load" in net["from"] or "tile_load" in net["to"] or "load" in net["to"]),
    ("stream lanes", lambda net: bool({"lane", "lane_port", "tile_far_out", "tile_far_in"}
        & (net["from"] | net["to"]))),
    ("AXI slave and registers", lambda net: "axi" in net["from"] | net["to"]),
    ("BIST", lambda net: "bist" in net["from"] | net["to"]),
    ("other", lambda net: True),
]
KINDS = ["setup", "design", "hold"]


def read_nets(path):
    nets = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            row["from"] = set(filter(None, row["from"].split(",")))
            row["to"] = set(filter(None, row["to"].split(",")))
            row["group"] = next(name for name, rule in GROUPS if rule(row))
            nets[row["root"]] = row
    return nets


def number(value):
    return None if value in ("", "inf", "-inf", None) else float(value)


def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else None


def quartiles(values):
    values = sorted(value for value in values if value is not None)
    if not values:
        return "-"
    if len(values) < 4:
        return "-".join(f"{value:.0f}" for value in (values[0], values[-1]))
    low, _, high = statistics.quantiles(values, n=4)
    return f"{low:.0f}-{high:.0f}"


def text(value, digits=0):
    return "-" if value is None else f"{value:.{digits}f}"


parser = argparse.ArgumentParser()
parser.add_argument("before", help="nets of the placed layout with its repair cells taken out")
parser.add_argument("after", nargs="?", help="nets of a later layout, whose repair cells are counted")
parser.add_argument("--nets", type=int, default=0, help="also list this many of the most buffered nets")
args = parser.parse_args()

before = read_nets(args.before)
after = read_nets(args.after) if args.after else before

# TABLE
# Counts come from the later layout, lengths and slack from the nets before repair. A net that the later
# layout has and the placed one lacks (logic rebuilt by repair) keeps its own group and lengths.
rows = {}
for root, net in after.items():
    cells = {kind: int(net[kind]) for kind in KINDS}
    if not sum(cells[kind] for kind in ("setup", "design")):
        continue
    source = before.get(root, net)
    row = rows.setdefault(source["group"], {"nets": 0, "cells": dict.fromkeys(KINDS, 0), "hpwl": [], "reach": [],
                                            "slack": [], "slew": [], "fanout": [], "depth": 0, "limit": 0})
    row["nets"] += 1
    for kind in KINDS:
        row["cells"][kind] += cells[kind]
    row["hpwl"].append(number(source["hpwl_um"]))
    row["reach"].append(number(source["reach_um"]))
    row["fanout"].append(number(source["fanout"]))
    row["slack"].append(number(source.get("slack_ps")))
    slew = number(source.get("slew_ps"))
    row["slew"].append(slew)
    row["limit"] += slew is not None and slew > 320
    row["depth"] = max(row["depth"], int(net["depth"]))

columns = ["group", "nets", "setup", "design", "hold", "fanout", "hpwl_um", "hpwl_iqr", "reach_um", "slack_ps",
           "slack_iqr", "over_slew", "depth"]
print("\t".join(columns))
order = sorted(rows, key=lambda group: -(rows[group]["cells"]["setup"] + rows[group]["cells"]["design"]))
totals = dict.fromkeys(KINDS, 0)
for group in order:
    row = rows[group]
    for kind in KINDS:
        totals[kind] += row["cells"][kind]
    print("\t".join([group, str(row["nets"]), *(str(row["cells"][kind]) for kind in KINDS),
                     text(median(row["fanout"])), text(median(row["hpwl"])), quartiles(row["hpwl"]),
                     text(median(row["reach"])), text(median(row["slack"])), quartiles(row["slack"]),
                     str(row["limit"]), str(row["depth"])]))
print("\t".join(["total", str(sum(row["nets"] for row in rows.values())), *(str(totals[kind]) for kind in KINDS)]))

# Most buffered nets
if args.nets:
    ranked = sorted((net for net in after.values() if int(net["setup"]) + int(net["design"])),
                    key=lambda net: -(int(net["setup"]) + int(net["design"])))
    print()
    print("\t".join(["root", "group", "setup", "design", "depth", "fanout", "hpwl_um", "slack_ps"]))
    for net in ranked[:args.nets]:
        source = before.get(net["root"], net)
        print("\t".join([net["root"], source["group"], net["setup"], net["design"], net["depth"], source["fanout"],
                         source["hpwl_um"], text(number(source.get("slack_ps")), 1)]))
