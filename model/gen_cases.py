#!/usr/bin/env python3
"""Writes the testbench cases into tests/cases/ from the reference model.

    python3 model/gen_cases.py            all cases
    python3 model/gen_cases.py workload   one case
"""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from case_writer import (  # noqa: E402
    AHB_ALLOW_ERROR, AHB_EXPECT_ERROR, AHB_NO_WAIT, META_MEASURE_META, META_MEASURE_PAY,
    OP_AHB_READ, OP_AHB_SYNC, OP_AHB_WRITE, OP_COUNT_ACCEPTED, OP_EXPECT_READY, OP_REPORT,
    REPORT_REFUSAL, CaseError, CaseWriter,
)
from rrb_model import (  # noqa: E402
    ADDR_CREDITS, ADDR_CTRL, ADDR_STATUS, ADDR_STEER, ADDR_THRESH, COUNTERS, RESET_THRESH,
    packet_count, packet_length, set_index, steer_index,
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/gen_cases.py"

CASES = {}


def case(function):
    CASES[function.__name__] = function
    return function


def full_beats_length(rng, count):
    """A message length of count packets whose last packet fills whole beats."""
    return 256 * (count - 1) + 32 * rng.randint(1, 8)


def rotation_steering():
    return {index: index for index in range(16)}


# sustained traffic

def sustained(w, windows, bus=None):
    """Line-rate traffic in windows that alternate between two halves of the ID
    table.  A window uses each set for at most two messages, and its readouts
    start after its last metadata word, so no set ever holds three live
    messages and the way choice never depends on readout timing."""
    rng = w.rng
    w.init(steering=rotation_steering())
    w.credit_mode(0, delay=2)
    w.dma_mode(100)
    w.skew = 8
    w.latency = True
    halves = [list(range(0, 128, 2)), list(range(1, 128, 2))]
    previous = {0: [], 1: []}
    core = 0
    for number in range(windows):
        half = number % 2
        if previous[half]:
            w.wait_read(previous[half][-1])
        if number >= 2:
            w.quiet(extra=4)
        usage = {set_number: 0 for set_number in halves[half]}
        records = []
        w.window = number + 1
        waits_before = w.auto_waits

        def pick_set():
            choices = [s for s, used in usage.items() if used < 2]
            chosen = rng.choice(choices)
            usage[chosen] += 1
            return chosen

        if number % 2 == 0:
            w.window_flags = META_MEASURE_META | META_MEASURE_PAY
            for _ in range(96):
                conn, call = w.new_key(pick_set(), steer=core)
                core = (core + 1) % 16
                record, _ = w.message(conn, call, 32, expect="complete")
                records.append(record)
        else:
            w.window_flags = META_MEASURE_PAY
            budget = 92
            active = []
            while budget > 0 or active:
                while len(active) < 3 and budget > 0:
                    count = min(rng.randint(2, 16), budget)
                    budget -= count
                    conn, call = w.new_key(pick_set(), steer=core)
                    core = (core + 1) % 16
                    msg_len = full_beats_length(rng, count)
                    order = list(range(count))
                    rng.shuffle(order)
                    active.append([conn, call, msg_len, order])
                message = rng.choice(active)
                conn, call, msg_len, order = message
                outcome, record = w.meta(conn, call, order.pop(0), msg_len, expect="admit|complete")
                if not order:
                    active.remove(message)
                    records.append(record)
                if budget > 0 and rng.random() < 0.15:
                    budget -= 1
                    conn, call = w.new_key(pick_set(), steer=core)
                    core = (core + 1) % 16
                    record, _ = w.message(conn, call, 32 * rng.randint(1, 1), expect="complete")
                    records.append(record)
        w.window_flags = 0
        if w.auto_waits != waits_before:
            raise CaseError("workload window %d waits for a readout" % number)
        if bus is not None:
            bus(w, number)
        for record in records:
            w.read(record)
        previous[half] = records
    w.window = 0
    w.latency = False
    w.quiet()
    w.check_counters()
    for name in ("refused_set", "refused_seg", "duplicate", "malformed", "reclaim"):
        if w.model.counters[name]:
            raise CaseError("workload has %s events" % name)
    w.figures()


@case
def workload(w):
    sustained(w, windows=8)


@case
def smoke(w):
    w.init(steering=rotation_steering())
    w.credit_mode(0, delay=3)
    for number in range(6):
        conn, call = w.new_key(steer=number)
        record, _ = w.message(conn, call, 100 + 300 * number, expect="admit|complete")
        w.read(record)
    w.quiet()
    w.check_counters()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=CASE_DIR)
    arguments = parser.parse_args()
    names = arguments.cases or sorted(CASES)
    os.makedirs(arguments.out, exist_ok=True)
    for seed, name in enumerate(sorted(CASES)):
        if name not in names:
            continue
        writer = CaseWriter(name, seed=1000 + seed, command=COMMAND)
        CASES[name](writer)
        writer.finish()
        writer.write_files(arguments.out)
        print("%-16s %6d operations %5d descriptors" % (name, len(writer.ops), len(writer.records)))


if __name__ == "__main__":
    main()
