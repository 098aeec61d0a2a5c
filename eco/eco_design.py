#!/usr/bin/env python3
"""Writes the design file of the ECO copy: the frozen design.json with every
source, bench and data path moved into the copy, and the bench told to read
its cases there.

Usage: python3 eco/eco_design.py DESIGN_JSON COPY_DIR > COPY_DIR/design.json
"""

import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    source, copy = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)

    def moved(paths):
        return ["%s/%s" % (copy, path) for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    bench = design["bench"]
    bench["files"] = moved(bench["files"])
    bench["inc"] = moved(bench["inc"])
    bench["data"] = moved(bench["data"])
    bench["plusargs"] = ["%s +cases=%s/tests/cases" % (run, copy) for run in bench["plusargs"]]
    design["model"] = "%s/%s" % (copy, design["model"])
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
