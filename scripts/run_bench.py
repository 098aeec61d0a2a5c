#!/usr/bin/env python3
"""Run every run of the testbench in the four-state simulator.

Usage: run_bench.py SIMULATOR_COMMAND OUT_DIR

The file list and the runs come from design.json. A run passes when the
simulator exits 0 and the last BENCH line it prints is BENCH PASS.
"""

import json
import pathlib
import shlex
import subprocess
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    command = shlex.split(sys.argv[1])
    out = pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)

    design = json.loads(pathlib.Path("design.json").read_text())
    bench = design["bench"]
    files = out / "files.f"
    files.write_text("\n".join(design["files"] + bench["files"]) + "\n")
    period = design["clocks"][0]["period_ns"]

    failed = []
    for plusargs in bench["plusargs"]:
        name = plusargs.lstrip("+").replace(" +", ",").replace("=", "-")
        words = shlex.split(plusargs) + ["+period_ns=%s" % period]
        log = out / (name + ".log")
        with log.open("w") as handle:
            result = subprocess.run(command + [str(files), bench["top"]] + words,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=600)
        verdicts = [line.strip() for line in log.read_text().splitlines()
                    if line.strip() in ("BENCH PASS", "BENCH FAIL")]
        passed = result.returncode == 0 and verdicts[-1:] == ["BENCH PASS"]
        print("%-5s %s" % ("pass" if passed else "FAIL", name))
        if not passed:
            failed.append(name)

    print("%d passed, %d failed" % (len(bench["plusargs"]) - len(failed), len(failed)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
