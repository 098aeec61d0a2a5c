#!/usr/bin/env python3
# two small GDS files of one top cell: M1 the same in both, and the case's
# layers each with a box that moves in the revision
import argparse
import os

import klayout.db as db


def write(path, layers, y):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rrb")
    top.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 500, 500))
    for number, datatype in layers:
        top.shapes(layout.layer(number, datatype)).insert(db.Box(1000, y, 1500, y + 500))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("folder")
    args = parser.parse_args()

    fields = dict(line.strip().split("=", 1) for line in open(args.case) if "=" in line)
    layers = [tuple(int(part) for part in item.split("/")) for item in fields["layers"].split()]
    os.makedirs(args.folder, exist_ok=True)
    write(os.path.join(args.folder, "base.gds"), layers, 0)
    write(os.path.join(args.folder, "revision.gds"), layers, 2000)


if __name__ == "__main__":
    main()
