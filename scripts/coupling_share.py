#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9}


class Refusal(Exception):
    pass


class Net:
    __slots__ = ("total", "coupled", "aggressors")

    def __init__(self, total):
        self.total = total
        self.coupled = 0.0
        self.aggressors = {}

    @property
    def share(self):
        return self.coupled / self.total if self.total > 0 else 0.0


def plain(name):
    return name.replace("\\", "")


# Nets by name, with total and coupled capacitance in fF and the aggressors of each
def read_spef(path):
    if not os.path.isfile(path):
        raise Refusal(f"cannot read {path}")
    name_map = {}
    pin_nets = {}
    nets = {}
    couplings = []
    unit = None
    section = None
    current = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or line.startswith("//"):
                continue
            keyword = fields[0]
            if keyword == "*C_UNIT":
                if len(fields) != 3 or fields[2].upper() not in UNITS:
                    raise Refusal(f"{path}:{number}: unparsed unit line: {line.strip()}")
                unit = float(fields[1]) * UNITS[fields[2].upper()] / 1e-15
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = None
            elif keyword == "*D_NET":
                if unit is None:
                    raise Refusal(f"{path}: no *C_UNIT ahead of the first net")
                current = plain(name_map.get(fields[1], fields[1]))
                nets[current] = Net(float(fields[2]) * unit)
                section = None
            elif keyword == "*CONN":
                section = "conn"
            elif keyword == "*CAP":
                section = "cap"
            elif keyword == "*RES":
                section = "res"
            elif keyword == "*END":
                section = None
                current = None
            elif section == "map":
                name_map[fields[0]] = fields[1]
            elif section == "conn":
                if keyword in ("*I", "*P"):
                    pin_nets[fields[1]] = current
            elif section == "cap":
                if len(fields) == 3:
                    continue
                if len(fields) != 4:
                    raise Refusal(f"{path}:{number}: unparsed capacitance line: {line.strip()}")
                couplings.append((current, fields[1], fields[2], float(fields[3]) * unit))
    if not nets:
        raise Refusal(f"{path} has no nets")
    if not couplings:
        raise Refusal(f"{path} has no coupling capacitance between nets")

    def net_of(node):
        if node in pin_nets:
            return pin_nets[node]
        head = node.rsplit(":", 1)[0] if ":" in node else node
        return plain(name_map.get(head, head))

    for victim, first, second, value in couplings:
        names = [net_of(first), net_of(second)]
        if victim not in names:
            raise Refusal(f"{path}: a coupling of {victim} joins {names[0]} and {names[1]}")
        names.remove(victim)
        aggressor = names[0]
        net = nets[victim]
        net.coupled += value
        net.aggressors[aggressor] = net.aggressors.get(aggressor, 0.0) + value
    return nets


def summary(arguments):
    nets = read_spef(arguments.spef)
    total = sum(net.total for net in nets.values())
    coupled = sum(net.coupled for net in nets.values())
    shares = sorted(net.share for net in nets.values())

    def quantile(fraction):
        return shares[min(len(shares) - 1, int(fraction * len(shares)))]

    print(f"{arguments.spef}: {len(nets)} nets, {total:.1f} fF, of which {coupled:.1f} fF "
          f"({100 * coupled / total:.1f}%) couple to other nets")
    print(f"coupling share: median {100 * quantile(0.5):.1f}%, 90th percentile {100 * quantile(0.9):.1f}%, "
          f"99th percentile {100 * quantile(0.99):.1f}%, largest {100 * shares[-1]:.1f}%")


# A copy with every coupling capacitance multiplied, and each net's total with it. OpenROAD's timer takes
# read_spef's coupling factor only at 0 and reads any other as 1, so the bound is given to it in the file.
def scale(arguments):
    if not os.path.isfile(arguments.spef):
        raise Refusal(f"cannot read {arguments.spef}")
    scaled = 0
    net_lines = None
    with open(arguments.spef) as spef, open(arguments.out, "w") as out:
        for line in spef:
            fields = line.split()
            if fields and fields[0] == "*D_NET":
                net_lines, section, added = [line], None, 0.0
                continue
            if net_lines is None:
                out.write(line)
                continue
            if fields and fields[0].startswith("*"):
                section = fields[0]
            elif section == "*CAP" and len(fields) == 4:
                value = float(fields[3])
                added += value * (arguments.factor - 1)
                line = f"{fields[0]} {fields[1]} {fields[2]} {value * arguments.factor:.6g}\n"
                scaled += 1
            net_lines.append(line)
            if fields and fields[0] == "*END":
                head = net_lines[0].split()
                net_lines[0] = f"*D_NET {head[1]} {float(head[2]) + added:.6g}\n"
                out.writelines(net_lines)
                net_lines = None
    if not scaled:
        raise Refusal(f"{arguments.spef} has no coupling capacitance between nets")
    print(f"{arguments.out}: {scaled} coupling capacitances times {arguments.factor:g}")


def spef_records(path):
    if not os.path.isfile(path):
        raise Refusal(f"cannot read {path}")
    header, name_map, ports, nets = [], {}, [], []
    section = "header"
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            keyword = fields[0] if fields else ""
            if keyword in ("*NAME_MAP", "*PORTS"):
                section = keyword
            elif keyword == "*D_NET":
                section = "net"
                nets.append((fields[1], float(fields[2]), []))
            elif section == "header":
                header.append(line)
            elif section == "*NAME_MAP" and len(fields) == 2:
                name_map[fields[0]] = fields[1]
            elif section == "*PORTS" and fields:
                ports.append(line)
            elif section == "net" and fields and keyword != "*END":
                nets[-1][2].append(fields)
    if not nets:
        raise Refusal(f"{path} has no nets")
    unit = [line.split() for line in header if line.startswith("*C_UNIT")]
    if len(unit) != 1 or len(unit[0]) != 3 or unit[0][2].upper() not in UNITS:
        raise Refusal(f"{path}: no *C_UNIT line")
    unit = float(unit[0][1]) * UNITS[unit[0][2].upper()] / 1e-15
    return header, name_map, ports, nets, unit


# FLAT SPEF
# The timer keeps only the last read of each side when one file is read for several instances with -path,
# so the flat design gets one file with the top and every tile. A net that crosses a tile's boundary is
# written once, the top's part and the tile's part joined at the tile's pin.
def merge(arguments):
    header, top_map, top_ports, top_nets, unit = spef_records(arguments.top)
    _, tile_map, _, tile_nets, tile_unit = spef_records(arguments.tile)
    if tile_unit != unit:
        raise Refusal(f"{arguments.tile} and {arguments.top} differ in *C_UNIT")
    pattern = re.compile(arguments.instances)
    tiles = {token: name for token, name in top_map.items() if pattern.fullmatch(name)}
    if not tiles:
        raise Refusal(f"{arguments.top}: no instance matches {arguments.instances}")
    stride = max(int(token[1:]) for token in tile_map) + 1
    first = max(int(token[1:]) for token in top_map) + 1
    bases = {token: first + number * stride for number, token in enumerate(sorted(tiles, key=tiles.get))}

    port_nets = {}
    for net in tile_nets:
        ports = [fields[1] for fields in net[2] if fields[0] == "*P"]
        if len(ports) > 1:
            raise Refusal(f"{arguments.tile}: net {tile_map.get(net[0], net[0])} joins {len(ports)} ports")
        if ports:
            port_nets[tile_map.get(ports[0], ports[0])] = net

    # Junctions: the top's pin node and the tile's port node become one internal node of the top's net, and
    # the port net's own nodes are numbered on from there.
    junctions = {token: {} for token in tiles}
    top_pins = {}
    joined = {}
    number = 1000000
    for net in top_nets:
        for fields in net[2]:
            if fields[0] != "*I":
                continue
            instance, _, pin = fields[1].partition(":")
            if instance not in tiles or pin not in port_nets:
                continue
            tile_net = port_nets[pin]
            number += 100000
            port_token = f"*{int(tile_net[0][1:]) + bases[instance]}"
            junctions[instance][port_token] = (net[0], number)
            top_pins[fields[1]] = f"{net[0]}:{number}"
            joined.setdefault(net[0], []).append((instance, tile_net))
    if not top_pins:
        raise Refusal(f"{arguments.top}: no net reaches a port of {arguments.tile}")

    token_pattern = re.compile(r"\*(\d+)")
    open_ports = {f"*{int(net[0][1:]) + base}" for net in port_nets.values() for base in bases.values()}

    def tile_node(node, base, names):
        node = token_pattern.sub(lambda match: f"*{int(match.group(1)) + base}", node, count=1)
        head, colon, tail = node.partition(":")
        if head not in names:
            # A port that no top net reaches keeps its net, and its port node becomes an internal node.
            return f"{node}:99999" if not colon and head in open_ports else node
        net, junction = names[head]
        if not colon:
            return f"{net}:{junction}"
        if not tail.isdigit() or int(tail) >= 100000:
            raise Refusal(f"{arguments.tile}: node {node} of a port net is not numbered below 100000")
        return f"{net}:{junction + int(tail)}"

    def net_lines(fields_list, node_name, keep_ports):
        conns, caps, resistors = [], [], []
        section = None
        for fields in fields_list:
            keyword = fields[0]
            if keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*P":
                if keep_ports:
                    conns.append(" ".join(fields))
            elif keyword == "*I":
                if fields[1] not in top_pins:
                    conns.append(" ".join([keyword, node_name(fields[1])] + fields[2:]))
            elif section == "*CAP":
                caps.append(" ".join([node_name(node) for node in fields[1:-1]] + [fields[-1]]))
            elif section == "*RES":
                resistors.append(" ".join([node_name(node) for node in fields[1:3]] + [fields[3]]))
        return conns, caps, resistors

    def write_net(out, name, total, conns, caps, resistors):
        out.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
        out.writelines(line + "\n" for line in conns)
        out.write("*CAP\n")
        out.writelines(f"{index} {line}\n" for index, line in enumerate(caps, 1))
        if resistors:
            out.write("*RES\n")
            out.writelines(f"{index} {line}\n" for index, line in enumerate(resistors, 1))
        out.write("*END\n")

    probes = []
    with open(arguments.out, "w") as out:
        out.writelines(header)
        out.write("*NAME_MAP\n")
        out.writelines(f"{token} {name}\n" for token, name in top_map.items())
        for tile_token, base in bases.items():
            out.writelines(f"*{int(token[1:]) + base} {tiles[tile_token]}/{name}\n" for token, name in tile_map.items())
        out.write("\n*PORTS\n")
        out.writelines(top_ports)

        top_name = lambda node: top_pins.get(node, node)
        for token, total, fields_list in top_nets:
            conns, caps, resistors = net_lines(fields_list, top_name, True)
            for instance, (_, tile_total, tile_fields) in joined.get(token, []):
                names = junctions[instance]
                more = net_lines(tile_fields, lambda node: tile_node(node, bases[instance], names), False)
                conns += more[0]
                caps += more[1]
                resistors += more[2]
                total += tile_total
            write_net(out, token, total, conns, caps, resistors)

        joined_ports = {(instance, tile_net[0]) for parts in joined.values() for instance, tile_net in parts}
        for tile_token, base in bases.items():
            names = junctions[tile_token]
            for token, total, fields_list in tile_nets:
                if (tile_token, token) in joined_ports:
                    continue
                conns, caps, resistors = net_lines(fields_list, lambda node: tile_node(node, base, names), False)
                write_net(out, f"*{int(token[1:]) + base}", total, conns, caps, resistors)

    # Nets whose wire capacitance the timing session compares with this file: the largest plain-named nets
    # of the top and of the tile. The session looks for the tile's nets under every tile instance it has.
    def largest(nets, name_map, skip, count):
        plain_nets = [(total, name_map.get(token, token)) for token, total, _ in nets if token not in skip]
        plain_nets = [(total, name) for total, name in plain_nets if re.fullmatch(r"[A-Za-z0-9_]+", name)]
        return sorted(plain_nets, reverse=True)[:count]

    tile_ports = {net[0] for net in port_nets.values()}
    with open(arguments.probe, "w") as probe:
        for total, name in largest(top_nets, top_map, joined, arguments.probe_nets):
            probe.write(f"top {name} {total * unit:.4f}\n")
        for total, name in largest(tile_nets, tile_map, tile_ports, arguments.probe_nets):
            probe.write(f"tile {name} {total * unit:.4f}\n")
    print(f"{arguments.out}: {len(top_nets)} top nets with {len(top_pins)} tile pins joined, "
          f"{len(tile_nets)} nets under each of {len(tiles)} instances ({', '.join(sorted(tiles.values()))})")


def aggressor_text(net, count=3):
    ranked = sorted(net.aggressors.items(), key=lambda item: -item[1])[:count]
    return " ".join(f"{name}:{value:.2f}" for name, value in ranked)


# A flat session names a net by the instances above it (u_tile_3/_04018_), or by the modules above it
# (finkel_top/finkel_tile/east_out[29]) where the timer hands back the module's net. Either way a net inside a
# tile is the tile SPEF's net of the same local name, and any other net is the top SPEF's.
def flat_lookup(tile_nets, top_nets, instances, top_module, tile_module):
    instance_prefix = re.compile(rf"^({instances})/(.+)$")
    module_prefix = re.compile(rf"^(?:{re.escape(top_module)}/)?(?:{re.escape(tile_module)}(?:_\w+)?)/(.+)$")

    def find(name):
        match = instance_prefix.match(name)
        if match:
            return "tile", match.group(2), tile_nets.get(match.group(2))
        match = module_prefix.match(name)
        if match:
            return "tile", match.group(1), tile_nets.get(match.group(1))
        local = name[len(top_module) + 1:] if name.startswith(top_module + "/") else name
        return "top", local, top_nets.get(local)

    return find


def paths(arguments):
    tile_nets = read_spef(arguments.tile_spef)
    top_nets = read_spef(arguments.top_spef)
    flat = flat_lookup(tile_nets, top_nets, arguments.instances, arguments.top_module, arguments.tile_module)
    lookups = {"tile": lambda name: ("tile", name, tile_nets.get(name)),
               "top": lambda name: ("top", name, top_nets.get(name)),
               "flat": flat}

    files = sorted(glob.glob(os.path.join(arguments.nets, "*_path_nets.txt")))
    if not files:
        raise Refusal(f"no path net lists in {arguments.nets}")
    with open(arguments.out, "w") as out:
        for file_name in files:
            run = os.path.basename(file_name)[:-len("_path_nets.txt")]
            level = run.split("_")[0]
            if level not in lookups:
                raise Refusal(f"{file_name}: no level {level}")
            with open(file_name) as handle:
                header = handle.readline()
                match = re.match(r"# \S+: (\d+) failing endpoints", header)
                if not match:
                    raise Refusal(f"{file_name}: no header line")
                failing = int(match.group(1))
                worst = {}
                for line in handle:
                    fields = line.split()
                    if len(fields) != 3:
                        raise Refusal(f"{file_name}: unparsed line: {line.strip()}")
                    slack, endpoint, name = float(fields[0]), fields[1], plain(fields[2])
                    if name not in worst or slack < worst[name][0]:
                        worst[name] = (slack, endpoint)
            ranked = []
            for name, (slack, endpoint) in worst.items():
                spef, local, net = lookups[level](name)
                if net is None:
                    raise Refusal(f"{run}: net {name} is in no SPEF (looked for {local} in the {spef} SPEF)")
                ranked.append((net.share, name, slack, endpoint, net, spef))
            # A small net can couple wholly and still add little delay, so the nets are ranked by coupled fF.
            ranked.sort(key=lambda row: (-row[4].coupled, row[1]))
            title = f"{failing} failing endpoints" if failing else "no failing endpoint, the ten worst paths"
            levels = {spef: sum(1 for row in ranked if row[5] == spef) for spef in ("tile", "top")}
            out.write(f"== {run}: {title}, {len(ranked)} nets ({levels['tile']} in the tile SPEF, "
                      f"{levels['top']} in the top SPEF)\n")
            for share, name, slack, endpoint, net, spef in ranked[:arguments.top]:
                out.write(f"{name:50} {net.coupled:6.2f} of {net.total:6.2f} fF ({100 * share:5.1f}%)  slack {slack:7.1f} ps"
                          f"  {endpoint}  {aggressor_text(net)}\n")
            print(f"{run:22} {title}; most coupled {ranked[0][1]}, {ranked[0][4].coupled:.2f} fF of "
                  f"{ranked[0][4].total:.2f} fF ({100 * ranked[0][0]:.1f}%)" if ranked else f"{run:22} {title}; no nets")
    print(f"path nets in {arguments.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("summary", help="totals of one SPEF")
    command.add_argument("spef")
    command = commands.add_parser("scale", help="copy with the coupling capacitances multiplied")
    command.add_argument("--factor", type=float, required=True)
    command.add_argument("spef")
    command.add_argument("out")
    command = commands.add_parser("paths", help="nets of the failing or worst paths by coupling share")
    command.add_argument("--top-spef", required=True)
    command.add_argument("--tile-spef", required=True)
    command.add_argument("--instances", default=r"u_tile_\d+", help="regular expression of the tile instances")
    command.add_argument("--top-module", default="finkel_top")
    command.add_argument("--tile-module", default="finkel_tile")
    command.add_argument("--nets", required=True, help="folder of RUN_path_nets.txt")
    command.add_argument("--top", type=int, default=15)
    command.add_argument("--out", required=True)
    command = commands.add_parser("merge", help="one flat SPEF of the top and every tile instance")
    command.add_argument("--top", required=True)
    command.add_argument("--tile", required=True)
    command.add_argument("--instances", default=r"u_tile_\d+", help="regular expression of the tile instances")
    command.add_argument("--probe", required=True, help="nets and their capacitance in fF, for the session's check")
    command.add_argument("--probe-nets", type=int, default=3)
    command.add_argument("out")
    arguments = parser.parse_args()
    try:
        {"summary": summary, "scale": scale, "paths": paths, "merge": merge}[arguments.command](arguments)
    except Refusal as refusal:
        print(f"coupling share: {refusal}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
