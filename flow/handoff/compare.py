"""Port slack of the block's Liberty model against the block's own timing, by corner and port group."""
import argparse
import sys


def read_slacks(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"cannot read {path}: {error.strerror}")
    slacks = {}
    for line in lines:
        if line.strip():
            group, setup, hold = line.split()
            slacks[group] = (setup, hold)
    if not slacks:
        sys.exit(f"{path} holds no port group")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "BLOCK", "MODEL"),
                        help="corner name, the block's slack file and the model's slack file")
    parser.add_argument("--tolerance", type=float, required=True, help="largest gap allowed, ps")
    parser.add_argument("--heads", nargs=2, default=("Model slack (ps)", "Block slack (ps)"),
                        metavar=("MODEL", "BLOCK"), help="column heads of the two slack files")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    failures = []
    for corner, block_path, model_path in args.corner:
        block = read_slacks(block_path)
        model = read_slacks(model_path)
        for group in block:
            for index, check in enumerate(("setup", "hold")):
                block_value = block[group][index]
                model_value = model.get(group, ("none", "none"))[index]
                if "none" in (block_value, model_value):
                    failures.append(f"{corner} {group} {check}: no constrained path "
                                    f"(block {block_value}, model {model_value})")
                    rows.append((corner.upper(), group, check, model_value, block_value, "-"))
                    continue
                gap = float(model_value) - float(block_value)
                rows.append((corner.upper(), group, check, model_value, block_value, f"{gap:+.1f}"))
                if abs(gap) > args.tolerance:
                    failures.append(f"{corner} {group} {check}: gap {gap:+.1f} ps exceeds {args.tolerance:g} ps")

    heads = ("Corner", "Port group", "Check", *args.heads, "Gap (ps)")
    widths = [max(len(str(row[column])) for row in rows + [heads]) for column in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(head.ljust(width) for head, width in zip(heads, widths)), rule]
    table += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)) for row in rows]
    table.append(rule)
    open(args.out, "w").write("\n".join(table) + "\n")
    print("\n".join(table))

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"readback: {len(failures)} port checks outside {args.tolerance:g} ps or unconstrained")
    print(f"readback: every gap within {args.tolerance:g} ps")


if __name__ == "__main__":
    main()
