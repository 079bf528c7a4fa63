"""Checks on the hand-off views before they are copied: the merged GDS, the abstract and the netlists."""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"FAIL {message}")


def module_ports(netlist, module):
    text = open(netlist).read()
    body = re.search(rf"^module {module}\b(.*?)^endmodule", text, re.S | re.M)
    if not body:
        fail(f"{netlist}: no module {module}")
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);",
                                              body.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return ports, body.group(1)


# GDS
# Every cell placed in the top has a layout, except the named black boxes, which must be empty. The tile's
# cell must hold what the tile's own GDS holds.
def check_gds(args):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        fail(f"{args.gds}: top cells {tops}, expected {args.top}")
    top = layout.cell(layout.cell_by_name(args.top))
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.is_empty() and cell.name not in args.empty:
            empty.append(cell.name)
        if cell.name in args.empty and not cell.is_empty():
            fail(f"{args.gds}: {cell.name} should be an empty black box")
    if empty:
        fail(f"{args.gds}: cells without layout: {', '.join(sorted(empty))}")
    for path in args.block:
        block = db.Layout()
        block.read(path)
        own = block.top_cell()
        if not layout.has_cell(own.name):
            fail(f"{args.gds}: no cell {own.name}")
        merged = layout.cell(layout.cell_by_name(own.name))
        own_shape = (own.child_instances(), round(own.dbbox().width(), 3), round(own.dbbox().height(), 3))
        merged_shape = (merged.child_instances(), round(merged.dbbox().width(), 3), round(merged.dbbox().height(), 3))
        if own_shape != merged_shape:
            fail(f"{args.gds}: {own.name} {merged_shape} differs from {path} {own_shape}")
        print(f"{own.name}: {merged_shape[0]} instances, {merged_shape[1]} x {merged_shape[2]} um, as in {path}")
    print(f"{args.gds}: {len(list(top.each_child_cell()))} cells under {args.top}, empty only: {', '.join(args.empty)}")


# LEF
# Every signal port of the netlist is a pin, VDD and VSS are pins on the top metal, and each metal layer
# up to the top one is blocked over the whole outline.
def check_lef(args):
    text = open(args.lef).read()
    macro = re.search(rf"^MACRO {args.macro}\b(.*?)^END {args.macro}\b", text, re.S | re.M)
    if not macro:
        fail(f"{args.lef}: no macro {args.macro}")
    body = macro.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", body)
    width, height = float(size.group(1)), float(size.group(2))
    pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \S+\n", body, re.S | re.M))
    ports, _ = module_ports(args.netlist, args.macro)
    missing = sorted(ports - set(pins) - set(args.supply))
    if missing:
        fail(f"{args.lef}: ports without pin: {', '.join(missing[:10])}")
    for supply in args.supply:
        if supply not in pins or f"LAYER {args.top_metal} ;" not in pins[supply]:
            fail(f"{args.lef}: no {supply} pin on {args.top_metal}")
        straps = len(re.findall(rf"RECT\s+[\d.]+ 0 [\d.]+ {height:g} ;", pins[supply]))
        print(f"{supply}: {straps} full-height shapes on {args.top_metal}")
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
    if not obstruction:
        fail(f"{args.lef}: no OBS")
    blocked = set(re.findall(rf"LAYER (\S+) ;\n\s+RECT\s+0 0 {width:g} {height:g} ;", obstruction.group(1)))
    layers = [f"M{number}" for number in range(1, int(args.top_metal[1:]) + 1)]
    open_layers = [layer for layer in layers if layer not in blocked]
    if open_layers:
        fail(f"{args.lef}: not blocked over the outline: {', '.join(open_layers)}")
    print(f"{args.lef}: {len(ports)} signal pins, {width:g} x {height:g} um, {layers[0]} to {layers[-1]} blocked")


# NETLIST
def check_netlist(args):
    ports, body = module_ports(args.netlist, args.module)
    cells = re.findall(r"^\s*(\w+)\s+\S+\s*\(", body, re.M)
    for pattern in args.require:
        count = sum(1 for cell in cells if re.search(pattern, cell))
        if count == 0:
            fail(f"{args.netlist}: no instance of a cell matching {pattern}")
        print(f"{args.netlist}: {count} instances of {pattern}")
    print(f"{args.netlist}: {len(cells)} instances, {len(ports)} port bits")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds")
    gds.add_argument("--gds", required=True)
    gds.add_argument("--top", required=True)
    gds.add_argument("--block", action="append", default=[], help="a block's own GDS, to compare")
    gds.add_argument("--empty", nargs="*", default=[])
    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--macro", required=True)
    lef.add_argument("--netlist", required=True)
    lef.add_argument("--supply", nargs="*", default=["VDD", "VSS"])
    lef.add_argument("--top-metal", default="M9")
    netlist = commands.add_parser("netlist")
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--module", required=True)
    netlist.add_argument("--require", nargs="*", default=[])
    args = parser.parse_args()
    {"gds": check_gds, "lef": check_lef, "netlist": check_netlist}[args.command](args)


if __name__ == "__main__":
    main()
