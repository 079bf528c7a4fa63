#!/usr/bin/env python3
"""Stage-by-stage trace of the worst paths under timing windows.

nets    the largest aggressors of every net on the traced paths, for the trace session's window query
report  each traced path as stages (driver cell and its net): routed length by layer from the DEF, nominal delay,
        push under the windows, and the largest aggressors with their share and arrival window
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from coupling_share import Refusal, plain, read_spef  # noqa: E402

PATH = re.compile(r"^PATH (\d+) (\S+) (\S+) windows (-?[0-9.]+) nominal (-?[0-9.]+)$")
STAGE = re.compile(r"^STAGE (\d+) (\S+) (\S+) (\S+) windows (-?[0-9.]+) nominal (-?[0-9.]+)$")
WINDOW = re.compile(r"^WINDOW (\S+) (.*)$")


def read_trace(path):
    if not os.path.isfile(path):
        raise Refusal(f"cannot read {path}")
    paths = []
    windows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = PATH.match(line)
            if match:
                paths.append({"end": match.group(2), "start": match.group(3), "windows": float(match.group(4)),
                              "nominal": float(match.group(5)), "points": []})
                continue
            match = STAGE.match(line)
            if match:
                if not paths or int(match.group(1)) != len(paths) - 1:
                    raise Refusal(f"{path}:{number}: stage outside its path")
                paths[-1]["points"].append({"pin": match.group(2), "cell": match.group(3), "net": plain(match.group(4)),
                                            "windows": float(match.group(5)), "nominal": float(match.group(6))})
                continue
            match = WINDOW.match(line)
            if match:
                fields = match.group(2).split()
                windows[plain(match.group(1))] = fields
                continue
            raise Refusal(f"{path}:{number}: unparsed line: {line}")
    if not paths:
        raise Refusal(f"{path}: no traced path")
    paths.sort(key=lambda item: item["windows"])
    return paths, windows


# A stage is a driver and the wire behind it: the driver's arc from its input pin, then the wire to the next
# cell's input. The launching register's own arc (from its clock) is not part of the data points, so its stage
# holds the wire alone. The points run output, input, output and so on to the endpoint.
def stages(path):
    points = path["points"]
    if len(points) % 2:
        raise Refusal(f"path to {path['end']}: {len(points)} points do not run from an output to an input")
    result = []
    for index in range(0, len(points), 2):
        driver, load = points[index], points[index + 1]
        first = points[index - 1] if index else driver
        nominal = load["nominal"] - first["nominal"]
        result.append({"cell": driver["cell"], "driver": driver["pin"], "net": driver["net"], "load": load["pin"],
                       "nominal": nominal, "push": (load["windows"] - first["windows"]) - nominal})
    return result


def read_def_routes(path, wanted):
    if not os.path.isfile(path):
        raise Refusal(f"cannot read {path}")
    lengths = {}
    units = None
    in_nets = False
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                if current in wanted:
                    lengths[current] = route_lengths(" ".join(text), units)
                current = plain(stripped.split()[1])
                text = [stripped]
            elif current in wanted:
                text.append(stripped)
        if current in wanted:
            lengths[current] = route_lengths(" ".join(text), units)
    if units is None:
        raise Refusal(f"{path}: no UNITS line")
    return lengths


def route_lengths(text, units):
    per_layer = {}
    for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
        tokens = part.split()
        if not tokens:
            continue
        layer = tokens[0]
        coordinates = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part)
        last = None
        for x_text, y_text in coordinates:
            x = last[0] if x_text == "*" else int(x_text)
            y = last[1] if y_text == "*" else int(y_text)
            if last is not None:
                per_layer[layer] = per_layer.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
    return per_layer


def nets(arguments):
    paths, _ = read_trace(arguments.trace)
    spef = read_spef(arguments.spef)
    names = []
    for path in paths[:arguments.count]:
        for stage in stages(path):
            net = spef.get(stage["net"])
            if net is None:
                continue
            for aggressor, _ in sorted(net.aggressors.items(), key=lambda item: -item[1])[:arguments.aggressors]:
                if aggressor not in names:
                    names.append(aggressor)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(names) + "\n")
    print(f"trace: {len(names)} aggressor nets of {min(len(paths), arguments.count)} paths in {arguments.out}")


def report(arguments):
    paths, windows = read_trace(arguments.trace)
    spef = read_spef(arguments.spef)
    wanted = {stage["net"] for path in paths[:arguments.count] for stage in stages(path)}
    routes = read_def_routes(arguments.def_file, wanted)
    lines = [f"# {arguments.title}", f"# {min(len(paths), arguments.count)} worst endpoints under the windows; "
             "per stage: driver cell, net, routed um by layer, nominal delay and push under the windows (ps), "
             "coupled share of the net's capacitance, largest aggressors (coupling fF, early..late arrival ps)"]
    summary = {}
    for number, path in enumerate(paths[:arguments.count]):
        launch = path["points"][0]["windows"] - path["points"][0]["nominal"]
        pushed = sum(stage["push"] for stage in stages(path))
        rest = (path["nominal"] - path["windows"]) - launch - pushed
        lines.append(f"PATH {number} {path['end']} from {path['start']}: windows {path['windows']:+.1f} "
                     f"nominal {path['nominal']:+.1f} ps; launch clock and clock-to-output {launch:+.1f}, "
                     f"data stages {pushed:+.1f}, capture side {rest:+.1f}")
        for stage in stages(path):
            layers = routes.get(stage["net"], {})
            layer_text = " ".join(f"{layer} {length:.1f}" for layer, length in sorted(layers.items()) if length > 0.05)
            net = spef.get(stage["net"])
            share = f"{100 * net.share:.0f}%" if net else "?"
            aggressor_text = []
            if net:
                for aggressor, coupling in sorted(net.aggressors.items(), key=lambda item: -item[1])[:arguments.aggressors]:
                    window = windows.get(aggressor)
                    when = ".".join(window[1:3]) if window and len(window) >= 3 else "?"
                    if window and len(window) >= 3:
                        when = f"{float(window[1]):.0f}..{float(window[2]):.0f}" if window[1] != "none" else "none"
                    aggressor_text.append(f"{aggressor} {coupling:.2f} ({when})")
            lines.append(f"  {stage['cell']:24} {stage['net']:60} [{layer_text or 'no route'}] "
                         f"delay {stage['nominal']:6.1f} push {stage['push']:+6.1f} share {share}")
            if aggressor_text:
                lines.append("      " + "; ".join(aggressor_text))
            key = stage["net"]
            item = summary.setdefault(key, {"cell": stage["cell"], "push": stage["push"], "paths": 0,
                                            "layers": layer_text, "share": share})
            item["paths"] += 1
    lines.append("# nets on the traced paths by push: net, driver cell, paths, push ps, share, route")
    for key, item in sorted(summary.items(), key=lambda entry: -entry[1]["push"]):
        lines.append(f"NET {key} {item['cell']} {item['paths']} {item['push']:+.1f} {item['share']} [{item['layers']}]")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    total = [path["nominal"] - path["windows"] for path in paths[:arguments.count]]
    print(f"trace: {len(total)} paths, windows below nominal by {min(total):.1f} to {max(total):.1f} ps, in {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("nets")
    command.add_argument("--trace", required=True)
    command.add_argument("--spef", required=True)
    command.add_argument("--count", type=int, default=20)
    command.add_argument("--aggressors", type=int, default=3)
    command.add_argument("--out", required=True)
    command = commands.add_parser("report")
    command.add_argument("--trace", required=True)
    command.add_argument("--spef", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--count", type=int, default=20)
    command.add_argument("--aggressors", type=int, default=3)
    command.add_argument("--title", default="")
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        {"nets": nets, "report": report}[arguments.command](arguments)
    except Refusal as refusal:
        print(f"path trace: {refusal}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
