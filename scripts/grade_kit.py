#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

# GRADE RULES
SLOW_LATE_CELL = 1.113  # 5% OCV times 6% aging
LATE_CELL = 1.05
LATE_NET = 1.05
EARLY = 0.95
MAX_TRANSITION = 0.9
MAX_CLOCK_TRANSITION = 0.45
TRUNK_LAYERS = ("Metal4", "Metal5")
TRUNK_WIDTH = 0.40
TRUNK_SPACING = 0.42

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typical": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
SRAMS = (
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
)
SRAM_CLOCK_PIN = "A_CLK"

# Cells that the flow must never pick, beside those that the Liberty marks itself.
# The clock gate is instantiated by its wrapper only, and the pads belong to the chip.
FLOW_DONT_USE = ("sg13g2_IOPad*", "sg13g2_lgcp_1", "sg13g2_slgcp_1", "sg13g2_sighold", "sg13g2_dfrbp_2")


def fail(message):
    print(f"grade_kit: {message}", file=sys.stderr)
    sys.exit(1)


def existing(path):
    if not path.is_file():
        fail(f"missing kit file {path}")
    return path


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


# KIT FILES
def flow_files(platform):
    return {
        "rcx_rules": existing(platform / "rcx_patterns.rules"),
        "wire_rc": existing(platform / "setRC.tcl"),
        "layout_tech": existing(platform / "sg13g2.lyt"),
        "layer_map": existing(platform / "sg13g2.map"),
    }


def kit_files(root):
    cells = root / "libs.ref" / "sg13g2_stdcell"
    srams = root / "libs.ref" / "sg13g2_sram"
    files = {
        "tech_lef": existing(cells / "lef" / "sg13g2_tech.lef"),
        "cell_lef": existing(cells / "lef" / "sg13g2_stdcell.lef"),
        "cell_gds": existing(cells / "gds" / "sg13g2_stdcell.gds"),
        "cell_verilog": existing(cells / "verilog" / "sg13g2_stdcell.v"),
        "sram_lef": [existing(srams / "lef" / f"{name}.lef") for name in SRAMS],
        "sram_gds": [existing(srams / "gds" / f"{name}.gds") for name in SRAMS],
    }
    for role, (cell_corner, sram_corner) in CORNERS.items():
        files[f"cell_lib_{role}"] = existing(cells / "lib" / f"sg13g2_stdcell_{cell_corner}.lib")
        files[f"sram_lib_{role}"] = [existing(srams / "lib" / f"{name}_{sram_corner}.lib") for name in SRAMS]
    return files


def liberty_dont_use(path):
    marked = []
    cell = None
    for line in path.read_text().splitlines():
        found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
        elif cell and re.match(r"\s*dont_use\s*:\s*true", line):
            marked.append(cell)
    return marked


def liberty_max_transition(path):
    found = re.search(r"default_max_transition\s*:\s*([\d.]+)", path.read_text())
    if not found:
        fail(f"no default_max_transition in {path}")
    return float(found.group(1))


def lef_minimum(path, layer):
    text = path.read_text()
    found = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", text, re.S | re.M)
    if not found:
        fail(f"no layer {layer} in {path}")
    width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", found.group(1), re.M)
    table = re.search(r"SPACINGTABLE.*?WIDTH\s+0\.00\s+([\d.]+)", found.group(1), re.S)
    spacing = table or re.search(r"^\s*SPACING\s+([\d.]+)\s*;", found.group(1), re.M)
    if not width or not spacing:
        fail(f"no minimum width or spacing for {layer} in {path}")
    return float(width.group(1)), float(spacing.group(1))


# TIGHTEN ONLY
def check_tightening(files):
    for role in CORNERS:
        limit = liberty_max_transition(files[f"cell_lib_{role}"])
        if MAX_TRANSITION > limit or MAX_CLOCK_TRANSITION > MAX_TRANSITION:
            fail(f"maximum transition {MAX_TRANSITION} ns would loosen the {role} Liberty's {limit} ns")
    for layer in TRUNK_LAYERS:
        width, spacing = lef_minimum(files["tech_lef"], layer)
        if TRUNK_WIDTH < width or TRUNK_SPACING < spacing:
            fail(f"trunk rule on {layer} is below the kit's minimum {width} / {spacing} um")
    if min(SLOW_LATE_CELL, LATE_CELL, LATE_NET) < 1.0 or EARLY > 1.0:
        fail("a derate would loosen timing")


# RUN-TIME VIEW
def write_kit(out, root, files, platform):
    dont_use = sorted(set(liberty_dont_use(files["cell_lib_slow"])) | set(FLOW_DONT_USE))
    lines = [
        f"set kit_root {root}",
        f"set kit_tech_lef {files['tech_lef']}",
        f"set kit_cell_lef {files['cell_lef']}",
        f"set kit_cell_gds {files['cell_gds']}",
        f"set kit_cell_verilog {files['cell_verilog']}",
        f"set kit_sram_lefs {tcl_list(files['sram_lef'])}",
        f"set kit_sram_gds {tcl_list(files['sram_gds'])}",
        f"set kit_srams {tcl_list(SRAMS)}",
        f"set kit_sram_clock_pin {SRAM_CLOCK_PIN}",
        f"set kit_roles {tcl_list(CORNERS)}",
    ]
    for role, (cell_corner, _) in CORNERS.items():
        lines.append(f"set kit_corner({role}) {cell_corner}")
        lines.append(f"set kit_cell_lib({role}) {files[f'cell_lib_{role}']}")
        lines.append(f"set kit_sram_libs({role}) {tcl_list(files[f'sram_lib_{role}'])}")
    lines += [
        f"set kit_rcx_rules {platform['rcx_rules']}",
        f"set kit_wire_rc {platform['wire_rc']}",
        f"set kit_layout_tech {platform['layout_tech']}",
        f"set kit_layer_map {platform['layer_map']}",
        "set kit_site CoreSite",
        "set kit_tie_high {sg13g2_tiehi L_HI}",
        "set kit_tie_low {sg13g2_tielo L_LO}",
        "set kit_buffer {sg13g2_buf_1 A X}",
        "set kit_antenna_cell sg13g2_antennanp",
        "set kit_fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}",
        f"set kit_dont_use {tcl_list(dont_use)}",
        f"set kit_grade {out / 'grade.tcl'}",
        f"set kit_trunk_rule {out / 'trunk_rule.tcl'}",
    ]
    (out / "kit.tcl").write_text("\n".join(lines) + "\n")


def write_grade(out):
    text = f"""# AGING AND OCV
set grade_role slow
if {{[info exists ::SIGNOFF_ROLE]}} {{
  set grade_role $::SIGNOFF_ROLE
}} elseif {{[info exists ::env(SIGNOFF_ROLE)]}} {{
  set grade_role $::env(SIGNOFF_ROLE)
}} elseif {{[info exists ::env(CORNER_ROLE)]}} {{
  set grade_role $::env(CORNER_ROLE)
}}
set grade_late_cell [expr {{$grade_role eq "slow" ? {SLOW_LATE_CELL} : {LATE_CELL}}}]
set_timing_derate -late -cell_delay $grade_late_cell
set_timing_derate -late -net_delay {LATE_NET}
set_timing_derate -early -cell_delay {EARLY}
set_timing_derate -early -net_delay {EARLY}

# TRANSITION
set_max_transition {MAX_TRANSITION} [current_design]
set_max_transition -clock_path {MAX_CLOCK_TRANSITION} [all_clocks]
"""
    (out / "grade.tcl").write_text(text)


def write_trunk_rule(out):
    widths = " ".join(f"{layer} {TRUNK_WIDTH:.2f}" for layer in TRUNK_LAYERS)
    spacings = " ".join(f"{layer} {TRUNK_SPACING:.2f}" for layer in TRUNK_LAYERS)
    text = f"""# CLOCK TRUNK
set trunk_layers {tcl_list(TRUNK_LAYERS)}
create_ndr -name clock_trunk -width {{{widths}}} -spacing {{{spacings}}}
"""
    (out / "trunk_rule.tcl").write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/kit")
    args = parser.parse_args()
    for name in ("PDK_ROOT", "FLOW_HOME"):
        if name not in os.environ:
            fail(f"{name} is not set")
    root = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    files = kit_files(root)
    # The extraction rules and the stream-out technology of the flow's platform are read where they are installed.
    platform = flow_files(Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2")
    check_tightening(files)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_kit(out, root, files, platform)
    write_grade(out)
    write_trunk_rule(out)


if __name__ == "__main__":
    main()
