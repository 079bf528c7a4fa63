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


def aggressor_text(net, count=3):
    ranked = sorted(net.aggressors.items(), key=lambda item: -item[1])[:count]
    return " ".join(f"{name}:{value:.2f}" for name, value in ranked)


def control(arguments):
    levels = dict(item.split("=", 1) for item in arguments.level)
    limit = arguments.margin / arguments.vdd
    rows = []
    for level, spef in levels.items():
        nets = read_spef(spef)
        files = sorted(glob.glob(os.path.join(arguments.nets, f"{level}_*_control_nets.txt")))
        if not files:
            raise Refusal(f"no control net lists for {level} in {arguments.nets}")
        kinds = {}
        for file_name in files:
            mode = os.path.basename(file_name).split("_")[1]
            with open(file_name) as handle:
                for line in handle:
                    fields = line.split()
                    if len(fields) != 2:
                        raise Refusal(f"{file_name}: unparsed line: {line.strip()}")
                    kinds.setdefault((fields[0], plain(fields[1])), set()).add(mode)
        for (kind, name), modes in sorted(kinds.items()):
            if name not in nets:
                raise Refusal(f"{level}: net {name} is not in {spef}")
            rows.append((level, kind, name, ",".join(sorted(modes)), nets[name]))

    with open(arguments.out, "w") as out:
        out.write(f"# peak noise bound: share x {arguments.vdd:.0f} mV, screen {arguments.margin:.0f} mV "
                  f"(share {100 * limit:.1f}%)\n")
        out.write(f"{'level':5} {'kind':9} {'net':48} {'modes':20} {'total_fF':>9} {'coupled_fF':>10} "
                  f"{'share':>6} {'peak_mV':>7}  aggressors_fF\n")
        for level, kind, name, modes, net in sorted(rows, key=lambda row: (row[0], row[1], -row[4].share)):
            flag = "  OVER" if net.share > limit else ""
            out.write(f"{level:5} {kind:9} {name:48} {modes:20} {net.total:9.2f} {net.coupled:10.2f} "
                      f"{100 * net.share:5.1f}% {net.share * arguments.vdd:7.0f}  {aggressor_text(net)}{flag}\n")

    print(f"screen: share x {arguments.vdd:.0f} mV against {arguments.margin:.0f} mV (share {100 * limit:.1f}%), "
          f"table in {arguments.out}")
    print(f"{'level':5} {'kind':9} {'nets':>5} {'median':>7} {'largest':>8} {'peak_mV':>7} {'over':>5}  largest net")
    over = 0
    for level in levels:
        for kind in ("clock", "reset", "scan_en", "scan_mode"):
            group = [row for row in rows if row[0] == level and row[1] == kind]
            if not group:
                continue
            shares = sorted(row[4].share for row in group)
            worst = max(group, key=lambda row: row[4].share)
            count = sum(1 for share in shares if share > limit)
            over += count
            print(f"{level:5} {kind:9} {len(group):5d} {100 * shares[len(shares) // 2]:6.1f}% "
                  f"{100 * shares[-1]:7.1f}% {shares[-1] * arguments.vdd:7.0f} {count:5d}  {worst[2]}")
    print(f"control nets over the screen: {over}")


def paths(arguments):
    sources = []
    for item in arguments.spef:
        prefix, _, spef = item.rpartition("=")
        sources.append((re.compile(prefix) if prefix else None, read_spef(spef)))

    # The flat session names a tile's port net by module and instance (finkel_top/finkel_tile_u_tile_7/...).
    def find(name):
        name = re.sub(r"^[^/]+/[^/]+?_(u_tile_\d+)/", r"\1/", name)
        for prefix, nets in sources:
            if prefix is None:
                continue
            match = prefix.match(name)
            if match:
                return nets.get(name[match.end():])
        for prefix, nets in sources:
            if prefix is None and name in nets:
                return nets[name]
        return None

    files = sorted(glob.glob(os.path.join(arguments.nets, "*_path_nets.txt")))
    if not files:
        raise Refusal(f"no path net lists in {arguments.nets}")
    with open(arguments.out, "w") as out:
        for file_name in files:
            run = os.path.basename(file_name)[:-len("_path_nets.txt")]
            if run.split("_")[0] == "tile":
                lookup = lambda name, nets=read_spef(arguments.tile_spef): nets.get(name)
            else:
                lookup = find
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
                net = lookup(name)
                if net is None:
                    raise Refusal(f"{run}: net {name} is in no SPEF")
                ranked.append((net.share, name, slack, endpoint, net))
            # A small net can couple wholly and still add little delay, so the nets are ranked by coupled fF.
            ranked.sort(key=lambda row: (-row[4].coupled, row[1]))
            title = f"{failing} failing endpoints" if failing else "no failing endpoint, the ten worst paths"
            out.write(f"== {run}: {title}, {len(ranked)} nets\n")
            for share, name, slack, endpoint, net in ranked[:arguments.top]:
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
    command = commands.add_parser("control", help="clock, reset and scan nets against the noise screen")
    command.add_argument("--level", action="append", required=True, help="LEVEL=SPEF")
    command.add_argument("--nets", required=True, help="folder of LEVEL_MODE_control_nets.txt")
    command.add_argument("--vdd", type=float, required=True, help="supply in mV")
    command.add_argument("--margin", type=float, required=True, help="noise screen in mV")
    command.add_argument("--out", required=True)
    command = commands.add_parser("paths", help="nets of the failing or worst paths by coupling share")
    command.add_argument("--spef", action="append", required=True, help="[INSTANCE_REGEX=]SPEF")
    command.add_argument("--tile-spef", required=True)
    command.add_argument("--nets", required=True, help="folder of RUN_path_nets.txt")
    command.add_argument("--top", type=int, default=15)
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        {"summary": summary, "scale": scale, "control": control, "paths": paths}[arguments.command](arguments)
    except Refusal as refusal:
        print(f"coupling share: {refusal}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
