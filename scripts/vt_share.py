#!/usr/bin/env python3
"""Threshold-voltage shares of the standard cells in a netlist or DEF.

Usage: vt_share.py [--limit PERCENT] FILE

Counts the ASAP7 standard cells by flavour (names ending _L, _R, _SL) and
fails when SLVT cells exceed the limit. Tap, filler and decap cells carry no
logic and are kept out of the count, so that they do not dilute the share.
"""

import argparse
import pathlib
import re
import sys

SLVT_LIMIT_PCT = 25.0
FLAVOURS = [("SL", "SLVT"), ("L", "LVT"), ("R", "RVT")]
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*$")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")


def cell_names(path):
    text = pathlib.Path(path).read_text()
    if re.search(r"^\s*COMPONENTS\s+\d+\s*;", text, re.M):
        section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
        if section is None:
            raise ValueError(f"{path}: COMPONENTS section without its end")
        return [match.group(1) for line in section.group(1).splitlines()
                if (match := DEF_COMPONENT.match(line))]
    if re.search(r"^\s*module\s", text, re.M):
        return VERILOG_INSTANCE.findall(text)
    raise ValueError(f"{path}: neither a DEF nor a Verilog netlist")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="largest SLVT share, percent")
    parser.add_argument("file")
    args = parser.parse_args()

    if not pathlib.Path(args.file).is_file():
        print(f"vt share: no file {args.file}")
        return 1
    counts = {flavour: 0 for flavour, _ in FLAVOURS}
    physical = 0
    for name in cell_names(args.file):
        match = CELL.match(name)
        if not match:
            continue
        if PHYSICAL.match(match.group(1)):
            physical += 1
            continue
        counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt share: no standard cells in {args.file}")
        return 1

    print(f"vt share: {args.file}, {total} standard cells ({physical} tap, filler and decap cells not counted)")
    print(f"{'flavour':8} {'cells':>8} {'share':>8}")
    for flavour, label in FLAVOURS:
        print(f"{label:8} {counts[flavour]:8d} {100.0 * counts[flavour] / total:7.2f}%")
    slvt = 100.0 * counts["SL"] / total
    if slvt > args.limit:
        print(f"vt share: FAIL, SLVT {slvt:.2f}% is over {args.limit:.2f}%")
        return 1
    print(f"vt share: PASS, SLVT {slvt:.2f}% within {args.limit:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
