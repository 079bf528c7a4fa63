#!/usr/bin/env python3
import argparse
import re
import sys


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
        flops = len(body.split())
        if flops != int(length):
            fail(f"{path}: chain {chain} lists {flops} flops but states length {length}")
        chains[int(chain)] = (int(length), inversion == "inverting")
    if not chains:
        fail(f"{path}: no chain found")
    return chains


parser = argparse.ArgumentParser()
parser.add_argument("--tile", required=True, help="the tile's chain file")
parser.add_argument("--top", help="the top's chain file; without it, the tile's two chains alone")
parser.add_argument("--out", required=True, help="plusargs file for the bench")
args = parser.parse_args()

tile = parse(args.tile)
if sorted(tile) != [0, 1]:
    fail(f"{args.tile}: chains {sorted(tile)}, expected 0 and 1")
chains = dict(tile)
if args.top:
    top = parse(args.top)
    if sorted(top) != [16, 17]:
        fail(f"{args.top}: chains {sorted(top)}, expected 16 and 17")
    chains = {2 * t + c: tile[c] for t in range(8) for c in (0, 1)}
    chains.update(top)

with open(args.out, "w") as file:
    file.write(f"+chains={len(chains)}\n")
    for chain, (length, inverting) in sorted(chains.items()):
        file.write(f"+length_{chain}={length}\n+invert_{chain}={int(inverting)}\n")
        print(f"chain {chain:2d}  length {length}  {'inverting' if inverting else 'not inverting'}")
