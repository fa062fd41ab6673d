#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def fail(message):
    print(f"stream_gds: {message}", file=sys.stderr)
    sys.exit(1)


# Outline size of each LEF macro of class BLOCK, in um.
def block_macros(paths):
    blocks = {}
    for path in paths:
        macro = None
        block = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                    block = False
                elif macro and words[:2] == ["CLASS", "BLOCK"]:
                    block = True
                elif macro and block and words[:1] == ["SIZE"]:
                    blocks[macro] = (float(words[1]), float(words[3]))
    return blocks


# Lower-left corners of each master's placed components, in database units.
def def_placements(path, dbu):
    units = 1000
    placements = {}
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[:2] == ["END", "COMPONENTS"]:
                in_components = False
            elif in_components and words[0] == "-" and "(" in words:
                at = words.index("(")
                x = round(int(words[at + 1]) / units / dbu)
                y = round(int(words[at + 2]) / units / dbu)
                placements.setdefault(words[2], set()).add((x, y))
    return placements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--map", dest="layer_map", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF
    # The LEF files are named in full, since the technology's own LEF paths count from the DEF's folder.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.map_file = args.layer_map
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # The abstracts that the DEF placed are emptied and filled again from the cells' own GDS.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    # PLACEMENT OF BLOCKS
    # The DEF reader places a mirrored or turned block whose LEF gives no ORIGIN at the DEF location itself,
    # without the shift by its size, and it lines up an SRAM's GDS outline, which reaches 0.225 um below the
    # LEF's, with the DEF location instead of its origin. Each block instance is therefore put where its LEF
    # outline starts at its DEF location. An instance that matches no DEF location fails.
    placements = def_placements(args.def_file, layout.dbu)
    blocks = block_macros(args.lef)
    for inst in list(top.each_inst()):
        name = inst.cell.name
        if name not in blocks or name not in placements:
            continue
        width, height = (round(size / layout.dbu) for size in blocks[name])
        turn = db.Trans(inst.trans.rot, inst.trans.is_mirror(), 0, 0)
        outline = turn * db.Box(0, 0, width, height)
        corner = (outline.left + inst.trans.disp.x, outline.bottom + inst.trans.disp.y)
        origin = (inst.trans.disp.x, inst.trans.disp.y)
        near = [place for place in placements[name] if abs(place[0] - corner[0]) + abs(place[1] - corner[1]) <= 1000]
        if not near and origin in placements[name]:
            near = [origin]
        if not near:
            fail(f"{name} at {origin[0]} {origin[1]} matches no placement in {args.def_file}")
        place = near[0]
        inst.trans = db.Trans(inst.trans.rot, inst.trans.is_mirror(), place[0] - outline.left, place[1] - outline.bottom)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != args.top]
    # The kit's SRAM layouts hold empty placeholder cells of their own bit array.
    empty = [name for name in empty if not name.startswith("RM_IHPSG13_1P_BITKIT_")]
    if empty:
        fail(f"cells without a layout: {' '.join(sorted(empty))}")
    orphans = [cell.name for cell in result.each_cell() if cell.name != args.top and cell.parent_cells() == 0]
    if orphans:
        fail(f"cells outside the top cell: {' '.join(sorted(orphans))}")
    result.write(args.out)
    print(f"stream_gds: wrote {args.out} with {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
