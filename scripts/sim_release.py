#!/usr/bin/env python3
"""Reset release runs of the RTL from drawn start states: bus writes in the
first hclk cycles after a reset must be performed, and so must the first
packet and readout request after rst_n.

Usage: sim_release.py --work DIR --simulator COMMAND [--design FILE] [--bad CASE] [--timeout SECONDS]

The simulator command takes a file list, a top, the module to start in two
states, the start value and plusargs. With --bad, the runs are made on a copy
of the RTL under DIR from which the line that the CASE file names is removed.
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
TOP = "rrb_release_tb"
DUT = "rrb"
STARTS = ["0", "1", "random:1", "random:2", "random:3"]
ORDERS = ["together", "fabric_last"]
EDGES = [1, 2, 3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--design", default=str(ROOT / "design.json"),
                        help="design file naming the RTL (the ECO revision's copy has its own)")
    parser.add_argument("--bad", help="case file naming a line to remove from a copy of the RTL")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for each run")
    args = parser.parse_args()

    started = time.time()
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        rtl = rtl_sources(args.design, work, args.bad, "sim-release")
    except ValueError as error:
        print(f"sim-release: {error}")
        return 2

    sources = sorted((ROOT / "tb" / "cells").glob("*.sv")) + sorted((ROOT / "tb" / "macros").glob("*.sv"))
    sources += rtl + [ROOT / "tb" / "rrb_release_tb.sv"]
    file_list = work / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in sources))

    faults = []
    runs = 0
    for start in STARTS:
        for order in ORDERS:
            for edge in EDGES:
                name = f"{start.replace(':', '')}_{order}_{edge}"
                command = shlex.split(args.simulator) + [str(file_list), TOP, DUT, start,
                                                         f"+edge={edge}", f"+order={order}"]
                log_path = work / f"{name}.log"
                try:
                    with open(log_path, "w") as log:
                        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work,
                                                timeout=args.timeout)
                    status = f"exit {result.returncode}"
                except subprocess.TimeoutExpired:
                    status = f"no end within {args.timeout} s"
                runs += 1
                text = log_path.read_text(errors="replace")
                if status == "exit 0" and re.search(r"^RELEASE PASS$", text, re.M):
                    continue
                faults.append(f"start {start}, order {order}, edge {edge}: {status}, see {log_path}")
                for line in text.splitlines():
                    if " ns: " in line or line.startswith("RELEASE"):
                        print(f"  {name}: {line}")

    print(f"sim-release: {runs} runs, {time.time() - started:.0f} s")
    for fault in faults:
        print(f"sim-release: {fault}")
    print("sim-release: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
