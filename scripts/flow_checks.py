#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SECTIONS = ("sdc", "check_setup", "placement", "macros", "power")

# Lines that a clean section may hold. Anything else in a section fails it.
CLEAN = {
    "sdc": [],
    "check_setup": [],
    "placement": [r"placement ok"],
    "macros": [r"macro \S+ ok \w+"],
    "power": [r"power ok (VDD|VSS)", r"\[INFO PSM-\d+\] .*"],
}


def sections(log):
    found = {}
    current = None
    for line in log.splitlines():
        marker = re.fullmatch(r"== (begin|end) (\w+)", line.strip())
        if marker:
            kind, name = marker.groups()
            if kind == "begin":
                current = name
                found[name] = []
            elif current == name:
                found[name].append(None)
                current = None
            continue
        if current:
            found[current].append(line)
    return found


def judge(found, required_macros):
    failures = []
    for name in SECTIONS:
        lines = found.get(name)
        if lines is None or not lines or lines[-1] is not None:
            failures.append(f"{name}: section missing or not finished")
            continue
        body = [line for line in lines[:-1] if line.strip()]
        for line in body:
            if not any(re.fullmatch(pattern, line.strip()) for pattern in CLEAN[name]):
                failures.append(f"{name}: {line.strip()}")
        if name == "macros" and len(body) < required_macros:
            failures.append(f"macros: {len(body)} reported, {required_macros} expected")
        if name == "power" and sum(line.startswith("power ok") for line in body) != 2:
            failures.append("power: a supply net was not checked")
        if name == "placement" and "placement ok" not in body:
            failures.append("placement: no verdict")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macros", type=int, default=3)
    args = parser.parse_args()
    command = os.environ.get("OPENROAD", "openroad -threads 4 -no_splash -exit").split() + ["flow/lib/checks.tcl"]
    environment = dict(os.environ, MODE=args.mode)
    run = subprocess.run(command, env=environment, capture_output=True, text=True)
    log = run.stdout + run.stderr
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.with_suffix(".log").write_text(log)
    failures = judge(sections(log), args.macros)
    if run.returncode != 0:
        failures.append(f"openroad exited with {run.returncode}")
    if failures:
        print("\n".join(failures), file=sys.stderr)
        sys.exit(1)
    out.write_text(f"mode {args.mode}: " + " ".join(f"{name} clean" for name in SECTIONS) + "\n")


if __name__ == "__main__":
    main()
