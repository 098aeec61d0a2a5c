#!/usr/bin/env python3
"""Gives each gate of the mapped cones and each new register a spare cell
of the routed base, and writes the connections for the metal-only stage.

Usage: metal_assign.py --base BASE.def --spares spares.txt --cones CONE.json
                       --mapped MAPPED.v --tcl PLAN.tcl --record PLAN.json
                       [--reach 100] [--fast-reach 30]
"""

import argparse
import json
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from check_floorplan import read_def, read_spare_plan  # noqa: E402

SPARE = re.compile(r"^spare_([a-z]+\d*)_([a-z0-9]+)_(\d+)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;")
OUTPUTS = {"Y", "QN"}
STRONG = {"buf": "buf4", "nand2": "fastnand2", "ao21": "fastao21"}

# the loop clusters' strong cells, for the accept term's last gates
STRONG_SUBSTITUTES = {
    "buf": [("buf4", {"A": "A"})],
    "nand2": [("fastnand2", {"A": "A", "B": "B"})],
    "inv": [("fastnand2", {"A": "A", "B": "A"})],
    "ao21": [("fastao21", {"A1": "A1", "A2": "A2", "B": "B"})],
}

# Spare functions that can take a mapped function, with their inputs
# joined: the spare's input pins, each given the mapped gate's pin.
SUBSTITUTES = {
    "inv": [("inv", {"A": "A"}), ("nand2", {"A": "A", "B": "A"}), ("nor2", {"A": "A", "B": "A"})],
    "buf": [("buf", {"A": "A"}), ("ao21", {"A1": "A", "A2": "A", "B": "A"}),
            ("ao22", {"A1": "A", "A2": "A", "B1": "A", "B2": "A"})],
    "nand2": [("nand2", {"A": "A", "B": "B"}),
              ("aoi22", {"A1": "A", "A2": "B", "B1": "A", "B2": "B"}),
              ("oai22", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"})],
    "nor2": [("nor2", {"A": "A", "B": "B"}),
             ("oai22", {"A1": "A", "A2": "B", "B1": "A", "B2": "B"}),
             ("aoi22", {"A1": "A", "A2": "A", "B1": "B", "B2": "B"})],
    "ao21": [("ao21", {"A1": "A1", "A2": "A2", "B": "B"}),
             ("ao22", {"A1": "A1", "A2": "A2", "B1": "B", "B2": "B"}),
             ("ao32", {"A1": "A1", "A2": "A2", "A3": "A2", "B1": "B", "B2": "B"})],
    "ao22": [("ao22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"}),
             ("ao32", {"A1": "A1", "A2": "A2", "A3": "A2", "B1": "B1", "B2": "B2"})],
    "ao32": [("ao32", {"A1": "A1", "A2": "A2", "A3": "A3", "B1": "B1", "B2": "B2"})],
    "aoi22": [("aoi22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})],
    "oai22": [("oai22", {"A1": "A1", "A2": "A2", "B1": "B1", "B2": "B2"})],
    "xnor2": [("xnor2", {"A": "A", "B": "B"})],
}

# a joined-input substitute counts as this much farther away, in um
SUBSTITUTE_COST = 15.0


def read_mapped(path):
    text = open(path).read()
    body = text.split(");", 1)[1]
    gates = []
    aliases = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "input", "output", "endmodule")):
            continue
        if statement.startswith("assign"):
            match = ASSIGN.match(statement + ";")
            if not match:
                raise SystemExit("unparsed assignment: %s" % statement)
            if re.match(r"^\d*'[bhd]", match.group(2)) or "'" in match.group(1) + match.group(2):
                raise SystemExit("the mapping asks for a constant, which no spare gives: %s" % statement)
            aliases.append((match.group(1), match.group(2)))
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            raise SystemExit("unparsed statement: %s" % statement)
        pins = dict(PIN.findall(match.group(3)))
        if any("'" in net for net in pins.values()):
            raise SystemExit("the mapping ties %s to a constant, which no spare gives" % match.group(2))
        gates.append({"name": match.group(2).lstrip("\\"), "master": match.group(1), "pins": pins})
    if not gates:
        raise SystemExit("%s: no gates" % path)
    return gates, aliases


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centre(points):
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--cones", required=True)
    parser.add_argument("--mapped", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--reach", type=float, default=100.0)
    parser.add_argument("--fast-reach", type=float, default=30.0)
    parser.add_argument("--accept", default="u_loop.")
    parser.add_argument("--repeat-span", type=float, default=60.0)
    parser.add_argument("--span", type=float, default=30.0)
    parser.add_argument("--repeat-report")
    parser.add_argument("--repeat-def")
    args = parser.parse_args()

    layout = read_def(args.base)
    plan, _tie, _reach = read_spare_plan(args.spares)
    cones = json.load(open(args.cones))
    gates, aliases = read_mapped(args.mapped)

    masters = {}
    for functions in plan.values():
        for function, (master, _count) in functions.items():
            masters[function] = master
    by_master = {}
    for function, master in masters.items():
        if function not in STRONG.values():
            by_master[master] = function

    free = {}
    for name, component in layout.components.items():
        match = SPARE.match(name)
        if match and match.group(2) in masters:
            free[name] = (match.group(1), match.group(2), (component["x"], component["y"]))
    if not free:
        raise SystemExit("%s: no spare cells" % args.base)

    # the mapped nets: ports of the cone module stand for base nets, the
    # new registers' outputs, or the nets of the moved pins
    canonical = {}

    def find(net):
        while net in canonical:
            net = canonical[net]
        return net

    for target, source in aliases:
        if find(target) != find(source):
            canonical[find(target)] = find(source)

    base_of = {}
    for port, (kind, net) in cones["inputs"].items():
        base_of[port] = (kind, net)
    register_of_output = {}
    for register, port in cones["register_outputs"].items():
        if port:
            register_of_output[port] = register

    pin_places = {}
    for net, pins in layout.nets.items():
        points = []
        for instance, pin in pins:
            if instance == "PIN":
                place = layout.pins.get(pin)
                if place and place["x"] is not None:
                    points.append((place["x"], place["y"]))
            elif instance in layout.components and layout.components[instance]["x"] is not None:
                component = layout.components[instance]
                points.append((component["x"], component["y"]))
        pin_places[net] = points

    removed = set(cones["removed"])

    def base_points(net):
        points = []
        for instance, pin in layout.nets.get(net, []):
            if instance in removed:
                continue
            if instance == "PIN":
                place = layout.pins.get(pin)
                points.append((place["x"], place["y"]))
            else:
                component = layout.components[instance]
                points.append((component["x"], component["y"]))
        return points

    def driver_of(net_name):
        for instance, pin in layout.nets.get(net_name, []):
            if instance != "PIN" and pin in OUTPUTS | {"Q", "GCLK"}:
                return instance
        return None

    # fixed points of each mapped net: base pins and the pins that take
    # the outputs
    fixed = {}
    for port, (kind, net) in base_of.items():
        if kind == "base":
            fixed.setdefault(find(port), []).extend(base_points(net))
    for inst, pin, port in cones["moves"]:
        component = layout.components.get(inst)
        if component is None:
            raise SystemExit("moved pin on an unknown instance %s" % inst)
        fixed.setdefault(find(port), []).append((component["x"], component["y"]))

    # An input port that the base leaves unread gets a spare buffer, as
    # every read input of the base has. The unread pins stand far from the
    # logic, so the buffer is placed along the way like any other gate.
    port_buffers = []
    for port, (kind, net) in sorted(base_of.items()):
        pins = layout.nets.get(net, [])
        if kind == "base" and all(instance == "PIN" for instance, _ in pins) and pins:
            buffered = "%s_buffered" % port
            port_buffers.append({"name": "port_buffer_%s" % net, "function": "buf",
                                 "pins": {"A": port, "Y": buffered}})
            for gate in gates:
                for pin, net_name in gate["pins"].items():
                    if find(net_name) == find(port) and pin not in OUTPUTS:
                        gate["pins"][pin] = buffered

    # A late input of the accept term that comes from far away gets a
    # repeater at its source, a strong buffer of a loop cluster where one
    # is near, so that the long wire neither loads the decision's own gate
    # nor draws the accept term's gates away from their loads.
    loop_points = [(layout.components[inst]["x"], layout.components[inst]["y"])
                   for inst, _pin, _port in cones["moves"] if inst.startswith(args.accept)]
    no_pull = set()
    repeaters = []
    for port, (_kind, net) in sorted(cones.get("late_inputs", {}).items()):
        source = centre(base_points(net))
        if source is None or not loop_points or distance(source, centre(loop_points)) <= args.repeat_span:
            continue
        repeated = "%s_repeated" % port
        repeaters.append({"name": "repeater_%s" % net, "function": "buf", "strong": True,
                          "pins": {"A": port, "Y": repeated}, "anchor": source})
        no_pull.add(repeated)
        for gate in gates:
            for pin, net_name in gate["pins"].items():
                if find(net_name) == find(port) and pin not in OUTPUTS:
                    gate["pins"][pin] = repeated
    port_buffers += repeaters

    # every gate's function, and the registers as flops
    for gate in gates:
        function = by_master.get(gate["master"])
        if function is None:
            raise SystemExit("mapped gate %s is a %s, which no spare holds" % (gate["name"], gate["master"]))
        gate["function"] = function
    nodes = gates + port_buffers
    for register, info in sorted(cones["registers"].items()):
        pins = {"D": cones["register_inputs"][register]}
        port = cones["register_outputs"].get(register)
        pins["QN"] = port if port else "%s_qn" % register
        nodes.append({"name": register, "function": "flop", "pins": pins, "register": True,
                      "clock": info["clock"]})

    # relax the free nodes towards the mean of what they connect to
    members = {}
    for node in nodes:
        for pin, net in node["pins"].items():
            members.setdefault(find(net), []).append(node["name"])
    place = {}
    for node in nodes:
        if "anchor" in node:
            place[node["name"]] = node["anchor"]
    by_name = {node["name"]: node for node in nodes}

    def wanted(node):
        points = []
        for pin, net in node["pins"].items():
            net = find(net)
            if pin in node.get("ignore", ()) or (net in no_pull and pin != "Y"):
                continue
            points.extend(fixed.get(net, []))
            for other in members.get(net, []):
                if other != node["name"] and other in place:
                    points.append(place[other])
        return centre(points)

    for _round in range(40):
        for node in nodes:
            if "anchor" in node:
                continue
            point = wanted(node)
            if point:
                place[node["name"]] = point
    missing = [node["name"] for node in nodes if node["name"] not in place]
    if missing:
        raise SystemExit("nodes with no placed connection: %s" % missing[:5])

    # flops first, then the accept term, then the rest from the most
    # constrained function
    chosen = {}

    def take(node, functions, reach):
        point = place[node["name"]]
        best = None
        for spare, (cluster, function, spot) in free.items():
            if function not in functions:
                continue
            span = distance(point, spot)
            cost = span + (SUBSTITUTE_COST if function != functions[0] else 0.0)
            if span <= reach and (best is None or (cost, spare) < best[0]):
                best = ((cost, spare), spare, span)
        if best is None:
            where = "%.1f %.1f" % point
            raise SystemExit("short of spare %s within %.0f um of %s at (%s)"
                             % ("/".join(functions), reach, node["name"], where))
        spare = best[1]
        cluster, function, spot = free.pop(spare)
        chosen[node["name"]] = {"instance": spare, "cluster": cluster, "function": function,
                                "distance_um": round(best[2], 1), "at": spot}
        place[node["name"]] = spot

    # The accept term's whole cone goes first, from the admission flag's
    # loads back to the registers that feed it, so that the loop's paths get
    # the nearest spares; then the other flops, then the other gates.
    loop_nets = {find(port) for inst, _pin, port in cones["moves"] if inst.startswith(args.accept)}
    driver = {}
    for node in nodes:
        output = "QN" if node["function"] == "flop" else "Y"
        if output in node["pins"]:
            driver[find(node["pins"][output])] = node
    accept = []
    level = list(loop_nets)
    seen = set()
    while level:
        following = []
        for net in level:
            node = driver.get(net)
            if node is None or node["name"] in seen:
                continue
            seen.add(node["name"])
            accept.append(node)
            if node["function"] != "flop":
                following += [find(value) for pin, value in node["pins"].items() if pin != "Y"]
        level = following
    # a register of the accept term sits by the logic it feeds, whatever
    # its data input's distance
    for node in accept:
        if node["function"] == "flop":
            node["ignore"] = ("D",)
    order = [node for node in nodes if node.get("strong")] + accept
    order += [node for node in nodes if node["function"] == "flop" and node not in order]
    rest = [node for node in nodes if node not in order]
    order += rest
    for node in order:
        if node["name"] in chosen:
            continue
        for _round in range(10):
            if "anchor" not in node:
                point = wanted(node)
                if point:
                    place[node["name"]] = point
        if node["function"] == "flop":
            functions = ["flop"]
        elif node["name"].startswith("port_buffer_"):
            # sign-off takes only a buffer for a port's buffer
            functions = ["buf", "buf4"]
        else:
            functions = [function for function, _pins in SUBSTITUTES[node["function"]]]
        if (node.get("strong") or node in accept[:3]) and node["function"] in STRONG_SUBSTITUTES:
            # a strong cell of a loop cluster where it is near enough
            try:
                take(node, [function for function, _pins in STRONG_SUBSTITUTES[node["function"]]],
                     args.fast_reach)
            except SystemExit:
                take(node, functions, args.reach)
        else:
            take(node, functions, args.reach)
        # the others move towards what is now fixed
        for other in nodes:
            if other["name"] not in chosen and "anchor" not in other:
                point = wanted(other)
                if point:
                    place[other["name"]] = point

    # net names for the stage
    def stage_net(net):
        net = find(net)
        if net in base_of and base_of[net][0] == "base":
            return ("base", base_of[net][1])
        if net in base_of and base_of[net][0] == "new":
            register = [r for r, p in cones["register_outputs"].items() if p == net]
            return ("new", "metal_%s_qn" % re.sub(r"\W+", "_", register[0]).strip("_") if register else net)
        return ("new", "metal_%s" % net)

    # A base net with a repeater tree behind it (buffers, inverter pairs) is
    # read where it is nearest: the spare input takes the net of that tree
    # with the same polarity whose driver stands closest, so that the tree's
    # root keeps its load.
    by_pin = {}
    for net_name, pins in layout.nets.items():
        for instance, pin in pins:
            by_pin[(instance, pin)] = net_name

    def equivalents(net_name):
        found = [(net_name, None)]
        stack = [(net_name, 0, 0)]
        seen = {net_name}
        while stack:
            current, parity, depth = stack.pop()
            if depth >= 16:
                continue
            for instance, pin in layout.nets.get(current, []):
                master = layout.components.get(instance, {}).get("master", "")
                if pin != "A" or not re.match(r"^(BUF|INV|HB)", master) or instance.startswith("spare_") \
                        or instance in removed:
                    continue
                after = by_pin.get((instance, "Y"))
                if after is None or after in seen:
                    continue
                seen.add(after)
                flipped = parity ^ (1 if master.startswith("INV") else 0)
                if not flipped:
                    found.append((after, instance))
                stack.append((after, flipped, depth + 1))
        return found

    tree_cache = {}
    retargeted = []
    late_nets = {net for _port, (_kind, net) in cones.get("late_inputs", {}).items()}

    def nearest_net(net_name, spot, taker):
        if net_name not in tree_cache:
            tree_cache[net_name] = equivalents(net_name)
        choices = tree_cache[net_name]
        if len(choices) == 1 or net_name in late_nets:
            return net_name
        # a root that drives nothing but its repeaters is left to them
        loads = [(instance, pin) for instance, pin in layout.nets.get(net_name, [])
                 if instance != "PIN" and pin not in OUTPUTS | {"Q", "GCLK"}]
        repeaters_only = all(re.match(r"^(BUF|INV|HB)", layout.components[instance]["master"])
                             for instance, _pin in loads)
        if repeaters_only:
            choices = choices[1:]
        best = None
        for candidate, driver_name in choices:
            driver_name = driver_name or driver_of(candidate)
            if driver_name is None or driver_name not in layout.components:
                continue
            component = layout.components[driver_name]
            span = distance((component["x"], component["y"]), spot)
            if best is None or span < best[0]:
                best = (span, candidate)
        if best is None:
            return net_name
        if best[1] != net_name:
            retargeted.append((taker, net_name, best[1]))
        return best[1]

    # A net that came near the library's slew or load limit in the first
    # layout reaches the cone cells farther than the span from its driver
    # through a spare buffer beside the driver, all of them if none is that
    # far, since no cell can be added.
    near_limit = set()
    if args.repeat_report:
        first = read_def(args.repeat_def)
        pin_net = {}
        for net_name, pins in first.nets.items():
            for instance, pin in pins:
                pin_net[(instance, pin)] = net_name
        inside = False
        for line in open(args.repeat_report):
            if line.startswith("pins near the limits:"):
                inside = True
            elif line.startswith("end of the pins near the limits"):
                inside = False
            elif inside and "(VIOLATED)" in line:
                instance, _sep, pin = line.split()[0].rpartition("/")
                if (instance, pin) in pin_net:
                    near_limit.add(pin_net[(instance, pin)])
    moved_nets = {find(port) for _inst, _pin, port in cones["moves"]}
    readers = {}
    for node in nodes:
        for pin, net in node["pins"].items():
            if pin not in OUTPUTS:
                readers.setdefault(find(net), []).append((node, pin))
    added = []
    for net in sorted(readers):
        if net in moved_nets or net in no_pull:
            continue
        names = {stage_net(net)[1]}
        if net in base_of and base_of[net][0] == "base":
            names |= {candidate for candidate, _driver in equivalents(base_of[net][1])}
        if not names & near_limit:
            continue
        if net in driver:
            source = chosen[driver[net]["name"]]["at"]
        elif net in base_of and base_of[net][0] == "base":
            base_driver = driver_of(base_of[net][1])
            if base_driver is None:
                continue
            source = (layout.components[base_driver]["x"], layout.components[base_driver]["y"])
        else:
            continue
        far = [(node, pin) for node, pin in readers[net]
               if distance(chosen[node["name"]]["at"], source) > args.span] or readers[net]
        repeated = "%s_near" % net
        node = {"name": "repeater_%s" % net, "function": "buf", "pins": {"A": net, "Y": repeated},
                "anchor": source}
        place[node["name"]] = source
        take(node, ["buf", "buf4"], args.reach)
        for reader, pin in far:
            reader["pins"][pin] = repeated
        nodes.append(node)
        added.append(node)
    print("repeaters on long nets: %d" % len(added))

    lines = []
    gate_records = []
    for node in nodes:
        record = dict(chosen[node["name"]])
        del record["at"]
        record["takes"] = node["name"]
        record["master"] = masters[record["function"]]
        gate_records.append(record)
        spare_pins = dict(node["pins"])
        if node["function"] != "flop":
            taken = record["function"]
            pin_map = dict(SUBSTITUTES[node["function"]] + STRONG_SUBSTITUTES.get(node["function"], []))
            spare_pins = {pin: node["pins"][mapped] for pin, mapped in pin_map[taken].items()}
            spare_pins["Y"] = node["pins"]["Y"]
            record["joined_inputs"] = len(set(pin_map[taken].values())) < len(pin_map[taken])
        pins = []
        for pin, net in sorted(spare_pins.items()):
            kind, name = stage_net(net)
            if kind == "base" and pin not in OUTPUTS:
                name = nearest_net(name, chosen[node["name"]]["at"], record["instance"])
            pins.append("{%s %s {%s}}" % (pin, kind, name))
        if node["function"] == "flop":
            lines.append("metal_flop %s {%s} %s %s" % (record["instance"], node["name"], node["clock"],
                                                      " ".join(pins)))
        else:
            lines.append("metal_gate %s {%s} %s" % (record["instance"], node["name"], " ".join(pins)))
    for inst, pin, port in cones["moves"]:
        kind, name = stage_net(port)
        lines.append("metal_move {%s} %s %s {%s}" % (inst, pin, kind, name))
    for inst in cones["removed"]:
        lines.append("metal_dead {%s}" % inst)
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    left = {}
    for spare, (cluster, function, _spot) in free.items():
        left.setdefault(cluster, {}).setdefault(function, 0)
        left[cluster][function] += 1
    farthest = max(gate_records, key=lambda r: r["distance_um"])
    with open(args.record, "w") as handle:
        json.dump({"spares": gate_records, "left": left, "dead_gates": cones["removed"]}, handle,
                  indent=1, sort_keys=True)
    used = {}
    for record in gate_records:
        used[record["function"]] = used.get(record["function"], 0) + 1
    print("spares used: %d (%s)" % (len(gate_records), ", ".join("%s %d" % item for item in sorted(used.items()))))
    print("base nets read nearer their loads: %d spare inputs moved into a repeater tree" % len(retargeted))
    print("farthest spare: %s for %s, %.1f um" % (farthest["instance"], farthest["takes"], farthest["distance_um"]))


if __name__ == "__main__":
    sys.exit(main())
