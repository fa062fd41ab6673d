#!/usr/bin/env python3
import argparse
import os

import klayout.db as db

METAL2 = (10, 0)
METAL3 = (30, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)

# The DEF pair beside this script places the same cells at the same points.
DIODE_X = 1000.0
BLOCK_SIZE = (1001.44, 11.34)
BLOCK_ORIGIN = (5.0, 4.0)


def draw(cell, layer, left, bottom, right, top):
    cell.shapes(cell.layout().layer(*layer)).insert(db.DBox(left, bottom, right, top))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # KIT CELLS
    layout = db.Layout()
    layout.read(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"))
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")

    # BLOCK
    block = layout.create_cell("long_wire_block")
    block.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))
    block.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(DIODE_X, 0)))

    # Inverter input to a 1 mm Metal2 wire
    draw(block, VIA1, 0.3725, 1.59, 0.5625, 1.78)
    draw(block, METAL2, 0.3225, 1.585, 999.5, 1.785)

    # Diode joined on Metal3 only
    draw(block, VIA1, DIODE_X + 0.585, 2.285, DIODE_X + 0.775, 2.475)
    draw(block, METAL2, DIODE_X + 0.535, 2.235, DIODE_X + 0.825, 2.525)
    draw(block, VIA2, DIODE_X + 0.585, 2.285, DIODE_X + 0.775, 2.475)
    draw(block, VIA2, 999.26, 1.59, 999.45, 1.78)
    draw(block, METAL3, 999.21, 1.54, DIODE_X + 0.875, 2.575)

    # TOP
    # The block is placed turned by 180 degrees (DEF orientation S), so its DEF location is its outline's lower left.
    top = layout.create_cell("long_wire")
    width, height = BLOCK_SIZE
    x, y = BLOCK_ORIGIN
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DTrans.R180, x + width, y + height)))

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell("long_wire").copy_tree(top)
    result.write(args.out)


if __name__ == "__main__":
    main()
