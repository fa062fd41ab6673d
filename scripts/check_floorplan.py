#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

DATA = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
TAG = "RM_IHPSG13_1P_256x64_c2_bm_bist"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
UNPLACED_KINDS = ("sg13g2_fill", "sg13g2_decap")
TOLERANCE_PCT = 2.0

# TOP
BANK = "l2c_bank"
BANK_LEF = "build/l2c_bank/views/l2c_bank.lef"
TOP_ASPECT = 1.5
CHANNEL_LIMIT_UM = 40.0
EDGE_TOLERANCE_UM = 1.0
# The two clock pins stand side by side at the stem's middle.
CLOCK_PIN_OFFSET_UM = 20.0
TOP_SIGNAL_LAYER = "TopMetal1"
# Orientations in DEF's names: R0 is N, MY is FN, MX is FS and R180 is S.
BANK_PLAN = {
    "u_bank0": ("north", "west", "N"),
    "u_bank1": ("north", "east", "FN"),
    "u_bank2": ("south", "west", "FS"),
    "u_bank3": ("south", "east", "S"),
}
# The northern banks stand either side of the central channel, and the top's own rows lie between them and the
# west and east edges. Only the sides named here are plain channels to the die's edge.
EDGE_CHANNELS = {
    "u_bank0": ("north",),
    "u_bank1": ("north",),
    "u_bank2": ("south", "west"),
    "u_bank3": ("south", "east"),
}
PORT_GROUPS = [
    ("core 0", "west", ["core0_req_*", "core0_rsp_*", "core0_snp_*"]),
    ("core 1", "west", ["core1_req_*", "core1_rsp_*", "core1_snp_*"]),
    ("core 2", "east", ["core2_req_*", "core2_rsp_*", "core2_snp_*"]),
    ("core 3", "east", ["core3_req_*", "core3_rsp_*", "core3_snp_*"]),
    ("memory", "south", ["mem_aw*", "mem_w*", "mem_b*", "mem_ar*", "mem_r*"]),
    ("register", "south", ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]),
    ("clock", "south", ["clk_core", "clk_reg"]),
    ("reset", "south", ["rst_core_n", "rst_reg_n"]),
    ("scan", "south", ["scan_en", "scan_mode", "scan_in*", "scan_out*"]),
]


# SETTINGS
def settings(path):
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2).strip("{}").split()
    return found


def number(config, name):
    if name not in config:
        raise SystemExit(f"check_floorplan: setting {name} is missing")
    return float(config[name][0])


# VIEWS
def lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"]:
                classes[macro] = words[1]
    return sizes, classes


def kit_lefs():
    kit = Path("build/kit/kit.tcl")
    if not kit.is_file():
        raise SystemExit("check_floorplan: build/kit/kit.tcl is missing; run make kit")
    text = kit.read_text()
    cell = re.search(r"set kit_cell_lef (\S+)", text).group(1)
    srams = re.search(r"set kit_sram_lefs \{([^}]*)\}", text).group(1).split()
    return [cell, *srams]


def unescape(name):
    return name.replace("\\", "")


# DEF
def oriented(x, y, orient):
    turns = {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FE": (-y, -x), "FW": (y, x)}
    return turns[orient]


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"die": die, "components": {}, "pins": {}, "nets": {}}

    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in (block.group(1).split(";") if block else []):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, status, int(x) / units, int(y) / units, orient)
        elif entry.strip().startswith("-"):
            raise SystemExit(f"check_floorplan: unplaced or unread component: {entry.strip()[:80]}")

    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (block.group(1).split(";") if block else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        shape = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        at = (int(place.group(2)) / units, int(place.group(3)) / units) if place else None
        box = None
        if place and shape:
            corners = [oriented(int(x) / units, int(y) / units, place.group(4)) for x, y in (shape.group(1, 2), shape.group(3, 4))]
            box = (at[0] + min(c[0] for c in corners), at[1] + min(c[1] for c in corners),
                   at[0] + max(c[0] for c in corners), at[1] + max(c[1] for c in corners))
        elif place:
            box = (*at, *at)
        design["pins"][unescape(name.group(1))] = {
            "layer": layer.group(1) if layer else None,
            "at": at,
            "box": box,
            "use": use.group(1) if use else "SIGNAL",
        }

    block = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (block.group(1).split(";") if block else []):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            design["nets"][unescape(name.group(1))] = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    return design


def write_def(database):
    out = Path(tempfile.mkdtemp()) / "placed.def"
    script = out.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_def {out}\n")
    command = os.environ.get("OPENROAD", "openroad -threads 4 -no_splash -exit").split() + [str(script)]
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode != 0 or not out.is_file():
        raise SystemExit(f"check_floorplan: could not write the DEF of {database}\n{run.stdout}{run.stderr}")
    return out


# CHECKS
def check(design, config, sizes, classes):
    failures = []
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    components = design["components"]

    # Outline
    aspect = number(config, "aspect_ratio")
    if abs(width / height - aspect) > 0.02:
        failures.append(f"outline {width:.1f} x {height:.1f} um is not {aspect}:1")

    # Utilization
    cells = 0.0
    macros = 0.0
    for master, *_ in components.values():
        if master not in sizes:
            failures.append(f"no LEF size for {master}")
            continue
        area = sizes[master][0] * sizes[master][1]
        if classes.get(master) == "BLOCK":
            macros += area
        elif not master.startswith(UNPLACED_KINDS):
            cells += area
    growth = number(config, "post_place_growth") if config.get("stage") == ["place"] else 1.0
    target = 100 * number(config, "utilization")
    utilization = 100 * cells * growth / (width * height - macros)
    if abs(utilization - target) > TOLERANCE_PCT:
        failures.append(f"utilization {utilization:.1f}% (cells {cells:.0f} um2 x {growth}) is outside {target:.0f} +- {TOLERANCE_PCT:.0f}%")

    # Macros and halos
    halo = number(config, "macro_halo")
    boxes = {}
    for name, (master, status, x, y, orient) in components.items():
        if classes.get(master) != "BLOCK":
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes[name] = (master, orient, x, y, x + w, y + h)
        if status not in ("FIXED", "FIRM"):
            failures.append(f"macro {name} is {status}, not fixed")
        if x < x0 or y < y0 or x + w > x1 + 1e-6 or y + h > y1 + 1e-6:
            failures.append(f"macro {name} lies outside the die")
    data = sorted(name for name, box in boxes.items() if box[0] == DATA)
    tags = [name for name, box in boxes.items() if box[0] == TAG]
    if len(data) != 2 or len(tags) != 1:
        failures.append(f"expected two data macros and one tag macro, found {data} and {tags}")
    else:
        for name in data:
            if boxes[name][1] != "N":
                failures.append(f"data macro {name} has orientation {boxes[name][1]}, not R0 (pins facing south)")
            if abs(boxes[name][5] - y1) > 1.0:
                failures.append(f"data macro {name} is not flush with the north edge")
        pattern = config.get("data_low_pattern", ["*"])[0]
        low = [name for name in data if fnmatch.fnmatchcase(name, pattern)]
        if len(low) != 1:
            failures.append(f"no single data macro matches {pattern}")
        elif boxes[low[0]][2] > min(box[2] for name, box in boxes.items() if name in data):
            failures.append(f"data macro {low[0]} (bits [63:0]) is not on the west")
        tag = boxes[tags[0]]
        if tag[1] != "FS":
            failures.append(f"tag macro {tags[0]} has orientation {tag[1]}, not MX (pins facing north)")
        if abs((tag[2] + tag[4]) / 2 - (x0 + x1) / 2) > 2.0:
            failures.append(f"tag macro {tags[0]} is not centred")
        band = min(boxes[name][3] for name in data) - tag[5]
        if not 80.0 <= band <= 120.0:
            failures.append(f"the band between the tag and data pin rows is {band:.1f} um, not about 100 um")
    for name, (master, status, x, y, orient) in components.items():
        if classes.get(master) == "BLOCK" or master not in sizes:
            continue
        w, h = sizes[master]
        for macro, (_, _, mx0, my0, mx1, my1) in boxes.items():
            if x < mx1 + halo - 1e-6 and x + w > mx0 - halo + 1e-6 and y < my1 + halo - 1e-6 and y + h > my0 - halo + 1e-6:
                failures.append(f"cell {name} lies within the halo of {macro}")
                break

    # Pins
    clock = config.get("clock_pin_layer", ["?"])[0]
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        px, py = pin["at"]
        if abs(py - y0) > 1.0:
            failures.append(f"pin {name} is not on the south edge")
        if name == "clk_core":
            if pin["layer"] != clock:
                failures.append(f"clock pin is on {pin['layer']}, not {clock}")
            if abs(px - (x0 + x1) / 2) > 1.0:
                failures.append("clock pin is not at the middle of the south edge")

    # Routing layers
    low, high = config["signal_layers"][0].split("-")
    if LAYERS.index(high) > LAYERS.index("Metal5"):
        failures.append(f"signal layers reach {high}, above Metal5")
    for name, pin in design["pins"].items():
        if pin["use"] == "SIGNAL" and pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(high):
            failures.append(f"pin {name} is on {pin['layer']}, above {high}")

    # Scan chains
    chains = int(config.get("scan_count", ["0"])[0])
    nets_of = {}
    for net, pins in design["nets"].items():
        for comp, pin in pins:
            nets_of.setdefault((comp, pin), []).append(net)

    def buffered(net, inward):
        seen = set()
        pending = [net]
        reached = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for comp, pin in design["nets"][current]:
                master = components.get(comp, ("",))[0]
                if master.startswith("sg13g2_buf"):
                    if inward and pin == "A":
                        pending += nets_of.get((comp, "X"), [])
                    if not inward and pin == "X":
                        pending += nets_of.get((comp, "A"), [])
                elif master.startswith("sg13g2_sdf"):
                    reached.add(pin)
        return reached

    heads = set()
    tails = set()
    for (comp, pin), nets in nets_of.items():
        if comp != "PIN":
            continue
        if pin.startswith("scan_in") and "SCD" in buffered(nets[0], True):
            heads.add(pin)
        if pin.startswith("scan_out") and "Q" in buffered(nets[0], False):
            tails.add(pin)
    if len(heads) != chains or len(tails) != chains:
        failures.append(f"{len(heads)} scan inputs and {len(tails)} scan outputs reach scan flops, not {chains}")
    return failures, utilization


# TOP CHECKS
def side_of(box, die):
    x0, y0, x1, y1 = die
    gaps = {"west": box[0] - x0, "east": x1 - box[2], "south": box[1] - y0, "north": y1 - box[3]}
    side = min(gaps, key=gaps.get)
    return side if gaps[side] <= EDGE_TOLERANCE_UM else None


def check_top(design, sizes):
    failures = []
    notes = []
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0

    # Outline
    if abs(width / height - TOP_ASPECT) > 0.02:
        failures.append(f"outline {width:.1f} x {height:.1f} um is not 3:2")

    # Banks
    if BANK not in sizes:
        return failures + [f"no LEF size for {BANK}"], notes
    found = sorted(name for name, component in design["components"].items() if component[0] == BANK)
    if found != sorted(BANK_PLAN):
        return failures + [f"expected the banks {', '.join(sorted(BANK_PLAN))}, found {', '.join(found) or 'none'}"], notes
    boxes = {}
    for name, (_, _, orient) in BANK_PLAN.items():
        _, status, x, y, placed = design["components"][name]
        w, h = sizes[BANK]
        if placed in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes[name] = (x, y, x + w, y + h)
        if status not in ("FIXED", "FIRM"):
            failures.append(f"bank {name} is {status}, not fixed")
        if placed != orient:
            failures.append(f"bank {name} has orientation {placed}, not {orient}")
        if x < x0 - 1e-6 or y < y0 - 1e-6 or x + w > x1 + 1e-6 or y + h > y1 + 1e-6:
            failures.append(f"bank {name} lies outside the die")

    # Two by two around the spine
    middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
    for name, (row, column, _) in BANK_PLAN.items():
        bx0, by0, bx1, by1 = boxes[name]
        in_row = by0 >= middle_y if row == "north" else by1 <= middle_y
        in_column = (bx0 + bx1) / 2 < middle_x if column == "west" else (bx0 + bx1) / 2 > middle_x
        if not (in_row and in_column):
            failures.append(f"bank {name} is not in the {row}-{column} of the die")
    spine_low = max(boxes["u_bank2"][3], boxes["u_bank3"][3])
    spine_high = min(boxes["u_bank0"][1], boxes["u_bank1"][1])
    stem_low = boxes["u_bank2"][2]
    stem_high = boxes["u_bank3"][0]
    notes.append(f"spine {spine_high - spine_low:.1f} um high, stem {stem_high - stem_low:.1f} um wide")
    if spine_high <= spine_low:
        failures.append("the bank rows leave no spine between them")
    if stem_high <= stem_low:
        failures.append("the southern banks leave no stem between them")

    # Channels
    channels = [("u_bank0 and u_bank1", boxes["u_bank1"][0] - boxes["u_bank0"][2])]
    for name, sides in EDGE_CHANNELS.items():
        bx0, by0, bx1, by1 = boxes[name]
        gaps = {"north": y1 - by1, "south": by0 - y0, "west": bx0 - x0, "east": x1 - bx1}
        channels += [(f"{name} and the {side} edge", gaps[side]) for side in sides]
    for between, gap in channels:
        notes.append(f"channel between {between} {gap:.1f} um")
        if gap < -1e-6:
            failures.append(f"{between} overlap by {-gap:.1f} um")
        elif gap > CHANNEL_LIMIT_UM + 1e-6:
            failures.append(f"channel between {between} is {gap:.1f} um, over {CHANNEL_LIMIT_UM:.0f} um")

    # Pins
    counts = {group: 0 for group, _, _ in PORT_GROUPS}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        group = next((entry for entry in PORT_GROUPS if any(fnmatch.fnmatchcase(name, pattern) for pattern in entry[2])), None)
        if group is None:
            failures.append(f"pin {name} belongs to no port group of the specification")
            continue
        label, expected, _ = group
        counts[label] += 1
        if pin["box"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        side = side_of(pin["box"], design["die"])
        px, py = (pin["box"][0] + pin["box"][2]) / 2, (pin["box"][1] + pin["box"][3]) / 2
        if side is None:
            failures.append(f"pin {name} is not on the die's edge")
        elif side != expected:
            failures.append(f"pin {name} ({label}) is on the {side} side, not {expected}")
        elif side in ("west", "east") and not spine_low <= py <= spine_high:
            failures.append(f"pin {name} on the {side} side lies outside the spine")
        elif side == "south" and not stem_low <= px <= stem_high:
            failures.append(f"pin {name} on the south side lies outside the stem")
        if label == "clock" and abs(px - (stem_low + stem_high) / 2) > CLOCK_PIN_OFFSET_UM:
            failures.append(f"clock pin {name} is {abs(px - (stem_low + stem_high) / 2):.1f} um from the stem's middle")
        if pin["layer"] and LAYERS.index(pin["layer"]) > LAYERS.index(TOP_SIGNAL_LAYER):
            failures.append(f"pin {name} is on {pin['layer']}, above {TOP_SIGNAL_LAYER}")
    for label, count in counts.items():
        if count == 0:
            failures.append(f"no pin of the {label} group")
    return failures, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", default="l2c_bank")
    parser.add_argument("--database")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--settings")
    parser.add_argument("--stage", default="place", choices=["place", "final"])
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()
    if not (args.database or args.def_file):
        raise SystemExit("check_floorplan: give --database or --def")

    # The top is held to the specification alone, so it reads none of the flow's settings.
    if args.block == "l2c":
        lefs = args.lef or [BANK_LEF]
        for lef in lefs:
            if not Path(lef).is_file():
                raise SystemExit(f"check_floorplan: {lef} is missing")
        design = read_def(Path(args.def_file) if args.def_file else write_def(args.database))
        failures, notes = check_top(design, lef_sizes(lefs)[0])
        for note in notes:
            print(note)
        for failure in failures:
            print(f"FAIL {failure}")
        if failures:
            sys.exit(1)
        print("check_floorplan: pass")
        return

    config = settings(args.settings or f"flow/{args.block}/setup.tcl")
    config["stage"] = [args.stage]
    config["scan_count"] = [str(len(re.findall(r"\d+", " ".join(config.get("scan_chains", [])))))]
    def_file = Path(args.def_file) if args.def_file else write_def(args.database)
    design = read_def(def_file)
    sizes, classes = lef_sizes(kit_lefs())
    failures, utilization = check(design, config, sizes, classes)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"utilization {utilization:.1f}%")
    if failures:
        sys.exit(1)
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
