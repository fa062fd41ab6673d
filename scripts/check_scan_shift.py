#!/usr/bin/env python3
import argparse
import fnmatch
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

PERIOD_NS = 40
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")
CLOCK_GATE_MODEL = Path("tb/scan/sg13g2_slgcp_1.v")


class CheckError(Exception):
    pass


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def width(self, name):
        return len(self.bits(name))


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(token):
    match = re.match(r"(\d*)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token)
    width = int(match.group(1) or 32)
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["1'bx"] * width
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
    return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"(?m)^((?:[^\\\n]|\\\S*)*?)//.*$", r"\1", text)
        unread = TOKEN.sub(" ", text).split()
        if unread:
            raise CheckError(f"{path}: unread text in netlist: {' '.join(unread[:5])}")
        self.path = path
        self.words = TOKEN.findall(text)
        self.at = 0

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            raise CheckError(f"{self.path}: netlist ends inside a statement")
        if expected is not None and word != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{word}'")
        self.at += 1
        return word

    def span(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in word:
            return constant_bits(word)
        name = unescape(word)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(unescape(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(unescape(word))
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                span = self.span() if self.peek() == "[" else None
                while True:
                    name = unescape(self.take())
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns += zip(left, right)
            else:
                cell = unescape(word)
                name = unescape(self.take())
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = unescape(self.take())
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))


def read_netlists(paths):
    modules = {}
    for path in paths:
        parser = Parser(path)
        while parser.peek() is not None:
            if parser.peek() != "module":
                raise CheckError(f"{path}: unparsed statement starting with '{parser.peek()}'")
            module = parser.module()
            modules[module.name] = module
    return modules


# LIBERTY
def liberty_cells(paths):
    cells = {}
    for path in paths:
        stack = []
        for line in Path(path).read_text().splitlines():
            text = line.split("/*")[0]
            opened = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", text)
            if opened:
                kind, name = opened.group(1), opened.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cells[name] = {"pins": {}, "functions": {}, "next_state": None, "state": []}
                if kind == "ff" and len(stack) == 3 and stack[1][0] == "cell":
                    cells[stack[1][1]]["state"] = [word.strip().strip('"') for word in name.split(",")]
            elif "{" in text:
                stack.append(("", ""))
            attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
            if attribute and len(stack) == 3 and stack[1][0] == "cell":
                cell = cells[stack[1][1]]
                kind, name = stack[2]
                key, value = attribute.group(1), attribute.group(2).strip()
                if kind in ("pin", "bus") and key == "direction":
                    cell["pins"][name] = value
                elif kind == "pin" and key == "function":
                    cell["functions"][name] = value.replace(" ", "")
                elif kind == "ff" and key == "next_state":
                    cell["next_state"] = value
            for _ in range(text.count("}")):
                if stack:
                    stack.pop()
    return cells


def cell_role(cell):
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) == 1 and len(outputs) == 1:
        function = cell["functions"].get(outputs[0], "")
        if function in (inputs[0], f"({inputs[0]})"):
            return "buffer", inputs[0], outputs[0]
        if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
            return "inverter", inputs[0], outputs[0]
    if cell["next_state"] and "SCD" in cell["pins"] and "SCE" in cell["pins"]:
        return "scan_flop", "SCD", None
    return "other", None, None


# CHAIN TRACE
class Tracer:
    """Follows each scan input of a module through buffers, inverters, scan flops and hardened blocks to a
    scan output. The polarity counts the inverters on the way."""

    def __init__(self, modules, cells, scan_in, scan_out):
        self.modules = modules
        self.cells = cells
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.views = {}
        self.chains = {}

    def view(self, name):
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                parent[net] = parent.get(parent[net], parent[net])
                net = parent[net]
            return net

        for left, right in module.assigns:
            parent[find(left)] = find(right)
        loads = {}
        flops = []
        for cell, inst, pins in module.instances:
            if cell in self.modules:
                sub = self.modules[cell]
                for pin, bits in pins.items():
                    if sub.directions.get(pin) != "input":
                        continue
                    for port_bit, net in zip(sub.bits(pin), bits):
                        if fnmatch.fnmatchcase(port_bit, self.scan_in):
                            loads.setdefault(find(net), []).append(("block", inst, port_bit))
                continue
            if cell not in self.cells:
                raise CheckError(f"{name}: no Liberty view for cell {cell} ({inst})")
            role, pin_in, pin_out = cell_role(self.cells[cell])
            if role == "other" or pin_in not in pins or not pins[pin_in]:
                continue
            loads.setdefault(find(pins[pin_in][0]), []).append((role, inst, pin_out))
            if role == "scan_flop":
                flops.append(inst)
        ports = {}
        for port in module.ports:
            if module.directions.get(port) == "output":
                for bit in module.bits(port):
                    if fnmatch.fnmatchcase(bit, self.scan_out):
                        ports.setdefault(find(bit), []).append(bit)
        outputs = {inst: {pin: [find(net) for net in bits] for pin, bits in pins.items()}
                   for cell, inst, pins in module.instances}
        cell_of = {inst: cell for cell, inst, pins in module.instances}
        view = {"find": find, "loads": loads, "ports": ports, "outputs": outputs, "cell": cell_of, "flops": flops}
        self.views[name] = view
        return view

    def reach(self, view, net):
        """Scan flops, block scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        pending = [(view["find"](net), 0)]
        seen = set()
        while pending:
            current, polarity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in view["ports"].get(current, []):
                found.append(("port", port, polarity))
            for role, inst, pin in view["loads"].get(current, []):
                if role in ("buffer", "inverter"):
                    out = view["outputs"][inst].get(pin, [])
                    if out:
                        pending.append((out[0], polarity ^ (role == "inverter")))
                elif role == "scan_flop":
                    found.append(("flop", inst, polarity))
                else:
                    found.append(("block", (inst, pin), polarity))
        return found

    def flop_outputs(self, view, inst):
        cell = self.cells[view["cell"][inst]]
        result = []
        for pin, direction in cell["pins"].items():
            if direction != "output" or not view["outputs"][inst].get(pin):
                continue
            function = cell["functions"].get(pin, "")
            if function in cell["state"][:1]:
                result.append((view["outputs"][inst][pin][0], 0))
            elif function in cell["state"][1:] or function.lstrip("!") in cell["state"][:1]:
                result.append((view["outputs"][inst][pin][0], 1))
            else:
                raise CheckError(f"{inst}: output {pin} of {view['cell'][inst]} is not its state")
        return result

    def trace(self, name, start):
        """The chain from input port bit start of module name: (elements, end port bit, polarity)."""
        key = (name, start)
        if key in self.chains:
            return self.chains[key]
        view = self.view(name)
        elements = []
        seen = set()
        net, polarity = start, 0
        last = f"port {start}"
        while True:
            targets = []
            for candidate, invert in [(net, 0)] if isinstance(net, str) else net:
                targets += [(kind, what, value ^ invert) for kind, what, value in self.reach(view, candidate)]
            if not targets:
                raise CheckError(f"breaks after {last}: it reaches no scan input and no scan output")
            if len(targets) > 1:
                names = ", ".join(str(what) for kind, what, value in targets[:4])
                raise CheckError(f"branches after {last} into {names}")
            kind, what, value = targets[0]
            polarity ^= value
            if kind == "port":
                result = (elements, what, polarity)
                self.chains[key] = result
                return result
            if kind == "flop":
                if what in seen:
                    raise CheckError(f"loops back to {what}")
                seen.add(what)
                elements.append((what, polarity))
                last = what
                net = self.flop_outputs(view, what)
                continue
            inst, port_bit = what
            sub_name = view["cell"][inst]
            try:
                inner, end, inner_polarity = self.trace(sub_name, port_bit)
            except CheckError as error:
                raise CheckError(f"inside {inst} from {port_bit}: {error}")
            elements.append(((inst, sub_name, port_bit), polarity))
            polarity ^= inner_polarity
            port = end.split("[")[0]
            sub = self.modules[sub_name]
            index = sub.bits(port).index(end)
            net = self.view(name)["outputs"][inst][port][index]
            last = f"{inst}/{end}"

    def length(self, elements):
        total = 0
        for element, polarity in elements:
            if isinstance(element, tuple):
                total += self.length(self.trace(element[1], element[2])[0])
            else:
                total += 1
        return total

    def ends(self, elements):
        def first(items, prefix):
            element = items[0][0]
            if isinstance(element, tuple):
                return first(self.trace(element[1], element[2])[0], f"{prefix}{element[0]}/")
            return prefix + element

        def last(items, prefix):
            element = items[-1][0]
            if isinstance(element, tuple):
                return last(self.trace(element[1], element[2])[0], f"{prefix}{element[0]}/")
            return prefix + element

        return first(elements, ""), last(elements, "")

    def all_flops(self, name):
        view = self.view(name)
        total = len(view["flops"])
        for cell, inst, pins in self.modules[name].instances:
            if cell in self.modules:
                total += self.all_flops(cell)
        return total


# REPORTS
def read_report(path):
    chains = {}
    pattern = re.compile(r"chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$")
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        match = pattern.match(line.strip())
        if not match:
            raise CheckError(f"{path}: unparsed line: {line}")
        index, clock, length, first, last = match.groups()
        chains[int(index)] = {"clock": clock, "length": int(length),
                              "first": first.replace("\\", ""), "last": last.replace("\\", "")}
    if not chains:
        raise CheckError(f"{path}: no chains listed")
    return chains


# MODELS
def kit_setting(pattern):
    kit = Path("build/kit/kit.tcl")
    if not kit.is_file():
        raise CheckError("build/kit/kit.tcl is missing; run make kit")
    match = re.search(pattern, kit.read_text())
    if not match:
        raise CheckError(f"build/kit/kit.tcl has no {pattern}")
    return match.group(1).split()


def write_models(work, cell_libs, sram_libs):
    """Functional cell models from Liberty, and black boxes for the SRAMs, whose outputs do not take part in
    shift. read_liberty leaves out the clock gate, so its model comes from the bench folder."""
    models = work / "cells.v"
    script = f"read_liberty -ignore_miss_func {' '.join(cell_libs)}; write_verilog -noattr {models}; design -reset; " \
             f"read_liberty -lib {' '.join(sram_libs)}; write_verilog -noattr -blackboxes {work / 'srams.v'}"
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if run.returncode != 0:
        raise CheckError(f"yosys could not write the cell models\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    if not CLOCK_GATE_MODEL.is_file():
        raise CheckError(f"{CLOCK_GATE_MODEL} is missing")
    return [models, work / "srams.v", CLOCK_GATE_MODEL.resolve()]


# BENCH
def write_bench(path, module, clocks, high, cycles, scan_in, scan_out):
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  logic clk = 1'b0;")
    lines.append(f"  logic [{module.width(scan_in) - 1}:0] pattern [{cycles}];")
    for port in module.ports:
        width = module.width(port)
        declared = f"[{width - 1}:0] " if port in module.ranges else ""
        lines.append(f"  logic {declared}{port};")
    lines.append("")
    lines.append("  // HELD INPUTS")
    for port in module.ports:
        direction = module.directions[port]
        if direction != "input" or port == scan_in:
            continue
        if port in clocks:
            lines.append(f"  assign {port} = clk;")
        else:
            value = "'1" if port in high else "'0"
            lines.append(f"  assign {port} = {value};")
    lines += ["", f"  always #{PERIOD_NS // 2} clk = ~clk;", ""]
    connections = ",\n".join(f"    .{port}({port})" for port in module.ports)
    lines += [f"  {module.name} u_dut (", connections, "  );", ""]
    lines += [
        "  // SHIFT",
        "  // Each cycle the scan outputs are recorded at the falling edge and the next scan inputs applied, so",
        "  // the bit applied in cycle k is expected in cycle k plus the chain's length.",
        "  integer out_file;",
        "  initial begin",
        '    $readmemb("patterns.mem", pattern);',
        '    out_file = $fopen("scan_out.txt", "w");',
        f"    {scan_in} = '0;",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge clk);",
        f'      $fwrite(out_file, "%b\\n", {scan_out});',
        f"      {scan_in} = pattern[cycle];",
        "    end",
        "    $fclose(out_file);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def simulate(work, netlists, models, module, clocks, high, streams, cycles, scan_in, scan_out):
    width = module.width(scan_in)
    bits = module.bits(scan_in)
    rows = []
    for cycle in range(cycles):
        row = "".join(str(streams.get(bit, [0] * cycles)[cycle]) for bit in bits)
        rows.append(row)
    (work / "patterns.mem").write_text("\n".join(rows) + "\n")
    write_bench(work / "scan_shift_tb.sv", module, clocks, high, cycles, scan_in, scan_out)
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not installed")
    build = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps", "-Mdir", str(build),
               "-o", "scan_shift", str(work / "scan_shift_tb.sv")] + [str(path) for path in netlists + models]
    with open(work / "verilator.log", "w") as log:
        run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600)
    if run.returncode != 0:
        raise CheckError(f"verilator failed, see {work / 'verilator.log'}")
    (work / "scan_out.txt").unlink(missing_ok=True)
    with open(work / "simulation.log", "w") as log:
        run = subprocess.run([str((build / "scan_shift").resolve())], cwd=work, stdout=log,
                             stderr=subprocess.STDOUT, timeout=3600)
    if run.returncode != 0:
        raise CheckError(f"the simulation failed, see {work / 'simulation.log'}")
    lines = (work / "scan_out.txt").read_text().split()
    if len(lines) != cycles:
        raise CheckError(f"the simulation recorded {len(lines)} cycles of {cycles}")
    names = module.bits(scan_out)
    return {name: [int(line[i]) for line in lines] for i, name in enumerate(names)}


def compare(stream, seen, length, polarity, pattern_cycles):
    expected = [bit ^ polarity for bit in stream[:pattern_cycles]]
    if seen[length:length + pattern_cycles] == expected:
        return None
    for delay in range(len(seen) - pattern_cycles + 1):
        if seen[delay:delay + pattern_cycles] == expected:
            return delay
        if seen[delay:delay + pattern_cycles] == [1 - bit for bit in expected]:
            return -delay - 1
    return "never"


# MAIN
def bit_index(bit):
    return int(re.search(r"\[(\d+)\]", bit).group(1)) if "[" in bit else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--report", action="append", default=[], help="MODULE=scan_chains.txt")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--high", action="append", default=[])
    parser.add_argument("--liberty", action="append", help="cell Liberty; default the kit's slow corner")
    parser.add_argument("--sram-liberty", action="append")
    parser.add_argument("--work", required=True)
    parser.add_argument("--stage", default="")
    args = parser.parse_args()

    failures = []
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    label = f"scan-shift {args.top}" + (f" ({args.stage})" if args.stage else "")
    try:
        for path in args.netlist:
            if not Path(path).is_file():
                raise CheckError(f"netlist {path} is missing")
        modules = read_netlists(args.netlist)
        if args.top not in modules:
            raise CheckError(f"no module {args.top} in {' '.join(args.netlist)}")
        top = modules[args.top]
        for port in ("scan_in", "scan_out"):
            if port not in top.directions:
                raise CheckError(f"{args.top} has no port {port}")
        cell_libs = args.liberty or kit_setting(r"set kit_cell_lib\(slow\) (\S+)")
        sram_libs = args.sram_liberty or kit_setting(r"set kit_sram_libs\(slow\) \{([^}]*)\}")
        cells = liberty_cells(cell_libs + sram_libs)
        tracer = Tracer(modules, cells, "scan_in[[]*", "scan_out[[]*")
        reports = {}
        for entry in args.report:
            name, path = entry.split("=", 1)
            if not Path(path).is_file():
                raise CheckError(f"report {path} is missing")
            reports[name] = read_report(path)
    except CheckError as error:
        print(f"{label}: FAIL {error}")
        sys.exit(1)

    # Chains from the netlist
    chains = {}
    table = []
    scan_bits = sorted(top.bits("scan_in"), key=bit_index)
    for bit in scan_bits:
        index = bit_index(bit)
        try:
            elements, end, polarity = tracer.trace(args.top, bit)
        except CheckError as error:
            failures.append(f"chain {index} {error}")
            continue
        if end != f"scan_out[{index}]":
            failures.append(f"chain {index} from {bit} ends at {end}")
        length = tracer.length(elements)
        if length == 0:
            failures.append(f"chain {index} holds no scan flop")
        first, last = tracer.ends(elements) if elements else ("-", "-")
        blocks = [f"{element[0]}:{element[2]}" for element, _ in elements if isinstance(element, tuple)]
        chains[index] = {"length": length, "polarity": polarity, "end": end, "first": first, "last": last,
                         "elements": elements}
        table.append(f"chain {index} length {length} polarity {polarity} end {end} first {first} last {last}"
                     + (f" through {' '.join(blocks)}" if blocks else ""))
    on_chains = sum(chain["length"] for chain in chains.values())
    total = tracer.all_flops(args.top)
    if not failures and on_chains != total:
        failures.append(f"{total - on_chains} of {total} scan flops are on no chain")

    # Cross-check with the flow's reports
    for name, report in reports.items():
        for index, listed in sorted(report.items()):
            bit = f"scan_in[{index}]"
            if name == args.top:
                found = chains.get(index)
                prefix = ""
            else:
                prefix = f"{name} "
                found = None
                if name not in modules:
                    failures.append(f"report of {name}: no module {name} in the netlists")
                    continue
                try:
                    elements, end, polarity = tracer.trace(name, bit)
                    first, last = tracer.ends(elements)
                    found = {"length": tracer.length(elements), "first": first, "last": last}
                except CheckError as error:
                    failures.append(f"{prefix}chain {index} {error}")
                    continue
            if found is None:
                if not any(f"chain {index} " in failure for failure in failures):
                    failures.append(f"{prefix}chain {index} of the flow's report is not in the netlist")
                continue
            for key in ("length", "first", "last"):
                if found[key] != listed[key]:
                    failures.append(f"{prefix}chain {index}: {key} {found[key]} in the netlist, {listed[key]} in the report")
    for index, chain in chains.items():
        listed = reports.get(args.top, {})
        own = [element for element, _ in chain["elements"] if not isinstance(element, tuple)]
        if reports and index not in listed and own:
            failures.append(f"chain {index} has {len(own)} scan flops of {args.top} but is not in the flow's report")
    (work / "chains.txt").write_text("\n".join(table) + "\n")

    # Shift simulation
    longest = max([chain["length"] for chain in chains.values()] +
                  [chain["length"] for report in reports.values() for chain in report.values()] + [1])
    pattern_cycles = longest + 64
    cycles = longest + pattern_cycles + 8
    generator = random.Random(1)
    streams = {bit: [generator.getrandbits(1) for _ in range(cycles)] for bit in top.bits("scan_in")}
    expected = {}
    for bit in scan_bits:
        index = bit_index(bit)
        if index in chains:
            expected[index] = (chains[index]["length"], chains[index]["polarity"])
        elif index in reports.get(args.top, {}):
            expected[index] = (reports[args.top][index]["length"], 0)
    try:
        models = write_models(work, cell_libs, sram_libs)
        seen = simulate(work, [Path(path).resolve() for path in args.netlist], models, top, set(args.clock),
                        set(args.high) | {"scan_en", "scan_mode"}, streams, cycles, "scan_in", "scan_out")
    except (CheckError, subprocess.TimeoutExpired) as error:
        print("\n".join(f"{label}: FAIL {failure}" for failure in failures + [str(error)]))
        sys.exit(1)
    for bit in scan_bits:
        index = bit_index(bit)
        if index not in expected:
            failures.append(f"chain {index} has no length from the netlist or the report, so it was not compared")
            continue
        length, polarity = expected[index]
        result = compare(streams[bit], seen[f"scan_out[{index}]"], length, polarity, pattern_cycles)
        if result is None:
            print(f"chain {index}: {pattern_cycles} bits emerge at scan_out[{index}] after {length} cycles")
        elif result == "never":
            failures.append(f"chain {index}: the pattern does not emerge at scan_out[{index}] after {length} cycles, nor after any other delay")
        elif result < 0:
            failures.append(f"chain {index}: the pattern emerges inverted at scan_out[{index}] after {-result - 1} cycles, not after {length}")
        else:
            failures.append(f"chain {index}: the pattern does not emerge at scan_out[{index}] after {length} cycles but after {result}")

    for failure in failures:
        print(f"{label}: FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"{label}: pass, {len(chains)} chains of {total} scan flops, longest {longest}, "
          f"{pattern_cycles} bits each")


if __name__ == "__main__":
    main()
