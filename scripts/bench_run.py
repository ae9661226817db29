#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
PROJECT = SCRIPTS.parent
MODELS = [PROJECT / "tb/models/fakeram_256x128.sv", PROJECT / "tb/models/icg_asap7.sv"]


def finish(passed, text):
    print(f"BENCH RUN {'PASS' if passed else 'FAIL'}: {text}")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--walk-contexts", type=int, help="build with this many walk contexts instead of the package's")
    options = parser.parse_args()

    # INPUTS AND TOOLS
    design = json.loads((PROJECT / options.design).read_text())
    bench = design["bench"]
    sources = MODELS + [PROJECT / name for name in design["files"] + bench["files"]]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        finish(False, "missing input " + ", ".join(missing))
    if shutil.which("verilator") is None:
        finish(False, "missing tool verilator")
    period = design["clocks"][0]["period_ns"]
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # CONTEXT COUNT
    # A copy of the package with another count, for simulation only.
    if options.walk_contexts is not None:
        package = PROJECT / "rtl/daphne_pkg.sv"
        text, count = re.subn(r"localparam int WALK_CONTEXTS = \d+;",
                              f"localparam int WALK_CONTEXTS = {options.walk_contexts};", package.read_text())
        if count != 1:
            finish(False, f"{package} has {count} WALK_CONTEXTS declarations, expected 1")
        copy = work / "daphne_pkg.sv"
        copy.write_text(text)
        sources = [copy if path == package else path for path in sources]
        if copy not in sources:
            finish(False, f"{package} is not among the bench's sources")

    # BUILD
    # Warnings are not fatal, as in the sign-off run of the bench.
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", bench["top"], "--Mdir", str(work / "obj"), "-o", "bench",
               "-j", str(options.jobs), f"-I{PROJECT / 'rtl'}", f"-I{PROJECT / 'tb'}"] + [str(path) for path in sources]
    with open(work / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        finish(False, f"verilator failed (see {work / 'build.log'})")

    # RUN
    plusargs = options.plusargs.split() + [f"+period_ns={period}"]
    with open(work / "run.log", "w") as log:
        ran = subprocess.run([str(work / "obj/bench")] + plusargs, cwd=PROJECT, stdout=log, stderr=subprocess.STDOUT)
    lines = (work / "run.log").read_text(errors="replace").splitlines()
    failures = [line for line in lines if "BENCH FAIL" in line]
    if failures:
        finish(False, f"{' '.join(plusargs)}: {failures[0]}")
    printed = [line for line in lines if line.startswith("BENCH ")]
    if ran.returncode != 0 or not printed or printed[-1] != "BENCH PASS":
        finish(False, f"{' '.join(plusargs)}: no BENCH PASS, exit {ran.returncode} (see {work / 'run.log'})")
    finish(True, " ".join(plusargs))


if __name__ == "__main__":
    main()
