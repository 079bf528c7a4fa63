#!/usr/bin/env python3
import argparse
import gzip
import heapq
import math
import os
import re
import sys

UNITS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9}
CORNERS = {"slow": "SS", "fast": "FF"}
KINDS = ("clock", "reset", "scan_en", "scan_mode")
MODES = ("func", "shift", "capture")


class Refusal(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


class Net:
    __slots__ = ("name", "total", "conns", "couplings", "resistors")

    def __init__(self, name, total):
        self.name = name
        self.total = total
        self.conns = []
        self.couplings = []
        self.resistors = []


# SPEF
# Every net's pins, so that a coupling to a pin node finds its net, and the couplings and resistors of the
# nets asked for. Capacitances in fF, resistances in ohm.
def read_spef(path, wanted):
    if not os.path.isfile(path):
        raise Refusal(f"cannot read {path}")
    name_map, pin_nets, nets, supplies = {}, {}, {}, set()
    unit = resistance = None
    section = None
    current = None
    keep = False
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
            elif keyword == "*R_UNIT":
                if len(fields) != 3 or fields[2].upper() not in ("OHM", "KOHM"):
                    raise Refusal(f"{path}:{number}: unparsed unit line: {line.strip()}")
                resistance = float(fields[1]) * (1000 if fields[2].upper() == "KOHM" else 1)
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword in ("*POWER_NETS", "*GROUND_NETS"):
                supplies.update(plain(name_map.get(field, field)) for field in fields[1:])
                section = "supply"
            elif keyword == "*PORTS":
                section = "skip"
            elif keyword == "*D_NET":
                if unit is None or resistance is None:
                    raise Refusal(f"{path}: no *C_UNIT or *R_UNIT ahead of the first net")
                name = plain(name_map.get(fields[1], fields[1]))
                current = Net(name, float(fields[2]) * unit)
                keep = name in wanted
                if keep:
                    nets[name] = current
                section = None
            elif keyword == "*CONN":
                section = "conn"
            elif keyword == "*CAP":
                section = "cap"
            elif keyword == "*RES":
                section = "res"
            elif keyword == "*END":
                section = current = None
            elif section == "map":
                if len(fields) != 2:
                    raise Refusal(f"{path}:{number}: unparsed name map line: {line.strip()}")
                name_map[fields[0]] = fields[1]
            elif section == "supply":
                supplies.update(plain(name_map.get(field, field)) for field in fields)
            elif section == "skip":
                continue
            elif current is None:
                if keyword.startswith("*") and keyword[1:].isupper():
                    continue
                raise Refusal(f"{path}:{number}: unparsed line outside a net: {line.strip()}")
            elif section == "conn":
                if keyword not in ("*I", "*P") or len(fields) < 3:
                    raise Refusal(f"{path}:{number}: unparsed connection line: {line.strip()}")
                pin_nets[fields[1]] = current.name
                if keep:
                    current.conns.append((fields[1], fields[2]))
            elif section == "cap":
                if len(fields) == 4 and keep:
                    current.couplings.append((fields[1], fields[2], float(fields[3]) * unit))
                elif len(fields) not in (3, 4):
                    raise Refusal(f"{path}:{number}: unparsed capacitance line: {line.strip()}")
            elif section == "res":
                if len(fields) != 4:
                    raise Refusal(f"{path}:{number}: unparsed resistance line: {line.strip()}")
                if keep:
                    current.resistors.append((fields[1], fields[2], float(fields[3]) * resistance))
            else:
                raise Refusal(f"{path}:{number}: unparsed line: {line.strip()}")
    missing = sorted(set(wanted) - set(nets))
    if missing:
        raise Refusal(f"{path}: no net {missing[0]} ({len(missing)} control nets missing)")

    def net_of(node):
        if node in pin_nets:
            return pin_nets[node]
        head = node.rsplit(":", 1)[0]
        return plain(name_map.get(head, head))

    return nets, net_of, name_map, supplies


# LIBERTY
# The holding resistance of an output pin is the steepest slope against load of its delay (over ln 2) and
# of its transition (over the log of the slew thresholds' ratio), over every arc, edge and input slew. Only
# the two largest loads count, because at small loads a slow input edge sets the slope (INVx2 at SS gives
# 18.1 kohm there against 4.6 kohm at the largest loads).
BRACE = re.compile(r"[{}]")


def liberty_groups(text, start, end):
    groups = []
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return groups
        depth, index = 1, match.end()
        while depth:
            brace = BRACE.search(text, index, end)
            if not brace:
                raise Refusal(f"unbalanced group {match.group(1)} ({match.group(2)})")
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        groups.append((match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1))
        position = index


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


class Liberty:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise Refusal(f"cannot read {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            self.text = re.sub(r"\\\n", " ", handle.read())
        self.path = path
        self.cells = {}
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", self.text):
            self.cells[match.group(1)] = match.end()
        head = self.text[:min(self.cells.values(), default=len(self.text))]
        self.head = head
        match = re.search(r"\bcapacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*\"?(\w+)\"?\s*\)", head)
        if not match or match.group(2).upper() not in UNITS:
            raise Refusal(f"{path}: no capacitive_load_unit")
        self.capacitance_unit = float(match.group(1)) * UNITS[match.group(2).upper()] / 1e-15
        self.timing = False

    def _read_timing_units(self):
        if self.timing:
            return
        path, head = self.path, self.head
        self.templates = {}
        for match in re.finditer(r"\w+_template\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", head):
            self.templates[match.group(1)] = re.findall(r"variable_\d\s*:\s*(\w+)", match.group(2))
        thresholds = {}
        for key in ("slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_rise", "slew_derate_from_library"):
            match = re.search(rf"\b{key}\s*:\s*([0-9.]+)", head)
            if not match:
                raise Refusal(f"{path}: no {key}")
            thresholds[key] = float(match.group(1))
        for unit, expected in (("time_unit", "1ps"), ("capacitive_load_unit", "(1,ff)")):
            match = re.search(rf"\b{unit}\s*:?\s*([^;]+);", head)
            if not match or match.group(1).replace(" ", "").replace('"', "").lower() != expected:
                raise Refusal(f"{path}: {unit} is not {expected}")
        lower = thresholds["slew_lower_threshold_pct_rise"] / 100
        upper = thresholds["slew_upper_threshold_pct_rise"] / 100
        self.slew_log = math.log((1 - lower) / (1 - upper)) / thresholds["slew_derate_from_library"]
        if thresholds["slew_derate_from_library"] != 1:
            raise Refusal(f"{path}: slew_derate_from_library is not 1")
        self.ramp_share = upper - lower
        self.timing = True

    # fF, the largest of the pin's capacitance, rise_capacitance and fall_capacitance
    def pin_capacitance(self, cell, pin):
        if cell not in self.cells:
            raise Refusal(f"{self.path}: no cell {cell}")
        start = self.cells[cell]
        for kind, name, pin_start, pin_end in liberty_groups(self.text, start, self._group_end(start)):
            if kind == "pin" and name == pin:
                body = self.text[pin_start:pin_end]
                values = [float(value) for value in
                          re.findall(r"\b(?:rise_|fall_)?capacitance\s*:\s*([0-9.eE+-]+)\s*;", body)]
                if not values:
                    raise Refusal(f"{self.path}: {cell} pin {pin} has no capacitance")
                return max(values) * self.capacitance_unit
        raise Refusal(f"{self.path}: {cell} has no pin {pin}")

    # kohm, from ps per fF
    def holding_resistance(self, cell, pin):
        self._read_timing_units()
        if cell not in self.cells:
            raise Refusal(f"{self.path}: no cell {cell}")
        start = self.cells[cell]
        cell_end = self._group_end(start)
        steepest = None
        for kind, name, pin_start, pin_end in liberty_groups(self.text, start, cell_end):
            if kind != "pin" or name != pin:
                continue
            for timing, _, timing_start, timing_end in liberty_groups(self.text, pin_start, pin_end):
                if timing != "timing":
                    continue
                for table, template, table_start, table_end in liberty_groups(self.text, timing_start, timing_end):
                    if table not in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                        continue
                    slope = self._slope(self.text[table_start:table_end], template, f"{cell}/{pin} {table}")
                    scale = math.log(2) if table.startswith("cell") else self.slew_log
                    value = slope / scale
                    steepest = value if steepest is None else max(steepest, value)
        if steepest is None:
            raise Refusal(f"{self.path}: {cell} pin {pin} has no delay or transition table")
        return steepest

    def _group_end(self, start):
        depth, index = 1, start
        while depth:
            match = BRACE.search(self.text, index)
            if not match:
                raise Refusal(f"{self.path}: unbalanced cell group")
            depth += 1 if match.group() == "{" else -1
            index = match.end()
        return index - 1

    def _slope(self, body, template, label):
        variables = self.templates.get(template)
        if variables is None:
            raise Refusal(f"{self.path}: {label} has no template {template}")
        if "total_output_net_capacitance" not in variables:
            raise Refusal(f"{self.path}: {label} has no load axis")
        indices = {}
        for number in (1, 2):
            match = re.search(rf"index_{number}\s*\(\s*\"([^\"]*)\"", body)
            if match:
                indices[number] = numbers(match.group(1))
        values_match = re.search(r"values\s*\(([^;]*)\)\s*;", body)
        if not values_match or len(indices) != len(variables):
            raise Refusal(f"{self.path}: {label}: unparsed table")
        rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values_match.group(1))]
        load_axis = variables.index("total_output_net_capacitance") + 1
        loads = indices[load_axis]
        if load_axis == 1:
            rows = [list(column) for column in zip(*rows)]
        if len(loads) < 2:
            raise Refusal(f"{self.path}: {label}: fewer than two loads")
        steepest = 0.0
        for row in rows:
            if len(row) != len(loads):
                raise Refusal(f"{self.path}: {label}: a row of {len(row)} values for {len(loads)} loads")
            steepest = max(steepest, (row[-1] - row[-2]) / (loads[-1] - loads[-2]))
        return steepest


# SESSION FILES
def read_drivers(path):
    if not os.path.isfile(path):
        raise Refusal(f"cannot read {path}")
    drivers, port_driver = {}, None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[:2] == ["#", "port_driver"] and len(fields) == 4:
                port_driver = (fields[2], fields[3])
            elif len(fields) == 5:
                slew = None if fields[4] == "-" else float(fields[4])
                drivers[plain(fields[0])] = (fields[1], fields[2], fields[3], slew)
            else:
                raise Refusal(f"{path}: unparsed line: {line.strip()}")
    if port_driver is None:
        raise Refusal(f"{path}: no port_driver line")
    return drivers, port_driver


def read_control(path):
    if not os.path.isfile(path):
        raise Refusal(f"cannot read {path}")
    nets = {}
    current = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "net" and fields[1] in KINDS:
                current = plain(fields[2])
                nets.setdefault(current, [fields[1], []])
            elif len(fields) == 4 and fields[0] == "load" and current:
                nets[current][1].append((fields[1], fields[2], fields[3]))
            else:
                raise Refusal(f"{path}: unparsed line: {line.strip()}")
    if not nets:
        raise Refusal(f"{path} lists no control net")
    return nets


def read_margins(pins_path, inverters_path):
    margins, floor = {}, {}
    for path in (pins_path, inverters_path):
        if not os.path.isfile(path):
            raise Refusal(f"cannot read {path}")
    with open(pins_path) as handle:
        next(handle)
        for line in handle:
            fields = line.split()
            if len(fields) != 9:
                raise Refusal(f"{pins_path}: unparsed line: {line.strip()}")
            margins[(fields[0], fields[1], fields[2])] = (float(fields[3]), min(float(fields[4]), float(fields[5])))
    with open(inverters_path) as handle:
        next(handle)
        for line in handle:
            fields = line.split()
            if len(fields) != 7:
                raise Refusal(f"{inverters_path}: unparsed line: {line.strip()}")
            margin = min(float(fields[5]), float(fields[6]))
            floor[fields[1]] = min(floor.get(fields[1], margin), margin)
    return margins, floor


# VICTIM
# Resistance in ohm from the driver's node to every node of the net over its resistors.
def path_resistance(net, source):
    graph = {}
    for first, second, value in net.resistors:
        graph.setdefault(first, []).append((second, value))
        graph.setdefault(second, []).append((first, value))
    distance = {source: 0.0}
    queue = [(0.0, source)]
    while queue:
        value, node = heapq.heappop(queue)
        if value > distance.get(node, math.inf):
            continue
        for other, step in graph.get(node, []):
            if value + step < distance.get(other, math.inf):
                distance[other] = value + step
                heapq.heappush(queue, (value + step, other))
    return distance


# Each coupling as a term of resistance from the holding driver to its node (ohm), coupling (fF), aggressor
# and the aggressor's full ramp (ps, None where the aggressor cannot switch).
def victim_terms(net, net_of, source, holding, edges, extra=0.0):
    distance = path_resistance(net, source) if source else {}
    worst_wire = max(distance.values(), default=0.0)
    terms = []
    for first, second, value in net.couplings:
        names = [net_of(first), net_of(second)]
        if net.name not in names:
            raise Refusal(f"a coupling of {net.name} joins {names[0]} and {names[1]}")
        node = first if names[0] == net.name else second
        names.remove(net.name)
        aggressor = names[0]
        terms.append((holding + extra + distance.get(node, worst_wire), value, aggressor, edges(aggressor)))
    return terms, worst_wire


# Peak of a lumped RC victim (R to the coupling node, C_v in all) under a saturated ramp of length t, which
# the victim reaches at the ramp's end, and Devgan's bound R Cc VDD / t, both in mV and summed over the
# aggressors as if their peaks coincided.
def lumped_peak(resistance, coupling, ramp, capacitance, vdd):
    current_peak = devgan_peak(resistance, coupling, ramp, vdd)
    constant = resistance * capacitance * 1e-3
    return current_peak * -math.expm1(-ramp / constant)


def devgan_peak(resistance, coupling, ramp, vdd):
    return 1000 * resistance * coupling * vdd / (ramp * 1e3)


def peaks(terms, capacitance, vdd):
    lumped = devgan = 0.0
    contributions = {}
    for resistance, coupling, aggressor, ramp in terms:
        if ramp is None:
            continue
        noise = lumped_peak(resistance, coupling, ramp, capacitance, vdd)
        lumped += noise
        devgan += devgan_peak(resistance, coupling, ramp, vdd)
        contributions[aggressor] = contributions.get(aggressor, 0.0) + noise
    return lumped, devgan, contributions


def read_constant(sessions, level):
    held = None
    for mode in MODES:
        path = os.path.join(sessions, f"{level}_{mode}_constant.txt")
        if not os.path.isfile(path):
            raise Refusal(f"cannot read {path}")
        names = set()
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 2 or fields[1] not in ("0", "1"):
                    raise Refusal(f"{path}: unparsed line: {line.strip()}")
                names.add(plain(fields[0]))
        held = names if held is None else held & names
    return held


def screen(arguments):
    spefs = dict(item.split("=", 1) for item in arguments.spef)
    margins, floor = read_margins(arguments.pins, arguments.inverters)
    tile_pattern = re.compile(arguments.tile_instances)
    libraries = {}

    def library(path):
        if path not in libraries:
            libraries[path] = Liberty(path)
        return libraries[path]

    def holding_resistance(path, cell, pin):
        return 1000 * library(path).holding_resistance(cell, pin)

    rows, unread, quiet = [], {}, {}
    top_pins = {}
    for level in ("top", "tile"):
        if level not in spefs:
            continue
        sessions = {corner: (read_drivers(os.path.join(arguments.sessions, f"{level}_{corner}_drivers.txt")),
                             read_control(os.path.join(arguments.sessions, f"{level}_{corner}_control.txt")))
                    for corner in CORNERS}
        control = sessions["slow"][1]
        for corner in CORNERS:
            if set(sessions[corner][1]) != set(control):
                raise Refusal(f"{level}: the control nets differ between the slow and the fast session")
        nets, net_of, name_map, supplies = read_spef(spefs[level], set(control))
        held = read_constant(arguments.sessions, level)
        static_control = {name for name, (kind, _) in control.items() if kind in ("scan_en", "scan_mode")}

        for corner, code in CORNERS.items():
            (drivers, port_driver), _ = sessions[corner]
            slews = {name: row[3] for name, row in drivers.items() if row[3] is not None}
            if not slews:
                raise Refusal(f"{level} {corner}: no slew in the session")
            fastest = min(slews.values())
            ramp_share = library(port_driver[1])
            ramp_share._read_timing_units()
            ramp_share = ramp_share.ramp_share
            vdd_rows = [value[0] for key, value in margins.items() if key[2] == code]
            if not vdd_rows:
                raise Refusal(f"no receiver margin at {code}")
            vdd = vdd_rows[0] / 1000

            def edges(aggressor):
                row = drivers.get(aggressor)
                if aggressor in static_control:
                    reason = "scan_en or scan_mode"
                elif aggressor in supplies:
                    reason = "supply"
                elif row and row[1].startswith("TIE"):
                    reason = "tie cell"
                elif aggressor in held:
                    reason = "constant in every mode"
                else:
                    reason = None
                if reason:
                    quiet.setdefault((level, reason), set()).add(aggressor)
                    return None
                if aggressor in slews:
                    return slews[aggressor] / ramp_share
                unread.setdefault((level, aggressor), "no driver" if not row or row[0] == "-" else "no slew")
                return fastest / ramp_share

            for name, (kind, loads) in sorted(control.items()):
                net = nets[name]
                if name not in drivers:
                    raise Refusal(f"{level}: control net {name} is not in the {corner} session")
                driver, cell, library_path, _ = drivers[name]
                load_capacitance = sum(library(path).pin_capacitance(load_cell, pin_name.rpartition("/")[2])
                                       for pin_name, load_cell, path in loads if load_cell != "port")
                capacitance = net.total + load_capacitance
                if cell == "port" and level == "tile" and "top" in spefs:
                    # A tile port is driven by the top's driver through the top's wire, and the top's own
                    # couplings act on the same node, which carries the top net's capacitance with the tile
                    # pins' (each the tile's own net). The worst tile instance counts.
                    feeds = top_pins.get((corner, driver))
                    if not feeds:
                        raise Refusal(f"tile: no top net drives tile pin {driver}")
                    results = []
                    for label, wire_to_pin, holding, top_terms, top_capacitance in feeds:
                        terms, wire = victim_terms(net, net_of, driver, holding, edges, wire_to_pin)
                        lumped, devgan, contributions = peaks(top_terms + terms, top_capacitance, vdd)
                        results.append((lumped, devgan, label, holding, wire_to_pin + wire, top_terms + terms,
                                        top_capacitance, contributions))
                    lumped, devgan, label, holding, wire, terms, capacitance, contributions = max(
                        results, key=lambda result: result[0])
                else:
                    if cell == "port":
                        label = f"{port_driver[0]} (port)"
                        holding = holding_resistance(port_driver[1], port_driver[0], "Y")
                        source = driver
                    else:
                        instance, _, pin = driver.rpartition("/")
                        label = cell
                        holding = holding_resistance(library_path, cell, pin)
                        source = next((node for node, direction in net.conns if direction == "O"
                                       and plain(name_map.get(node.split(":")[0], "")) == instance
                                       and node.split(":")[-1] == pin), None)
                        if source is None:
                            raise Refusal(f"{level}: driver {driver} of {name} is not in the SPEF")
                    terms, wire = victim_terms(net, net_of, source, holding, edges)
                    lumped, devgan, contributions = peaks(terms, capacitance, vdd)

                margin, stand_in = None, []
                for pin_name, load_cell, _ in loads:
                    instance, _, pin = pin_name.rpartition("/")
                    if "ASAP7" in load_cell:
                        key = (load_cell, pin, code)
                        if key not in margins:
                            raise Refusal(f"no margin for {load_cell} pin {pin} at {code}")
                        value = margins[key][1]
                    else:
                        value = floor[code]
                        stand_in.append(load_cell)
                    margin = value if margin is None else min(margin, value)
                    if level == "top" and tile_pattern.fullmatch(instance):
                        top_pins.setdefault((corner, pin), []).append(
                            (label, distance_to(net, pin_name, source, name_map), holding, terms, capacitance))
                if margin is None:
                    raise Refusal(f"{level}: control net {name} drives no pin")
                live = [term for term in terms if term[3] is not None]
                switching = sum(term[1] for term in live)
                rows.append(dict(level=level, kind=kind, net=name, corner=code, driver=label, holding=holding,
                                 wire=wire, coupled=sum(term[1] for term in terms), switching=switching,
                                 capacitance=capacitance, ramp=min((term[3] for term in live), default=None),
                                 peak=lumped, devgan=devgan, margin=margin, share=switching / capacitance * vdd * 1000,
                                 unread=len({term[2] for term in live if (level, term[2]) in unread}),
                                 stand_in=sorted(set(stand_in)),
                                 aggressors=sorted(contributions.items(), key=lambda item: -item[1])[:3]))
    return rows, unread, quiet


def distance_to(net, pin_name, source, name_map):
    instance, _, pin = pin_name.rpartition("/")
    nodes = [node for node, _ in net.conns
             if plain(name_map.get(node.split(":")[0], "")) == instance and node.endswith(f":{pin}")]
    if not nodes:
        raise Refusal(f"pin {pin_name} is not on net {net.name} in the SPEF")
    distance = path_resistance(net, source)
    return distance.get(nodes[0], max(distance.values(), default=0.0))


def report(result, out_path):
    rows, unread, quiet = result
    with open(out_path, "w") as out:
        out.write(f"{'level':5} {'kind':9} {'corner':6} {'net':44} {'driver':30} {'R_hold':>7} {'R_wire':>7} "
                  f"{'Cc_fF':>6} {'Csw_fF':>6} {'Cv_fF':>6} {'ramp_ps':>7} {'peak_mV':>7} {'devgan':>6} "
                  f"{'margin':>6} {'share_mV':>8}  result  aggressors_mV\n")
        for row in sorted(rows, key=lambda row: (row["level"], row["kind"], row["margin"] - row["peak"])):
            result = "pass" if row["peak"] <= row["margin"] else "FAIL"
            ramp = f"{row['ramp']:7.1f}" if row["ramp"] is not None else f"{'-':>7}"
            aggressors = " ".join(f"{name}:{value:.0f}" for name, value in row["aggressors"])
            notes = (f" unread_slews:{row['unread']}" if row["unread"] else "") + \
                    (f" stand_in:{','.join(row['stand_in'])}" if row["stand_in"] else "")
            out.write(f"{row['level']:5} {row['kind']:9} {row['corner']:6} {row['net']:44} {row['driver']:30} "
                      f"{row['holding']:7.0f} {row['wire']:7.0f} {row['coupled']:6.2f} {row['switching']:6.2f} "
                      f"{row['capacitance']:6.2f} {ramp} {row['peak']:7.0f} {row['devgan']:6.0f} "
                      f"{row['margin']:6.0f} {row['share']:8.0f}  {result:6}  {aggressors}{notes}\n")
        out.write("\n# aggressors that cannot switch\n")
        for (level, reason), names in sorted(quiet.items()):
            out.write(f"quiet {level} {reason.replace(' ', '_')} {len(names)}\n")
        out.write("\n# aggressors without a slew, given the fastest slew of their level\n")
        for (level, name), reason in sorted(unread.items()):
            out.write(f"unread {level} {name} {reason.replace(' ', '_')}\n")

    print(f"{'level':5} {'kind':9} {'nets':>5} {'over':>5}  worst net (corner, driver, lumped peak and Devgan's "
          f"bound against margin)")
    failing = 0
    for level in ("tile", "top"):
        for kind in KINDS:
            group = [row for row in rows if row["level"] == level and row["kind"] == kind]
            if not group:
                continue
            names = {row["net"] for row in group}
            over = {row["net"] for row in group if row["peak"] > row["margin"]}
            failing += len(over)
            worst = min(group, key=lambda row: row["margin"] - row["peak"])
            print(f"{level:5} {kind:9} {len(names):5d} {len(over):5d}  {worst['net']} ({worst['corner']}, "
                  f"{worst['driver']}, {worst['peak']:.0f} and {worst['devgan']:.0f} mV against "
                  f"{worst['margin']:.0f} mV)")
    for (level, reason), names in sorted(quiet.items()):
        print(f"quiet aggressors: {level} {reason}: {len(names)}")
    print(f"aggressors without a slew (fastest slew taken): {len(unread)}")
    for (level, name), reason in sorted(unread.items()):
        print(f"  {level} {name} ({reason})")
    print(f"control nets over their noise margin: {failing}, table in {out_path}")
    return failing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", action="append", required=True, help="LEVEL=SPEF, tile and top")
    parser.add_argument("--sessions", required=True, help="folder of LEVEL_CORNER_drivers.txt and _control.txt")
    parser.add_argument("--pins", required=True, help="first-stage margins of the receiving pins")
    parser.add_argument("--inverters", required=True, help="inverter margins, for pins of macros and ports")
    parser.add_argument("--tile-instances", default=r"u_tile_\d+")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    # A net over its margin is judged by the crosstalk verdict against the pending list, so only a screen
    # that cannot run fails here.
    try:
        report(screen(arguments), arguments.out)
    except Refusal as refusal:
        print(f"control noise: {refusal}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
