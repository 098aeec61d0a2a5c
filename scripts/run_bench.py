#!/usr/bin/env python3
"""Run every run of the testbench in the four-state simulator.

Usage: run_bench.py SIMULATOR_COMMAND OUT_DIR [--run PLUSARGS] [--bad CASE]

The file list and the runs come from design.json. A run passes when the
simulator exits 0 and the last BENCH line it prints is BENCH PASS. --run
keeps the one run with those plusargs. --bad runs on a copy of the RTL with
the line that the CASE file names removed or replaced.
"""

import argparse
import json
import pathlib
import shlex
import subprocess
import sys

from rtl_copy import rtl_sources


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("simulator")
    parser.add_argument("out")
    parser.add_argument("--run", help="plusargs of the one run to make, as design.json gives them")
    parser.add_argument("--bad", help="case file naming a line of a copy of the RTL to change")
    args = parser.parse_args()
    command = shlex.split(args.simulator)
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    design = json.loads(pathlib.Path("design.json").read_text())
    bench = design["bench"]
    try:
        rtl = rtl_sources("design.json", out, args.bad, "bench")
    except ValueError as error:
        print(f"bench: {error}")
        return 2
    files = out / "files.f"
    files.write_text("\n".join([str(path) for path in rtl] + bench["files"]) + "\n")
    period = design["clocks"][0]["period_ns"]

    runs = bench["plusargs"]
    if args.run is not None:
        runs = [plusargs for plusargs in runs if plusargs == args.run]
        if not runs:
            print(f"bench: no run '{args.run}' in design.json")
            return 2

    failed = []
    for plusargs in runs:
        name = plusargs.lstrip("+").replace(" +", ",").replace("=", "-")
        words = shlex.split(plusargs) + ["+period_ns=%s" % period]
        log = out / (name + ".log")
        with log.open("w") as handle:
            result = subprocess.run(command + [str(files), bench["top"]] + words,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=600)
        text = log.read_text(errors="replace")
        verdicts = [line.strip() for line in text.splitlines()
                    if line.strip() in ("BENCH PASS", "BENCH FAIL")]
        passed = result.returncode == 0 and verdicts[-1:] == ["BENCH PASS"]
        print("%-5s %s" % ("pass" if passed else "FAIL", name))
        if not passed:
            failed.append(name)
            if args.bad:
                print(text)

    print("%d passed, %d failed" % (len(runs) - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
