#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"edit_layout: {message}")


def nets_section(text):
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not match:
        fail("no NETS section")
    return match.start(1), match.end(1)


def take_pin(text, instance, pin):
    start, end = nets_section(text)
    body, count = re.subn(rf" \( {re.escape(instance)} {re.escape(pin)} \)", "", text[start:end])
    if count != 1:
        fail(f"{instance} {pin} is on {count} nets")
    return text[:start] + body + text[end:]


def put_pin(text, instance, pin, net):
    start, end = nets_section(text)
    body, count = re.subn(rf"^(\s+- {re.escape(net)}) ", rf"\1 ( {instance} {pin} ) ", text[start:end], count=1,
                          flags=re.M)
    if count != 1:
        fail(f"no net {net}")
    return text[:start] + body + text[end:]


# An edit that finds nothing to change stops the run, so that a cell renamed in the flow cannot turn a bad
# input into a good one.
parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--open", nargs=2, metavar=("INSTANCE", "PIN"))
parser.add_argument("--move", nargs=3, metavar=("INSTANCE", "PIN", "NET"))
parser.add_argument("--rename", nargs=2, metavar=("OLD", "NEW"))
parser.add_argument("--chain", nargs=2, metavar=("CHAIN", "FLOP"), help="add a flop to a chain of the top's file")
args = parser.parse_args()

with open(args.source) as handle:
    text = handle.read()
if args.open:
    text = take_pin(text, *args.open)
if args.move:
    text = put_pin(take_pin(text, args.move[0], args.move[1]), *args.move)
if args.rename:
    text, count = re.subn(rf"(?<=[ (]){re.escape(args.rename[0])}(?= )", args.rename[1], text)
    if count == 0:
        fail(f"no {args.rename[0]}")
if args.chain:
    chain, flop = args.chain
    match = re.search(rf"^chain {chain}\n(.*?)^length (\d+),", text, re.M | re.S)
    if not match:
        fail(f"no chain {chain}")
    text = (text[:match.start(1)] + f"  {flop}\n" + match.group(1) + f"length {int(match.group(2)) + 1},"
            + text[match.end():])
with open(args.target, "w") as handle:
    handle.write(text)
