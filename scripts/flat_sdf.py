#!/usr/bin/env python3
"""Two SDF files for a flat session from the tile's SDF and the top's SDF of one timing.

With --tile-base and --top-base, the files hold each delay less that of the base files (the same session's
other timing) as INCREMENT, without timing checks, so that a flat session adds the difference to its own delays.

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

TRIPLE = re.compile(r"\((-?[0-9.eE+]*:-?[0-9.eE+]*(?::-?[0-9.eE+]*)?)\)")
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


def minus(lines, base_lines, source, base):
    """Each delay of lines less the same delay of base_lines, line by line, as INCREMENT rows. The files must
    have one layout. Timing checks are left out, so that the flat session computes them."""
    if len(lines) != len(base_lines):
        raise Refusal(f"{source} and {base} have {len(lines)} and {len(base_lines)} lines")
    delta = []
    depth = 0
    changed_checks = 0
    for line, base_line in zip(lines, base_lines):
        if TRIPLE.sub("", line).split() != TRIPLE.sub("", base_line).split():
            raise Refusal(f"{source} and {base} differ beyond their delays: {line.strip()}")
        if depth or "(TIMINGCHECK" in line:
            if TRIPLE.findall(line) != TRIPLE.findall(base_line):
                changed_checks += 1
            depth += line.count("(") - line.count(")")
            if depth < 0:
                # the line closed the check and the block around it
                delta.append(")" * -depth)
                depth = 0
            continue
        spans = list(TRIPLE.finditer(line))
        if "(ABSOLUTE" in line:
            delta.append(line.replace("(ABSOLUTE", "(INCREMENT"))
        elif not spans or not line.lstrip().startswith(("(IOPATH", "(INTERCONNECT", "(COND")):
            delta.append(line)
        else:
            negative = [[None if value is None else -value for value in triple] for triple in triples(base_line)]
            values = add(triples(line), negative)
            delta.append(line[:spans[0].start()] + text_of(values) + line[spans[-1].end():])
    return merge_conditions(delta), changed_checks


def merge_conditions(lines):
    """An increment is added once for each row that names an arc, so the conditional rows of a pin pair go: the
    unconditional row stays where there is one, and elsewhere one row takes the largest late and the smallest
    early increment of the pair's conditional rows."""
    cells = []
    cell = -1
    for line in lines:
        if line.lstrip().startswith("(CELL"):
            cell += 1
        cells.append(cell)
    plain = set()
    previous = ""
    for line, cell in zip(lines, cells):
        match = re.match(r"\s*\(IOPATH (\S+) (\S+)", line)
        if match and not previous.lstrip().startswith("(COND"):
            plain.add((cell, match.group(1), match.group(2)))
        previous = line
    out = []
    merged = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.lstrip().startswith("(COND") and "(IOPATH" not in line and index + 1 < len(lines):
            row = lines[index + 1]
            match = re.match(r"\s*\(IOPATH (\S+) (\S+)", row)
            if match:
                key = (cells[index], match.group(1), match.group(2))
                if key not in plain:
                    values = triples(row)
                    if key in merged:
                        slot, old = merged[key]
                        if len(old) != len(values):
                            old, values = add(old, [[0.0, None, 0.0]] * len(values)), add(values, [[0.0, None, 0.0]] * len(old))
                        merged[key] = (slot, [[min(a[0], b[0]), None, max(a[-1], b[-1])] for a, b in zip(old, values)])
                    else:
                        out.append(None)
                        merged[key] = (len(out) - 1, values)
                index += 2
                continue
        out.append(line)
        index += 1
    for (cell, source, sink), (slot, values) in merged.items():
        out[slot] = f"    (IOPATH {source} {sink} {text_of(values)})"
    return out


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
    parser.add_argument("--tile-base", help="with --top-base: write the delays less those of these files, as INCREMENT")
    parser.add_argument("--top-base")
    arguments = parser.parse_args()
    try:
        with opener(arguments.tile) as handle:
            tile_lines = handle.read().splitlines()
        with opener(arguments.top) as handle:
            top_lines = handle.read().splitlines()
        changed_checks = 0
        if arguments.tile_base or arguments.top_base:
            if not (arguments.tile_base and arguments.top_base):
                raise Refusal("--tile-base and --top-base go together")
            with opener(arguments.tile_base) as handle:
                tile_lines, changed = minus(tile_lines, handle.read().splitlines(), arguments.tile, arguments.tile_base)
                changed_checks += changed
            with opener(arguments.top_base) as handle:
                top_lines, changed = minus(top_lines, handle.read().splitlines(), arguments.top, arguments.top_base)
                changed_checks += changed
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
            kind = "INCREMENT" if arguments.tile_base else "ABSOLUTE"
            handle.write(f' (CELL\n  (CELLTYPE "{top_design}")\n  (INSTANCE)\n  (DELAY\n   ({kind}\n')
            for (start, end), values in joined.items():
                handle.write(f"    (INTERCONNECT {start} {end} {text_of(values)})\n")
            handle.write("   )\n  )\n )\n")
            handle.write("\n".join(trailer) + "\n")
        print(f"flat sdf: {len(instances)} instances of {design}, {dropped_tile} tile wires at ports and "
              f"{dropped_top} top wires at tile pins joined into {len(joined)} wires across the boundary"
              + (f", as differences (INCREMENT) without the timing checks, {changed_checks} of which differed"
                 if arguments.tile_base else ""))
    except Refusal as refusal:
        print(f"flat sdf: {refusal}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
