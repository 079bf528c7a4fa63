#!/usr/bin/env python3
"""Two SDF files for a flat session from the tile's SDF and the top's SDF of one timing.

The tile's file is read under every tile instance (read_sdf -path), so it keeps its cells and its own nets and
loses the wires that start or end at a tile port, which are pins of a module once the tile is flat. The top's
file loses the tile instances' model arcs and the wires to and from tile pins. In their place it gets, for each
net that crosses a tile's boundary, one wire from the driver to each load on the far side, whose delays are the
sums of the two levels' parts (the top's wire to the tile pin and the tile's wire from the port on, or the
reverse). Each level's delays are those of its own session.
"""
import argparse
import gzip
import re
import sys

TRIPLE = re.compile(r"\(([^()]*)\)")
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$")


class Refusal(Exception):
    pass


def opener(path, mode="rt"):
    return gzip.open(path, mode, compresslevel=3) if path.endswith(".gz") else open(path, mode)


def triples(text):
    values = []
    for body in TRIPLE.findall(text):
        values.append([None if part == "" else float(part) for part in body.split(":")])
    if not values:
        raise Refusal(f"no delay triple in: {text}")
    return values


def add(first, second):
    if len(first) != len(second):
        if len(first) == 1:
            first = first * len(second)
        elif len(second) == 1:
            second = second * len(first)
        else:
            raise Refusal("wires with different numbers of triples")
    total = []
    for one, other in zip(first, second):
        total.append([None if a is None or b is None else a + b for a, b in zip(one, other)])
    return total


def text_of(values):
    return " ".join("(" + ":".join("" if value is None else f"{value:.4f}" for value in triple) + ")"
                    for triple in values)


def is_port(name):
    return "/" not in name.replace("\\/", "")


def cell_blocks(lines):
    """Yields (header lines before the first CELL, list of CELL blocks as line lists, trailer)."""
    header, blocks, trailer = [], [], []
    index = 0
    while index < len(lines) and not lines[index].strip().startswith("(CELL"):
        header.append(lines[index])
        index += 1
    while index < len(lines):
        if lines[index].strip().startswith("(CELL"):
            depth = 0
            block = []
            while True:
                line = lines[index]
                block.append(line)
                depth += line.count("(") - line.count(")")
                index += 1
                if depth <= 0:
                    break
            blocks.append(block)
        else:
            trailer.append(lines[index])
            index += 1
    return header, blocks, trailer


def block_cell(block):
    celltype = instance = None
    for line in block[:4]:
        match = re.search(r'\(CELLTYPE\s+"([^"]*)"\)', line)
        if match:
            celltype = match.group(1)
        match = re.search(r"\(INSTANCE\s*([^)]*)\)", line)
        if match:
            instance = match.group(1).strip()
    return celltype, instance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="the tile's SDF")
    parser.add_argument("--top", required=True, help="the top's SDF, with the tile as a model")
    parser.add_argument("--tile-out", required=True)
    parser.add_argument("--top-out", required=True)
    arguments = parser.parse_args()
    try:
        with opener(arguments.tile) as handle:
            tile_lines = handle.read().splitlines()
        with opener(arguments.top) as handle:
            top_lines = handle.read().splitlines()
        design = None
        for line in tile_lines[:20]:
            match = re.search(r'\(DESIGN\s+"([^"]*)"\)', line)
            if match:
                design = match.group(1)
        if design is None:
            raise Refusal(f"{arguments.tile} names no design")

        # The tile's wires from its input ports and to its output ports, by port
        inputs, outputs = {}, {}
        kept_tile = []
        dropped_tile = 0
        seen = set()
        for line in tile_lines:
            match = INTERCONNECT.match(line)
            if match:
                source, sink, delays = match.groups()
                if is_port(source) or is_port(sink):
                    dropped_tile += 1
                    if (source, sink) in seen:
                        continue
                    seen.add((source, sink))
                    if is_port(source) and not is_port(sink):
                        inputs.setdefault(source, []).append((sink, triples(delays)))
                    elif is_port(sink) and not is_port(source):
                        outputs[sink] = (source, triples(delays))
                    continue
            kept_tile.append(line)
        with opener(arguments.tile_out, "wt") as handle:
            handle.write("\n".join(kept_tile) + "\n")

        top_design = None
        for line in top_lines[:20]:
            match = re.search(r'\(DESIGN\s+"([^"]*)"\)', line)
            if match:
                top_design = match.group(1)
        if top_design is None:
            raise Refusal(f"{arguments.top} names no design")
        header, blocks, trailer = cell_blocks(top_lines)
        instances = {block_cell(block)[1] for block in blocks if block_cell(block)[0] == design}
        if not instances:
            raise Refusal(f"{arguments.top} has no instance of {design}")

        def tile_pin(name):
            if "/" not in name:
                return None
            instance, pin = name.split("/", 1)
            return (instance, pin) if instance in instances else None

        joined = {}
        dropped_top = 0
        kept_blocks = []
        for block in blocks:
            if block_cell(block)[0] == design:
                continue
            kept = []
            for line in block:
                match = INTERCONNECT.match(line)
                if match:
                    source, sink, delays = match.groups()
                    source_pin, sink_pin = tile_pin(source), tile_pin(sink)
                    if source_pin or sink_pin:
                        dropped_top += 1
                        values = triples(delays)
                        starts = [(source, values)]
                        if source_pin:
                            instance, port = source_pin
                            if port not in outputs:
                                continue
                            driver, inner = outputs[port]
                            starts = [(f"{instance}/{driver}", add(inner, values))]
                        ends = [(sink, [])]
                        if sink_pin:
                            instance, port = sink_pin
                            ends = [(f"{instance}/{load}", inner) for load, inner in inputs.get(port, [])]
                        for start, first in starts:
                            for end, second in ends:
                                joined.setdefault((start, end), add(first, second) if second else first)
                        continue
                kept.append(line)
            kept_blocks.append(kept)
        with opener(arguments.top_out, "wt") as handle:
            handle.write("\n".join(header) + "\n")
            for block in kept_blocks:
                handle.write("\n".join(block) + "\n")
            handle.write(f' (CELL\n  (CELLTYPE "{top_design}")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n')
            for (start, end), values in joined.items():
                handle.write(f"    (INTERCONNECT {start} {end} {text_of(values)})\n")
            handle.write("   )\n  )\n )\n")
            handle.write("\n".join(trailer) + "\n")
        print(f"flat sdf: {len(instances)} instances of {design}, {dropped_tile} tile wires at ports and "
              f"{dropped_top} top wires at tile pins joined into {len(joined)} wires across the boundary")
    except Refusal as refusal:
        print(f"flat sdf: {refusal}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
