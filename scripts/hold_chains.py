#!/usr/bin/env python3
import argparse
import csv
import statistics
import sys

PARTS = ["launch", "capture", "data", "buffers", "requirement", "slack", "credit", "crpr"]
CLASSES = ["logic", "flop", "scan_link", "sram", "tile", "port", "output_port"]
CAUSES = ["nominal", "margin", "data coupling", "clock coupling", "port credit"]


def read_chains(path):
    chains = []
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = {f"{part}_{view}" for part in PARTS for view in ("nominal", "model")} - set(reader.fieldnames or [])
        if missing:
            sys.exit(f"hold chains: {path} lacks the columns {', '.join(sorted(missing))}")
        for row in reader:
            if row["scene"] == "untimed":
                chains.append({"class": row["class"], "untimed": True})
                continue
            try:
                chain = {f"{part}_{view}": float(row[f"{part}_{view}"]) for part in PARTS for view in ("nominal", "model")}
            except ValueError as error:
                sys.exit(f"hold chains: unparsed line for {row['tail']} in {path}: {error}")
            chain = {**row, **chain, "untimed": False}
            chains.append(chain)
    if not chains:
        sys.exit(f"hold chains: {path} holds no chains")
    return chains


# Parts of one chain, in ps. Slack without the chain is the slack less the hold buffers' own delay, which
# leaves out the load that the buffers took off or put on the driver.
def parts(chain, margin, signoff_bar, window_bar):
    bare_nominal = chain["slack_nominal"] - chain["buffers_nominal"]
    bare_model = chain["slack_model"] - chain["buffers_model"]
    data_change = (chain["data_model"] - chain["buffers_model"]) - (chain["data_nominal"] - chain["buffers_nominal"])
    clock_change = (chain["capture_model"] - chain["capture_nominal"]) - (chain["launch_model"] - chain["launch_nominal"]) \
        + (chain["requirement_model"] - chain["requirement_nominal"])
    credit = chain["credit_model"]
    need_signoff = max(0.0, signoff_bar - bare_nominal)
    need_windows = max(0.0, window_bar - (bare_model + credit))
    need_flow = max(0.0, margin - bare_model)
    causes = {
        "nominal": max(0.0, -bare_nominal),
        "margin": min(margin, need_flow),
        "data coupling": max(0.0, -data_change),
        "clock coupling": max(0.0, clock_change),
        "port credit": credit,
    }
    return {
        "chain buffers": float(chain["buffers_in_chain"]),
        "buffer delay": chain["buffers_model"],
        "skew": chain["capture_nominal"] - chain["launch_nominal"] - abs(chain["crpr_nominal"]),
        "slack w/o chain, nominal": bare_nominal,
        "slack w/o chain, model": bare_model,
        "data change": data_change,
        "clock change": clock_change,
        "port credit": credit,
        "need, flow": need_flow,
        "need, sign-off": need_signoff,
        "need, windows": need_windows,
        "excess": chain["buffers_model"] - max(need_signoff, need_windows),
        "cause": max(CAUSES, key=lambda cause: causes[cause]),
        "needed": need_signoff > 0 or need_windows > 0,
    }


def median(values):
    return f"{statistics.median(values):+.1f}" if values else "-"


parser = argparse.ArgumentParser()
parser.add_argument("tables", nargs="+", help="LABEL=FILE, the chains of one top written by scripts/hold_chains.tcl")
parser.add_argument("--margin", type=float, required=True, help="hold margin of the repairs under the model, ps")
parser.add_argument("--signoff-bar", type=float, default=10.0, help="nominal hold bar of the sign-off, ps")
parser.add_argument("--window-bar", type=float, default=0.0, help="hold bar of the timing-window sessions, ps")
parser.add_argument("--sample", type=int, default=20, help="chains that each class must have, where it has so many")
args = parser.parse_args()

COLUMNS = ["chain buffers", "buffer delay", "skew", "slack w/o chain, nominal", "slack w/o chain, model", "data change",
           "clock change", "port credit", "need, flow", "need, sign-off", "need, windows", "excess"]
failed = False
for entry in args.tables:
    label, _, path = entry.partition("=")
    if not path:
        sys.exit(f"hold chains: give LABEL=FILE, not {entry}")
    chains = read_chains(path)
    print(f"{label}: {len(chains)} chains, medians in ps")
    print("  ".join([f"{'class':<10}", f"{'count':>5}", f"{'start at port':>13}"]
                    + [f"{column:>24}" for column in COLUMNS] + [f"{'not needed':>10}", "  dominant cause"]))
    for name in CLASSES:
        members = [chain for chain in chains if chain["class"] == name]
        if not members:
            continue
        untimed = [chain for chain in members if chain["untimed"]]
        timed = [parts(chain, args.margin, args.signoff_bar, args.window_bar) for chain in members if not chain["untimed"]]
        ports = sum(1 for chain in members if not chain["untimed"] and "/" not in chain["startpoint"])
        causes = {cause: sum(1 for row in timed if row["cause"] == cause) for cause in CAUSES}
        cells = [f"{name:<10}", f"{len(members):>5}", f"{ports:>13}"] \
            + [f"{median([row[column] for row in timed]):>24}" for column in COLUMNS] \
            + [f"{sum(1 for row in timed if not row['needed']):>10}",
               "  " + ", ".join(f"{cause} {count}" for cause, count in causes.items() if count)]
        print("  ".join(cells))
        if untimed:
            print(f"{'':<10}  {len(untimed)} untimed")
    short = [name for name in CLASSES if 0 < sum(1 for chain in chains if chain["class"] == name) < args.sample]
    if short:
        print(f"{label}: fewer than {args.sample} chains in {', '.join(short)} (all that the layout has are taken)")
    print()
