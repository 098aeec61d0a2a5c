#!/usr/bin/env python3
"""Compares the pins of two abstract LEF views of the block.

Usage: compare_pins.py REFERENCE.lef OTHER.lef

Every pin must have the same direction, use, layers and shapes in both, so
that one view can be swapped for the other. Prints one line for each
difference and exits 1 if there is any, or if either file has no pin.
"""

import re
import sys


def read_pins(path):
    pins = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            name = words[1]
            pins[name] = {"direction": None, "use": None, "shapes": []}
        elif name is None:
            continue
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            pins[name]["shapes"].sort()
            name = None
        elif words[0] == "DIRECTION":
            pins[name]["direction"] = words[1]
        elif words[0] == "USE":
            pins[name]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = tuple(round(float(word), 4) for word in re.findall(r"-?[0-9.]+", line))
            pins[name]["shapes"].append((layer, numbers))
    return pins


def main():
    if len(sys.argv) != 3:
        print(__doc__.splitlines()[2])
        return 2
    reference = read_pins(sys.argv[1])
    other = read_pins(sys.argv[2])
    faults = 0
    for path, pins in ((sys.argv[1], reference), (sys.argv[2], other)):
        if not pins:
            print(f"FAULT: no pin in {path}")
            faults += 1
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            print(f"FAULT: {name} is missing from {sys.argv[2]}")
        elif name not in reference:
            print(f"FAULT: {name} is not in {sys.argv[1]}")
        elif reference[name] != other[name]:
            print(f"FAULT: {name} differs: {reference[name]} against {other[name]}")
        else:
            continue
        faults += 1
    print(f"pins: {len(reference)} and {len(other)}, {faults} differences")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
