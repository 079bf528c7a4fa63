"""Writes the hand-off folder's manifest: each file, what wrote it, and the commit of the sources."""
import argparse
import fnmatch
import hashlib
import os
import subprocess
import sys

# Origin of each file: the command and stage that wrote it
ORIGINS = [
    ("{top}.gds", "the flow's GDS merge (make top-final, KLayout with flow/top/gds.py), checked and "
                  "copied by make handoff"),
    ("{top}.lef", "make handoff: write_abstract_lef in the layout tool (flow/handoff/abstract.tcl) from the "
                  "final top database"),
    ("{top}_*.lib", "make handoff: write_timing_model in the layout tool (flow/handoff/model.tcl), one "
                    "corner a session, functional mode"),
    ("{top}.*.*.sdc", "make handoff: flow/handoff/flatten_sdc.tcl, with mean clock arrivals measured on "
                      "the final top (flow/handoff/block.tcl)"),
    ("{top}.v", "the top's final stage (make top-final, flow/top/final.tcl), copied by make handoff"),
    ("{top}.spef", "the top's final stage (make top-final, flow/top/final.tcl), copied by make handoff"),
    ("{top}.odb", "the top's final stage (make top-final, flow/top/final.tcl), copied by make handoff"),
    ("{top}.def", "the top's final stage (make top-final, flow/top/final.tcl), copied by make handoff"),
    ("{tile}.v", "make handoff: write_verilog in the layout tool (flow/handoff/netlist.tcl) from the "
                 "final tile database"),
    ("{tile}.lef", "the tile's views (make tile-views, flow/tile/abstract.tcl), copied by make handoff"),
    ("{tile}_*.lib", "the tile's views (make tile-views, flow/tile/views.tcl), copied by make handoff"),
    ("{tile}.gds", "the tile's GDS (make tile-final, flow/common/def_to_gds.py), copied by make handoff"),
    ("{tile}.spef", "the tile's final stage (make tile-final, flow/tile/final.tcl), copied by make handoff"),
    ("{tile}.odb", "the tile's final stage (make tile-final, flow/tile/final.tcl), copied by make handoff"),
    ("{tile}.def", "the tile's final stage (make tile-final, flow/tile/final.tcl), copied by make handoff"),
    ("finkel_*.scan_chains.txt", "the level's stitch stage after the clock tree (flow/*/stitch.tcl), copied by "
                                 "make handoff"),
]

# The derivative's views are renamed on the way (flow/handoff/rename.py), and its databases are read again
# from the renamed DEF.
RENAMED_ORIGINS = {
    "{top}.gds": "the flow's GDS merge (make top-final, KLayout with flow/top/gds.py), copied, renamed and "
                 "checked by make handoff",
    "{top}.lef": "make handoff: write_abstract_lef in the layout tool (flow/handoff/abstract.tcl) from the "
                 "final top database, renamed",
    "{top}.odb": "make handoff: read_def in the layout tool (flow/handoff/database.tcl) from {top}.def",
    "{tile}.v": "make handoff: write_verilog in the layout tool (flow/handoff/netlist.tcl) from the "
                "final tile database, renamed",
    "{tile}.odb": "make handoff: read_def in the layout tool (flow/handoff/database.tcl) from {tile}.def",
}
COPIED = ("copied by make handoff", "copied and renamed by make handoff")


NOTES = """\
Notes
- The SRAM fakeram7_256x34 has no layout in the kit. It is an empty cell in {top}.gds, a black box
  to be filled or abstracted by the integrator.
- ASAP7 has one set of extraction rules, so each SPEF holds the one extraction corner and serves SS, TT
  and FF alike.
- The timing models cover the functional mode only. The shift and capture modes are given as SDC for
  timing the block's netlist with its SPEF.
- The SRAM has a typical view only. The models and the block's own timing read it at every corner, under
  the SDC's derate of 0.90 and 1.10.
- clk_axi is generated inside the block from clk_core by a clock gate (enable clk_axi_en). The models
  relate the AXI4-Lite ports to clk_core. An integrator defines clk_axi beside clk_core on the clock
  port and times the AXI4-Lite ports against it.
- Each SDC file is for one mode and corner. Port delays refer to a virtual twin of each clock (CLOCK_io)
  whose source latency is the mean clock arrival at the block's registers at that corner.
- {tile}.scan_chains.txt lists the flops of a tile's chains 0 and 1 in order from scan_in. Tile t
  holds them as chains 2t and 2t+1 under u_tile_t. {top}.scan_chains.txt lists chains 16 and 17.
  Every flop drives the next one's SI from its QN, so a chain inverts when its length is odd.
- The netlists hold scan flops, taps and fillers. {tile}.v is written from the tile's database
  because the tile's final netlist leaves taps and fillers out.
"""

RENAMED_NOTE = """\
- The layouts name the levels finkel_top and finkel_tile. Every view here names them {top} and
  {tile} instead: LEF macros, Liberty libraries and cells, GDS cells, Verilog modules and the masters
  of the top's instances, DEF and SPEF designs and masters, and the SDC's current_design. The GDS cells
  that the GDS writers made (vias) take the name of the level that holds them as a prefix, and the kit's
  cells keep the kit's names, so these views can share one library with the base design's.
"""


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                            text=True, check=True).stdout
    return head + ("-dirty" if status.strip() else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="finkel_top")
    parser.add_argument("--tile", default="finkel_tile")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    renamed = (args.top, args.tile) != ("finkel_top", "finkel_tile")
    names = {"top": args.top, "tile": args.tile}
    origins = []
    for pattern, text in ORIGINS:
        if renamed and "scan_chains" not in pattern:
            text = RENAMED_ORIGINS.get(pattern, text.replace(*COPIED))
        origins.append((pattern.format(**names), text.format(**names)))
    notes = NOTES.format(**names) + (RENAMED_NOTE.format(**names) if renamed else "")

    lines = [f"{args.top} hand-off", "", f"Sources: commit {commit()}",
             "Generated by make handoff (flow/handoff/manifest.py).", "", "File  Bytes  SHA-256  Written by", ""]
    for name in args.files:
        path = os.path.join(args.dir, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"missing or empty: {path}")
        origin = next((text for pattern, text in origins if fnmatch.fnmatch(name, pattern)), None)
        if origin is None:
            sys.exit(f"no origin known for {name}")
        lines.append(f"{name}  {os.path.getsize(path)}  {sha256(path)}")
        lines.append(f"    {origin}")
    lines += ["", notes]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{args.out}: {len(args.files)} files")


if __name__ == "__main__":
    main()
