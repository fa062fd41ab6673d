#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]

# The crossing and the top that wires it. Every other module of rtl/top and rtl/bank becomes an empty stub with its
# ports, which the model cuts out.
CROSSING = ["lib/l2c_pkg.sv", "lib/reset_sync.sv", "lib/sync_2ff.sv", "top/csr.sv", "top/reg_port.sv", "top/l2c.sv"]
HEADER = re.compile(r"^module\s+\w+.*?^\);\n", re.S | re.M)


def fail(message):
    sys.exit(f"register-crossing: FAIL {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl"))
    parser.add_argument("--case", help="folder whose files stand in for the crossing files of the same name")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    rtl = Path(args.rtl)
    work = Path(args.work)
    if work.exists():
        shutil.rmtree(work)
    (work / "rtl").mkdir(parents=True)

    # CROSSING FILES
    names = [Path(name).name for name in CROSSING]
    if args.case:
        standing_in = sorted(path.name for path in Path(args.case).glob("*.sv"))
        if not standing_in or any(name not in names for name in standing_in):
            fail(f"{args.case} must hold only files of the crossing, {', '.join(names)}")
    crossing = {}
    for name in CROSSING:
        source = rtl / name
        if args.case and (Path(args.case) / Path(name).name).exists():
            source = Path(args.case) / Path(name).name
        if not source.exists():
            fail(f"no file {source}")
        shutil.copy(source, work / "rtl" / Path(name).name)
        crossing[Path(name).name] = source
    print("register-crossing: " + ", ".join(str(source) for source in crossing.values()))

    # STUBS
    stubs = []
    for source in sorted((rtl / "top").glob("*.sv")) + sorted((rtl / "bank").glob("*.sv")):
        if source.name in crossing:
            continue
        header = HEADER.search(source.read_text())
        if not header:
            fail(f"no module header ending in ');' in {source}")
        stubs.append(header.group(0) + "\nendmodule\n")
    (work / "stubs.sv").write_text("\n".join(stubs))

    # MODEL
    for name in ["register_crossing.sv", "model.ys", "register_crossing.sby"]:
        shutil.copy(HERE / name, work / name)
    with open(work / "model.log", "w") as log:
        if subprocess.run(["yosys", "-q", "-s", "model.ys"], cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode:
            print((work / "model.log").read_text()[-3000:])
            fail(f"yosys stopped, see {work / 'model.log'}")
    subprocess.run([sys.executable, str(HERE / "late_sampling.py"), str(work / "clocked.il"), str(work / "model.il")],
                   check=True)


if __name__ == "__main__":
    main()
