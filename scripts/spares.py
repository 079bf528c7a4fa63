import re

# NAMES
# The layout flow names a spare spare_cCLUSTER_KIND_INDEX and its tie cells spare_cCLUSTER_tie_INDEX. A name
# of that form on a master of another kind is an error, so that a spare-like name never hides a real cell.
NAME = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")
KIND_MASTERS = {
    "inv1": "INVx1_", "inv4": "INVx4_", "buf2": "BUFx2_", "buf4": "BUFx4_", "nand2": "NAND2", "nor2": "NOR2",
    "and2": "AND2", "or2": "OR2", "aoi21": "AOI21", "oai21": "OAI21", "xor2": "XOR2", "xnor2": "XNOR2",
    "ao22": "AO22", "flop": "SDFH", "tie": "TIELO",
}
KINDS = list(KIND_MASTERS)
DECAP = re.compile(r"^DECAP")
FILLER = re.compile(r"^FILLER")


class SpareError(Exception):
    pass


def spare_of(name, master):
    """(cluster, kind) of a spare or tie cell, None for any other cell."""
    match = NAME.match(name.replace("\\", ""))
    if not match:
        return None
    cluster, kind, _ = match.groups()
    if kind not in KIND_MASTERS:
        raise SpareError(f"{name} ({master}) is named as a spare of no known kind '{kind}'")
    if not master.startswith(KIND_MASTERS[kind]):
        raise SpareError(f"{name} is named as a spare {kind} but its master is {master}")
    return int(cluster), kind


# LEF PINS
def read_pin_directions(lef_paths):
    pins = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            pins[macro] = dict(re.findall(r"^\s*PIN\s+(\S+)\s+DIRECTION\s+(\w+)", body, re.M))
    return pins


# TIES
# Every input of a spare must sit on a net driven by a tie cell of its own cluster, every output must be
# open, and a tie net may reach nothing but spare inputs of that cluster.
def check_ties(cells, nets, pin_directions):
    """cells {name: master}, nets {net: [(owner, pin)]} with owner PIN for a port. Returns the spares
    {name: (cluster, kind, master)} and a list of problems."""
    spares = {}
    for name, master in cells.items():
        found = spare_of(name, master)
        if found:
            spares[name] = found + (master,)
    net_of = {}
    for net, connections in nets.items():
        for owner, pin in connections:
            if owner in spares:
                net_of[(owner, pin)] = net
    tie_nets = {}
    for net, connections in nets.items():
        drivers = [owner for owner, pin in connections if owner in spares and spares[owner][1] == "tie"
                   and pin_directions.get(spares[owner][2], {}).get(pin) == "OUTPUT"]
        if drivers:
            tie_nets[net] = spares[drivers[0]][0]

    problems = []
    for name, (cluster, kind, master) in sorted(spares.items()):
        directions = pin_directions.get(master)
        if directions is None:
            raise SpareError(f"no LEF gives the pins of {master}")
        if kind == "tie":
            continue
        for pin, direction in sorted(directions.items()):
            net = net_of.get((name, pin))
            if direction == "INPUT":
                if net is None:
                    problems.append(f"{name} {pin} is open")
                elif tie_nets.get(net) != cluster:
                    problems.append(f"{name} {pin} is on {net}, not on a tie of cluster {cluster}")
            elif direction == "OUTPUT" and net is not None and len(nets[net]) > 1:
                problems.append(f"{name} {pin} drives {net}")
    for net, cluster in sorted(tie_nets.items()):
        for owner, pin in nets[net]:
            spare = spares.get(owner)
            if spare is None or spare[0] != cluster:
                problems.append(f"tie net {net} of cluster {cluster} reaches {owner} {pin}")
    return spares, problems


def by_kind(spares):
    counts = dict.fromkeys(KINDS, 0)
    for _, kind, _ in spares.values():
        counts[kind] += 1
    return counts


# NETLISTS
# Instances of one module of a written netlist, with the net on each pin.
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_module(path, module):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SpareError(f"cannot read {path}: {error.strerror}")
    match = re.search(rf"^module\s+{module}\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise SpareError(f"{path}: no module {module}")
    cells = {}
    for master, name, body in INSTANCE.findall(match.group(1)):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        cells[name.replace("\\", "")] = (master, {pin: net.strip() for pin, net in CONNECTION.findall(body)})
    return cells


# A spare flop of a netlist must have its clock, data, scan input and scan enable on nets that tie cells of its
# cluster drive.
FLOP_INPUTS = ("CLK", "D", "SE", "SI")


def untied_flops(cells):
    tie_nets = {}
    for name, (master, pins) in cells.items():
        spare = spare_of(name, master)
        if spare and spare[1] == "tie":
            for net in pins.values():
                tie_nets[net] = spare[0]
    untied = []
    for name, (master, pins) in sorted(cells.items()):
        spare = spare_of(name, master)
        if spare and spare[1] == "flop":
            for pin in FLOP_INPUTS:
                if tie_nets.get(pins.get(pin)) != spare[0]:
                    untied.append(f"{name} {pin} on {pins.get(pin) or 'no net'}")
    return untied
