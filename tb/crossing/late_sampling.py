#!/usr/bin/env python3
import argparse
import re
import sys

# clk2fflogic keeps each flop's state in a $ff marked with the attribute clk2fflogic, and the D pin that the flop
# takes at its next edge in an unmarked $ff named sample_data. A $mux picks the sampled D at an edge (input B) and
# the state otherwise (input A). Clock and asynchronous reset samples are named sample_control_edge and
# sample_control, and are left alone.
SAMPLE = re.compile(r"^\$auto\$clk2fflogic\.cc:\d+:sample_data\$\d+$")
CONSTANT = re.compile(r"^\d+'[01xz]+$")


def fail(message):
    sys.exit(f"late-sampling: FAIL {message}")


def read_cells(lines):
    cells = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.startswith("  cell "):
            index += 1
            continue
        kind, name = line.split()[1:3]
        end = lines.index("  end", index)
        cell = {"kind": kind, "name": name, "line": index, "connect": {}, "connect_line": {}, "parameter": {},
                "marked": lines[index - 1] == "  attribute \\clk2fflogic 1"}
        for body in range(index + 1, end):
            words = lines[body].split(None, 2)
            if words[0] == "connect":
                cell["connect"][words[1]] = words[2]
                cell["connect_line"][words[1]] = body
            elif words[0] == "parameter":
                cell["parameter"][words[1]] = words[2]
        cells.append(cell)
        index = end + 1
    return cells


def transform(lines):
    modules = [index for index, line in enumerate(lines) if line.startswith("module ")]
    if len(modules) != 1:
        fail(f"the model has {len(modules)} modules instead of one flat module")

    # WIRES AND THEIR ATTRIBUTES
    wires = {}
    pending = []
    for index, line in enumerate(lines):
        if line.startswith("  attribute "):
            pending.append(index)
            continue
        if line.startswith("  wire "):
            wires[line.split()[-1]] = pending
        pending = []

    cells = read_cells(lines)
    states = {cell["connect"]["\\Q"]: cell["connect"]["\\D"] for cell in cells if cell["kind"] == "$ff" and cell["marked"]}
    pickers = {cell["connect"].get("\\B"): cell["connect"].get("\\A") for cell in cells if cell["kind"] == "$mux"}

    # SAMPLES OF D
    samples = []
    constants = []
    for cell in cells:
        name = cell["name"]
        if cell["kind"] != "$ff" or cell["marked"] or "clk2fflogic.cc" not in name or "sample_data" not in name:
            continue
        if not SAMPLE.match(name):
            fail(f"unexpected name of a clk2fflogic sample: {name}")
        d = cell["connect"]["\\D"]
        q = cell["connect"]["\\Q"]
        # A constant, such as the value that an asynchronous reset loads, needs no sample. Its $ff would only
        # add a free value in the first step.
        if CONSTANT.match(d):
            constants.append(cell)
            continue
        if q not in wires:
            fail(f"sample {name} drives '{q}', which is not a whole wire")
        flop = states.get(pickers.get(q))
        if flop is None:
            fail(f"sample {name} of '{d}' feeds no flop that clk2fflogic built")
        samples.append((flop, int(cell["parameter"]["\\WIDTH"]), cell["connect_line"]["\\Q"], q))

    if not samples:
        fail("clk2fflogic left no sample of a D pin")

    # NEW WIRES AND CELLS
    # Each new name carries the flop's name, so that a trace shows which flop took the earlier D.
    declarations = []
    added = []
    moved = set()
    bits = 0
    for number, (flop, width, q_line, q) in enumerate(samples):
        tag = f"$late_sampling${flop.lstrip(chr(92))}${number}"
        one_step = f"{tag}$one_step"
        two_steps = f"{tag}$two_steps"
        choice = f"{tag}$choice"
        init = [index for index in wires[q] if lines[index].startswith("  attribute \\init ")]
        moved.update(init)
        declarations += [lines[index] for index in init] + [f"  wire width {width} {one_step}"]
        declarations += [lines[index] for index in init] + [f"  wire width {width} {two_steps}"]
        declarations += [f"  wire width {width} {choice}"]
        lines[q_line] = f"    connect \\Q {one_step}"
        added += [
            f"  cell $ff {tag}$ff",
            f"    parameter \\WIDTH {width}",
            f"    connect \\D {one_step}",
            f"    connect \\Q {two_steps}",
            "  end",
            f"  cell $anyseq {tag}$anyseq",
            f"    parameter \\WIDTH {width}",
            f"    connect \\Y {choice}",
            "  end",
            f"  cell $bwmux {tag}$mux",
            f"    parameter \\WIDTH {width}",
            f"    connect \\A {one_step}",
            f"    connect \\B {two_steps}",
            f"    connect \\S {choice}",
            f"    connect \\Y {q}",
            "  end",
        ]
        bits += width

    for cell in constants:
        q = cell["connect"]["\\Q"]
        end = lines.index("  end", cell["line"])
        moved.update(range(cell["line"], end + 1))
        moved.update(wires[q])
        added.append(f"  connect {q} {cell['connect'][chr(92) + 'D']}")

    # The sample's init value moves to the two flops that now hold it.
    module_line = modules[0]
    module_end = len(lines) - 1 - lines[::-1].index("end")
    body = [line for index, line in enumerate(lines[module_line + 1:module_end], module_line + 1) if index not in moved]
    result = lines[:module_line + 1] + declarations + body + added + lines[module_end:]
    return result, [flop for flop, _, _, _ in samples], bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.model) as handle:
        lines = handle.read().splitlines()
    result, flops, bits = transform(lines)
    with open(args.out, "w") as handle:
        handle.write("\n".join(result) + "\n")
    print(f"late-sampling: {len(flops)} flops, {bits} bits sample their D pin one or two steps before the edge")
    for flop in flops:
        print(f"late-sampling:   {flop}")


if __name__ == "__main__":
    main()
