"""Merges the hand-off views of several designs into one library and fails on any clash of names."""
import argparse
import os
import re
import sys

from rename import cell_digest

VERILOG_WORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
                 "tri", "parameter", "localparam"}


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"FAIL missing or empty: {path}")
    return open(path).read()


# GDS
# Every cell of every file goes into one table by name. A name that two designs both define must be a kit
# cell or a named shared cell, and every definition of a name, the kit's own among them, must hold the same
# content.
def merge_gds(sides, kit_paths, shared, out_path, clashes):
    import klayout.db as db

    definitions = {}
    layouts = []
    for path in kit_paths:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        for cell in layout.each_cell():
            definitions.setdefault(cell.name, []).append(("kit", path, layout, cell))
    kit_names = set(definitions)
    files = []
    for side, paths in sides:
        for path in paths:
            if not path.endswith(".gds"):
                continue
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                sys.exit(f"FAIL missing or empty: {path}")
            layout = db.Layout()
            layout.read(path)
            layouts.append(layout)
            files.append(path)
            for cell in layout.each_cell():
                definitions.setdefault(cell.name, []).append((side, path, layout, cell))
    if not files:
        sys.exit("FAIL no GDS given")

    known = {}
    for name, entries in sorted(definitions.items()):
        own = {side for side, _, _, _ in entries if side != "kit"}
        if len(own) > 1 and name not in kit_names and name not in shared:
            clashes.append(f"GDS cell {name} is defined by {' and '.join(sorted(own))} "
                           f"({', '.join(path for side, path, _, _ in entries)})")
            continue
        if len(entries) > 1:
            digests = {cell_digest(layout, cell, known.setdefault(id(layout), {})) for _, _, layout, cell in entries}
            if len(digests) > 1:
                clashes.append(f"GDS cell {name} differs between {', '.join(path for _, path, _, _ in entries)}")
    if clashes:
        return

    merged = db.Layout()
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    for path in files:
        merged.read(path, options)
    merged.cleanup()
    names = {cell.name for cell in merged.each_cell()}
    expected = {name for name, entries in definitions.items() if any(side != "kit" for side, _, _, _ in entries)}
    if names != expected:
        sys.exit(f"FAIL the merged library holds {len(names)} cells, the views {len(expected)}")
    tops = sorted(cell.name for cell in merged.top_cells())
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    merged.write(out_path, save)
    print(f"{out_path}: {len(names)} cells from {len(files)} files, top cells {', '.join(tops)}")


# NETLISTS
# A module may be defined once in the merged netlist, and every master that an instance names must be a
# module of it, a kit cell or a named shared cell.
def merge_netlists(sides, kit_lefs, shared, out_path, clashes):
    kit_cells = set()
    for path in kit_lefs:
        kit_cells.update(re.findall(r"^MACRO\s+(\S+)", read_text(path), re.M))
    modules = {}
    masters = {}
    texts = []
    for side, paths in sides:
        for path in paths:
            if not path.endswith(".v"):
                continue
            text = read_text(path)
            texts.append(text)
            for name in re.findall(r"^\s*module\s+([\w$]+)", text, re.M):
                modules.setdefault(name, []).append(path)
            for master in re.findall(r"^\s*([\w$]+)\s+(?:\\\S+|[\w$\[\]]+)\s*\(", text, re.M):
                if master not in VERILOG_WORDS:
                    masters.setdefault(master, path)
    if not texts:
        sys.exit("FAIL no netlist given")
    for name, paths in sorted(modules.items()):
        if len(paths) > 1:
            clashes.append(f"Verilog module {name} is defined {len(paths)} times ({', '.join(paths)})")
    unresolved = sorted(master for master in masters if master not in modules and master not in kit_cells
                        and master not in shared)
    for master in unresolved:
        clashes.append(f"Verilog master {master} ({masters[master]}) is no module, kit cell or shared cell")
    if clashes:
        return
    with open(out_path, "w") as out:
        out.write("\n".join(texts))
    print(f"{out_path}: {len(modules)} modules ({', '.join(sorted(modules))}), {len(masters)} masters resolved")


# ABSTRACTS AND MODELS
# LEF macros and Liberty cells and libraries of one design must not be named by another.
def merge_names(sides, clashes):
    owners = {}
    for side, paths in sides:
        for path in paths:
            if path.endswith(".lef"):
                names = [("LEF macro", name) for name in re.findall(r"^MACRO\s+(\S+)", read_text(path), re.M)]
            elif path.endswith(".lib"):
                text = read_text(path)
                names = [("Liberty library", name) for name in re.findall(r"^\s*library\s*\(\s*\"?([\w$]+)", text, re.M)]
                names += [("Liberty cell", name) for name in re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)", text, re.M)]
            else:
                continue
            for kind, name in names:
                owners.setdefault((kind, name), []).append((side, path))
    for (kind, name), entries in sorted(owners.items()):
        sides_named = {side for side, _ in entries}
        if len(sides_named) > 1 or (kind == "Liberty library" and len(entries) > 1):
            clashes.append(f"{kind} {name} is named in {', '.join(path for _, path in entries)}")
    print(f"{len(owners)} LEF macro and Liberty names")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--side", nargs="+", action="append", required=True, metavar=("NAME", "FILE"),
                        help="a design's name and its views (.gds, .v, .lef, .lib)")
    parser.add_argument("--kit-gds", nargs="+", required=True)
    parser.add_argument("--kit-lef", nargs="+", required=True)
    parser.add_argument("--shared", nargs="*", default=[], help="cells that every design may hold as they are")
    parser.add_argument("--out", required=True, help="folder for the merged library and netlist")
    args = parser.parse_args()
    sides = [(side[0], side[1:]) for side in args.side]
    if len(sides) < 2 or any(not paths for _, paths in sides):
        sys.exit("FAIL give at least two designs, each with its views")
    os.makedirs(args.out, exist_ok=True)

    clashes = []
    merge_names(sides, clashes)
    merge_netlists(sides, args.kit_lef, set(args.shared), os.path.join(args.out, "merged.v"), clashes)
    merge_gds(sides, args.kit_gds, set(args.shared), os.path.join(args.out, "merged.gds"), clashes)
    for clash in clashes:
        print(f"CLASH {clash}")
    if clashes:
        sys.exit(f"merge: {len(clashes)} clashes between {', '.join(side for side, _ in sides)}")
    print(f"merge: no clash between {', '.join(side for side, _ in sides)}")


if __name__ == "__main__":
    main()
