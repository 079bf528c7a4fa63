#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

import spares

CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def fail(message):
    sys.exit(f"slvt_share: {message}")


def count_cells(path, module):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    match = re.search(rf"^module\s+{module}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path}: no module {module}")
    vt_count = Counter()
    spare_count = Counter()
    physical = 0
    for master, name in INSTANCE.findall(match.group(1)):
        vt = CELL.search(master)
        if not vt:
            continue
        try:
            spare = spares.spare_of(name, master)
        except spares.SpareError as error:
            fail(f"{path}: {error}")
        if PHYSICAL.match(master):
            physical += 1
        elif spare:
            spare_count[vt.group(1)] += 1
        else:
            vt_count[vt.group(1)] += 1
    return vt_count, spare_count, physical


parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=float, required=True, help="highest SLVT share in percent")
parser.add_argument("netlists", nargs="+", metavar="MODULE=NETLIST")
args = parser.parse_args()

failed = False
for item in args.netlists:
    module, _, path = item.partition("=")
    if not path:
        fail(f"{item}: expected MODULE=NETLIST")
    vt_count, spare_count, physical = count_cells(path, module)
    total = sum(vt_count.values())
    if total == 0:
        fail(f"{path}: no standard cell in module {module}")
    share = 100.0 * vt_count["SL"] / total
    verdict = "ok" if share <= args.limit else "FAIL"
    print(f"RESULT {module:12s} {total:7d} cells  SLVT {vt_count['SL']:6d} ({share:.1f}%)  "
          f"LVT {vt_count['L']:6d}  RVT {vt_count['R']:6d}  spares apart {sum(spare_count.values())} "
          f"({', '.join(f'{count} {vt}VT' for vt, count in sorted(spare_count.items())) or 'none'})  "
          f"taps, decap and fill {physical}  "
          f"limit {args.limit:g}%  {verdict}")
    failed |= share > args.limit
if failed:
    fail(f"an SLVT share exceeds {args.limit:g}%")
