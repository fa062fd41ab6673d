#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from pathlib import Path

# One corner per session, so that no figure mixes corners.
SESSIONS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/checks/flat_timing")
    parser.add_argument("--out", default="build/checks/flat_timing.txt")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    command = os.environ.get("STA", "sta -threads 4 -no_splash -exit").split() + ["scripts/check_flat_timing.tcl"]
    lines = []
    failures = []
    for mode, role in SESSIONS:
        report = work / f"{mode}_{role}.txt"
        report.unlink(missing_ok=True)
        environment = dict(os.environ, MODE=mode, CORNER_ROLE=role, OUT=str(report))
        with open(work / f"{mode}_{role}.log", "w") as log:
            run = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=7200)
        text = report.read_text() if report.is_file() else ""
        verdicts = [line for line in text.splitlines() if line.startswith("flat-timing: ")]
        figures = [line for line in text.splitlines() if line.startswith(f"{mode}_{role}_")]
        if run.returncode != 0 and not verdicts:
            log_lines = (work / f"{mode}_{role}.log").read_text().splitlines()
            reason = next((line for line in log_lines if "FAIL" in line or line.startswith("Error")), "no report")
            failures.append(f"{mode} at {role} did not run: {reason}")
            continue
        lines += figures
        failures += [line.split("FAIL ", 1)[1] for line in verdicts if "FAIL" in line]
        if run.returncode == 0 and not any("pass" in line for line in verdicts):
            failures.append(f"{mode} at {role} gave no verdict")
    lines += [f"flat-timing: FAIL {failure}" for failure in failures]
    if not failures:
        lines.append(f"flat-timing: pass, {len(SESSIONS)} sessions")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
