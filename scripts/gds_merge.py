#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell and SRAM layouts in place of their abstracts."""

import argparse
import re
import sys

import klayout.db as db

from keepout import def_keepout


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True,
                        help="technology LEF first, then the cell and macro LEFs the layout was made with")
    parser.add_argument("--gds", action="append", required=True, help="layout of cells and macros")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--out", required=True, help="GDS to write")
    parser.add_argument("--allow-empty", default=r"RM_IHPSG13_\dP_BITKIT_",
                        help="cells that may stay empty (the SRAMs' placeholder cells)")
    return parser.parse_args()


def used_vias(def_file):
    """Names of the vias that the DEF's wiring uses, from its own VIAS section or the LEF."""
    names = set()
    in_nets = False
    with open(def_file) as text:
        for line in text:
            if re.match(r"\s*(SPECIALNETS|NETS)\s", line):
                in_nets = True
            elif re.match(r"\s*END\s+(SPECIALNETS|NETS)", line):
                in_nets = False
            elif in_nets:
                # a via follows the last point of a segment: ( x y ) NAME
                for name in re.findall(r"\)\s+([A-Za-z_][\w\[\]\.]*)", line):
                    if name not in ("NEW", "RECT", "MASK", "VIRTUAL"):
                        names.add(name)
    return names


def die_layer(map_path):
    """The GDS layer and datatype of the DEF's die area in the kit's layer map."""
    for line in open(map_path):
        words = line.split()
        if len(words) >= 4 and words[0] == "DIEAREA":
            return int(words[2]), int(words[3])
    raise SystemExit(f"error: no DIEAREA in {map_path}")


def main():
    args = parse_arguments()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    # Only the LEFs named here: a DEF read with the LEFs of its own folder loses its vias
    # without an error when that folder holds other ones.
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}")

    # Via cells come from the LEF and DEF. Every other cell is an abstract to replace.
    abstracts = set()
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        abstracts.add(cell.name)
        cell.clear()

    for gds in args.gds:
        layout.read(gds)
        print(f"merged {gds}")

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top.name).copy_tree(top)

    # The die boundary is drawn as the block's outline, without the fuse keep-out, which is the chip's.
    left, bottom, right, keepout_top = def_keepout(args.def_file)
    keepout = db.Region(db.DBox(left, bottom, right, keepout_top).to_itype(merged.dbu))
    boundary_number, boundary_datatype = die_layer(args.map)
    boundary = merged.find_layer(boundary_number, boundary_datatype)
    if boundary is None:
        print(f"error: no die boundary on {boundary_number}/{boundary_datatype}")
        return 1
    shapes = merged.top_cell().shapes(boundary)
    outline = db.Region(shapes) - keepout
    shapes.clear()
    shapes.insert(outline)
    print(f"die boundary without the keep-out x >= {left:.2f}, y <= {keepout_top:.2f} um")

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in merged.each_cell():
        if not cell.is_empty():
            continue
        if allowed is not None and allowed.match(cell.name):
            continue
        print(f"error: cell {cell.name} has no layout")
        errors += 1

    via_cells = {cell.name for cell in merged.each_cell() if cell.name.startswith("VIA_")}
    for via in sorted(used_vias(args.def_file)):
        if f"VIA_{via}" not in via_cells and via not in via_cells:
            print(f"error: via {via} of the DEF is missing from the layout")
            errors += 1

    placed = sum(1 for _ in merged.top_cell().each_inst())
    print(f"{len(abstracts)} cell abstracts replaced, {placed} instances in {top.name}")
    if errors:
        print(f"{errors} errors, nothing written")
        return 1

    merged.write(args.out)
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
