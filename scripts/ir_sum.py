#!/usr/bin/env python3
import argparse
import json
import sys


def fail(message):
    sys.exit(f"ir_sum: {message}")


# The run's own figure, or the ir check's where the run lists none.
def ir_drop(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path}: not JSON ({error})")
    for figures in (report.get("figures", {}), report.get("checks", {}).get("ir", {}).get("figures", {})):
        value = figures.get("ir_drop_pct")
        if isinstance(value, (int, float)):
            return float(value)
    fail(f"{path}: no ir_drop_pct figure (verdict {report.get('verdict', 'missing')})")


parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=float, required=True, help="highest sum in percent at 1x power")
parser.add_argument("--workload", nargs=3, action="append", required=True,
                    metavar=("NAME", "TILE_REPORT", "TOP_REPORT"))
args = parser.parse_args()

failed = False
for name, tile_report, top_report in args.workload:
    tile, top = ir_drop(tile_report), ir_drop(top_report)
    total = tile + top
    verdict = "ok" if total <= args.limit else "FAIL"
    print(f"RESULT {name:12s} tile {tile:.2f}%  top {top:.2f}%  sum {total:.2f}%  limit {args.limit:g}%  {verdict}")
    failed |= total > args.limit
if failed:
    fail(f"an IR drop sum exceeds {args.limit:g}%")
