#!/usr/bin/env python3
import argparse
import re
import sys

import spares


def fail(message):
    sys.exit(f"scan_chains: {message}")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# The tile's file is a table (chain, scan_in, scan_out, length, inversion), the top's a list of flops
# under each chain with a closing line of its length and inversion.
def parse(path):
    text = read(path)
    chains = {}
    for chain, length, inversion in re.findall(r"^(\d+)\s+scan_in\[\d+\]\s+scan_out\[\d+\]\s+(\d+)\s+(inverting|not inverting)\s*$",
                                               text, re.M):
        chains[int(chain)] = (int(length), inversion == "inverting")
    for chain, body, length, inversion in re.findall(r"^chain\s+(\d+)\s*\n(.*?)^length\s+(\d+),\s*(inverting|not inverting)\s*$",
                                                     text, re.S | re.M):
        flops = body.split()
        if len(flops) != int(length):
            fail(f"{path}: chain {chain} lists {len(flops)} flops but states length {length}")
        for flop in flops:
            if spares.NAME.match(flop.replace("\\", "")):
                fail(f"{path}: spare flop {flop} is on chain {chain}")
        chains[int(chain)] = (int(length), inversion == "inverting")
    if not chains:
        fail(f"{path}: no chain found")
    return chains


# REGISTERS
# Every scan flop of a level's netlist is on one of its chains or is a spare, and every spare flop is tied.
def count_registers(path, module, chains):
    try:
        cells = spares.read_module(path, module)
        untied = spares.untied_flops(cells)
        kinds = [spares.spare_of(name, master) for name, (master, _) in cells.items()]
    except spares.SpareError as error:
        fail(str(error))
    spare_flops = sum(1 for kind in kinds if kind and kind[1] == "flop")
    scan_flops = sum(1 for master, _ in cells.values() if master.startswith("SDF"))
    chained = sum(length for length, _ in chains.values())
    if untied:
        fail(f"{path}: {len(untied)} spare flop inputs are not tied: {', '.join(untied[:5])}")
    if scan_flops - spare_flops != chained:
        fail(f"{path}: {scan_flops - spare_flops} scan flops besides the {spare_flops} spares, "
             f"but the chains hold {chained}")
    print(f"scan flops {module}: {chained} on the chains, {spare_flops} spare flops off them, tied")


parser = argparse.ArgumentParser()
parser.add_argument("--tile", required=True, help="the tile's chain file")
parser.add_argument("--top", help="the top's chain file; without it, the tile's two chains alone")
parser.add_argument("--out", required=True, help="plusargs file for the bench")
parser.add_argument("--tile-netlist", help="the tile's netlist, whose scan flops the chains must hold")
parser.add_argument("--top-netlist", help="the top's netlist, likewise")
args = parser.parse_args()

tile = parse(args.tile)
if sorted(tile) != [0, 1]:
    fail(f"{args.tile}: chains {sorted(tile)}, expected 0 and 1")
if args.tile_netlist:
    count_registers(args.tile_netlist, "finkel_tile", tile)
chains = dict(tile)
if args.top:
    top = parse(args.top)
    if sorted(top) != [16, 17]:
        fail(f"{args.top}: chains {sorted(top)}, expected 16 and 17")
    if args.top_netlist:
        count_registers(args.top_netlist, "finkel_top", top)
    chains = {2 * t + c: tile[c] for t in range(8) for c in (0, 1)}
    chains.update(top)

with open(args.out, "w") as file:
    file.write(f"+chains={len(chains)}\n")
    for chain, (length, inverting) in sorted(chains.items()):
        file.write(f"+length_{chain}={length}\n+invert_{chain}={int(inverting)}\n")
        print(f"chain {chain:2d}  length {length}  {'inverting' if inverting else 'not inverting'}")
