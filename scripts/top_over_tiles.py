#!/usr/bin/env python3
import argparse
import re
import sys

ROTATED = {"E", "W", "FE", "FW"}


class Refusal(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Refusal(f"cannot read {path}: {error.strerror}")


# Routing layers in order, and the outline and blocked layers of each macro
def read_lefs(tech_path, macro_paths):
    text = read_text(tech_path)
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M)
    if not layers:
        raise Refusal(f"{tech_path} has no routing layer")
    macros = {}
    for path in macro_paths:
        text = read_text(path)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise Refusal(f"{path}: macro {name} has no SIZE")
            obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\b", body, re.M | re.S)
            blocked = {}
            if obstruction:
                layer = None
                for line in obstruction.group(1).splitlines():
                    fields = line.replace(";", " ").split()
                    if fields[:1] == ["LAYER"]:
                        layer = fields[1]
                    elif fields[:1] == ["RECT"] and layer:
                        box = [float(value) for value in fields[1:5]]
                        blocked[layer] = blocked.get(layer, 0.0) + (box[2] - box[0]) * (box[3] - box[1])
            macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "blocked": blocked}
    return layers, macros


def def_section(text, name, path):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not found:
        raise Refusal(f"{path} has no {name} section")
    return [item.strip() for item in found.group(1).split(";") if item.strip().startswith("-")]


def read_nets(text, scale, path):
    nets = {}
    for item in def_section(text, "NETS", path):
        head, _, rest = item.partition("+")
        name = head.split()[1].replace("\\", "")
        use = re.search(r"\+\s*USE\s+(\S+)", item)
        use = use.group(1) if use else "SIGNAL"
        if use in ("POWER", "GROUND"):
            continue
        pins = [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        segments = []
        routing = re.search(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s(.*)", item, re.S)
        if routing:
            for part in re.split(r"\bNEW\b", routing.group(1)):
                part = re.split(r"\+\s*(?:USE|WEIGHT|SOURCE|PROPERTY|NONDEFAULTRULE)\b", part)[0]
                fields = part.split()
                if not fields:
                    continue
                layer = fields[0]
                points = []
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                    previous = points[-1] if points else (None, None)
                    point = (previous[0] if x == "*" else int(x) / scale, previous[1] if y == "*" else int(y) / scale)
                    if None in point:
                        raise Refusal(f"{path}: net {name}: a point repeats a coordinate that is not yet set")
                    points.append(point)
                    if "VIRTUAL" in part:
                        raise Refusal(f"{path}: net {name}: virtual wiring is not read")
                segments += [(layer, first, second) for first, second in zip(points, points[1:])]
        nets[name] = {"use": use, "pins": pins, "segments": segments}
    return nets


# The tile instances' outlines, and the centre lines of every routed segment of the signal nets with the tile
# pins that each net reaches
def read_def(path, macros, instance_pattern):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise Refusal(f"{path} has no UNITS line")
    scale = float(units.group(1))

    tiles = {}
    for item in def_section(text, "COMPONENTS", path):
        name, master = item.split()[1:3]
        name = name.replace("\\", "")
        if not instance_pattern.fullmatch(name):
            continue
        if master not in macros:
            raise Refusal(f"{path}: {name} is a {master}, which no LEF given describes")
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
        if not place:
            raise Refusal(f"{path}: {name} is not placed")
        width, height = macros[master]["size"]
        if place.group(3) in ROTATED:
            width, height = height, width
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        tiles[name] = (master, (x, y, x + width, y + height), place.group(3))
    if not tiles:
        raise Refusal(f"{path}: no instance matches {instance_pattern.pattern}")

    return tiles, read_nets(text, scale, path)


# The tile's own outline and signal wires
def read_tile_def(path):
    text = read_text(path)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Refusal(f"{path} has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    return tuple(int(value) / scale for value in die.groups()), read_nets(text, scale, path)


# Length of a horizontal or vertical centre line inside a box
def clipped(first, second, box):
    (x1, y1), (x2, y2) = first, second
    if x1 != x2 and y1 != y2:
        raise Refusal(f"segment ({x1}, {y1}) to ({x2}, {y2}) is neither horizontal nor vertical")
    left, right = sorted((x1, x2))
    bottom, top = sorted((y1, y2))
    if x1 == x2:
        if not box[0] <= x1 <= box[2]:
            return 0.0
        return max(0.0, min(top, box[3]) - max(bottom, box[1]))
    if not box[1] <= y1 <= box[3]:
        return 0.0
    return max(0.0, min(right, box[2]) - max(left, box[0]))


# Length of a centre line that runs along an edge of a box, between offset_near and offset_far from it
# (positive outside the box, negative inside), within the edge's extent
def along(first, second, box, near, far):
    (x1, y1), (x2, y2) = first, second
    length = 0.0
    if y1 == y2:
        extent = max(0.0, min(max(x1, x2), box[2]) - max(min(x1, x2), box[0]))
        for offset in (y1 - box[3], box[1] - y1):
            if near < offset <= far:
                length += extent
    if x1 == x2:
        extent = max(0.0, min(max(y1, y2), box[3]) - max(min(y1, y2), box[1]))
        for offset in (x1 - box[2], box[0] - x1):
            if near < offset <= far:
                length += extent
    return length


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


# Coupling to a neighbour on the same layer in fF/um by edge spacing, from each layer's table over the layer
# below in the extraction rules (pF/um there)
def read_rules(path):
    text = read_text(path)
    tables = {}
    for number, below, width, body in re.findall(
            r"^Metal (\d+) OVER (\d+)\s*\nDIST count \d+ width ([\d.]+)\s*\n(.*?)^END DIST", text, re.M | re.S):
        if int(below) != int(number) - 1:
            continue
        rows = [(float(fields[0]), float(fields[1]) * 1000) for fields in
                (line.split() for line in body.strip().splitlines()) if len(fields) == 4]
        tables[f"M{number}"] = (float(width), rows)
    if not tables:
        raise Refusal(f"{path} has no table of a metal over the one below")
    return tables


def lateral(tables, layer, separation):
    if layer not in tables:
        raise Refusal(f"the extraction rules have no table for {layer}")
    width, rows = tables[layer]
    spacing = separation - width
    if spacing < rows[0][0] - 1e-9:
        return rows[0][1]
    for (near, near_value), (far, far_value) in zip(rows, rows[1:]):
        if near - 1e-9 <= spacing <= far + 1e-9:
            return near_value + (far_value - near_value) * (spacing - near) / (far - near)
    return 0.0


# Each tile's own wires in the top's coordinates, for the instance's orientation
def placed(segments, die, box, orient):
    width, height = die[2] - die[0], die[3] - die[1]

    def move(point):
        x, y = point[0] - die[0], point[1] - die[1]
        if orient in ("FN", "S"):
            x = width - x
        if orient in ("FS", "S"):
            y = height - y
        if orient in ROTATED:
            raise Refusal(f"a tile placed {orient} is not handled")
        return (box[0] + x, box[1] + y)

    return [(layer, move(first), move(second)) for layer, first, second in segments]


def kind(net, tiles):
    tile_pins = [pin for instance, pin in net["pins"] if instance in tiles]
    if net["use"] == "CLOCK":
        return "clock"
    if any(pin.startswith("scan") for pin in tile_pins):
        return "scan"
    if tile_pins:
        return "link"
    return "spine"


def kinds_of(names, nets, tiles):
    counts = {}
    for name in names:
        counts[kind(nets[name], tiles)] = counts.get(kind(nets[name], tiles), 0) + 1
    return counts


def measure(arguments):
    layers, macros = read_lefs(arguments.tech_lef, arguments.lef)
    tiles, nets = read_def(arguments.def_file, macros, re.compile(arguments.instances))
    rank = {layer: index for index, layer in enumerate(layers)}
    tile_layers = [layer for layer in layers if layer in arguments.tile_layers.split(",")]
    margins = sorted(float(value) for value in arguments.margin.split(","))

    # Over: inside an outline. Pin band: the part of that along the outline, where the top's wires end on the
    # tile's pins. Beside: outside the outline, within each margin of it, on the tile's own layers.
    over, band = {}, {}
    beside = {margin: {} for margin in margins}
    over_nets = {}
    beside_nets = {margin: {} for margin in margins}
    segment_count = 0
    for name, net in nets.items():
        for layer, first, second in net["segments"]:
            if layer not in rank:
                raise Refusal(f"net {name} is routed on {layer}, which is no routing layer")
            segment_count += 1
            for instance, (master, box, orient) in tiles.items():
                inside = clipped(first, second, box)
                if inside > 0:
                    core = clipped(first, second, grown(box, -arguments.pin_band))
                    over[layer] = over.get(layer, 0.0) + inside
                    band[layer] = band.get(layer, 0.0) + inside - core
                    entry = over_nets.setdefault(name, {"kind": kind(net, tiles), "layers": {}, "deep": 0.0,
                                                        "tiles": set()})
                    entry["layers"][layer] = entry["layers"].get(layer, 0.0) + inside
                    entry["deep"] += core
                    entry["tiles"].add(instance)
                if layer not in tile_layers:
                    continue
                for margin in margins:
                    near = clipped(first, second, grown(box, margin)) - inside
                    if near > 0:
                        beside[margin][layer] = beside[margin].get(layer, 0.0) + near
                        entry = beside_nets[margin].setdefault(name, {"kind": kind(net, tiles), "layers": {}})
                        entry["layers"][layer] = entry["layers"].get(layer, 0.0) + near
    if not segment_count:
        raise Refusal(f"{arguments.def_file} has no routed signal segment")

    def nets_on(table, layer):
        return sum(1 for entry in table.values() if layer in entry["layers"])

    def by_kind(table):
        totals = {}
        for entry in table.values():
            count, length = totals.get(entry["kind"], (0, 0.0))
            totals[entry["kind"]] = (count + 1, length + sum(entry["layers"].values()))
        return ", ".join(f"{key} {count} nets {length:.1f} um" for key, (count, length) in sorted(totals.items())) or "none"

    master = next(iter(tiles.values()))[0]
    width, height = macros[master]["size"]
    lines = [f"# {arguments.design}: top signal wire over and beside {len(tiles)} tile outlines of {width} x {height} um "
             f"({', '.join(sorted(tiles))}), from {arguments.def_file}",
             f"# {len(nets)} signal nets, {segment_count} routed segments; pin band {arguments.pin_band} um inside "
             f"the outline; beside: outside the outline within each margin, on {','.join(tile_layers)}",
             "# layer abstract_blocked_share over_um over_nets over_beyond_pin_band_um "
             + " ".join(f"beside_{margin:g}um_um beside_{margin:g}um_nets" for margin in margins)]
    for layer in layers:
        blocked = macros[master]["blocked"].get(layer, 0.0) / (width * height)
        lines.append(f"{layer} {blocked:.3f} {over.get(layer, 0.0):.3f} {nets_on(over_nets, layer)} "
                     f"{over.get(layer, 0.0) - band.get(layer, 0.0):.3f} "
                     + " ".join(f"{beside[margin].get(layer, 0.0):.3f} {nets_on(beside_nets[margin], layer)}"
                                for margin in margins))
    total_over = sum(over.values())
    deep = total_over - sum(band.values())
    lines.append(f"over: {total_over:.3f} um on {len(over_nets)} nets, {deep:.3f} um of it beyond the pin band; "
                 f"by kind: {by_kind(over_nets)}")
    for margin in margins:
        lines.append(f"beside within {margin:g} um: {sum(beside[margin].values()):.3f} um on "
                     f"{len(beside_nets[margin])} nets; by kind: {by_kind(beside_nets[margin])}")
    lines.append("# over: net kind tiles layer:um beyond_pin_band_um")
    for name, entry in sorted(over_nets.items(), key=lambda item: -sum(item[1]["layers"].values())):
        lines.append(f"over {name} {entry['kind']} {len(entry['tiles'])} "
                     + " ".join(f"{layer}:{value:.3f}" for layer, value in sorted(entry["layers"].items()))
                     + f" {entry['deep']:.3f}")
    for margin in margins:
        lines.append(f"# beside within {margin:g} um: net kind layer:um")
        for name, entry in sorted(beside_nets[margin].items(), key=lambda item: -sum(item[1]["layers"].values())):
            lines.append(f"beside_{margin:g} {name} {entry['kind']} "
                         + " ".join(f"{layer}:{value:.3f}" for layer, value in sorted(entry["layers"].items())))
    # FACING THE TILE'S OWN WIRES
    # A top wire along the outside of an outline and a tile wire along the inside of it on the same layer, within
    # the widest margin of each other, with the coupling that the rules give between them (none beyond their reach).
    if arguments.tile_def:
        die, tile_nets = read_tile_def(arguments.tile_def)
        tables = read_rules(arguments.rules)
        reach = {layer: tables[layer][0] + max(dist for dist, value in tables[layer][1] if value > 0)
                 for layer in tile_layers}
        window = max(margins)
        edge_wires = [(layer, first, second, name) for name, net in tile_nets.items()
                      for layer, first, second in net["segments"]
                      if layer in reach and along(first, second, die, -window, 0.0) > 0]
        facing = {layer: [0.0, 0.0, set(), 0.0, None] for layer in tile_layers}
        pairs = {}
        for instance, (master, box, orient) in tiles.items():
            inner = [(layer, *placed([(layer, first, second)], die, box, orient)[0][1:], name)
                     for layer, first, second, name in edge_wires]
            for name, net in nets.items():
                for layer, first, second in net["segments"]:
                    if layer not in reach or along(first, second, box, 0.0, window) <= 0:
                        continue
                    horizontal = first[1] == second[1]
                    for other_layer, other_first, other_second, other_name in inner:
                        if other_layer != layer or (other_first[1] == other_second[1]) != horizontal:
                            continue
                        axis, across = (0, 1) if horizontal else (1, 0)
                        separation = abs(first[across] - other_first[across])
                        if separation > window:
                            continue
                        overlap = (min(max(first[axis], second[axis]), max(other_first[axis], other_second[axis]))
                                   - max(min(first[axis], second[axis]), min(other_first[axis], other_second[axis])))
                        if overlap <= 0:
                            continue
                        entry = facing[layer]
                        entry[3] += overlap
                        entry[4] = separation if entry[4] is None else min(entry[4], separation)
                        if separation <= reach[layer] + 1e-6:
                            entry[0] += overlap
                            entry[1] += overlap * lateral(tables, layer, separation)
                            entry[2].add(name)
                            key = (name, f"{instance}/{other_name}", layer)
                            old = pairs.get(key, (0.0, 0.0, separation))
                            pairs[key] = (old[0] + overlap, old[1] + overlap * lateral(tables, layer, separation),
                                          min(old[2], separation))
        lines.append(f"# facing: top wire along the outside of an outline within the rules' reach of a tile wire "
                     f"along the inside, from {arguments.tile_def} and {arguments.rules}")
        lines.append(f"# layer reach_um facing_within_reach_um coupling_fF top_nets facing_within_{window:g}um_um "
                     "closest_um, then wire along the outline within each margin: tile_inside_um (one tile) "
                     "top_outside_um (all tiles)")
        for layer in tile_layers:
            length, coupling, names, wide, closest = facing[layer]
            runs = []
            for margin in margins:
                inside = sum(along(first, second, die, -margin, 0.0) for net in tile_nets.values()
                             for wire_layer, first, second in net["segments"] if wire_layer == layer)
                outside = sum(along(first, second, box, 0.0, margin) for net in nets.values()
                              for wire_layer, first, second in net["segments"] if wire_layer == layer
                              for master, box, orient in tiles.values())
                runs.append(f"{margin:g}um:{inside:.1f}/{outside:.1f}")
            lines.append(f"facing {layer} {reach[layer]:.3f} {length:.3f} {coupling:.3f} {len(names)} {wide:.3f} "
                         f"{'-' if closest is None else f'{closest:.3f}'} " + " ".join(runs))
        all_names = set().union(*(entry[2] for entry in facing.values()))
        lines.append(f"facing: {sum(entry[0] for entry in facing.values()):.3f} um, "
                     f"{sum(entry[1] for entry in facing.values()):.3f} fF over all tiles, on {len(all_names)} top nets "
                     f"({', '.join(f'{key} {value}' for key, value in sorted(kinds_of(all_names, nets, tiles).items())) or 'none'})")
        lines.append("# pair: top_net kind tile_net layer facing_um coupling_fF separation_um")
        for (name, tile_net, layer), (length, coupling, separation) in sorted(pairs.items(), key=lambda item: -item[1][1]):
            lines.append(f"pair {name} {kind(nets[name], tiles)} {tile_net} {layer} {length:.3f} {coupling:.4f} "
                         f"{separation:.3f}")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith(("over ", "beside_", "# facing", "# pair", "pair "))
                    and not line.startswith("# beside within") and not line.startswith("# over:")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the routed top")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="the tile's abstract")
    parser.add_argument("--instances", default=r"u_tile_\d+")
    parser.add_argument("--tile-layers", default="M2,M3,M4,M5", help="the layers that the tile routes on")
    parser.add_argument("--margin", default="1.0", help="um outside the outline counted as beside it, comma separated")
    parser.add_argument("--pin-band", type=float, default=0.5, help="um inside the outline where the tile's pins lie")
    parser.add_argument("--tile-def", help="the routed tile, for the wires that face the top's along its outline")
    parser.add_argument("--rules", help="extraction rules, for the coupling of those wires")
    parser.add_argument("--design", default="")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        measure(arguments)
    except Refusal as refusal:
        print(f"top over tiles: {refusal}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
