#!/usr/bin/env python3
"""Fails where a pass of the final timing repair took the other mode below a margin.

Usage: mode_margins.py --setup-margin PS --hold-margin PS FIGURES [--bad CASE]

FIGURES holds one line for each mode after each step of the finish stage
(routed, mission, shift), as flow/mode_slack.tcl prints them. The mission
pass repairs mode func and the shift pass mode shift. A pass fails when the
other mode's worst setup or hold slack after it is below the margin and
lower than before it. A bad case can replace figure lines (figure=LINE) or
set a margin (setup_margin=, hold_margin=).
"""

import argparse
import pathlib
import re
import sys

LINE = re.compile(r"^mode (func|shift) after (routed|mission|shift): "
                  r"worst setup (-?\d+\.\d) ps, worst hold (-?\d+\.\d) ps$")
PASSES = [("mission", "func", "shift", "routed"), ("shift", "shift", "func", "mission")]


def parse(lines, source):
    figures = {}
    for line in lines:
        if not line.strip():
            continue
        match = LINE.match(line.strip())
        if not match:
            raise ValueError(f"{source}: unparsed line: {line.strip()}")
        mode, step, setup, hold = match.groups()
        figures[mode, step] = {"setup": float(setup), "hold": float(hold)}
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--setup-margin", type=float, required=True)
    parser.add_argument("--hold-margin", type=float, required=True)
    parser.add_argument("--bad", help="a case that changes figures or margins")
    parser.add_argument("figures")
    args = parser.parse_args()

    path = pathlib.Path(args.figures)
    if not path.is_file():
        print(f"mode margins: no file {path}")
        return 1
    try:
        figures = parse(path.read_text().splitlines(), path)
    except ValueError as error:
        print(f"mode margins: {error}")
        return 1
    margins = {"setup": args.setup_margin, "hold": args.hold_margin}

    if args.bad:
        for line in pathlib.Path(args.bad).read_text().splitlines():
            key, _, value = line.partition("=")
            if key == "figure":
                figures.update(parse([value], args.bad))
            elif key in ("setup_margin", "hold_margin"):
                margins[key.split("_")[0]] = float(value)

    needed = [key for name, own, other, before in PASSES for key in [(other, before), (other, name)]]
    missing = [f"{mode} after {step}" for mode, step in needed if (mode, step) not in figures]
    if missing:
        print(f"mode margins: {path} has no figures for {', '.join(missing)}")
        return 1

    status = 0
    for name, own, other, before in PASSES:
        for side, margin in margins.items():
            old = figures[other, before][side]
            new = figures[other, name][side]
            verdict = "ok"
            if new < margin and new < old:
                verdict = "FAIL"
                status = 1
            print(f"{verdict}: {name} pass, {other} {side} {old:.1f} -> {new:.1f} ps (margin {margin:.0f} ps)")
    if status:
        print("mode margins: a pass took the other mode below its margin")
    return status


if __name__ == "__main__":
    sys.exit(main())
