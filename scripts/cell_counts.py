#!/usr/bin/env python3
import argparse
import re
import sys

import spares

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# KINDS
# Cells that the layout tool adds carry SOURCE TIMING and a name that tells which step made them.
# A name that no rule matches stops the count, so that a new kind of cell is given its row on purpose.
ADDED_KINDS = [
    ("clock tree", r"clkbuf_|clkload|balance"),
    ("clock gate copies", r"clone_"),
    ("hold buffers", r"hold"),
    ("setup buffers", r"rebuffer"),
    ("setup logic rebuilt", r"remap"),
    ("design repair", r"load_slew|max_length|wire\d"),
    ("port buffers", r"input\d|output\d"),
    ("script buffers", r"stream_reset_|output_buffer\d|scan_enable_tree|control_repeater"),
]
PLACED_KINDS = ["synthesized"] + [kind for kind, _ in ADDED_KINDS] + ["tie copies", "spare cells", "spare ties"]
OTHER_KINDS = ["taps", "edge cells", "decap", "fillers", "blocks"]


def fail(message):
    sys.exit(f"cell_counts: {message}")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.readlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Standard cells of the synthesized netlist by instance name, escapes removed as in the DEF
def netlist_instances(path):
    names = set()
    for line in read_lines(path):
        match = re.match(r"\s+(\w+)\s+(\\\S+|[A-Za-z_]\S*)\s+\($", line)
        if match and STANDARD_CELL.search(match.group(1)):
            names.add(match.group(2).lstrip("\\"))
    if not names:
        fail(f"{path}: no cell instances found")
    return names


def components(path):
    lines = read_lines(path)
    starts = [number for number, line in enumerate(lines) if line.startswith("COMPONENTS ")]
    ends = [number for number, line in enumerate(lines) if line.startswith("END COMPONENTS")]
    if len(starts) != 1 or len(ends) != 1:
        fail(f"{path}: no single COMPONENTS section")
    declared = int(lines[starts[0]].split()[1])
    found = []
    statement = ""
    for line in lines[starts[0] + 1:ends[0]]:
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);\s*$", statement)
        if not match:
            fail(f"{path}: cannot parse component statement '{statement.strip()}'")
        name, master, rest = match.groups()
        source = re.search(r"\+\s*SOURCE\s+(\w+)", rest)
        found.append((name.replace("\\", ""), master, source.group(1) if source else "NETLIST"))
        statement = ""
    if statement.strip() or len(found) != declared:
        fail(f"{path}: {len(found)} components read where {declared} are declared")
    return found


def classify(name, master, source, synthesized):
    if not STANDARD_CELL.search(master):
        return "blocks"
    if master.startswith("DECAP"):
        return "decap"
    if master.startswith("FILLER"):
        return "fillers"
    if master.startswith("TAPCELL"):
        if name.startswith("TAP_"):
            return "taps"
        if name.startswith("PHY_EDGE_"):
            return "edge cells"
    try:
        spare = spares.spare_of(name, master)
    except spares.SpareError as error:
        fail(str(error))
    if spare:
        return "spare ties" if spare[1] == "tie" else "spare cells"
    if source == "NETLIST" and (synthesized is None or name in synthesized):
        return "synthesized"
    if source == "TIMING":
        if master.startswith("TIE"):
            return "tie copies"
        for kind, pattern in ADDED_KINDS:
            if re.match(pattern, name):
                return kind
    fail(f"{name} ({master}, source {source}) is of no known kind")


# Pins of each net, from the part of its statement ahead of any routing
def net_pins(path):
    lines = read_lines(path)
    starts = [number for number, line in enumerate(lines) if line.startswith("NETS ")]
    ends = [number for number, line in enumerate(lines) if line.startswith("END NETS")]
    if len(starts) != 1 or len(ends) != 1:
        fail(f"{path}: no single NETS section")
    nets = []
    statement = ""
    for line in lines[starts[0] + 1:ends[0]]:
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        match = re.match(r"\s*-\s+(\S+)([^+;]*)", statement)
        if not match:
            fail(f"{path}: cannot parse net statement '{statement.strip()[:80]}'")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
        nets.append([(inst.replace("\\", ""), pin) for inst, pin in pins])
        statement = ""
    return nets


# Hold buffers whose chain of hold buffers ends on SI pins alone
def hold_buffers_on_scan_links(path, hold_buffers):
    driven = {}
    for pins in net_pins(path):
        drivers = [inst for inst, pin in pins if inst in hold_buffers and pin == "Y"]
        if drivers:
            driven[drivers[0]] = [(inst, pin) for inst, pin in pins if inst != drivers[0]]
    on_links = 0
    for buffer in hold_buffers:
        sinks = set()
        pending = [buffer]
        while pending:
            for inst, pin in driven.get(pending.pop(), []):
                if inst in hold_buffers:
                    pending.append(inst)
                else:
                    sinks.add(pin)
        if sinks == {"SI"}:
            on_links += 1
    return on_links


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--netlist", help="synthesized netlist, to tell its cells from those added later")
parser.add_argument("--label", default="")
args = parser.parse_args()

synthesized = netlist_instances(args.netlist) if args.netlist else None
counts = dict.fromkeys(PLACED_KINDS + OTHER_KINDS, 0)
present = set()
hold_buffers = set()
for name, master, source in components(args.def_file):
    kind = classify(name, master, source, synthesized)
    counts[kind] += 1
    if kind == "synthesized":
        present.add(name)
    elif kind == "hold buffers":
        hold_buffers.add(name)
on_scan_links = hold_buffers_on_scan_links(args.def_file, hold_buffers)

# TABLE
# Placed cells are the standard cells other than taps, edge cells, decap and fillers. Spares count.
label = args.label or args.def_file
placed = sum(counts[kind] for kind in PLACED_KINDS)
if synthesized is not None:
    print(f"{label}\tsynthesized netlist\t{len(synthesized)}")
    print(f"{label}\tsynthesized, removed in layout\t-{len(synthesized - present)}")
for kind in PLACED_KINDS + OTHER_KINDS:
    print(f"{label}\t{kind}\t{counts[kind]}")
print(f"{label}\tplaced cells\t{placed}")
print(f"{label}\thold buffers on scan links\t{on_scan_links}")
