#!/usr/bin/env python3
"""Crosstalk with timing windows: the results table, the probes' victims and the probes' verdicts.

table    nominal, timing windows and the bound of each level, mode and check, from the window sessions' logs
         (WINDOWS lines) and the bound's (RESULT lines); fails where a level's neutral session differs from its
         nominal one, endpoint by endpoint
victims  victims for the probes from the coupled SPEF: nets whose largest aggressor is held constant in the
         mode, and nets whose largest aggressor switches
probes   the verdicts of the probes: (a) no delay from a quiet aggressor, (b) some from a switching one, (c) no
         endpoint worse under the windows than under the bound
"""
import argparse
import glob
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
    drivers = {}
    with open(arguments.timed) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                drivers[fields[0]] = fields[1]
    timed = set(drivers)
    if not quiet:
        raise Refusal(f"{arguments.quiet} lists no net")
    chosen = {"quiet": [], "switching": []}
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
    with open(arguments.out, "w") as handle:
        handle.write("# kind victim aggressor aggressor_fF next_aggressor_fF victim_coupled_fF victim_total_fF driver\n")
        for kind in ["quiet", "switching"]:
            picks = sorted(chosen[kind], key=lambda item: -item[0])[:arguments.count]
            if not picks:
                raise Refusal(f"no victim whose largest aggressor is {kind}")
            for share, name, aggressor, value, rest, net in picks:
                handle.write(f"{kind} {name} {aggressor} {value:.3f} {rest:.3f} {net.coupled:.3f} {net.total:.3f} "
                             f"{drivers[name]}\n")
    print(f"victims: {min(len(chosen['quiet']), arguments.count)} of {len(chosen['quiet'])} with a quiet aggressor, "
          f"{min(len(chosen['switching']), arguments.count)} of {len(chosen['switching'])} with a switching one")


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


def probes(arguments):
    victims_list = []
    with open(arguments.victims) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            victims_list.append(line.split())
    drivers = [fields[7] for fields in victims_list]
    states = {"as_sdc": arc_changes(arguments.case_windows, arguments.case_neutral, drivers),
              "scan_en_switching": arc_changes(arguments.free_windows, arguments.free_neutral, drivers)}
    rows = []
    for fields in victims_list:
        kind, name, aggressor, driver = fields[0], fields[1], fields[2], fields[7].replace("\\", "")
        for state in (["as_sdc", "scan_en_switching"] if kind == "quiet" else ["as_sdc"]):
            late, early = states[state][driver]
            rows.append([kind, name, aggressor, state, f"{late:.3f}", f"{early:.3f}"])
    verdicts = []
    lines = []
    # (a) and (b)
    quiet = [row for row in rows if row[0] == "quiet" and row[3] == "as_sdc" and row[4] != "untimed"]
    freed = {row[1]: row for row in rows if row[0] == "quiet" and row[3] == "scan_en_switching" and row[4] != "untimed"}
    switching = [row for row in rows if row[0] == "switching" and row[4] != "untimed"]
    lines.append("# probe kind victim aggressor state late_push_ps early_push_ps")
    for row in quiet:
        lines.append("a " + " ".join(row))
        if row[1] in freed:
            lines.append("a " + " ".join(freed[row[1]]))
    for row in switching:
        lines.append("b " + " ".join(row))
    tolerance = arguments.quiet_tolerance
    if not quiet:
        verdicts.append(("a", False, "no timed victim of a quiet aggressor was measured"))
    else:
        # the model leaves the quiet aggressor out of the late push: it adds once the aggressor switches
        paired = [row for row in quiet if row[1] in freed]
        gained = [row for row in paired if float(freed[row[1]][4]) > float(row[4]) + tolerance]
        verdicts.append(("a1", bool(paired) and len(gained) == len(paired),
                         f"{len(gained)} of {len(paired)} victims of a quiet scan_en net gain late push once scan_en "
                         f"switches (quiet {', '.join(row[4] for row in paired)} ps; switching "
                         f"{', '.join(freed[row[1]][4] for row in paired)} ps): the window takes the quiet aggressor out"))
        worst = max(float(row[4]) for row in quiet)
        worst_early = max(float(row[5]) for row in quiet)
        verdicts.append(("a2", worst <= tolerance and worst_early <= tolerance,
                         f"victims of a quiet aggressor get no coupling delay at all: largest late push {worst:.3f} ps, "
                         f"early {worst_early:.3f} ps (tolerance {tolerance} ps), from their other aggressors and "
                         f"their share of coupled wire, which count whatever switches"))
    if not switching:
        verdicts.append(("b", False, "no timed victim of a switching aggressor was measured"))
    else:
        pushed = [row for row in switching if float(row[4]) > tolerance]
        verdicts.append(("b", len(pushed) == len(switching),
                         f"{len(pushed)} of {len(switching)} victims of a switching aggressor pushed late by more than "
                         f"{tolerance} ps (smallest {min(float(row[4]) for row in switching):.3f}, largest "
                         f"{max(float(row[4]) for row in switching):.3f} ps)"))
    # (c)
    compared = 0
    worse = []
    for path in sorted(glob.glob(os.path.join(arguments.windows, "*_windows_endpoints.txt"))):
        run = os.path.basename(path)[:-len("_windows_endpoints.txt")]
        bound_path = os.path.join(arguments.bound, f"{run}_bound_endpoints.txt")
        if not os.path.isfile(bound_path):
            continue
        with open(bound_path) as handle:
            match = re.search(r"under (-?[0-9.]+) ps", handle.readline())
        limit = float(match.group(1)) if match else 0.0
        window_slacks, bound_slacks = endpoints(path), endpoints(bound_path)
        compared += 1
        for name, slack in window_slacks.items():
            bound_slack = bound_slacks.get(name, limit)
            if slack < bound_slack - arguments.tolerance:
                worse.append((slack - bound_slack, run, name, slack, name in bound_slacks, bound_slack))
    if not compared:
        verdicts.append(("c", False, "no run has both the windows' and the bound's endpoint slacks"))
    else:
        verdicts.append(("c", not worse, f"{compared} runs compared endpoint by endpoint, {len(worse)} endpoints worse "
                                          f"under the windows than under the bound by more than {arguments.tolerance} ps"))
    worse.sort()
    by_run = {}
    for item in worse:
        by_run.setdefault(item[1], []).append(item)
    with open(arguments.out, "w") as handle:
        for probe, passed, text in verdicts:
            handle.write(f"probe {probe}: {'pass' if passed else 'FAIL'}: {text}\n")
        handle.write("\n".join(lines) + "\n")
        handle.write("# c: run endpoints_worse ports_among_them worst_excess_ps endpoint windows_ps bound_ps\n")
        for run, items in sorted(by_run.items()):
            first = items[0]
            ports = sum(1 for item in items if "/" not in item[2])
            bound_text = f"{first[5]:.1f}" if first[4] else f"over {first[5]:.0f}"
            handle.write(f"c {run} {len(items)} {ports} {first[0]:.1f} {first[2]} {first[3]:.1f} {bound_text}\n")
    with open(arguments.out) as handle:
        sys.stdout.write(handle.read())
    if not all(passed for probe, passed, text in verdicts):
        print("probes: " + ", ".join(probe for probe, passed, text in verdicts if not passed) + " failed", file=sys.stderr)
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
    command.add_argument("--out", required=True)
    command = commands.add_parser("trace")
    command.add_argument("--flat", required=True, help="the flat run's RUN_path_nets.txt")
    command.add_argument("--tile", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--endpoints", required=True, help="the flat run's endpoint slacks, for the startpoints")
    command.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        {"table": table, "victims": victims, "probes": probes, "trace": trace}[arguments.command](arguments)
    except Refusal as refusal:
        print(f"crosstalk windows: {refusal}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
