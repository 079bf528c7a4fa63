#!/usr/bin/env python3
import argparse
import concurrent.futures
import itertools
import os
import re
import subprocess
import sys
import tempfile

import numpy

CORNERS = {"SS": (0.63, 100), "TT": (0.70, 25), "FF": (0.77, 0)}
FLAVOURS = {"R": "rvt", "L": "lvt", "SL": "slvt"}
RAILS = {"VDD": "vdd", "VSS": "0"}
MAX_TIED_GATES = 7

INVERTER = """* {vt} inverter transfer at {corner}
.include {models}/7nm_{corner}.pm
.temp {temperature}
VDD vdd 0 {vdd}
VIN a 0 0
NM0 y a 0 0 nmos_{vt} L=2e-08 nfin=3
NM1 y a vdd vdd pmos_{vt} L=2e-08 nfin=3
.control
dc VIN 0 {vdd} 0.0005
wrdata {out} v(y)
.endc
.end
"""

STAGE = """* {cell} {pin} first stage at {corner}
.include {models}/7nm_{corner}.pm
.temp {temperature}
VDD vdd 0 {vdd}
VIN in 0 0
{devices}
.control
dc VIN 0 {vdd} 0.001
wrdata {out} {vectors}
.endc
.end
"""


class Refusal(Exception):
    pass


def run_deck(folder, name, text, out):
    deck = os.path.join(folder, f"{name}.sp")
    with open(deck, "w") as handle:
        handle.write(text)
    run = subprocess.run(["ngspice", "-b", deck], cwd=folder, capture_output=True, text=True)
    if run.returncode != 0 or not os.path.isfile(out):
        raise Refusal(f"ngspice failed on {deck}:\n{run.stdout[-500:]}{run.stderr[-500:]}")
    return numpy.loadtxt(out, ndmin=2)


# Input levels where the transfer's gain reaches -1, or None where the output does not swing from rail to
# rail. A gain over 1 at either end of the sweep is a jump of the solver between two operating points, which
# ngspice showed on a few stacks, and is not taken either.
def unity_points(vin, vout, vdd):
    if vout[0] < 0.9 * vdd or vout[-1] > 0.1 * vdd:
        return None
    steep = numpy.where(numpy.abs(numpy.gradient(vout, vin)) > 1)[0]
    if not len(steep) or steep[0] == 0 or steep[-1] == len(vin) - 1:
        return None
    return vin[steep[0]], vin[steep[-1]]


# Unity-gain points of the kit's one-fin-ratio inverter (the input stage of INVx1 and of the buffers)
def inverter(folder, models, vt, corner):
    vdd, temperature = CORNERS[corner]
    out = os.path.join(folder, f"{vt}_{corner}.txt")
    data = run_deck(folder, f"{vt}_{corner}", INVERTER.format(
        vt=vt, corner=corner, models=models, temperature=temperature, vdd=vdd, out=out), out)
    points = unity_points(data[:, 0], data[:, 1], vdd)
    if points is None:
        raise Refusal(f"{vt} inverter at {corner} has no gain over 1")
    return vdd, points[0], points[1]


def read_cdl(path, wanted):
    cells = {}
    current = None
    with open(path) as cdl:
        for number, line in enumerate(cdl, 1):
            fields = line.split()
            if not fields or fields[0].startswith("*"):
                continue
            keyword = fields[0].upper()
            if keyword == ".SUBCKT":
                current = fields[1] if fields[1] in wanted else None
                if current:
                    cells[current] = (fields[2:], [])
            elif keyword == ".ENDS":
                current = None
            elif current:
                if not fields[0].upper().startswith("M") or len(fields) < 6:
                    raise Refusal(f"{path}:{number}: unparsed line in {current}: {line.strip()}")
                fins = [field.split("=")[1] for field in fields[6:] if field.lower().startswith("nfin=")]
                if len(fins) != 1:
                    raise Refusal(f"{path}:{number}: no fin count: {line.strip()}")
                cells[current][1].append((fields[0], *fields[1:6], int(fins[0])))
    missing = wanted - set(cells)
    if missing:
        raise Refusal(f"{path}: no cell {', '.join(sorted(missing))}")
    return {cell: (ports, oriented(devices)) for cell, (ports, devices) in cells.items()}


# The kit's netlists list some drains at the rail, which the transistor model in ngspice can settle wrongly
# (a NOR2 output at -50 mV with both inputs low). Each source is put on the side nearer its own rail.
def oriented(devices):
    def distances(rail, kind):
        distance = {rail: 0}
        frontier = [rail]
        while frontier:
            following = []
            for node in frontier:
                for device in devices:
                    if not device[5].startswith(kind):
                        continue
                    for near, far in ((device[1], device[3]), (device[3], device[1])):
                        if near == node and far not in distance:
                            distance[far] = distance[node] + 1
                            following.append(far)
            frontier = following
        return distance

    towards = {"nmos": distances("VSS", "nmos"), "pmos": distances("VDD", "pmos")}
    result = []
    for name, drain, gate, source, bulk, model, fins in devices:
        distance = towards[model[:4]]
        if distance.get(drain, 99) < distance.get(source, 99):
            drain, source = source, drain
        result.append((name, drain, gate, source, bulk, model, fins))
    return result


# FIRST STAGES
# A pin drives one stage for each channel-connected group of transistors that it gates. The group's other
# gates are tied to either rail in every combination, and its outputs (nodes that drive a gate or a pin) are
# swept against the pin. A group with two or more gates driven from inside the cell is left out, because
# tying them independently gives states that the cell never holds (clkn and clkb of a flop both low).
def stages(ports, devices, pin):
    # The Liberty views spell some pins in capitals that the netlists do not (RESETN against RESETn).
    pin = next((port for port in ports if port.upper() == pin.upper()), pin)
    gated = [device for device in devices if device[2] == pin]
    if not gated:
        raise Refusal(f"pin {pin} drives no gate")
    gates = {device[2] for device in devices}
    kept, left_out = [], []
    seen = set()
    for seed in gated:
        frontier = {seed[1], seed[3]} - set(RAILS)
        if frontier <= seen:
            continue
        nodes = set()
        while frontier:
            nodes |= frontier
            frontier = {node for device in devices if device[1] in nodes or device[3] in nodes
                        for node in (device[1], device[3])} - set(RAILS) - nodes
        seen |= nodes
        group = [device for device in devices if device[1] in nodes or device[3] in nodes]
        outputs = sorted(node for node in nodes if node in gates or node in ports)
        tied = sorted({device[2] for device in group} - {pin} - set(RAILS) - nodes)
        internal = [gate for gate in tied if gate not in ports]
        if not outputs or len(internal) > 1:
            left_out.append((outputs, internal))
        elif len(tied) > MAX_TIED_GATES:
            raise Refusal(f"pin {pin} drives a stage with {len(tied)} other gates")
        else:
            kept.append((group, nodes, outputs, tied))
    return kept, left_out


def stage_margin(folder, models, cell, ports, devices, pin, corner):
    vdd, temperature = CORNERS[corner]
    pin = next((port for port in ports if port.upper() == pin.upper()), pin)
    kept, left_out = stages(ports, devices, pin)
    skipped = ";".join(",".join(outputs) or "-" for outputs, _ in left_out) or "-"
    if not kept:
        return None, skipped
    lines, vectors, labels = [], [], []
    for number, (group, group_nodes, outputs, tied) in enumerate(kept):
        for combination, levels in enumerate(itertools.product((0, 1), repeat=len(tied))):
            values = dict(zip(tied, levels))
            prefix = f"s{number}c{combination}"

            def node(name):
                if name == pin:
                    return "in"
                if name in RAILS:
                    return RAILS[name]
                if name in values:
                    return "vdd" if values[name] else "0"
                return f"{prefix}_{name}"

            for name, drain, gate, source, bulk, model, fins in group:
                lines.append(f"N{prefix}_{name} {node(drain)} {node(gate)} {node(source)} {node(bulk)} {model} "
                             f"L=2e-08 nfin={fins}")
            # A stack node between two transistors that are both off floats, so each one leaks to the rail of
            # its stack. The outputs get no leak, because ngspice settled a NOR2's output at -50 mV with one.
            for name in sorted(group_nodes - set(outputs)):
                rail = "vdd" if any(device[5].startswith("pmos") for device in group if name in device[1::2]) else "0"
                lines.append(f"R{prefix}_{name} {node(name)} {rail} 1e9")
            # The sweep starts with the pin low, where an inverting stage's output is high.
            for output in outputs:
                lines.append(f".nodeset v({node(output)})={vdd}")
                vectors.append(f"v({node(output)})")
                labels.append((output, values))
    name = f"{cell}_{pin}_{corner}"
    out = os.path.join(folder, f"{name}.txt")
    data = run_deck(folder, name, STAGE.format(cell=cell, pin=pin, corner=corner, models=models,
                                               temperature=temperature, vdd=vdd, devices="\n".join(lines),
                                               vectors=" ".join(vectors), out=out), out)
    if data.shape[1] != 2 * len(vectors):
        raise Refusal(f"{name}: {data.shape[1]} columns for {len(vectors)} outputs")
    worst = None
    for column, (output, values) in enumerate(labels):
        points = unity_points(data[:, 2 * column], data[:, 2 * column + 1], vdd)
        if points is None:
            continue
        low, high = points[0], vdd - points[1]
        if worst is None or min(low, high) < min(worst[1], worst[2]):
            state = ",".join(f"{gate}={level}" for gate, level in values.items()) or "-"
            worst = (vdd, low, high, output, state)
    if worst is None:
        raise Refusal(f"{cell} pin {pin} at {corner}: no output of its first stages swings")
    return worst, skipped


def receivers(files):
    pairs = set()
    for file_name in files:
        if not os.path.isfile(file_name):
            raise Refusal(f"cannot read {file_name}")
        with open(file_name) as handle:
            for line in handle:
                fields = line.split()
                if fields and fields[0] == "load":
                    if len(fields) != 4:
                        raise Refusal(f"{file_name}: unparsed line: {line.strip()}")
                    if fields[2] != "port" and "ASAP7" in fields[2]:
                        pairs.add((fields[2], fields[1].rsplit("/", 1)[1]))
    if not pairs:
        raise Refusal("the receiver lists name no cell of the kit")
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7"))
    parser.add_argument("--out", required=True, help="inverter table")
    parser.add_argument("--receivers", nargs="*", default=[], help="control net lists with their loads")
    parser.add_argument("--pins-out", help="table of the receiving pins")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    models = os.path.join(arguments.pdk, "models", "ngspice")
    osdi = os.path.join(arguments.pdk, "models", "osdi", "bsimcmg.osdi")
    for path in (models, osdi):
        if not os.path.exists(path):
            raise Refusal(f"cannot read {path}")
    if arguments.receivers and not arguments.pins_out:
        raise Refusal("--receivers needs --pins-out")

    with tempfile.TemporaryDirectory() as folder:
        with open(os.path.join(folder, ".spiceinit"), "w") as handle:
            handle.write(f"osdi {osdi}\n")
        rows = [(vt, corner, *inverter(folder, models, vt, corner))
                for corner in CORNERS for vt in FLAVOURS.values()]
        pin_rows = []
        if arguments.receivers:
            pairs = receivers(arguments.receivers)
            jobs = []
            by_flavour = {}
            for cell, pin in pairs:
                match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
                if not match:
                    raise Refusal(f"cell {cell} has no threshold voltage suffix")
                by_flavour.setdefault(match.group(1), set()).add(cell)
            for flavour, cells in sorted(by_flavour.items()):
                cdl = os.path.join(arguments.pdk, "netlist", f"asap7sc7p5t_28_{flavour}.cdl")
                if not os.path.isfile(cdl):
                    raise Refusal(f"cannot read {cdl}")
                netlists = read_cdl(cdl, cells)
                for cell, pin in sorted(pair for pair in pairs if pair[0] in cells):
                    for corner in arguments.corners.split(","):
                        jobs.append((cell, pin, corner, netlists[cell]))

            inverters = {(vt, corner): (vdd, low, vdd - high) for vt, corner, vdd, low, high in rows}

            # A pin whose every stage is gated from inside the cell (a flop's D behind its clocked inverter)
            # takes the inverter of its threshold voltage, which that stage is while it is open.
            def margin(job):
                cell, pin, corner, (ports, devices) = job
                try:
                    worst, skipped = stage_margin(folder, models, cell, ports, devices, pin, corner)
                except Refusal as refusal:
                    raise Refusal(f"{cell}: {refusal}")
                if worst is None:
                    flavour = FLAVOURS[re.search(r"_(R|L|SL)$", cell).group(1)]
                    worst = (*inverters[(flavour, corner)], "inverter", "stand-in")
                return (cell, pin, corner, *worst, skipped)

            with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
                pin_rows = list(pool.map(margin, jobs))

    with open(arguments.out, "w") as out:
        out.write(f"{'vt':5} {'corner':6} {'vdd_mV':>6} {'VIL_mV':>6} {'VIH_mV':>6} {'low_margin_mV':>13} "
                  f"{'high_margin_mV':>14}\n")
        for vt, corner, vdd, low, high in rows:
            out.write(f"{vt:5} {corner:6} {1000 * vdd:6.0f} {1000 * low:6.0f} {1000 * high:6.0f} "
                      f"{1000 * low:13.0f} {1000 * (vdd - high):14.0f}\n")
    with open(arguments.out) as handle:
        print(handle.read(), end="")
    if pin_rows:
        with open(arguments.pins_out, "w") as out:
            out.write(f"{'cell':24} {'pin':4} {'corner':6} {'vdd_mV':>6} {'low_margin_mV':>13} {'high_margin_mV':>14}"
                      f"  stage_output tied_gates stages_left_out\n")
            for cell, pin, corner, vdd, low, high, output, state, skipped in pin_rows:
                out.write(f"{cell:24} {pin:4} {corner:6} {1000 * vdd:6.0f} {1000 * low:13.1f} {1000 * high:14.1f}"
                          f"  {output} {state} {skipped}\n")
        print(f"{len(pin_rows)} receiving pins in {arguments.pins_out}")


if __name__ == "__main__":
    try:
        main()
    except Refusal as refusal:
        sys.exit(f"noise_margin: {refusal}")
