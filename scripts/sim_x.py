#!/usr/bin/env python3
"""Four-state run of the RTL from X: no control output may be unknown once
the resets have acted.

Usage: sim_x.py --work DIR --simulator COMMAND [--bad CASE] [--timeout SECONDS]

The RTL files are those of design.json, or of the design file that --design
names. With --bad, the run is made on a
copy of the RTL under DIR from which the line that the CASE file names is
removed.
"""

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

from rtl_copy import rtl_sources

ROOT = pathlib.Path(__file__).resolve().parents[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command that takes a file list, a top and plusargs")
    parser.add_argument("--bad", help="case file naming a line to remove from a copy of the RTL")
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--design", default=str(ROOT / "design.json"),
                        help="design file naming the RTL (the ECO revision's copy has its own)")
    args = parser.parse_args()

    started = time.time()
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        rtl = rtl_sources(args.design, work, args.bad, "sim-x")
    except ValueError as error:
        print(f"sim-x: {error}")
        return 2

    sources = sorted((ROOT / "tb" / "cells").glob("*.sv")) + sorted((ROOT / "tb" / "macros").glob("*.sv"))
    sources += rtl + [ROOT / "tb" / "rrb_check_ahb.sv", ROOT / "tb" / "rrb_xcheck_tb.sv"]
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources))

    command = shlex.split(args.simulator) + [str(file_list), "rrb_xcheck_tb"]
    log_path = work / "sim.log"
    print(f"sim-x: {' '.join(command)} > {log_path}")
    faults = []
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work, timeout=args.timeout)
        if result.returncode != 0:
            faults.append(f"simulation exited with {result.returncode}")
    except subprocess.TimeoutExpired:
        faults.append(f"simulation did not end within {args.timeout} s")
    log_text = log_path.read_text(errors="replace")
    lines = log_text.splitlines()
    for line in lines[:40]:
        print(f"  {line}")
    if len(lines) > 40:
        print(f"  ... {len(lines) - 40} more lines in {log_path}")
    if not re.search(r"^XCHECK PASS$", log_text, re.M):
        faults.append("the testbench did not pass")

    print(f"sim-x: {time.time() - started:.0f} s")
    for fault in faults:
        print(f"sim-x: {fault}")
    print("sim-x: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
