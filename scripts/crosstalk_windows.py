#!/usr/bin/env python3
"""Crosstalk with timing windows: the results table, the probes' victims and the probes' verdicts.

table    nominal, timing windows and the bound of each level, mode and check, from the window sessions' logs
         (WINDOWS lines) and the bound's (RESULT lines); fails where a level's neutral session differs from its
         nominal one, endpoint by endpoint
victims  victims for the probes from the coupled SPEF: nets whose largest aggressor is held constant in the
         mode, nets whose largest aggressor switches, and nets of narrow windows coupled to the constant nets
probes   the verdicts of the probes: what the model claims of the late and early push, and how the windows
         compare with the bound, endpoint by endpoint
verdict  the step's own pass or fail: every slack with timing windows at or above zero and every control net
         under its noise margin, unless the miss is listed in signoff/pending under its key
"""
import argparse
import glob
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from coupling_share import Refusal, read_spef  # noqa: E402

NUMBER = r"(-?[0-9.]+)"
WINDOWS = re.compile(
    r"^WINDOWS (\S+)\s+(\S+)\s+(\S+)\s+nominal wns\s+{n} tns\s+{n} \((\d+)\) credited\s+{n} tns\s+{n} \((\d+)\)\s+"
    r"neutral wns\s+{n} tns\s+{n} \((\d+)\) credited\s+{n} tns\s+{n} \((\d+)\)\s+windows \(\S+\) wns\s+{n} tns\s+{n} "
    r"\((\d+)\) credited wns\s+{n} tns\s+{n} \((\d+)\)\s+port crpr (\d+)/(\d+)".format(n=NUMBER))
RESULT = re.compile(
    r"^RESULT (\S+)\s+(\S+)\s+(\S+)\s+nominal wns\s+{n} tns\s+{n} credited\s+{n}\s+bound \([^)]*\) wns\s+{n} tns\s+{n} "
    r"\((\d+)\) credited wns\s+{n} tns\s+{n} \((\d+)\)".format(n=NUMBER))
LEVELS = ["tile", "top", "flat"]
MODES = ["func", "shift", "capture"]
CHECKS = ["setup", "hold"]
CORNERS = {"setup": "SS", "hold": "FF"}


def log_lines(folder, pattern):
    found = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.log"))):
        with open(path) as handle:
            for line in handle:
                match = pattern.match(line)
                if match:
                    found[match.groups()[:3]] = match.groups()[3:]
    return found


def endpoints(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            slacks[fields[1]] = float(fields[0])
    return slacks


def figure(wns, tns, failing):
    wns, tns, failing = float(wns), float(tns), int(failing)
    if wns >= 0:
        return f"{wns:+,.1f}"
    return f"{wns:+,.1f} ({tns:,.1f}, {failing})"


def table(arguments):
    windows = log_lines(arguments.windows, WINDOWS)
    bound = log_lines(arguments.bound, RESULT)
    if not windows:
        raise Refusal(f"no window session's result in {arguments.windows}")
    rows = []
    problems = []
    header = ["design", "level", "mode", "check", "corner",
              "nominal_wns", "nominal_tns", "nominal_failing",
              "windows_wns", "windows_tns", "windows_failing",
              "bound_wns", "bound_tns", "bound_failing",
              "windows_uncredited_wns", "windows_uncredited_tns", "windows_uncredited_failing",
              "bound_uncredited_wns", "bound_uncredited_tns", "bound_uncredited_failing",
              "neutral_wns", "neutral_tns", "neutral_failing", "neutral_endpoints_differing", "neutral_largest_difference",
              "bound_session_nominal_wns", "port_paths_with_timer_credit"]
    for level in LEVELS:
        for mode in MODES:
            for check in CHECKS:
                key = (level, mode, check)
                row = {"design": arguments.design, "level": level, "mode": mode, "check": check,
                       "corner": CORNERS[check]}
                if key in windows:
                    (nwns, ntns, nfail, ncwns, nctns, ncfail, uwns, utns, ufail, ucwns, uctns, ucfail,
                     wwns, wtns, wfail, wcwns, wctns, wcfail, pcredit, ppaths) = windows[key]
                    row.update(nominal_wns=ncwns, nominal_tns=nctns, nominal_failing=ncfail,
                               windows_wns=wcwns, windows_tns=wctns, windows_failing=wcfail,
                               windows_uncredited_wns=wwns, windows_uncredited_tns=wtns,
                               windows_uncredited_failing=wfail, neutral_wns=ucwns, neutral_tns=uctns,
                               neutral_failing=ucfail, port_paths_with_timer_credit=f"{pcredit}/{ppaths}")
                    run = f"{level}_{mode}_{check}"
                    nominal_file = os.path.join(arguments.windows, f"{run}_nominal_endpoints.txt")
                    neutral_file = os.path.join(arguments.windows, f"{run}_neutral_endpoints.txt")
                    if os.path.isfile(nominal_file) and os.path.isfile(neutral_file):
                        first, second = endpoints(nominal_file), endpoints(neutral_file)
                        names = set(first) | set(second)
                        limit = None
                        with open(nominal_file) as handle:
                            match = re.search(r"under (-?[0-9.]+) ps", handle.readline())
                            limit = float(match.group(1)) if match else 0.0
                        differences = [abs(first.get(name, limit) - second.get(name, limit)) for name in names]
                        differing = sum(1 for value in differences if value > 0.0015)
                        row["neutral_endpoints_differing"] = differing
                        row["neutral_largest_difference"] = f"{max(differences, default=0.0):.3f}"
                        # the raw figures must match; the credited ones within the rounding of the printed
                        # reports that the credit is read from
                        same = ((nwns, ntns, nfail, ncfail) == (uwns, utns, ufail, ucfail)
                                and abs(float(ncwns) - float(ucwns)) <= 0.15 and abs(float(nctns) - float(uctns)) <= 0.15)
                        if level != "flat" and (differing or not same):
                            problems.append(f"{run}: the neutral aim differs from nominal on {differing} endpoints "
                                            f"(wns {nwns} against {uwns})")
                    elif level != "flat":
                        problems.append(f"{run}: no endpoint files for the neutrality check")
                if key in bound:
                    bnwns, bntns, bncwns, bwns, btns, bfail, bcwns, bctns, bcfail = bound[key]
                    row.update(bound_wns=bcwns, bound_tns=bctns, bound_failing=bcfail, bound_uncredited_wns=bwns,
                               bound_uncredited_tns=btns, bound_uncredited_failing=bfail,
                               bound_session_nominal_wns=bnwns)
                rows.append(row)
    with open(arguments.out, "w") as handle:
        handle.write("\t".join(header) + "\n")
        for row in rows:
            handle.write("\t".join(str(row.get(name, "not_run")) for name in header) + "\n")
    with open(arguments.rst, "w") as handle:
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        for cell in ["level", "mode", "check", "nominal", "timing windows", "bound"]:
            handle.write(f"   {'*' if cell == 'level' else ' '} - {cell}\n")
        for row in rows:
            cells = [row["level"], row["mode"], f"{row['check']} ({row['corner']})"]
            for kind in ["nominal", "windows", "bound"]:
                if f"{kind}_wns" in row:
                    cells.append(figure(row[f"{kind}_wns"], row[f"{kind}_tns"], row[f"{kind}_failing"]))
                else:
                    cells.append("not run")
            for index, cell in enumerate(cells):
                handle.write(f"   {'*' if index == 0 else ' '} - {cell}\n")
    print(f"windows table: {sum(1 for row in rows if 'windows_wns' in row)} window runs, "
          f"{sum(1 for row in rows if 'bound_wns' in row)} bound runs, in {arguments.out}")
    for row in rows:
        print("  ".join(str(row.get(name, "-")) for name in header[1:5]) + ":  nominal "
              + (figure(row["nominal_wns"], row["nominal_tns"], row["nominal_failing"]) if "nominal_wns" in row else "not run")
              + ",  windows " + (figure(row["windows_wns"], row["windows_tns"], row["windows_failing"]) if "windows_wns" in row else "not run")
              + ",  bound " + (figure(row["bound_wns"], row["bound_tns"], row["bound_failing"]) if "bound_wns" in row else "not run"))
    if problems:
        for problem in problems:
            print(f"windows table: {problem}", file=sys.stderr)
        sys.exit(1)


def victims(arguments):
    nets = read_spef(arguments.spef)
    with open(arguments.quiet) as handle:
        quiet = {line.strip() for line in handle if line.strip()}
    drivers, windows = {}, {}
    with open(arguments.timed) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                raise Refusal(f"{arguments.timed}: unparsed line: {line.strip()}")
            drivers[fields[0]] = fields[1]
            windows[fields[0]] = float(fields[3]) - float(fields[2])
    timed = set(drivers)
    if not quiet:
        raise Refusal(f"{arguments.quiet} lists no net")
    chosen = {"quiet": [], "switching": [], "window": []}
    for name, net in nets.items():
        if name not in timed or not net.aggressors or name in quiet:
            continue
        ranked = sorted(net.aggressors.items(), key=lambda item: -item[1])
        aggressor, value = ranked[0]
        rest = ranked[1][1] if len(ranked) > 1 else 0.0
        if aggressor in quiet:
            # the quiet aggressor is the largest by far (the others together hold less than it)
            if value >= 0.5 * net.coupled and value >= 0.2:
                chosen["quiet"].append((value / net.total, name, aggressor, value, rest, net))
        elif aggressor in timed and value >= 0.5:
            chosen["switching"].append((value / net.total, name, aggressor, value, rest, net))
        # Victims for the sweep of scan_en's window: some coupling to its tree and a narrow window of their own,
        # so that the aggressor's window can be put clear of it.
        tree = [(value, other) for other, value in ranked if other in quiet]
        if tree and tree[0][0] >= 0.2 and windows[name] <= arguments.window_width:
            chosen["window"].append((tree[0][0], name, tree[0][1], tree[0][0], rest, net))
    picked = {kind: sorted(items, key=lambda item: -item[0])[:arguments.count] for kind, items in chosen.items()}
    if not picked["switching"]:
        raise Refusal("no victim whose largest aggressor switches")
    if not picked["window"] and not picked["quiet"]:
        raise Refusal("no victim coupled to the scan_en tree")
    with open(arguments.out, "w") as handle:
        handle.write("# kind victim aggressor aggressor_fF next_aggressor_fF victim_coupled_fF victim_total_fF driver\n")
        for kind in ["quiet", "switching", "window"]:
            for share, name, aggressor, value, rest, net in picked[kind]:
                handle.write(f"{kind} {name} {aggressor} {value:.3f} {rest:.3f} {net.coupled:.3f} {net.total:.3f} "
                             f"{drivers[name]}\n")
    with open(os.path.join(os.path.dirname(arguments.out), "aggressors.txt"), "w") as handle:
        for name in sorted({item[1] for items in picked.values() for item in items}):
            handle.write(" ".join([name] + sorted(nets[name].aggressors)) + "\n")
    print(f"victims: " + ", ".join(f"{len(picked[kind])} of {len(chosen[kind])} {kind}" for kind in chosen))


def arc_changes(windows_path, neutral_path, drivers):
    """What the aim added to each driver's cell arcs into the driver pin and to its wires: the late push (largest
    increase of a late delay) and the early push (largest decrease of an early delay), in ps."""
    import gzip
    from flat_sdf import minus, triples, INTERCONNECT
    with gzip.open(windows_path, "rt") as handle:
        windows = handle.read().splitlines()
    with gzip.open(neutral_path, "rt") as handle:
        neutral = handle.read().splitlines()
    delta, _ = minus(windows, neutral, windows_path, neutral_path)
    wanted = {driver.replace("\\", "") for driver in drivers}
    cell_push, wire_push = {}, {}
    instance = ""
    for line in delta:
        match = re.search(r"\(INSTANCE\s*([^)]*)\)", line)
        if match:
            instance = match.group(1).strip().replace("\\", "")
            continue
        match = INTERCONNECT.match(line)
        if match:
            source = match.group(1).replace("\\", "")
            if source in wanted:
                values = triples(match.group(3))
                late, early = max(t[-1] for t in values), min(t[0] for t in values)
                old = wire_push.get(source, (0.0, 0.0))
                wire_push[source] = (max(old[0], late), max(old[1], -early))
            continue
        match = re.match(r"\s*\(IOPATH (\S+) (\S+) (.*)", line)
        if match:
            pin = f"{instance}/{match.group(2)}"
            if pin in wanted:
                values = triples(match.group(3))
                late, early = max(t[-1] for t in values), min(t[0] for t in values)
                old = cell_push.get(pin, (0.0, 0.0))
                cell_push[pin] = (max(old[0], late), max(old[1], -early))
    return {pin: (cell_push.get(pin, (0.0, 0.0))[0] + wire_push.get(pin, (0.0, 0.0))[0],
                  cell_push.get(pin, (0.0, 0.0))[1] + wire_push.get(pin, (0.0, 0.0))[1]) for pin in wanted}


def read_rows(path, fields_wanted, what):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) < fields_wanted:
                raise Refusal(f"{path}: unparsed {what} line: {line.strip()}")
            rows.append(fields)
    return rows


def gap(aggressor, victim, period):
    """ps between an aggressor's window and a victim's (min, max), over the cycle before and after as well, and
    whether the aggressor's comes after the victim's; 0 where they meet"""
    nearest = None
    for shift in (-period, 0.0, period):
        after = aggressor[0] + shift - victim[1]
        before = victim[0] - aggressor[1] - shift
        distance = max(0.0, after, before)
        if nearest is None or distance < nearest[0]:
            nearest = (distance, "after" if after > 0 else "before" if before > 0 else "meets")
    return nearest


def probes(arguments):
    victims_list = read_rows(arguments.victims, 8, "victim")
    probe_dir = os.path.dirname(arguments.victims)
    drivers = [fields[7] for fields in victims_list]
    driver_of = {fields[1]: fields[7].replace("\\", "") for fields in victims_list}
    aggressors = {fields[0]: set(fields[1:]) for fields in read_rows(os.path.join(probe_dir, "aggressors.txt"), 1,
                                                                      "aggressor")}
    tolerance = arguments.quiet_tolerance
    reverse = set(filter(None, arguments.reverse.split(",")))

    def sdf(name):
        path = os.path.join(probe_dir, f"tile.func.slow.{name}.sdf.gz")
        if not os.path.isfile(path):
            raise Refusal(f"cannot read {path}")
        return path

    states = {"as_sdc": arc_changes(arguments.case_windows, arguments.case_neutral, drivers),
              "scan_en_switching": arc_changes(arguments.free_windows, arguments.free_neutral, drivers)}
    silenced = read_rows(os.path.join(probe_dir, "silenced.txt"), 7, "silenced")
    for index, victim, *_ in silenced:
        states[f"silenced_{index}"] = arc_changes(sdf(f"windows.silenced_{index}"), sdf(f"neutral.silenced_{index}"),
                                                  drivers)
    sweep = read_rows(os.path.join(probe_dir, "sweep.txt"), 3, "sweep")
    with open(os.path.join(probe_dir, "sweep.txt")) as handle:
        period = re.match(r"# period (\S+)", handle.readline())
    if not period:
        raise Refusal(f"{probe_dir}/sweep.txt has no period line")
    period = float(period.group(1))
    points = sorted({int(fields[0]) for fields in sweep})
    if not points:
        raise Refusal(f"{probe_dir}/sweep.txt lists no point")
    for point in points:
        states[f"sweep_{point}"] = arc_changes(sdf(f"windows.sweep_{point}"), arguments.free_neutral, drivers)
    # The neutral aim reads no window, so its file at the last point must be the switching state's to the digit.
    neutral_drift = arc_changes(sdf(f"neutral.sweep_{points[-1]}"), arguments.free_neutral, drivers)
    neutral_drift = max(max(late, early) for late, early in neutral_drift.values())

    rows = []
    for fields in victims_list:
        kind, name, aggressor, driver = fields[0], fields[1], fields[2], fields[7].replace("\\", "")
        for state in (["as_sdc", "scan_en_switching"] if kind != "switching" else ["as_sdc"]):
            late, early = states[state][driver]
            rows.append([kind, name, aggressor, state, f"{late:.3f}", f"{early:.3f}"])
    verdicts = []
    lines = []

    # A reversed probe expects the opposite of the model's claim, so that it fails on the same figures.
    def verdict(probe, passed, text, claimed=True):
        verdicts.append((probe, passed, f"reversed: {text}" if probe in reverse else text, claimed))

    # (a) and (b)
    quiet = [row for row in rows if row[0] == "quiet" and row[3] == "as_sdc"]
    tree = [row for row in rows if row[0] in ("quiet", "window") and row[3] == "as_sdc"]
    freed = {row[1]: row for row in rows if row[0] in ("quiet", "window") and row[3] == "scan_en_switching"}
    switching = [row for row in rows if row[0] == "switching"]
    lines.append("# probe kind victim aggressor state late_push_ps early_push_ps")
    for row in tree:
        lines.append("a " + " ".join(row))
        if row[1] in freed:
            lines.append("a " + " ".join(freed[row[1]]))
    for row in switching:
        lines.append("b " + " ".join(row))
    paired = [row for row in tree if row[1] in freed]
    if not paired:
        verdict("a1", False, "no timed victim coupled to the scan_en tree was measured")
    else:
        # the model leaves the quiet aggressor out of the late push: it adds once the aggressor switches
        if "a1" in reverse:
            gained = [row for row in paired if float(freed[row[1]][4]) < float(row[4]) - tolerance]
        else:
            gained = [row for row in paired if float(freed[row[1]][4]) > float(row[4]) + tolerance]
        verdict("a1", len(gained) == len(paired),
                f"{len(gained)} of {len(paired)} victims coupled to the quiet scan_en tree gain late push once scan_en "
                f"switches (quiet {', '.join(row[4] for row in paired)} ps; switching "
                f"{', '.join(freed[row[1]][4] for row in paired)} ps)")
    if not quiet:
        verdicts.append(("a2", False, "not run: no victim whose largest aggressor is in the scan_en tree", False))
    else:
        worst = max(float(row[4]) for row in quiet)
        worst_early = max(float(row[5]) for row in quiet)
        verdicts.append(("a2", worst <= tolerance and worst_early <= tolerance,
                         f"victims of a quiet largest aggressor get no coupling delay at all: largest late push "
                         f"{worst:.3f} ps, early {worst_early:.3f} ps (tolerance {tolerance} ps); not a claim of the "
                         f"model, whose late push counts the net's own coupled share and whose early push reads no "
                         f"window", False))
    if not switching:
        verdict("b", False, "no timed victim of a switching aggressor was measured")
    else:
        pushed = [row for row in switching if (float(row[4]) <= tolerance if "b" in reverse else float(row[4]) > tolerance)]
        verdict("b", len(pushed) == len(switching),
                f"{len(pushed)} of {len(switching)} victims of a switching aggressor pushed late by more than "
                f"{tolerance} ps (smallest {min(float(row[4]) for row in switching):.3f}, largest "
                f"{max(float(row[4]) for row in switching):.3f} ps)")

    # (d1) every aggressor without a window pushes no more than with them switching
    measured = []
    for index, victim, held, clocks, ports, windowed, arrival in silenced:
        if arrival == "untimed":
            lines.append(f"d1 {victim} silenced_{index} untimed once {held} drivers are held")
            continue
        driver = driver_of[victim]
        quiet_late, switching_late = states[f"silenced_{index}"][driver][0], states["as_sdc"][driver][0]
        if int(windowed):
            lines.append(f"d1 {victim} not measured: {windowed} of {held} held aggressors keep a window")
            continue
        measured.append((victim, quiet_late, switching_late))
        lines.append(f"d1 {victim} {held} aggressors held, {clocks} clock and {ports} port aggressors kept: "
                     f"late push {quiet_late:.3f} ps silenced, {switching_late:.3f} ps as the SDC leaves them")
    if not measured:
        verdict("d1", False, "no victim stayed timed with its aggressors silenced")
    else:
        if "d1" in reverse:
            held = [item for item in measured if item[1] > item[2] + tolerance]
        else:
            held = [item for item in measured if item[1] <= item[2] + tolerance]
        lower = sum(1 for item in measured if item[1] < item[2] - tolerance)
        verdict("d1", len(held) == len(measured),
                f"{len(held)} of {len(measured)} victims get no more late push with their aggressors silenced than "
                f"switching ({lower} get less; silenced {', '.join(f'{item[1]:.1f}' for item in measured)} ps, "
                f"switching {', '.join(f'{item[2]:.1f}' for item in measured)} ps)")

    # (d2) the late push falls as scan_en's window moves away from the victim's
    windows = {}
    for fields in sweep:
        if len(fields) == 5:
            windows[(int(fields[0]), fields[2])] = (float(fields[3]), float(fields[4]))
    sweep_victims = [fields for fields in victims_list if fields[0] in ("quiet", "window")]
    with open(os.path.join(probe_dir, "quiet_nets.txt")) as handle:
        tree_nets = set(handle.read().split())

    # Nets whose windows follow scan_en's through the logic that it drives count as moved aggressors too. The
    # others still drift by a few ps, by the push that scan_en's window gives them, which the model counts, so a
    # victim's push may rise by up to the sweep tolerance with scan_en farther away.
    step = period / len(points)

    def shift(net):
        spans = [windows[(point, net)] for point in points]
        return max(max(span[0] for span in spans) - min(span[0] for span in spans),
                   max(span[1] for span in spans) - min(span[1] for span in spans))

    def moves(net):
        return shift(net) > 0.2 * step

    aggressor_drift = 0.0
    monotone, shown, checked, largest_rise, largest_step = [], [], 0, 0.0, 0.0
    for fields in sweep_victims:
        name, driver = fields[1], driver_of[fields[1]]
        known = [net for net in aggressors.get(name, ()) if all((point, net) in windows for point in points)]
        coupled = [net for net in known if net in tree_nets or moves(net)]
        aggressor_drift = max([aggressor_drift] + [shift(net) for net in known if net not in coupled])
        series = []
        for point in points:
            if (point, name) not in windows or any((point, net) not in windows for net in coupled):
                continue
            gaps = {net: gap(windows[(point, net)], windows[(point, name)], period) for net in coupled}
            if gaps:
                series.append((min(gaps.values())[0], states[f"sweep_{point}"][driver][0], point, gaps))
        if len(series) < 2:
            lines.append(f"d2 {name} not measured: {len(series)} points with both windows")
            continue
        checked += 1
        series.sort(key=lambda item: item[:3])

        # A point is farther than another where every moving aggressor's window is clear of the victim's on the
        # same side at both, at least as far at the second, and the nearest one farther by over 1 ps. Between
        # windows that meet by their arrivals and the first clear point the model's own window, which may count
        # the edges' slews, is not known, so that step is listed and not judged.
        def farther(near, far, clear=True):
            if far[0] <= near[0] + 1.0:
                return False
            return all(far[3][net][0] >= near[3][net][0] - 0.5 and far[3][net][1] != "meets"
                       and (near[3][net][1] == far[3][net][1] or not clear and near[3][net][1] == "meets")
                       for net in coupled)

        pairs = [(near, far) for near in series for far in series if farther(near, far)]
        steps = [(near, far) for near in series for far in series if farther(near, far, False)]
        if not steps:
            lines.append(f"d2 {name} not measured: scan_en's window never moves clear of it")
            checked -= 1
            continue
        rises = [(near, far) for near, far in pairs if far[1] > near[1] + arguments.sweep_tolerance]
        falls = [(near, far) for near, far in steps if far[1] < near[1] - tolerance]
        largest_rise = max([largest_rise] + [far[1] - near[1] for near, far in pairs])
        largest_step = max([largest_step] + [far[1] - near[1] for near, far in steps if (near, far) not in pairs])
        lines.append(f"d2 {name} {len(coupled)} aggressors that move, {len(pairs)} pairs of points: " + " ".join(
            f"{min(gaps.values())[1]}{distance:.0f}ps:{push:.2f}" for distance, push, point, gaps in series))
        if "d2" in reverse:
            monotone.append(not falls)
        else:
            monotone.append(not rises)
        if falls:
            shown.append(name)
        for near, far in rises[:3]:
            lines.append(f"d2 {name} rises from {near[1]:.2f} ps at point {near[2]} ({near[0]:.0f} ps away) to "
                         f"{far[1]:.2f} ps at point {far[2]} ({far[0]:.0f} ps away)")
    if not checked:
        verdict("d2", False, "no victim has windows at two points of the sweep")
    elif neutral_drift > tolerance:
        verdict("d2", False, f"the neutral aim changed by {neutral_drift:.3f} ps with scan_en's window, so the sweep "
                             f"cannot be read")
    else:
        verdict("d2", all(monotone) and (largest_rise > arguments.sweep_tolerance if "d2" in reverse else bool(shown)),
                f"{sum(monotone)} of {checked} victims gain no more than {arguments.sweep_tolerance} ps of late push as "
                f"scan_en's window moves away from theirs on one side (largest rise {largest_rise:.3f} ps, while the "
                f"other aggressors' windows drift by up to {aggressor_drift:.1f} ps), {len(shown)} lose some "
                f"({', '.join(shown) if shown else 'none'}); from meeting to the first clear point the push rises by "
                f"up to {largest_step:.3f} ps")

    # (d3) the early push reads no window
    spread = []
    own_state = {victim: f"silenced_{index}" for index, victim, *_ in silenced}
    untimed = {fields[1] for fields in silenced if fields[-1] == "untimed"}
    for fields in victims_list:
        driver = driver_of[fields[1]]
        # a silenced state holds other victims' drivers, whose arcs it leaves at 0
        values = [states[state][driver][1] for state in states
                  if not state.startswith("silenced_") or (own_state.get(fields[1]) == state
                                                           and fields[1] not in untimed)]
        spread.append((max(values) - min(values), fields[1], min(values), max(values)))
    spread.sort(reverse=True)
    largest = spread[0]
    if "d3" in reverse:
        passed = largest[0] > tolerance
    else:
        passed = largest[0] <= tolerance
    verdict("d3", passed, f"the early push of {len(spread)} victims over {len(states)} states of the aggressors' windows "
                          f"varies by at most {largest[0]:.3f} ps ({largest[1]}, {largest[2]:.3f} to {largest[3]:.3f} ps)")

    # (c) by check: the windows against the bound, endpoint by endpoint
    worse = {"setup": [], "hold": []}
    compared = {"setup": 0, "hold": 0}
    for path in sorted(glob.glob(os.path.join(arguments.windows, "*_windows_endpoints.txt"))):
        run = os.path.basename(path)[:-len("_windows_endpoints.txt")]
        bound_path = os.path.join(arguments.bound, f"{run}_bound_endpoints.txt")
        if not os.path.isfile(bound_path):
            continue
        check = run.rsplit("_", 1)[1]
        with open(bound_path) as handle:
            match = re.search(r"under (-?[0-9.]+) ps", handle.readline())
        limit = float(match.group(1)) if match else 0.0
        window_slacks, bound_slacks = endpoints(path), endpoints(bound_path)
        compared[check] += 1
        for name, slack in window_slacks.items():
            bound_slack = bound_slacks.get(name, limit)
            if slack < bound_slack - arguments.tolerance:
                worse[check].append((slack - bound_slack, run, name, slack, name in bound_slacks, bound_slack))
    for check in ("setup", "hold"):
        items = worse[check]
        ports = [item for item in items if "/" not in item[2]]
        registers = [item for item in items if "/" in item[2]]
        text = (f"{compared[check]} runs compared, {len(items)} endpoints worse under the windows than under the bound "
                f"by more than {arguments.tolerance} ps, {len(ports)} of them ports"
                + (f", worst register endpoint {min(registers)[2]} by {-min(registers)[0]:.1f} ps" if registers else "")
                + (f", worst port {min(ports)[2]} by {-min(ports)[0]:.1f} ps" if ports else ""))
        if not compared[check]:
            verdicts.append((f"c-{check}", False, f"not run: no {check} run has both the windows' and the bound's "
                                                  f"endpoint slacks", False))
        else:
            verdicts.append((f"c-{check}", not items, text, False))

    by_run = {}
    for check in ("setup", "hold"):
        for item in sorted(worse[check]):
            by_run.setdefault(item[1], []).append(item)
    with open(arguments.out, "w") as handle:
        for probe, passed, text, claimed in verdicts:
            state = "pass" if passed else ("FAIL" if claimed else "does not hold")
            handle.write(f"probe {probe}: {state}{'' if claimed else ' (not a claim of the model)'}: {text}\n")
        handle.write("\n".join(lines) + "\n")
        handle.write("# c: run endpoints_worse ports_among_them worst_excess_ps endpoint windows_ps bound_ps\n")
        for run, items in sorted(by_run.items()):
            first = items[0]
            ports = sum(1 for item in items if "/" not in item[2])
            bound_text = f"{first[5]:.1f}" if first[4] else f"over {first[5]:.0f}"
            handle.write(f"c {run} {len(items)} {ports} {first[0]:.1f} {first[2]} {first[3]:.1f} {bound_text}\n")
    with open(arguments.out) as handle:
        sys.stdout.write(handle.read())
    failed = [probe for probe, passed, text, claimed in verdicts if claimed and not passed]
    if failed:
        print("probes: " + ", ".join(failed) + " failed", file=sys.stderr)
        sys.exit(1)


def failing(path):
    """Endpoints of a RUN_path_nets.txt file with their credited slack"""
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            slacks[fields[1]] = float(fields[0])
    return slacks


def domain(name, tile_pattern):
    match = tile_pattern.match(name)
    if match:
        return "tile", match.group(1), name[len(match.group(0)):]
    if "/" not in name or name.split("/")[0] in ("",):
        return ("port", "", name) if "/" not in name else ("top", "", name)
    return "top", "", name


def trace(arguments):
    """The flat run's failing endpoints that neither the tile's run (under any tile instance) nor the top's has"""
    tile_pattern = re.compile(r"^(u_tile_\d+)/")
    flat = failing(arguments.flat)
    tile = failing(arguments.tile)
    top = failing(arguments.top)
    starts = {}
    with open(arguments.endpoints) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            starts[fields[1]] = fields[2]
    extra = []
    for end, slack in flat.items():
        kind, instance, inner = domain(end, tile_pattern)
        if (kind == "tile" and inner in tile) or (kind != "tile" and end in top):
            continue
        start = starts.get(end, "?")
        start_kind, start_instance, _ = domain(start, tile_pattern)
        if start_kind == "top" and "/" not in start:
            start_kind = "port"
        start_text = start_instance or start_kind
        end_text = instance or ("top" if "/" in end else "port")
        crossing = ("inside " + end_text) if start_text == end_text else f"{start_text} to {end_text}"
        extra.append((slack, crossing, start, end))
    groups = {}
    for slack, crossing, start, end in extra:
        key = re.sub(r"u_tile_\d+", "u_tile_N", crossing)
        groups.setdefault(key, []).append((slack, start, end))
    with open(arguments.out, "w") as handle:
        handle.write(f"# {len(flat)} failing flat endpoints, {len(extra)} that fail neither in the tile's run nor in "
                     f"the top's\n# crossing endpoints worst_ps example_start example_end\n")
        for key, items in sorted(groups.items(), key=lambda item: min(x[0] for x in item[1])):
            items.sort()
            slack, start, end = items[0]
            handle.write(f"{key}\t{len(items)}\t{slack:.1f}\t{start}\t{end}\n")
        handle.write("# every endpoint: slack crossing start end\n")
        for slack, crossing, start, end in sorted(extra):
            handle.write(f"{slack:.1f}\t{crossing}\t{start}\t{end}\n")
    with open(arguments.out) as handle:
        lines = handle.read().split("# every endpoint")[0]
    sys.stdout.write(lines)


# VERDICT
NOISE_ROW = re.compile(
    r"^(tile|top)\s+(clock|reset|scan_en|scan_mode)\s+(SS|FF)\s+(\S+)\s+(.+?)\s+(-?\d+)\s+(-?\d+)\s+(-?[\d.]+)\s+"
    r"(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+|-)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(pass|FAIL)(?:\s|$)")
NOISE_LEVELS = ["tile", "top"]
NOISE_CORNERS = ["SS", "FF"]


def read_pending(path):
    if not os.path.isfile(path):
        raise Refusal(f"cannot read {path}")
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) < 2 or not fields[1].strip():
                raise Refusal(f"{path}:{number}: row {fields[0]} has no reason")
            rows[fields[0]] = fields[1].strip()
    return rows


def read_results(path, design):
    if not os.path.isfile(path):
        raise Refusal(f"cannot read {path}")
    wanted = ["design", "level", "mode", "check", "windows_wns", "windows_tns", "windows_failing"]
    header, rows = None, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                missing = [name for name in wanted if name not in fields]
                if missing:
                    raise Refusal(f"{path}: no column {missing[0]} in the header")
                header = fields
                continue
            if len(fields) != len(header):
                raise Refusal(f"{path}:{number}: {len(fields)} fields against {len(header)} in the header")
            row = dict(zip(header, fields))
            if row["design"] != design:
                raise Refusal(f"{path}:{number}: a row of design {row['design']}, not {design}")
            key = (row["level"], row["mode"], row["check"])
            if key in rows:
                raise Refusal(f"{path}:{number}: a second row for {' '.join(key)}")
            if row["windows_wns"] != "not_run":
                try:
                    row["windows_wns"] = float(row["windows_wns"])
                    row["windows_tns"] = float(row["windows_tns"])
                    row["windows_failing"] = int(row["windows_failing"])
                except ValueError:
                    raise Refusal(f"{path}:{number}: unparsed windows figure: {line.strip()}")
                if not math.isfinite(row["windows_wns"]):
                    raise Refusal(f"{path}:{number}: windows figure {row['windows_wns']}")
            rows[key] = row
    if header is None:
        raise Refusal(f"{path} holds no header")
    return rows


def read_noise(path):
    if not os.path.isfile(path):
        raise Refusal(f"cannot read {path}")
    rows, header, complete = [], False, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("# aggressors that cannot switch"):
                complete = True
            if complete or line.startswith("#") or not line.strip():
                continue
            if not header:
                if not line.split()[:1] == ["level"] or " result " not in line:
                    raise Refusal(f"{path}:{number}: unparsed header: {line.strip()}")
                header = True
                continue
            match = NOISE_ROW.match(line)
            if not match:
                raise Refusal(f"{path}:{number}: unparsed row: {line.strip()}")
            rows.append(dict(level=match.group(1), kind=match.group(2), corner=match.group(3), net=match.group(4),
                             peak=int(match.group(12)), margin=int(match.group(14)), result=match.group(16)))
    if not header:
        raise Refusal(f"{path} holds no header")
    # The screen writes its quiet aggressors after every row, so a file without them was cut short.
    if not complete:
        raise Refusal(f"{path} ends before its list of quiet aggressors")
    return rows


def step_verdict(arguments):
    suffix = "" if arguments.design == "base" else f"_{arguments.design}"
    failures, opened = [], []
    try:
        pending = read_pending(arguments.pending)
    except Refusal as refusal:
        print(f"FAIL pending list: {refusal}")
        sys.exit(1)
    used = set()

    def judge(key, text):
        if key in pending:
            used.add(key)
            opened.append(key)
            print(f"open {key}: {text}, listed in {arguments.pending}")
        else:
            failures.append(key)
            print(f"FAIL {key}: {text}, not in {arguments.pending}")

    # timing windows
    try:
        results = read_results(arguments.results, arguments.design)
    except Refusal as refusal:
        results = None
        failures.append("windows table")
        print(f"FAIL timing windows: {refusal}")
    if results is not None:
        worst = {}
        for level in LEVELS:
            key = f"crosstalk_windows_{level}{suffix}"
            for mode in MODES:
                for check in CHECKS:
                    row = results.get((level, mode, check))
                    # A run that is missing is never excused by the pending list.
                    if row is None or row["windows_wns"] == "not_run":
                        failures.append(key)
                        print(f"FAIL {key}: {mode} {check} ({CORNERS[check]}) not run")
                        continue
                    slack = row["windows_wns"]
                    worst[level] = min(worst.get(level, slack), slack)
                    if slack < 0:
                        judge(key, f"{mode} {check} {slack:.1f} ps ({row['windows_failing']})")
        print("timing windows, worst slack: " + ", ".join(
            f"{level} {worst[level]:+.1f} ps" if level in worst else f"{level} not run" for level in LEVELS))

    # control net noise
    try:
        noise = read_noise(arguments.noise)
    except Refusal as refusal:
        noise = None
        failures.append("noise table")
        print(f"FAIL control net noise: {refusal}")
    if noise is not None:
        for level in NOISE_LEVELS:
            key = f"crosstalk_noise_{level}{suffix}"
            rows = [row for row in noise if row["level"] == level]
            for corner in NOISE_CORNERS:
                if not any(row["corner"] == corner for row in rows):
                    failures.append(key)
                    print(f"FAIL {key}: no control net screened at {corner}")
            for row in rows:
                if row["result"] == "FAIL":
                    judge(key, f"{row['kind']} net {row['net']} at {row['corner']}, {row['peak']} mV against "
                               f"{row['margin']} mV")
        print("control net noise, nets over their margin: " + ", ".join(
            f"{level} {len({row['net'] for row in noise if row['level'] == level and row['result'] == 'FAIL'})} of "
            f"{len({row['net'] for row in noise if row['level'] == level})}" for level in NOISE_LEVELS))

    read = [("windows", LEVELS)] * (results is not None) + [("noise", NOISE_LEVELS)] * (noise is not None)
    for kind, levels in read:
        for level in levels:
            key = f"crosstalk_{kind}_{level}{suffix}"
            if key in pending and key not in used:
                print(f"note: nothing fails under {key} in {arguments.pending}, so the row can go")
    if failures:
        count = len(failures)
        print(f"crosstalk verdict: fail, {count} {'miss' if count == 1 else 'misses'} not excused "
              f"({', '.join(sorted(set(failures)))}), {len(opened)} open")
        sys.exit(1)
    print(f"crosstalk verdict: pass, {len(opened)} open" + (f" ({', '.join(sorted(set(opened)))})" if opened else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("table")
    command.add_argument("--windows", required=True)
    command.add_argument("--bound", required=True)
    command.add_argument("--design", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--rst", required=True)
    command = commands.add_parser("victims")
    command.add_argument("--spef", required=True)
    command.add_argument("--quiet", required=True)
    command.add_argument("--timed", required=True)
    command.add_argument("--count", type=int, default=5)
    command.add_argument("--window-width", type=float, default=150.0,
                         help="ps, the widest own window of a victim for the sweep")
    command.add_argument("--out", required=True)
    command = commands.add_parser("probes")
    command.add_argument("--victims", required=True)
    command.add_argument("--case-windows", required=True, help="the level session's SDF under the windows")
    command.add_argument("--case-neutral", required=True)
    command.add_argument("--free-windows", required=True, help="the probe session's SDF with scan_en switching")
    command.add_argument("--free-neutral", required=True)
    command.add_argument("--windows", required=True)
    command.add_argument("--bound", required=True)
    command.add_argument("--tolerance", type=float, default=2.0,
                         help="ps by which the two timers' nominal figures may differ")
    command.add_argument("--quiet-tolerance", type=float, default=0.05)
    command.add_argument("--sweep-tolerance", type=float, default=0.5,
                         help="ps by which a victim's push may rise as scan_en's window moves away")
    command.add_argument("--reverse", default="", help="probes whose expectation is turned round, for the bad case")
    command.add_argument("--out", required=True)
    command = commands.add_parser("trace")
    command.add_argument("--flat", required=True, help="the flat run's RUN_path_nets.txt")
    command.add_argument("--tile", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--endpoints", required=True, help="the flat run's endpoint slacks, for the startpoints")
    command.add_argument("--out", required=True)
    command = commands.add_parser("verdict")
    command.add_argument("--results", required=True, help="the windows table, results.txt")
    command.add_argument("--noise", required=True, help="the noise screen's table, control_noise.txt")
    command.add_argument("--pending", required=True)
    command.add_argument("--design", required=True, help="base, or the derivative whose name ends its keys")
    arguments = parser.parse_args()
    try:
        {"table": table, "victims": victims, "probes": probes, "trace": trace,
         "verdict": step_verdict}[arguments.command](arguments)
    except Refusal as refusal:
        print(f"crosstalk windows: {refusal}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
