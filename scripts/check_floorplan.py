#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

import spares

TARGET_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.05      # placed cells, port, repair and spare cells included
TARGET_ASPECT = 1.6
ASPECT_TOLERANCE = 0.1
PIN_LAYERS = {"M3", "M5"}
BOTTOM_ROUTING_LAYERS = {"M1", "M2"}   # M1 is mostly cell pins, so the router may start at M2
TOP_ROUTING_LAYER = "M5"
SCAN_CHAINS = 2
SKIPPED_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PASS_CELLS = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING_CELLS = re.compile(r"^(INV|CKINV)")


class CheckError(Exception):
    pass


# READERS
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*)$", line)
            if match:
                value = match.group(2).split(";#")[0].strip()
                settings[match.group(1)] = value.strip("{}").split()
    return settings


def read_pin_order(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def read_cell_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {section} section")
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError("DEF has no units or die area")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    design["rows"] = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(step_x) / scale))

    design["cells"] = {}
    for words in def_statements(text, "COMPONENTS"):
        if words[0] == "-":
            placed = any(word in ("PLACED", "FIXED") for word in words)
            design["cells"][words[1]] = (words[2], placed)

    design["pins"] = {}
    for words in def_statements(text, "PINS"):
        if words[0] != "-":
            continue
        pin = {"net": words[words.index("NET") + 1], "use": words[words.index("USE") + 1]}
        if "LAYER" in words:
            at = words.index("LAYER")
            pin["layer"] = words[at + 1]
            pin["rect"] = [int(words[at + index]) / scale for index in (3, 4, 7, 8)]
        for status in ("FIXED", "PLACED"):
            if status in words:
                at = words.index(status)
                pin["location"] = (int(words[at + 2]) / scale, int(words[at + 3]) / scale)
                pin["orient"] = words[at + 5]
        pin["direction"] = words[words.index("DIRECTION") + 1]
        design["pins"][words[1]] = pin

    design["nets"] = {}
    for words in def_statements(text, "NETS"):
        if words[0] != "-":
            continue
        connections = []
        for index, word in enumerate(words):
            if word == "(":
                connections.append((words[index + 1], words[index + 2]))
        design["nets"][words[1]] = connections
    return design


# CHAIN TRACING
class Netlist:
    def __init__(self, design):
        self.cells = design["cells"]
        self.net_of = {}
        self.port_net = {}
        for net, connections in design["nets"].items():
            for owner, pin in connections:
                if owner == "PIN":
                    self.port_net[pin] = net
                else:
                    self.net_of[(owner, pin)] = net
        self.nets = design["nets"]

    def master(self, inst):
        return self.cells[inst][0]

    def sinks(self, net, wanted_pin, depth=0):
        """Scan pins and output ports reached from a net through buffers and inverters, with their inversion."""
        found = []
        if depth > 64:
            raise CheckError(f"buffer chain too deep at net {net}")
        for owner, pin in self.nets.get(net, []):
            if owner == "PIN":
                found.append(("PIN", pin, 0))
                continue
            master = self.master(owner)
            if pin == wanted_pin and master.startswith("SDF"):
                found.append((owner, pin, 0))
            elif pin == "A" and PASS_CELLS.match(master):
                inverting = 1 if INVERTING_CELLS.match(master) else 0
                for sink in self.sinks(self.net_of.get((owner, "Y")), wanted_pin, depth + 1):
                    found.append((sink[0], sink[1], sink[2] ^ inverting))
        return found


def trace_chain(netlist, chain):
    net = netlist.port_net.get(f"scan_in[{chain}]")
    if net is None:
        raise CheckError(f"scan_in[{chain}] drives nothing")
    registers = []
    inversion = 0
    seen = set()
    while True:
        sinks = [sink for sink in netlist.sinks(net, "SI")
                 if sink[0] != "PIN" or sink[1] == f"scan_out[{chain}]"]
        if len(sinks) != 1:
            raise CheckError(f"chain {chain} forks or breaks after {len(registers)} registers "
                             f"(net {net}, {len(sinks)} scan sinks)")
        owner, _, inverting = sinks[0]
        inversion ^= inverting
        if owner == "PIN":
            return registers, inversion
        if owner in seen:
            raise CheckError(f"chain {chain} loops at {owner}")
        seen.add(owner)
        registers.append(owner)
        inversion ^= 1                      # SDFH drives QN only
        net = netlist.net_of.get((owner, "QN"))
        if net is None:
            raise CheckError(f"chain {chain} stops at {owner}, whose QN is open")


def read_scan_record(path):
    record = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                record[int(words[0])] = (int(words[3]), words[4] == "inverting")
    return record


# CHECKS
def run_checks(args):
    results = []

    def check(name, passed, detail):
        results.append((name, passed, detail))

    settings = read_settings(args.settings)
    design = read_def(args.def_file)
    pin_order = read_pin_order(args.order)
    lef_files = args.lef or sorted(glob.glob(os.path.join(
        os.environ.get("FLOW_HOME", "/nonexistent"), "platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef")))
    if not lef_files:
        raise CheckError("no cell LEF found (set FLOW_HOME or give --lef)")
    sizes = read_cell_sizes(lef_files)
    pin_directions = spares.read_pin_directions(lef_files)

    # Settings
    def setting(name):
        if name not in settings:
            raise CheckError(f"{args.settings} does not set {name}")
        return settings[name]

    check("settings utilization", float(setting("target_utilization")[0]) == TARGET_UTILIZATION,
          f"target_utilization {setting('target_utilization')[0]}")
    check("settings aspect", float(setting("target_aspect")[0]) == TARGET_ASPECT,
          f"target_aspect {setting('target_aspect')[0]}")
    layers = (setting("min_routing_layer")[0], setting("max_routing_layer")[0])
    check("settings routing layers", layers[0] in BOTTOM_ROUTING_LAYERS and layers[1] == TOP_ROUTING_LAYER,
          "-".join(layers))
    check("settings pin layers", set(setting("pin_layers")) == PIN_LAYERS, " ".join(setting("pin_layers")))
    check("settings scan chains", int(setting("scan_chains")[0]) == SCAN_CHAINS, setting("scan_chains")[0])

    # Outline
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    check("outline aspect", abs(aspect - TARGET_ASPECT) <= ASPECT_TOLERANCE,
          f"{width:.3f} x {height:.3f} um, {aspect:.3f}")

    if not design["rows"]:
        raise CheckError("DEF has no rows")
    site_height = sizes.get(design["rows"][0][0], (0, 0.27))[1]
    core_x0 = min(row[1] for row in design["rows"])
    core_y0 = min(row[2] for row in design["rows"])
    core_x1 = max(row[1] + row[3] * row[4] for row in design["rows"])
    core_y1 = max(row[2] for row in design["rows"]) + site_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    unplaced = [name for name, (master, placed) in design["cells"].items() if not placed]
    check("cells placed", not unplaced, f"{len(unplaced)} unplaced")
    unknown = sorted({master for master, _ in design["cells"].values() if master not in sizes})
    if unknown:
        raise CheckError(f"no LEF size for {', '.join(unknown[:5])}")
    masters = {name: master for name, (master, _) in design["cells"].items()}
    try:
        spare_cells, tie_problems = spares.check_ties(masters, design["nets"], pin_directions)
    except spares.SpareError as error:
        raise CheckError(str(error))
    spare_area = sum(sizes[master][0] * sizes[master][1] for _, _, master in spare_cells.values())
    cell_area = sum(sizes[master][0] * sizes[master][1] for master in masters.values()
                    if not SKIPPED_CELLS.match(master))
    utilization = cell_area / core_area
    check("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{100 * utilization:.1f}% of {core_area:.1f} um2 with {len(spare_cells)} spare cells "
          f"({spare_area:.1f} um2), {100 * (cell_area - spare_area) / core_area:.1f}% without; "
          f"taps, decap and fill left out")

    # Pins
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    misplaced = []
    for name, pin in signal_pins.items():
        if "location" not in pin or "layer" not in pin:
            misplaced.append(f"{name} (no shape)")
            continue
        bottom = pin["location"][1] + pin["rect"][1]
        if pin["layer"] not in PIN_LAYERS or pin["orient"] != "N" or abs(bottom - y0) > 1e-6:
            misplaced.append(f"{name} ({pin['layer']} at y {bottom:.3f})")
    check("pins on bottom edge, M3/M5", not misplaced,
          f"{len(signal_pins)} pins" + (f", off: {', '.join(misplaced[:5])}" if misplaced else ""))
    placed_order = [name for name, pin in sorted(signal_pins.items(), key=lambda item: item[1].get("location", (0, 0))[0])]
    check("pin order", placed_order == pin_order,
          f"{len(pin_order)} in the order file, {len(placed_order)} in the DEF")

    # Scan chains
    netlist = Netlist(design)
    plain = sorted(name for name, (master, _) in design["cells"].items() if master.startswith("DFF"))
    check("no plain registers", not plain, f"{len(plain)} left" + (f": {plain[0]}" if plain else ""))
    spare_flops = {name for name, (_, kind, _) in spare_cells.items() if kind == "flop"}
    registers = {name for name, (master, _) in design["cells"].items()
                 if master.startswith("SDF") and name not in spare_flops}
    clusters = len({cluster for cluster, _, _ in spare_cells.values()})
    ties = sum(1 for _, kind, _ in spare_cells.values() if kind == "tie")
    check("spare cells tied", not tie_problems,
          f"{len(spare_cells) - ties} spares ({len(spare_flops)} flops) and {ties} ties in {clusters} clusters"
          + (f", tie faults ({len(tie_problems)}): {'; '.join(tie_problems[:5])}" if tie_problems
             else ", every input on a tie of its cluster, every output open"))
    spare_note = f"{len(spare_flops)} spare flops off the chains, " + \
        ("tied" if not any(problem.split()[0] in spare_flops for problem in tie_problems) else "not all tied")
    record = read_scan_record(args.scan)
    stitched = []
    lengths = []
    for chain in range(SCAN_CHAINS):
        try:
            chain_registers, inversion = trace_chain(netlist, chain)
        except CheckError as error:
            check(f"scan chain {chain}", False, str(error))
            continue
        stitched += chain_registers
        lengths.append(len(chain_registers))
        recorded = record.get(chain)
        check(f"scan chain {chain}", recorded == (len(chain_registers), bool(inversion)),
              f"{len(chain_registers)} registers, {'inverting' if inversion else 'non-inverting'}, "
              f"recorded {recorded}")
    check("every register on a chain", set(stitched) == registers and len(stitched) == len(registers),
          f"{len(set(stitched) & registers)} of {len(registers)}, {spare_note}")
    check("chains balanced", len(lengths) == SCAN_CHAINS and max(lengths) - min(lengths) <= 1,
          " / ".join(str(length) for length in lengths))

    enable_net = netlist.port_net.get("scan_en")
    enabled = netlist.sinks(enable_net, "SE") if enable_net else []
    enabled_registers = {owner for owner, _, inverting in enabled if owner != "PIN" and not inverting}
    check("scan_en at every SE", enabled_registers == registers,
          f"{len(enabled_registers & registers)} of {len(registers)}, "
          f"{len(enabled_registers & spare_flops)} spare flops reached")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--scan", required=True)
    parser.add_argument("--order", default=os.path.join(os.path.dirname(__file__), "..", "flow", "spine_bit_order.txt"))
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()

    try:
        results = run_checks(args)
    except (OSError, CheckError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  cannot check: {error}")
        return 1

    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
    failed = sum(1 for _, passed, _ in results if not passed)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
