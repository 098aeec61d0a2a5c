#!/usr/bin/env python3
"""Writes the case ahb_phases into tests/cases/ from the reference model.

    python3 model/gen_wait_phases.py [--out DIR]

Each trial makes three settings writes in sequence and a core-side read in
the data phase of the last, tagged as an access after two or three settings
writes, a counter read and a steering read in turn. Trials start 72 ns
apart, which is 36 hclk cycles, so that at clk 1.111 ns the first settings
request of a trial falls 430 ps later against clk than that of the trial
two before, and the 1111 trials of each kind take every phase to the
picosecond. At clk 1.25 ns each kind takes the five phases in turn.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from case_writer import WAIT_TWO, CaseWriter  # noqa: E402
from rrb_model import ADDR_CREDITS, ADDR_CTRL, ADDR_STEER, ADDR_THRESH, COUNTERS  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NAME = "ahb_phases"
TRIALS = 2222
TRIAL_PS = 72000


def ahb_phases(w):
    w.poll_ready()
    for index in range(16):
        w.steer(index, 15 - index)
    w.mark("three settings writes and a core-side read")
    for trial in range(TRIALS):
        for register in (ADDR_CTRL, ADDR_THRESH, ADDR_CREDITS):
            w.transfer(True, register, w.model.read(register), gap=0)
        if trial % 2:
            addr = ADDR_STEER + 4 * w.rng.randrange(16)
        else:
            addr = w.rng.choice(COUNTERS)[1]
        w.transfer(False, addr, gap=0, wait_class=WAIT_TWO)
        w.wait_ns(TRIAL_PS)
    w.bus_sync()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()
    writer = CaseWriter(NAME, seed=2000, command="python3 model/gen_wait_phases.py")
    ahb_phases(writer)
    writer.finish()
    writer.write_files(arguments.out)
    print("%-16s %6d operations %5d descriptors" % (NAME, len(writer.ops), len(writer.records)))


if __name__ == "__main__":
    main()
