"""Renames the levels in a written hand-off view, so that a derivative's views can share a library with the base's."""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"FAIL {message}")


def name_map(pairs):
    names = {}
    for pair in pairs:
        old, _, new = pair.partition("=")
        if not old or not new:
            fail(f"bad --map {pair}, expected OLD=NEW")
        names[old] = new
    return names


# TEXT VIEWS
# LEF, Liberty, Verilog, DEF and SPEF name the levels as whole identifiers (MACRO, FOREIGN, library and cell
# groups, module and instance masters, DESIGN, component masters, *DESIGN and *D). A name is replaced only
# where no identifier character touches it, so that nets and instances that merely contain it stay.
def rename_text(args):
    names = name_map(args.map)
    pattern = re.compile(r"(?<![\w$\\])(" + "|".join(re.escape(old) for old in names) + r")(?![\w$])")
    text = open(args.input).read()
    counts = dict.fromkeys(names, 0)

    def replace(match):
        counts[match.group(1)] += 1
        return names[match.group(1)]

    text = pattern.sub(replace, text)
    absent = [old for old, count in counts.items() if count == 0]
    if absent:
        fail(f"{args.input}: no {', '.join(absent)} to rename")
    open(args.output, "w").write(text)
    print(f"{args.output}: " + ", ".join(f"{old} to {names[old]} {count} times" for old, count in counts.items()))


# GDS
# A cell's content: its shapes by layer and datatype, and its instances by placement and by the content of
# the cell that each one places, so that copies of a cell under other names compare equal
def cell_digest(layout, cell, known=None):
    import hashlib

    known = {} if known is None else known
    if cell.cell_index() in known:
        return known[cell.cell_index()]
    lines = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        lines += [f"{info.layer}/{info.datatype} {shape}" for shape in cell.shapes(index).each()]
    for instance in cell.each_inst():
        child = cell_digest(layout, layout.cell(instance.cell_index), known)
        lines.append(f"{child} {instance.cplx_trans} {instance.a} {instance.b} {instance.na} {instance.nb}")
    known[cell.cell_index()] = hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()
    return known[cell.cell_index()]


# The mapped cells take their new names. Every other cell is either a kit cell, which must match the kit's
# own layout and keeps the kit's name, a cell that may be shared as it is (the SRAM's empty cell), or a cell
# that the GDS writers made (vias, and the copies that a merge names NAME$1), which takes the name of the
# level that holds it as a prefix.
def rename_gds(args):
    import klayout.db as db

    names = name_map(args.map)
    layout = db.Layout()
    layout.read(args.input)
    for old, new in names.items():
        if not layout.has_cell(old):
            fail(f"{args.input}: no cell {old}")
        if layout.has_cell(new):
            fail(f"{args.input}: holds {new} already")

    # The kit's layouts are held, since a cell lives only as long as its layout.
    libraries = []
    kit_cells = {}
    for path in args.kit:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        for cell in library.each_cell():
            kit_cells[cell.name] = (library, cell)
    if not kit_cells:
        fail("no kit cells read")

    # A cell belongs to the innermost mapped level above it, so the smaller levels are taken first.
    owner = {}
    levels = [layout.cell(layout.cell_by_name(old)) for old in names]
    for level in sorted(levels, key=lambda cell: len(cell.called_cells())):
        for index in level.called_cells():
            owner.setdefault(index, names[level.name])

    merged = renamed = 0
    plan = []
    for cell in list(layout.each_cell()):
        if cell.name in names or cell.name in args.keep:
            continue
        base = re.sub(r"\$\d+$", "", cell.name)
        if base in kit_cells:
            library, kit_cell = kit_cells[base]
            if cell_digest(layout, cell) != cell_digest(library, kit_cell):
                fail(f"{args.input}: {cell.name} differs from the kit's {base}")
            if cell.name != base:
                plan.append(("merge", cell.cell_index(), base))
            continue
        if cell.cell_index() not in owner:
            fail(f"{args.input}: {cell.name} lies under no renamed level")
        plan.append(("rename", cell.cell_index(), f"{owner[cell.cell_index()]}_{base}"))

    # Copies of a kit cell point to the kit's cell where the layout has one, and take its name otherwise.
    # Instances are kept as values, since a reference to one goes stale once its cell's list changes.
    instance_counts = {old: layout.cell(layout.cell_by_name(old)).child_instances() for old in names}
    for action, index, target in plan:
        cell = layout.cell(index)
        if action == "merge" and layout.has_cell(target):
            target_index = layout.cell_by_name(target)
            placed = []
            for parent_index in cell.each_parent_cell():
                parent = layout.cell(parent_index)
                placed += [(parent, instance.cell_inst.dup(), instance.prop_id) for instance in parent.each_inst()
                           if instance.cell_index == index]
            layout.delete_cell(index)
            for parent, array, properties in placed:
                array.cell_index = target_index
                parent.insert(array, properties)
            merged += 1
            continue
        if layout.has_cell(target):
            fail(f"{args.input}: {cell.name} would take {target}, which exists")
        cell.name = target
        renamed += 1
    for old, new in names.items():
        level = layout.cell(layout.cell_by_name(old))
        if level.child_instances() != instance_counts[old]:
            fail(f"{args.input}: {old} holds {level.child_instances()} instances after renaming, "
                 f"{instance_counts[old]} before")
        level.name = new

    allowed = tuple(f"{new}_" for new in names.values())
    left = [cell.name for cell in layout.each_cell()
            if cell.name not in kit_cells and cell.name not in args.keep and cell.name not in names.values()
            and not cell.name.startswith(allowed)]
    if left:
        fail(f"{args.input}: cells left with their own names: {', '.join(sorted(left)[:10])}")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"{args.output}: " + ", ".join(f"{old} to {new}" for old, new in names.items())
          + f", {renamed} generated cells prefixed, {merged} copies of kit cells merged into the kit's own")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    text = commands.add_parser("text", help="LEF, Liberty, Verilog, DEF or SPEF")
    gds = commands.add_parser("gds")
    for command in (text, gds):
        command.add_argument("--in", dest="input", required=True)
        command.add_argument("--out", dest="output", required=True)
        command.add_argument("--map", action="append", required=True, metavar="OLD=NEW")
    gds.add_argument("--kit", nargs="+", required=True, help="the kit's cell layouts")
    gds.add_argument("--keep", nargs="*", default=[], help="cells shared as they are")
    args = parser.parse_args()
    {"text": rename_text, "gds": rename_gds}[args.command](args)


if __name__ == "__main__":
    main()
