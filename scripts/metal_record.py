#!/usr/bin/env python3
"""Joins the assignment and the stage's connections into the metal-only
revision's record, and the two corners' clock arrivals into one file.

Usage: metal_record.py --level LEVEL --plan PLAN.json --connections CONNECTIONS.json
                       --slow ARRIVALS.json --fast ARRIVALS.json
                       --record RECORD.json --arrivals ARRIVALS.json
"""

import argparse
import collections
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    for name in ("level", "plan", "connections", "slow", "fast", "record", "arrivals"):
        parser.add_argument("--" + name, required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    connections = json.load(open(args.connections))
    arrivals = {"slow": json.load(open(args.slow)), "fast": json.load(open(args.fast))}
    if not plan.get("spares") or not connections.get("flops"):
        raise SystemExit("empty plan or connections")

    record = {
        "level": args.level,
        "spares": plan["spares"],
        "flops": connections["flops"],
        # a chain hop onto a spare put in earlier is the spare's own change
        "base_changes": [change for change in connections["base_changes"]
                         if not change["instance"].startswith("spare_")],
        "dead_gates": plan["dead_gates"],
        "left": plan["left"],
        "rerouted": connections["rerouted"],
    }
    for flop in record["flops"]:
        for corner in ("slow", "fast"):
            for name in [flop["instance"]] + flop["neighbours"]:
                if name not in arrivals[corner]:
                    raise SystemExit("no %s arrival for %s" % (corner, name))
    with open(args.record, "w") as handle:
        json.dump(record, handle, indent=1, sort_keys=True)
    with open(args.arrivals, "w") as handle:
        json.dump(arrivals, handle, indent=1, sort_keys=True)

    used = collections.Counter(spare["function"] for spare in plan["spares"])
    clusters = collections.Counter(spare["cluster"] for spare in plan["spares"])
    farthest = max(plan["spares"], key=lambda spare: spare["distance_um"])
    joined = sum(1 for spare in plan["spares"] if spare.get("joined_inputs"))
    over = sum(1 for spare in plan["spares"] if spare["distance_um"] > 50)
    left = collections.Counter()
    for functions in plan["left"].values():
        left.update(functions)
    print("spares used by function: " + ", ".join("%s %d" % item for item in sorted(used.items())))
    print("spares used by cluster: " + ", ".join("%s %d" % item for item in sorted(clusters.items())))
    print("farthest spare: %s for %s, %.1f um; %d over 50 um; %d with joined inputs"
          % (farthest["instance"], farthest["takes"], farthest["distance_um"], over, joined))
    print("spares left: %d (%s)" % (sum(left.values()), ", ".join("%s %d" % item for item in sorted(left.items()))))


if __name__ == "__main__":
    sys.exit(main())
