#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
from pathlib import Path

# PORT ROLES
# Data, address, ID and burst-length fields are qualified by their channel's valid and may stay unknown until
# their first transfer, as may the scan outputs, which carry shift data. Every other output port is control
# (valid, ready, acknowledge, last, burst size and type, strobe) and must be known once reset has acted.
PAYLOAD = ["*_data", "*_wdata", "*_rdata", "*_addr", "*_awaddr", "*_araddr", "*_id", "*_awid", "*_arid",
           "*_awlen", "scan_out"]

# STIMULUS
RESET_CYCLES = 16
CHECK_FROM_CYCLE = 4
TOTAL_CYCLES = 700
REG_PHASE_NS = 7.3

# The core ports' ready flags rise once the clears after reset are done, which shows that the run covers them.
CLEARED = "*_req_ready"

KIT_NOISE = re.compile(r"sorry: ifnone with an edge-sensitive path is not supported")


def header_ports(path, top):
    """Ports of an ANSI module header with numeric ranges."""
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{top}\b", text, re.M)
    if not start:
        return None
    body = text[start.end():]
    opening = body.index("(")
    ports = []
    for line in body[opening + 1:].splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        if line.startswith(");"):
            return ports
        match = re.fullmatch(r"(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?", line)
        if not match:
            raise SystemExit(f"reset-x: FAIL unparsed port declaration in {path}: {line}")
        direction, msb, lsb, name = match.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, width, name))
    raise SystemExit(f"reset-x: FAIL no end of the port list of {top} in {path}")


def netlist_ports(path, top):
    """Ports of a module written by yosys, with its declarations after the header."""
    text = Path(path).read_text()
    start = re.search(rf"^module\s+\\?{top}\s*\(", text, re.M)
    if not start:
        return None
    body = text[start.end():text.index("endmodule", start.end())]
    body = re.sub(r"\bfunction\b.*?\bendfunction\b", " ", body, flags=re.S)
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        direction, msb, lsb, name = match.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((direction, width, name))
    return ports


def elaborate(files, top, work, macros, kit):
    """The RTL as yosys reads it, written back as plain Verilog for a simulator that cannot read it."""
    libs = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
    libs += [kit / f"sg13g2_sram/lib/{macro}_slow_1p08V_125C.lib" for macro in macros]
    out = work / f"{top}_elaborated.v"
    script = (f"read_liberty -lib {' '.join(str(lib) for lib in libs)}; read_slang {' '.join(files)} --top {top}; "
              f"hierarchy -top {top}; proc; bwmuxmap; opt_clean; write_verilog -noattr {out}")
    run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=600)
    (work / "yosys.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or not out.is_file():
        raise SystemExit(f"reset-x: FAIL yosys could not read the RTL of {top}, see {work / 'yosys.log'}")
    return out


def write_bench(path, top, ports, clocks, resets, control):
    lines = ["`timescale 1ns/1ps", "", "module reset_x_tb;", ""]
    for direction, width, name in ports:
        declared = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input" and name in resets:
            lines.append(f"  logic {name} = 1'bx;")
        elif direction == "input":
            lines.append(f"  logic {declared}{name} = '0;")
        else:
            lines.append(f"  wire {declared}{name};")
    lines.append("")

    # Clocks
    lines.append("  // CLOCKS")
    for index, (name, period) in enumerate(clocks.items()):
        phase = 0.0 if index == 0 else REG_PHASE_NS
        lines.append(f"  initial begin")
        lines.append(f"    #{phase};")
        lines.append(f"    forever #{period / 2} {name} = ~{name};")
        lines.append(f"  end")
    lines.append("")

    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += [f"  {top} u_dut (", connections, "  );", ""]

    # Reset sequence
    main_clock = next(iter(clocks))
    lines += [
        "  // RESETS",
        "  // The resets start unknown and fall after 1 ns, so that every asynchronous reset sees an edge.",
        "  integer cycle = 0;",
        f"  always @(negedge {main_clock}) cycle <= cycle + 1;",
        "",
        "  initial begin",
        "    #1;",
    ]
    lines += [f"    {name} = 1'b0;" for name in resets]
    lines += [f"    wait (cycle == {RESET_CYCLES});"]
    lines += [f"    {name} = 1'b1;" for name in resets]
    lines += [f"    wait (cycle == {TOTAL_CYCLES});", '    $display("END cycle %0d", cycle);', "    $finish;", "  end", ""]

    # Checks
    lines += ["  // CHECKS", "  // Every control output is sampled at each falling edge of the main clock."]
    for name in control:
        lines.append(f"  integer unknown_{name} = 0;")
    lines.append(f"  always @(negedge {main_clock}) begin")
    lines.append(f"    if (cycle >= {CHECK_FROM_CYCLE}) begin")
    for name in control:
        lines.append(f"      if ((^{name}) === 1'bx) begin")
        lines.append(f"        if (unknown_{name} == 0)")
        lines.append(f'          $display("UNKNOWN {name} from cycle %0d value %b", cycle, {name});')
        lines.append(f"        unknown_{name} = unknown_{name} + 1;")
        lines.append(f"      end")
    lines += ["    end", "  end", ""]
    ready = [name for name in control if fnmatch.fnmatchcase(name, CLEARED)]
    if ready:
        condition = " && ".join(f"{name} === 1'b1" for name in ready)
        lines += ["  // CLEARS", "  integer cleared = 0;", f"  always @(negedge {main_clock})",
                  f"    if (cleared == 0 && cycle > {RESET_CYCLES} && {condition}) begin",
                  "      cleared = cycle;", '      $display("CLEARED cycle %0d", cycle);', "    end", ""]
    lines.append("  final begin")
    for name in control:
        lines.append(f'    if (unknown_{name} != 0) $display("COUNT {name} %0d", unknown_{name});')
    lines += ["  end", "", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")


def rejected(log):
    """Icarus's errors, one line each with the source line that it names."""
    found = []
    for line in log.splitlines():
        if KIT_NOISE.search(line):
            continue
        if ": error:" in line or ("sorry:" in line and "constant selects in always_*" not in line) \
                or "syntax error" in line or "I give up" in line:
            if line not in found:
                found.append(line)
    return found


def source_line(entry):
    match = re.match(r"(\S+?):(\d+):", entry)
    if not match or not Path(match.group(1)).is_file():
        return ""
    lines = Path(match.group(1)).read_text().splitlines()
    number = int(match.group(2))
    return lines[number - 1].strip() if number <= len(lines) else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--reader", choices=["icarus", "yosys"], default="icarus",
                        help="yosys: simulate the RTL as read_slang elaborates it, where a multiplexer with an "
                             "unknown select gives an unknown output")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    base = Path(".")
    files = [str(base / name) for name in design["files"]]
    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        raise SystemExit(f"reset-x: FAIL missing RTL {' '.join(missing)}")
    clocks = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
    resets = [entry["port"] for entry in [design["reset"], *design.get("more_resets", [])]]
    for entry in [design["reset"], *design.get("more_resets", [])]:
        if entry.get("active") != "low":
            raise SystemExit(f"reset-x: FAIL reset {entry['port']} is not active low")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise SystemExit("reset-x: FAIL PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2/libs.ref"
    # Hardened blocks among the macros are simulated as their RTL, and the kit SRAMs by their models.
    macros = [macro for macro in design.get("macros", []) if macro.startswith("RM_IHPSG13")]
    if args.reader == "yosys":
        files = [str(elaborate(files, top, work, macros, kit))]
        ports = netlist_ports(files[0], top)
    else:
        ports = None
        for name in files:
            ports = ports or header_ports(name, top)
    if not ports:
        raise SystemExit(f"reset-x: FAIL no module {top} in the RTL")
    outputs = [name for direction, width, name in ports if direction == "output"]
    control = [name for name in outputs if not any(fnmatch.fnmatchcase(name, pattern) for pattern in PAYLOAD)]
    inputs = {name for direction, width, name in ports if direction == "input"}
    for name in list(clocks) + resets:
        if name not in inputs:
            raise SystemExit(f"reset-x: FAIL {top} has no input {name}")
    if not control:
        raise SystemExit(f"reset-x: FAIL {top} has no control output")

    # Models
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", kit / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
    if macros:
        models.append(kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
        models += [kit / f"sg13g2_sram/verilog/{macro}.v" for macro in macros]
    for model in models:
        if not model.is_file():
            raise SystemExit(f"reset-x: FAIL missing model {model}")

    # Compile
    bench = work / "reset_x_tb.sv"
    write_bench(bench, top, ports, clocks, resets, control)
    (work / "control_outputs.txt").write_text("\n".join(control) + "\n")
    image = (work / "reset_x.vvp").resolve()
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(image), "-s", "reset_x_tb", str(bench), *files,
               *[str(model) for model in models]]
    run = subprocess.run(command, capture_output=True, text=True, timeout=600)
    (work / "iverilog.log").write_text(" ".join(command) + "\n" + run.stdout + run.stderr)
    if run.returncode != 0 or not image.is_file():
        errors = rejected(run.stdout + run.stderr)
        print(f"reset-x: FAIL Icarus could not compile the RTL of {top} ({len(errors)} distinct errors, "
              f"log in {work / 'iverilog.log'})")
        for entry in errors:
            print(f"  {entry}")
            text = source_line(entry)
            if text:
                print(f"      | {text}")
        sys.exit(1)

    # Simulate
    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=1800, cwd=work)
    (work / "vvp.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or f"END cycle {TOTAL_CYCLES}" not in run.stdout:
        print(f"reset-x: FAIL the simulation did not reach cycle {TOTAL_CYCLES}, see {work / 'vvp.log'}")
        sys.exit(1)
    first = {}
    counts = {}
    for line in run.stdout.splitlines():
        match = re.match(r"UNKNOWN (\w+) from cycle (\d+) value (\S+)", line)
        if match:
            first[match.group(1)] = (int(match.group(2)), match.group(3))
        match = re.match(r"COUNT (\w+) (\d+)", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    cleared = re.search(r"^CLEARED cycle (\d+)", run.stdout, re.M)
    if any(fnmatch.fnmatchcase(name, CLEARED) for name in control) and not cleared:
        print(f"reset-x: FAIL the ports never became ready within {TOTAL_CYCLES} cycles, so the run does not cover the clears")
        sys.exit(1)
    if set(first) != set(counts):
        print(f"reset-x: FAIL the simulation log is incomplete, see {work / 'vvp.log'}")
        sys.exit(1)
    checked = TOTAL_CYCLES - CHECK_FROM_CYCLE
    if cleared:
        print(f"reset-x: resets released at cycle {RESET_CYCLES}, every core port ready at cycle {cleared.group(1)}")
    for name in control:
        if name in first:
            cycle, value = first[name]
            print(f"reset-x: FAIL control output {name} is unknown after reset: from cycle {cycle} "
                  f"(value {value}), in {counts[name]} of {checked} cycles")
    if first:
        sys.exit(1)
    reader = " (as elaborated by yosys)" if args.reader == "yosys" else ""
    clears = f", clears done at cycle {cleared.group(1)}" if cleared else ""
    print(f"reset-x: pass{reader}, {len(control)} control outputs of {top} known from cycle {CHECK_FROM_CYCLE} to "
          f"{TOTAL_CYCLES}, resets released at cycle {RESET_CYCLES}{clears}")


if __name__ == "__main__":
    main()
