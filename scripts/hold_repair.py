#!/usr/bin/env python3
"""Hold buffers added by each pass of the final timing repair, by check and mode.

Usage: hold_repair.py --results DIR --func-sdc SDC --shift-sdc SDC --work DIR --place-route CMD

The state before the mission pass is the router's database after the clock
slew repair, which is run again here on a copy. The state between the passes
is the copy that the shift pass keeps before it repairs, and the final state
is the repaired database. Each buffer is classified by the worst hold path
through it in the final layout, timed as its pass timed it, and that path is
timed again in each mode to find where the check exists.
"""

import argparse
import collections
import concurrent.futures
import os
import pathlib
import shlex
import shutil
import subprocess
import sys

FLOW = pathlib.Path(__file__).resolve().parent.parent / "flow"
CLASSES = [
    "chain SI pins",
    "scan_out",
    "input port to register",
    "register to output port",
    "reset removal",
    "macro pins",
    "other",
]
RESETS = {"rst_n", "hrst_n"}
RESET_PINS = {"RESET", "SET", "RESETN", "SETN"}


def run(command, env, log):
    with open(log, "w") as out:
        status = subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT).returncode
    if status:
        raise RuntimeError(f"{' '.join(command)} failed with {status}, see {log}")


def session(place_route, script, log, **settings):
    env = dict(os.environ)
    env.update({key: str(value) for key, value in settings.items()})
    run(shlex.split(place_route) + ["-exit", str(FLOW / script)], env, log)


def read_names(path):
    return set(pathlib.Path(path).read_text().split())


def read_paths(path, buffers):
    paths = {}
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split(" ")
        if len(fields) != 5:
            raise ValueError(f"{path}: unparsed line: {line}")
        paths[fields[0]] = fields[1:]
    missing = set(buffers) - set(paths)
    if missing:
        raise ValueError(f"{path}: {len(missing)} buffers without a line, such as {sorted(missing)[0]}")
    return paths


def classify(start, end, role):
    end_pin = end.rsplit("/", 1)[-1]
    if "/" not in end:
        return "scan_out" if end.startswith("scan_out") else "register to output port"
    if end_pin == "SI":
        return "chain SI pins"
    if start in RESETS or end_pin in RESET_PINS:
        return "reset removal"
    if role == "memory":
        return "macro pins"
    if "/" not in start:
        return "input port to register"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--results", required=True, help="the level's flow results folder")
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--place-route", required=True, help="command that runs the flow's Tcl")
    args = parser.parse_args()

    results = pathlib.Path(args.results)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    states = {
        "pre_mission": results / "5_route_routed.odb",
        "between": results / "5_route_before_eco.odb",
        "final": results / "5_route.odb",
    }
    spef = results / "5_route.spef"
    for path in [*states.values(), spef]:
        if not path.is_file():
            print(f"hold repair: no file {path}")
            return 1

    # state before the mission pass
    pre_mission = work / "pre_mission.odb"
    shutil.copyfile(states["pre_mission"], pre_mission)
    session(args.place_route, "clock_slew.tcl", work / "clock_slew.log",
            RRB_ODB=pre_mission, RRB_SDC_FILE=args.func_sdc)
    states["pre_mission"] = pre_mission

    names = {}
    for state, odb in states.items():
        session(args.place_route, "hold_list.tcl", work / f"list_{state}.log",
                RRB_ODB=odb, RRB_LIST=work / f"{state}.names")
        names[state] = read_names(work / f"{state}.names")
    added = {
        "mission": sorted(names["between"] - names["pre_mission"]),
        "shift": sorted(names["final"] - names["between"]),
    }
    removed = {
        "mission": len(names["pre_mission"] - names["between"]),
        "shift": len(names["between"] - names["final"]),
    }
    for name, buffers in added.items():
        (work / f"{name}.buffers").write_text("".join(f"{buffer}\n" for buffer in buffers))

    # the check that each buffer fixes, timed as its pass timed it: the
    # mission constraints as they are, the shift constraints with the
    # scan controls held at 0
    final = states["final"]
    own = {
        "mission": {"RRB_SDC_FILE": args.func_sdc},
        "shift": {"RRB_SDC_FILE": args.shift_sdc, "RRB_CASE": 0},
    }
    with concurrent.futures.ThreadPoolExecutor() as pool:
        jobs = [pool.submit(session, args.place_route, "hold_paths.tcl", work / f"{name}_own.log",
                            RRB_ODB=final, RRB_SPEF=spef, RRB_BUFFERS=work / f"{name}.buffers",
                            RRB_OUT=work / f"{name}_own.paths", **settings)
                for name, settings in own.items()]
        for job in jobs:
            job.result()

    # the same paths in each mode
    modes = {"func": args.func_sdc, "shift": args.shift_sdc}
    with concurrent.futures.ThreadPoolExecutor() as pool:
        jobs = [pool.submit(session, args.place_route, "hold_paths.tcl", work / f"{name}_{mode}.log",
                            RRB_ODB=final, RRB_SPEF=spef, RRB_SDC_FILE=sdc,
                            RRB_BUFFERS=work / f"{name}.buffers", RRB_CHECKS=work / f"{name}_own.paths",
                            RRB_OUT=work / f"{name}_{mode}.paths")
                for name in added for mode, sdc in modes.items()]
        for job in jobs:
            job.result()

    table = collections.Counter()
    for name, buffers in added.items():
        own_paths = read_paths(work / f"{name}_own.paths", buffers)
        mode_paths = {mode: read_paths(work / f"{name}_{mode}.paths", buffers) for mode in modes}
        for buffer in buffers:
            slack, start, end, role = own_paths[buffer]
            if slack in ("gone", "none"):
                table[name, "no path", slack] += 1
                continue
            found = [mode for mode in modes if mode_paths[mode][buffer][0] not in ("gone", "none")]
            where = " and ".join(found) if found else "neither"
            table[name, classify(start, end, role), where] += 1

    wheres = ["func and shift", "func", "shift", "neither", "none", "gone"]
    print(f"hold buffers added: mission pass {len(added['mission'])}, shift pass {len(added['shift'])}; "
          f"removed: mission pass {removed['mission']}, shift pass {removed['shift']}")
    print(f"{'check':26s} {'pass':8s} " + " ".join(f"{where:>15s}" for where in wheres) + f" {'total':>6s}")
    for name in added:
        for check in [*CLASSES, "no path"]:
            counts = [table[name, check, where] for where in wheres]
            if sum(counts):
                print(f"{check:26s} {name:8s} " + " ".join(f"{count:15d}" for count in counts)
                      + f" {sum(counts):6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
