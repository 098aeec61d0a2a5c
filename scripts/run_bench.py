#!/usr/bin/env python3
"""Run every run of the testbench in the four-state simulator.

Usage: run_bench.py SIMULATOR_COMMAND OUT_DIR [--design FILE] [--period NS]
                    [--hclk-offset PS] [--run PLUSARGS | --case-run PLUSARGS]
                    [--bad CASE]

The file list and the runs come from the design file (design.json). A run
passes when the simulator exits 0 and the last BENCH line it prints is
BENCH PASS. --period sets the clk period in place of the design file's, and
--hclk-offset the offset of hclk against clk (370.5 ps by default).
--run keeps the one run with those plusargs, and prints its log if it fails.
--case-run makes one run that the design file does not list, of a case that
its plusargs name.
--bad runs on a copy of the RTL with the line that the CASE file names
removed or replaced. The second model is written from the RTL for every unit
outside the loop, so its copy of such a unit takes the same change.
"""

import argparse
import json
import pathlib
import shlex
import subprocess
import sys

from rtl_copy import ROOT, changed_text, read_case, rtl_sources


def second_model(files, work, bad):
    """The bench's files, where the second model's copy of the unit that the
    BAD case changes is replaced by a copy with the same change."""
    if not bad:
        return files
    case = read_case(bad)
    plain = "tb/plain/gen/%s_plain.sv" % pathlib.Path(case["file"]).stem
    if plain not in files:
        return files
    copy = work / "plain" / pathlib.Path(plain).name
    copy.parent.mkdir(exist_ok=True)
    copy.write_text(changed_text((ROOT / plain).read_text(), case, plain))
    print(f"bench: second model's copy {copy} takes the same change")
    return [str(copy) if name == plain else name for name in files]


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("simulator")
    parser.add_argument("out")
    parser.add_argument("--design", default="design.json", help="design file, design.json by default")
    parser.add_argument("--period", type=float, help="clk period in ns, in place of the design file's")
    parser.add_argument("--hclk-offset", type=float, help="hclk offset against clk in ps")
    parser.add_argument("--run", help="plusargs of the one run to make, as design.json gives them")
    parser.add_argument("--case-run", help="plusargs of one run that design.json does not list")
    parser.add_argument("--bad", help="case file naming a line of a copy of the RTL to change")
    args = parser.parse_args()
    command = shlex.split(args.simulator)
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    design = json.loads(pathlib.Path(args.design).read_text())
    bench = design["bench"]
    try:
        rtl = rtl_sources(args.design, out, args.bad, "bench")
        bench_files = second_model(bench["files"], out, args.bad)
    except ValueError as error:
        print(f"bench: {error}")
        return 2
    files = out / "files.f"
    files.write_text("\n".join([str(path) for path in rtl] + bench_files) + "\n")
    period = args.period if args.period is not None else design["clocks"][0]["period_ns"]

    runs = bench["plusargs"]
    if args.case_run is not None:
        runs = [args.case_run]
    elif args.run is not None:
        runs = [plusargs for plusargs in runs if plusargs == args.run]
        if not runs:
            print(f"bench: no run '{args.run}' in design.json")
            return 2

    failed = []
    for plusargs in runs:
        name = plusargs.lstrip("+").replace(" +", ",").replace("=", "-").replace("/", "_")
        words = shlex.split(plusargs) + ["+period_ns=%s" % period]
        if args.hclk_offset is not None:
            words.append("+hclk_offset_ps=%.1f" % args.hclk_offset)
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
            if args.bad or args.run is not None or args.case_run is not None:
                print(text)

    print("%d passed, %d failed" % (len(runs) - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
