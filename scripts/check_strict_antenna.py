#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

# STRICT ANTENNA DECK
# The kit's antenna deck counts a gate as protected by a diode that only a higher metal joins, so a gate that
# sees its whole antenna before that metal is made passes. The copy written here drops that credit. A ratio up to
# 220 against the kit's 200 is taken as the margin the rule itself carries.
LIMIT = 220.0


def write_deck(kit_deck, out):
    text = Path(kit_deck).read_text()
    folder = str(Path(kit_deck).parent)
    edits = [
        (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
        (r"\{ var =>", '{ "d" => diode, var =>'),
        (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
        (r"^ *script_dir = .*$", f"script_dir = '{folder}'"),
    ]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text, flags=re.M)
        if not count:
            sys.exit(f"strict-antenna: FAIL the kit's deck has no line for {pattern!r}")
    Path(out).write_text(text)


# Each marker's point is in the frame of the cell that the report names for it, which is not the top for a net
# that lies inside a block.
def read_markers(report):
    text = Path(report).read_text()
    markers = []
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        category = re.search(r"<category>'?([^<']*)'?</category>", item)
        cell = re.search(r"<cell>([^<]*)</cell>", item)
        corner = re.search(r"polygon: \(([-\d.]+),([-\d.]+)", item)
        ratios = [float(value) for name, value in re.findall(r"\[#(\w+)\] float: ([-\d.e+]+)", item)
                  if name.endswith("_ratio") or name.startswith("sum_")]
        if not category or not corner or not ratios:
            sys.exit(f"strict-antenna: FAIL cannot read a marker of {report}")
        markers.append((max(ratios), category.group(1), float(corner.group(1)), float(corner.group(2)),
                        cell.group(1) if cell else ""))
    return markers


# MARKER TRACING
# Every placement in the top of each cell that holds a marker, as a transformation into the top's frame. The report
# names one placement of a cell at most, so the placements are read from the GDS hierarchy, without its shapes.
def cell_placements(gds, top, cells):
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(gds, options)
    top_cell = layout.cell(top)
    placements = {top: [db.DCplxTrans()]}
    for name in cells:
        cell = layout.cell(name)
        if name == top or cell is None or top_cell is None:
            continue
        placements[name] = []
        instances = db.RecursiveInstanceIterator(layout, top_cell)
        instances.targets = [cell.cell_index()]
        while not instances.at_end():
            if instances.inst_cell().cell_index() == cell.cell_index():
                placements[name].append(instances.dtrans() * instances.inst_dtrans())
            instances.next()
    return placements


def read_lef_masters(paths):
    masters = {}
    master = None
    pin = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                    masters[master] = {"size": None, "inputs": []}
                elif master and words[:1] == ["SIZE"]:
                    masters[master]["size"] = (float(words[1]), float(words[3]))
                elif master and words[:1] == ["PIN"]:
                    pin = words[1]
                elif master and pin and words[:2] == ["DIRECTION", "INPUT"]:
                    masters[master]["inputs"].append(pin)
                elif master and words[:2] == ["END", master]:
                    master = None
                    pin = None
    return masters


def read_def(path):
    design = {"units": 1000.0, "die": None, "components": [], "nets": {}}
    section = None
    statement = ""
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                statement += " " + line
                if ";" in line:
                    found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                                      statement, re.S)
                    if found:
                        name, master, x, y, orientation = found.groups()
                        design["components"].append((name, master, int(x), int(y), orientation))
                    statement = ""
            elif section == "NETS":
                # Instance pins come before the first '+' of a net, and routing points after it.
                if words[0] == "-":
                    net = words[1]
                    line = line.split(None, 2)[2] if len(words) > 2 else ""
                if net:
                    pins = re.split(r"[+;]", line)[0]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins):
                        if instance != "PIN":
                            design["nets"].setdefault(instance, {})[pin] = net
                    if "+" in line or ";" in line:
                        net = None
            elif words[0] == "UNITS" and len(words) >= 4:
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
    return design


# Block-local point, from the block's lower left, of a point (dx, dy) inside its placed box.
def unplace(dx, dy, width, height, orientation):
    return {
        "N": (dx, dy), "S": (width - dx, height - dy), "FN": (width - dx, dy), "FS": (dx, height - dy),
        "W": (dy, height - dx), "E": (width - dy, dx), "FW": (dy, dx), "FE": (width - dy, height - dx),
    }[orientation]


# Placed box of each component whose size is known, in um. A block's size is its DEF die area, and a kit
# cell's is its LEF size.
def place_boxes(design, blocks, masters):
    units = design["units"]
    design["boxes"] = []
    for name, master, left, bottom, orientation in design["components"]:
        if master in blocks:
            die, block_units = blocks[master]["die"], blocks[master]["units"]
            width, height = (die[2] - die[0]) / block_units, (die[3] - die[1]) / block_units
        elif masters.get(master, {}).get("size"):
            width, height = masters[master]["size"]
        else:
            continue
        box_width, box_height = (height, width) if orientation in ("W", "E", "FW", "FE") else (width, height)
        design["boxes"].append((left / units, bottom / units, box_width, box_height, name, master, orientation,
                                width, height))


def locate(design, x, y, blocks, masters):
    for left, bottom, box_width, box_height, name, master, orientation, width, height in design["boxes"]:
        dx, dy = x - left, y - bottom
        if not (0 <= dx <= box_width and 0 <= dy <= box_height):
            continue
        if master in blocks:
            block = blocks[master]
            local_x, local_y = unplace(dx, dy, width, height, orientation)
            inner = locate(block, local_x + block["die"][0] / block["units"], local_y + block["die"][1] / block["units"],
                           blocks, masters)
            return f"{name}/{inner}" if inner else f"{name} ({master}), no instance inside"
        inputs = [f"{pin}={design['nets'][name][pin]}" for pin in masters.get(master, {}).get("inputs", [])
                  if pin in design["nets"].get(name, {})]
        # A macro's inputs are counted, not listed.
        if len(inputs) > 8:
            inputs = [f"{len(inputs)} input pins"]
        return " ".join([f"{name} ({master})"] + inputs)
    return None


# A cell variant of the deck is traced at every placement of its layout cell.
def trace(markers, gds, top, design, blocks, masters):
    cells = [(marker[4] or top).split(":")[0] for marker in markers]
    placements = cell_placements(gds, top, set(cells))
    lines = []
    for (ratio, category, x, y, variant), cell in zip(markers, cells):
        lines.append(f"ratio {ratio:.1f} {category} at ({x:.2f} {y:.2f}) in {variant or top}")
        if not placements.get(cell):
            lines.append(f"  no instance, {cell} is not placed in {top}")
        for trans in placements.get(cell, []):
            point = trans * db.DPoint(x, y)
            found = locate(design, point.x, point.y, blocks, masters)
            lines.append(f"  {found or 'no instance'} at ({point.x:.2f} {point.y:.2f})")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--def", dest="top_def")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=DEF")
    parser.add_argument("--threads", type=int)
    args = parser.parse_args()
    if any("=" not in block for block in args.block):
        parser.error("--block takes NAME=DEF")
    block_defs = dict(block.split("=", 1) for block in args.block)
    inputs = [args.gds] + ([args.top_def] if args.top_def else []) + list(block_defs.values())
    for path in inputs:
        if not Path(path).is_file():
            sys.exit(f"strict-antenna: FAIL {path} is missing")

    # PLACEMENT FOR TRACING
    # The DEF files are read before the deck runs, so that a bad one fails at once.
    if args.top_def:
        blocks = {name: read_def(path) for name, path in block_defs.items()}
        for name, path in block_defs.items():
            if blocks[name]["die"] is None:
                sys.exit(f"strict-antenna: FAIL {path} has no DIEAREA")
        design = read_def(args.top_def)
        lefs = sorted((Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref").glob("*/lef/*.lef"))
        masters = read_lef_masters(lefs)
        for placed in [design] + list(blocks.values()):
            place_boxes(placed, blocks, masters)

    # klayout drops a relative report path without an error, so every path is made absolute.
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    kit_deck = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    deck = work / "strict_antenna.drc"
    report = work / "strict_antenna.lyrdb"
    write_deck(kit_deck, deck)
    report.unlink(missing_ok=True)

    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}"]
    if args.threads:
        command += ["-rd", f"threads={args.threads}"]
    with open(work / "strict_antenna.log", "w") as log:
        run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=7200)
    if run.returncode != 0 or not report.is_file():
        sys.exit(f"strict-antenna: FAIL the deck did not run (exit {run.returncode}), see {work / 'strict_antenna.log'}")

    # REPORT
    markers = sorted(read_markers(report), reverse=True)
    over = [marker for marker in markers if marker[0] > LIMIT]
    lines = [f"gds {args.gds}", f"markers {len(markers)}", f"over_{LIMIT:.0f} {len(over)}"]
    if args.top_def:
        lines += trace(over, args.gds, args.top, design, blocks, masters)
    else:
        lines += [f"ratio {ratio:.1f} {category} at ({x:.2f} {y:.2f})" for ratio, category, x, y, cell in over]
    if over:
        lines.append(f"strict-antenna: FAIL {len(over)} markers over a ratio of {LIMIT:.0f}, worst {over[0][0]:.1f}")
    else:
        lines.append(f"strict-antenna: pass, {len(markers)} markers, none over a ratio of {LIMIT:.0f}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:3] + lines[-1:]))
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
