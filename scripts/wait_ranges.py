#!/usr/bin/env python3
"""Wait states of a core-side access, from the handshake's phases.

Usage: wait_ranges.py [--hclk NS] [--clk NS..]

Follows the Interface, Transfers in sequence: a round trip of B clk cycles
whose request leaves d before the next clk edge takes ceil((d + B Tclk) /
Thclk) hclk cycles, and a request issued k hclk cycles later has
d' = (d - k Thclk) mod Tclk. The first request of each sequence is taken at
every d on a fine grid that never meets a clk edge, and the counts that
occur are printed for each condition and kind.
"""

import argparse
import math

STEPS = 99991
KINDS = (("counter", 3), ("steering", 11))
CONDITIONS = ("handshake idle", "right after a core-side access", "after one settings write",
              "after two or three settings writes")


def round_trip(b, d, clk, hclk):
    return math.ceil((d + b * clk) / hclk)


def later(d, cycles, clk, hclk):
    return (d - cycles * hclk) % clk


def settings(d, transfers, clk, hclk):
    """hclk cycles from the first settings request to the request after the
    last transfer, and the phase of that request."""
    total = 0
    for _ in range(transfers):
        first = round_trip(3, d, clk, hclk)
        d = later(d, first + 2, clk, hclk)
        clear = round_trip(2, d, clk, hclk)
        d = later(d, clear + 2, clk, hclk)
        total += first + clear + 4
    return total, d


def counts(b, clk, hclk):
    found = {condition: set() for condition in CONDITIONS}
    for step in range(STEPS):
        d = clk * (step + 0.37) / STEPS
        found["handshake idle"].add(round_trip(b, d, clk, hclk) + 4)

        # right after an access of either kind whose request left at d
        for before in (3, 11):
            trip = round_trip(before, d, clk, hclk)
            clear_d = later(d, trip + 2, clk, hclk)
            clear = round_trip(2, clear_d, clk, hclk)
            access_d = later(clear_d, clear + 2, clk, hclk)
            found["right after a core-side access"].add(clear + round_trip(b, access_d, clk, hclk) + 3)

        # the first settings request at d: one cycle after the address phase
        # after one write, at it after two, one cycle before it after three
        cycles, access_d = settings(d, 1, clk, hclk)
        found["after one settings write"].add(cycles + round_trip(b, access_d, clk, hclk) + 4)
        cycles, access_d = settings(d, 2, clk, hclk)
        after_two = cycles + round_trip(b, access_d, clk, hclk) + 3
        found["after two or three settings writes"].update((after_two, after_two - 1))
    return found


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--hclk", type=float, default=2.0)
    parser.add_argument("--clk", type=float, nargs="+", default=[1.25, 1.111])
    args = parser.parse_args()
    for clk in args.clk:
        for kind, b in KINDS:
            found = counts(b, clk * 1000.0, args.hclk * 1000.0)
            for condition in CONDITIONS:
                values = sorted(found[condition])
                print("clk %.3f ns, %s, %s: %d to %d, %s" % (clk, kind, condition, values[0], values[-1],
                                                           " ".join(str(value) for value in values)))


if __name__ == "__main__":
    main()
