#!/usr/bin/env python3
"""Holds an ECO layout to its base: instances added, removed, moved and
resized, macros, the supply grid and the clock tree.

Usage: eco_compare.py --base BASE.def --eco ECO.def [--limit 300] [--added FILE]
                      [--frozen CONFIG --cones CONES.json]

With --added, the names of the added instances are written to FILE, one a
line, for the ECO revision's picture. With --frozen, the [frozen] exceptions
of the sign-off configuration must be the stage's list: the new registers
(by register name) and the gates that the new cones left without loads.
"""

import argparse
import json
import re
import sys
import tomllib

FILL = re.compile(r"^(FILLER|DECAP)")
SPARE_PREFIX = "spare_"
MACRO = re.compile(r"^fake")
CLOCK_INPUTS = {"A", "CLK"}
CLOCK_OUTPUTS = {"Y", "GCLK"}
CLOCK_PORTS = ("clk", "hclk")


def sections(path):
    """Lines of the COMPONENTS, SPECIALNETS and NETS sections of a DEF."""
    found = {"COMPONENTS": [], "SPECIALNETS": [], "NETS": []}
    current = None
    with open(path) as handle:
        for line in handle:
            word = line.split(None, 1)[0] if line.strip() else ""
            if word in found and current is None:
                current = word
                continue
            if word == "END" and current and line.split()[1:2] == [current]:
                current = None
                continue
            if current:
                found[current].append(line.rstrip("\n"))
    for name, lines in found.items():
        if not lines:
            raise SystemExit("%s: no %s section" % (path, name))
    return found


def components(lines):
    cells = {}
    for statement in " ".join(lines).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        words = statement.split()
        name, master = words[1], words[2]
        place = None
        match = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        if match:
            place = (match.group(1), int(match.group(2)), int(match.group(3)), match.group(4))
        cells[name] = (master, place)
    return cells


def connections(lines):
    """Each net's pins, as (instance, pin) pairs; PIN for a port."""
    nets = {}
    name = None
    header = False
    for line in lines:
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
            nets[name] = []
            header = True
            text = text[2 + len(name):]
        elif text.startswith("+") or text.startswith("NEW"):
            header = False
        if header and name is not None:
            head = text.split("+", 1)[0]
            nets[name].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
            if "+" in text or text.endswith(";"):
                header = False
    return nets


def clock_tree(cells, nets):
    """Tree cells (buffers, inverters and gates that pass a clock) with
    their masters and places, and the sinks of each tree net."""
    by_pin = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            by_pin[(instance, pin)] = net
    tree = {}
    sinks = {}
    queue = [net for net, pins in nets.items() if any(i == "PIN" and p in CLOCK_PORTS for i, p in pins)]
    seen = set(queue)
    while queue:
        net = queue.pop()
        sinks[net] = set()
        for instance, pin in nets[net]:
            master = cells.get(instance, ("?", None))[0]
            if instance == "PIN" or (pin in CLOCK_OUTPUTS and re.match(r"^(BUF|INV|CKINV|HB|ICG)", master)):
                continue
            passes = (pin == "A" and re.match(r"^(BUF|INV|CKINV|HB)", master)) or \
                (pin == "CLK" and master.startswith("ICG"))
            if not passes:
                sinks[net].add((instance, pin))
                continue
            tree[instance] = cells[instance]
            for output in CLOCK_OUTPUTS:
                after = by_pin.get((instance, output))
                if after and after not in seen:
                    seen.add(after)
                    queue.append(after)
    return tree, sinks


def stage_exceptions(cones):
    """The [frozen] exceptions that the stage's cone record calls for."""
    with open(cones) as handle:
        record = json.load(handle)
    if not record.get("new_registers"):
        raise SystemExit("%s: no new registers" % cones)
    registers = sorted({re.sub(r"\[\d+\].*$", "*", name) for name in record["new_registers"]})
    return registers + list(record["removed_cells"])


def frozen_faults(config, cones):
    with open(config, "rb") as handle:
        listed = tomllib.load(handle).get("frozen", {}).get("except")
    if listed is None:
        return ["%s: no [frozen] except list" % config]
    wanted = stage_exceptions(cones)
    faults = []
    for name in sorted(set(wanted) - set(listed)):
        faults.append("%s is not excepted in %s" % (name, config))
    for name in sorted(set(listed) - set(wanted)):
        faults.append("%s is excepted in %s but not in the stage's list" % (name, config))
    print("frozen exceptions: %d listed, %d in the stage's list" % (len(listed), len(wanted)))
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--limit", type=int, default=300)
    parser.add_argument("--added", help="file for the names of the added instances")
    parser.add_argument("--frozen", help="sign-off configuration with the [frozen] table")
    parser.add_argument("--cones", help="the stage's cone record")
    options = parser.parse_args()
    if bool(options.frozen) != bool(options.cones):
        parser.error("--frozen and --cones go together")

    base = sections(options.base)
    eco = sections(options.eco)
    base_cells = components(base["COMPONENTS"])
    eco_cells = components(eco["COMPONENTS"])
    faults = []

    # instances, fill aside
    def logic(cells):
        return {name: entry for name, entry in cells.items() if not FILL.match(entry[0])}

    base_logic = logic(base_cells)
    eco_logic = logic(eco_cells)
    added = sorted(set(eco_logic) - set(base_logic))
    removed = sorted(set(base_logic) - set(eco_logic))
    moved = []
    resized = []
    for name in sorted(set(base_logic) & set(eco_logic)):
        base_master, base_place = base_logic[name]
        eco_master, eco_place = eco_logic[name]
        if base_place is None or eco_place is None:
            faults.append("instance %s is not placed" % name)
            continue
        if base_place[1:] != eco_place[1:]:
            moved.append(name)
        if base_master != eco_master:
            resized.append(name)
    if options.added:
        with open(options.added, "w") as handle:
            handle.write("".join(name + "\n" for name in added))
    print("instances: %d added, %d removed, %d moved, %d resized" % (
        len(added), len(removed), len(moved), len(resized)))
    print("added and moved: %d of %d" % (len(added) + len(moved), options.limit))
    if len(added) + len(moved) > options.limit:
        faults.append("%d instances added or moved, over the limit of %d" % (len(added) + len(moved), options.limit))

    # spares: every one kept where it was
    base_spares = {name for name in base_logic if name.startswith(SPARE_PREFIX)}
    eco_spares = {name for name in eco_logic if name.startswith(SPARE_PREFIX)}
    for name in sorted(base_spares - eco_spares):
        faults.append("spare %s was removed" % name)
    for name in sorted(eco_spares - base_spares):
        faults.append("spare %s was added" % name)
    for name in sorted(base_spares & set(moved + resized)):
        faults.append("spare %s was moved or resized" % name)
    print("spares: %d in the base, %d in the ECO" % (len(base_spares), len(eco_spares)))

    # macros
    base_macros = {name: entry for name, entry in base_cells.items() if MACRO.match(entry[0])}
    eco_macros = {name: entry for name, entry in eco_cells.items() if MACRO.match(entry[0])}
    for name in sorted(set(base_macros) | set(eco_macros)):
        if base_macros.get(name) != eco_macros.get(name):
            faults.append("macro %s changed: %s, was %s" % (name, eco_macros.get(name), base_macros.get(name)))
    print("macros: %d in the base, %d in the ECO" % (len(base_macros), len(eco_macros)))

    # supply grid: the special nets, shapes and all
    base_grid = sorted(line.strip() for line in base["SPECIALNETS"])
    eco_grid = sorted(line.strip() for line in eco["SPECIALNETS"])
    if base_grid != eco_grid:
        difference = len(set(base_grid) ^ set(eco_grid))
        faults.append("special nets differ in %d lines" % difference)
    print("special net lines: %d in the base, %d in the ECO" % (len(base_grid), len(eco_grid)))

    # clock tree: the same cells in the same places, and only new flops as
    # new sinks
    base_tree, base_sinks = clock_tree(base_cells, connections(base["NETS"]))
    eco_tree, eco_sinks = clock_tree(eco_cells, connections(eco["NETS"]))
    if not base_tree:
        faults.append("no clock tree found in the base")
    for name in sorted(set(base_tree) | set(eco_tree)):
        if base_tree.get(name) != eco_tree.get(name):
            faults.append("clock tree cell %s changed: %s, was %s" % (name, eco_tree.get(name), base_tree.get(name)))
    new_sinks = []
    for net in sorted(set(base_sinks) | set(eco_sinks)):
        before = base_sinks.get(net, set())
        after = eco_sinks.get(net, set())
        for instance, pin in sorted(before - after):
            faults.append("clock sink %s/%s left net %s" % (instance, pin, net))
        for instance, pin in sorted(after - before):
            if instance not in added or pin != "CLK":
                faults.append("clock sink %s/%s joined net %s and is not a new flop" % (instance, pin, net))
            else:
                new_sinks.append(instance)
    print("clock tree: %d cells, %d new sinks" % (len(eco_tree), len(new_sinks)))

    if options.frozen:
        faults.extend(frozen_faults(options.frozen, options.cones))

    for fault in faults:
        print("FAULT " + fault)
    if faults:
        sys.exit(1)
    print("eco compare: pass")


if __name__ == "__main__":
    main()
