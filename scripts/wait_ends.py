#!/usr/bin/env python3
"""Run the bus runs at several hclk offsets and check that every end of every
wait-state range of the interface is reached.

Usage: wait_ends.py SIMULATOR_COMMAND OUT_DIR [--design FILE] --periods NS..
                    --offsets PS.. --runs PLUSARGS.. [--jobs N]

Each run is made at each clk period and each hclk offset by run_bench.py, as
one of the design file's runs or, where the design file does not list it, as
a run of the case that its plusargs name. Every run prints, for each range at
its period, whether it reached the least and the most count. The check fails
when a run fails, when a period has no range reported, and when an end of a
range is reached by none of the runs at its period. OUT_DIR/wait_ends.txt
records which runs and offsets reached each end.
"""

import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys

SCRIPTS = pathlib.Path(__file__).resolve().parent
LINE = re.compile(r"wait ends, (\w+), ([^,]+), clk ([0-9.]+) ns: range (\d+) to (\d+), "
                  r"least (reached|not reached), most (reached|not reached)$")


def run_name(plusargs):
    return plusargs.lstrip("+").replace(" +", ",").replace("=", "-").replace("/", "_")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("simulator")
    parser.add_argument("out")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--periods", nargs="+", required=True)
    parser.add_argument("--offsets", nargs="+", required=True, type=float)
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    listed = json.loads(pathlib.Path(args.design).read_text())["bench"]["plusargs"]

    def make(period, offset, plusargs):
        # a folder for each run, since runs in parallel each write their file list
        folder = out / ("clk%s_hclk%.1f_%s" % (period, offset, run_name(plusargs)))
        option = "--run" if plusargs in listed else "--case-run"
        result = subprocess.run([sys.executable, str(SCRIPTS / "run_bench.py"), args.simulator,
                                 str(folder), "--design", args.design, "--period", period,
                                 "--hclk-offset", "%.1f" % offset, option, plusargs],
                                capture_output=True, text=True, timeout=900)
        return period, offset, plusargs, folder / (run_name(plusargs) + ".log"), result

    jobs = [(period, offset, plusargs) for period in args.periods for offset in args.offsets
            for plusargs in args.runs]
    with concurrent.futures.ThreadPoolExecutor(max(1, args.jobs)) as pool:
        results = list(pool.map(lambda job: make(*job), jobs))

    failed = 0
    ranges = {}
    reached = {}
    for period, offset, plusargs, log, result in results:
        tag = "%s at hclk offset %.1f ps" % (run_name(plusargs), offset)
        if result.returncode != 0:
            print("FAIL  clk %s ns, %s" % (period, tag))
            print(result.stdout[-4000:])
            failed += 1
            continue
        print("pass  clk %s ns, %s" % (period, tag))
        for line in log.read_text(errors="replace").splitlines():
            found = LINE.search(line)
            if not found:
                continue
            kind, condition, clock, least, most, least_seen, most_seen = found.groups()
            if abs(float(clock) - float(period)) > 0.0005:
                print("wait ends: %s reports clk %s ns at a period of %s ns" % (tag, clock, period))
                failed += 1
            key = (period, kind, condition)
            bounds = (int(least), int(most))
            if ranges.setdefault(key, bounds) != bounds:
                print("wait ends: %s gives the range %d to %d for %s, %s, others %d to %d"
                      % ((tag,) + bounds + (kind, condition) + ranges[key]))
                failed += 1
            for end, seen in (("least", least_seen), ("most", most_seen)):
                entry = reached.setdefault(key + (end,), [])
                if seen == "reached":
                    entry.append(tag)

    for period in args.periods:
        if not any(key[0] == period for key in ranges):
            print("wait ends: no range reported at clk %s ns" % period)
            failed += 1

    missing = 0
    lines = []
    for key in sorted(ranges):
        period, kind, condition = key
        least, most = ranges[key]
        for end, count in (("least", least), ("most", most)):
            runs = reached.get(key + (end,), [])
            state = "reached by %d: %s" % (len(runs), ", ".join(runs)) if runs else "NOT REACHED"
            lines.append("clk %s ns, %s, %s, %s %d: %s" % (period, kind, condition, end, count, state))
            if not runs:
                print("wait ends: clk %s ns, %s, %s: %s %d never reached" % (period, kind, condition,
                                                                          end, count))
                missing += 1
    (out / "wait_ends.txt").write_text("\n".join(lines) + "\n")

    ends = 2 * len(ranges)
    print("wait ends: %d of %d ends reached over %d runs, %d failed (record in %s)"
          % (ends - missing, ends, len(results), failed, out / "wait_ends.txt"))
    return 1 if failed or missing or not ranges else 0


if __name__ == "__main__":
    sys.exit(main())
