#!/usr/bin/env python3
"""Holds a metal-only revision to its routed base and to the spare plan.

Usage: check_metal.py --base BASE.def --metal METAL.def --spares flow/spares.txt
                      --record record.json --arrivals arrivals.json
                      [--window 15] [--level NAME] [--bad CASE]

Exits 1 with a FAULT line for each fault, 2 on an input that cannot be read.
With --bad, the edit that the case file names is made on the inputs in
memory before the checks.
"""

import argparse
import collections
import json
import math
import re
import sys

from check_floorplan import read_spare_plan

CHAINS = 8
SPARE = re.compile(r"^spare_([a-z]+\d*)_([a-z0-9]+)_(\d+)$")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "L", "H", "CON", "SN"}
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_PORTS = ("clk", "hclk")
PORT_LEAF = "clknet_port_"
SYNCHRONIZER_FIRST = "stage1"
REASONS = ("cone", "chain", "dead gate")
CORNERS = ("slow", "fast")
SPARE_REACH_UM = 100.0
SKIPPED_SECTIONS = {"PINS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS",
                    "GROUPS", "FILLS", "PROPERTYDEFINITIONS", "STYLES", "SCANCHAINS", "PINPROPERTIES"}
NET_KEYWORDS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "PROPERTY", "PATTERN", "ESTCAP", "ORIGINAL"}
ROUTE_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELDNET", "SUBNET", "VPIN", "XTALK", "FREQUENCY"}


class Unreadable(Exception):
    pass


class Layout:
    def __init__(self, path):
        self.path = path
        self.components = {}
        self.nets = {}
        self.power = set()
        self.pins_of = collections.defaultdict(dict)
        self._drivers = None

    def connect(self, instance, pin, net):
        old = self.pins_of[instance].get(pin)
        if old is not None:
            self.nets[old].remove((instance, pin))
        if net is None:
            self.pins_of[instance].pop(pin, None)
            return
        self.nets.setdefault(net, []).append((instance, pin))
        self.pins_of[instance][pin] = net
        self._drivers = None

    def net(self, instance, pin):
        return self.pins_of.get(instance, {}).get(pin)

    def master(self, instance):
        return self.components[instance][0] if instance in self.components else None

    def driver(self, net):
        if self._drivers is None:
            self._drivers = {}
            for name, pins in self.nets.items():
                for instance, pin in pins:
                    if instance != "PIN" and pin in OUTPUTS:
                        self._drivers[name] = (instance, pin)
        return self._drivers.get(net)

    def ports(self, net):
        return [pin for instance, pin in self.nets.get(net, []) if instance == "PIN"]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """COMPONENTS and the connections of NETS; any line that is not
    understood makes the file unreadable."""
    layout = Layout(path)
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    declared = {}
    counted = collections.Counter()
    section = None
    statement = []
    net = None
    routing = False
    ended = False
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            where = f"{path}:{number}"
            if section is None:
                if words[0] in ("COMPONENTS", "NETS") or words[0] in SKIPPED_SECTIONS:
                    section = words[0]
                    if len(words) == 3 and words[2] == ";":
                        declared[section] = int(words[1])
                elif words == ["END", "DESIGN"]:
                    ended = True
                continue
            if words == ["END", section]:
                if statement or net is not None:
                    raise Unreadable(f"{where}: {section} ends inside a statement")
                section = None
                continue
            if section == "COMPONENTS":
                statement.extend(words)
                if words[-1] == ";":
                    read_component(layout, statement, where)
                    counted[section] += 1
                    statement = []
            elif section == "NETS":
                if words[0] == "-":
                    if net is not None:
                        raise Unreadable(f"{where}: net {net} has no closing ';'")
                    net = unescape(words[1])
                    layout.nets[net] = []
                    routing = False
                    words = words[2:]
                elif net is None:
                    raise Unreadable(f"{where}: unparsed line: {text[:80]}")
                elif routing and words[0] != "NEW" and not (words[0] == "+" and len(words) > 1
                                                            and words[1] in ROUTE_KEYWORDS | NET_KEYWORDS):
                    raise Unreadable(f"{where}: unparsed line in the routing of {net}: {text[:80]}")
                if not routing:
                    routing = read_net_words(layout, net, words, where)
                if words and words[-1] == ";":
                    counted[section] += 1
                    net = None
    if section is not None:
        raise Unreadable(f"{path}: section {section} has no END")
    for name in ("COMPONENTS", "NETS"):
        if name not in declared:
            raise Unreadable(f"{path}: no {name} section")
        if declared[name] != counted[name]:
            raise Unreadable(f"{path}: {name} declares {declared[name]} and holds {counted[name]}")
    if not ended:
        raise Unreadable(f"{path}: no END DESIGN, the file is cut short")

    # connections by instance, supply nets aside
    for name in layout.power:
        del layout.nets[name]
    for name, pins in layout.nets.items():
        for instance, pin in pins:
            if instance != "PIN" and instance not in layout.components:
                raise Unreadable(f"{path}: net {name} names {instance}, which is not a component")
            layout.pins_of[instance][pin] = name
    return layout


def read_component(layout, words, where):
    if len(words) < 4 or words[0] != "-":
        raise Unreadable(f"{where}: unparsed component: {' '.join(words)[:80]}")
    name, master = unescape(words[1]), words[2]
    place = None
    index = 3
    while words[index] != ";":
        if words[index] != "+" or index + 1 >= len(words):
            raise Unreadable(f"{where}: unparsed component {name}")
        keyword = words[index + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            if words[index + 2] != "(" or words[index + 5] != ")":
                raise Unreadable(f"{where}: unparsed place of {name}")
            place = (keyword, int(words[index + 3]), int(words[index + 4]), words[index + 6])
            index += 7
        elif keyword == "UNPLACED":
            index += 2
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 3
        elif keyword == "HALO":
            index += 6 + (words[index + 2] == "SOFT")
        elif keyword == "ROUTEHALO":
            index += 5
        else:
            raise Unreadable(f"{where}: unparsed component {name}: + {keyword}")
        if index >= len(words):
            raise Unreadable(f"{where}: unparsed component {name}")
    layout.components[name] = (master, place)


def read_net_words(layout, net, words, where):
    """Connections and options of a net header; True once routing starts."""
    index = 0
    while index < len(words):
        word = words[index]
        if word == ";":
            index += 1
        elif word == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                raise Unreadable(f"{where}: unparsed connection in net {net}")
            instance, pin = words[index + 1], words[index + 2]
            if instance == "*":
                layout.power.add(net)
            else:
                layout.nets[net].append((unescape(instance), unescape(pin)))
            index += 4
        elif word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword in ROUTE_KEYWORDS:
                return True
            if keyword not in NET_KEYWORDS:
                raise Unreadable(f"{where}: unparsed option + {keyword} of net {net}")
            if keyword == "USE" and index + 2 < len(words) and words[index + 2] in ("POWER", "GROUND"):
                layout.power.add(net)
            index += 3
        else:
            raise Unreadable(f"{where}: unparsed word '{word}' in net {net}")
    return False


def read_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise Unreadable(f"{what} {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unreadable(f"{what} {path}: {error}")


def require(entry, fields, what):
    if not isinstance(entry, dict):
        raise Unreadable(f"{what}: not an object")
    missing = [field for field in fields if field not in entry]
    if missing:
        raise Unreadable(f"{what}: no {', '.join(missing)}")


def read_record(path):
    record = read_json(path, "record")
    require(record, ("level", "spares", "flops", "base_changes", "dead_gates"), f"record {path}")
    for entry in record["spares"]:
        require(entry, ("instance", "function", "cluster", "master", "takes", "distance_um"),
                f"record {path}, spare {entry.get('instance') if isinstance(entry, dict) else entry}")
    for entry in record["flops"]:
        require(entry, ("instance", "register", "clock", "leaf", "after", "neighbours"),
                f"record {path}, flop {entry.get('instance') if isinstance(entry, dict) else entry}")
    for entry in record["base_changes"]:
        require(entry, ("instance", "pin", "reason"), f"record {path}, base change")
    if not record["flops"] and not record["spares"]:
        raise Unreadable(f"record {path}: no spare is used")
    return record


def read_arrivals(path):
    arrivals = read_json(path, "arrivals")
    if not isinstance(arrivals, dict):
        raise Unreadable(f"arrivals {path}: not an object")
    for corner in CORNERS:
        if not isinstance(arrivals.get(corner), dict) or not arrivals[corner]:
            raise Unreadable(f"arrivals {path}: no {corner} corner")
        for name, value in arrivals[corner].items():
            if not isinstance(value, (int, float)) or not math.isfinite(value):
                raise Unreadable(f"arrivals {path}: {corner} arrival of {name} is {value!r}")
    return {corner: {unescape(name): float(value) for name, value in arrivals[corner].items()}
            for corner in CORNERS}


class Names:
    """An instance by its own name or by its register's name (the part
    before '$'), when that is unique."""

    def __init__(self, layout):
        self.layout = layout
        self.by_register = collections.defaultdict(list)
        for name in layout.components:
            if "$" in name:
                self.by_register[name.split("$", 1)[0]].append(name)

    def __call__(self, name):
        name = unescape(name)
        if name in self.layout.components:
            return name
        found = self.by_register.get(name, [])
        return found[0] if len(found) == 1 else None


class Check:
    def __init__(self):
        self.faults = []

    def fault(self, text):
        self.faults.append(text)
        print(f"FAULT {text}")


# changed instances and the spare plan

def changed_pins(base, metal):
    changed = {}
    for instance in set(base.pins_of) | set(metal.pins_of):
        before = base.pins_of.get(instance, {})
        after = metal.pins_of.get(instance, {})
        pins = sorted(pin for pin in set(before) | set(after) if before.get(pin) != after.get(pin))
        if pins:
            changed[instance] = pins
    return changed


def check_components(check, base, metal):
    added = sorted(set(metal.components) - set(base.components))
    removed = sorted(set(base.components) - set(metal.components))
    moved = sorted(name for name in set(base.components) & set(metal.components)
                   if base.components[name] != metal.components[name])
    for kind, names in (("added", added), ("removed", removed), ("moved or resized", moved)):
        for name in names[:5]:
            entry = metal.components.get(name) or base.components.get(name)
            check.fault(f"instance {kind}: {name} ({entry[0]})")
        if len(names) > 5:
            check.fault(f"{len(names) - 5} more instances {kind}")
    print(f"components: {len(base.components)} in the base, {len(metal.components)} in the metal layout, "
          f"{len(added)} added, {len(removed)} removed, {len(moved)} moved or resized")


def check_spares(check, base, metal, plan, record, changed):
    masters = {}
    for functions in plan.values():
        for function, (master, _count) in functions.items():
            masters[function] = master

    listed = {}
    for entry in record["spares"]:
        name = unescape(entry["instance"])
        if name in listed:
            check.fault(f"spare {name} is listed twice in the record")
        listed[name] = entry
    for entry in record["flops"]:
        name = unescape(entry["instance"])
        if name in listed and listed[name].get("function") != "flop":
            check.fault(f"spare {name} is listed twice in the record")
        listed[name] = {**listed.get(name, {}), **entry}
    for entry in record["flops"]:
        if SPARE.match(unescape(entry["instance"])) and SPARE.match(unescape(entry["instance"])).group(2) != "flop":
            check.fault(f"record flop {entry['instance']} is not a spare flop")

    # every recorded spare: of the plan, in both layouts, unmoved
    for name, entry in sorted(listed.items()):
        match = SPARE.match(name)
        if not match or match.group(1) not in plan or match.group(2) not in plan[match.group(1)]:
            check.fault(f"not a spare of the plan: {name} is listed as a spare")
            continue
        label, function = match.group(1), match.group(2)
        if "function" in entry and (entry["function"] != function or entry["cluster"] != label
                                    or entry["master"] != masters[function]):
            check.fault(f"record entry of {name} says {entry['cluster']} {entry['function']} "
                        f"{entry['master']}, the plan {label} {function} {masters[function]}")
        for layout in (base, metal):
            if name not in layout.components:
                check.fault(f"spare {name} is not in {layout.path}")
            elif layout.master(name) != masters[function]:
                check.fault(f"spare {name} is {layout.master(name)} in {layout.path}, not {masters[function]}")
        if name in base.components and name in metal.components \
                and base.components[name][1] != metal.components[name][1]:
            check.fault(f"spare {name} was moved")
        if name not in changed:
            check.fault(f"spare {name} is in the record, but its connections are those of the base")
        if entry.get("distance_um", 0) > SPARE_REACH_UM:
            check.fault(f"spare {name} stands {entry['distance_um']} um from its cells, over {SPARE_REACH_UM:g} um")

    # every changed instance: a recorded spare or a recorded base pin
    recorded = {}
    for entry in record["base_changes"]:
        recorded[(unescape(entry["instance"]), entry["pin"])] = entry["reason"]
        if entry["reason"] not in REASONS:
            check.fault(f"base change {entry['instance']} {entry['pin']} has the reason "
                        f"'{entry['reason']}', not one of {', '.join(REASONS)}")
        if SPARE.match(unescape(entry["instance"])):
            check.fault(f"base change names the spare {entry['instance']}")
    ports = changed.pop("PIN", [])
    for instance, pins in sorted(changed.items()):
        match = SPARE.match(instance)
        master = metal.master(instance) or base.master(instance)
        if match and match.group(2) == "tie":
            gained = [pin for pin in pins if metal.net(instance, pin) is not None]
            if gained:
                check.fault(f"spare tie {instance} was connected to {metal.net(instance, gained[0])}")
            continue
        if match and match.group(1) in plan and match.group(2) in plan[match.group(1)] \
                and master == masters[match.group(2)]:
            if instance not in listed:
                check.fault(f"spare {instance} ({master}) was connected, but the record does not list it")
            continue
        unlisted = [pin for pin in pins if (instance, pin) not in recorded]
        if unlisted:
            takes = ", ".join(f"{pin} on {metal.net(instance, pin) or 'no net'}" for pin in unlisted)
            check.fault(f"not a spare: {instance} ({master}) takes {takes}")
    for (instance, pin), reason in sorted(recorded.items()):
        if pin not in changed.get(instance, []):
            check.fault(f"base change {instance} {pin} ({reason}) is not in the layout: the pin keeps its base net")
    for pin in ports:
        if not re.match(r"^scan_out\[\d+\]$", pin):
            check.fault(f"port {pin} moved from net {base.net('PIN', pin)} to {metal.net('PIN', pin)}")

    # drivers of every net that a changed pin is on, and the pins of the
    # spares in use
    nets = {metal.net(instance, pin) for instance, pins in changed.items() for pin in pins} - {None}
    nets |= {metal.net("PIN", pin) for pin in ports} - {None}
    for net in sorted(nets):
        drivers = [f"{instance}/{pin}" for instance, pin in metal.nets[net] if instance != "PIN" and pin in OUTPUTS]
        if len(drivers) > 1:
            check.fault(f"net {net} has {len(drivers)} drivers: {', '.join(drivers[:3])}")
        elif not drivers and not metal.ports(net) and metal.nets[net]:
            check.fault(f"net {net} has loads and no driver")
    for name in sorted(set(listed) & set(changed)):
        for pin in base.pins_of.get(name, {}):
            if metal.net(name, pin) is None:
                check.fault(f"spare {name} input {pin} is left without a net")
        outputs = [pin for pin in metal.pins_of.get(name, {}) if pin in OUTPUTS]
        if not any(len(metal.nets[metal.net(name, pin)]) > 1 for pin in outputs):
            check.fault(f"spare {name} drives nothing")

    # Gates left without loads keep every pin on its base net; what their
    # outputs still drive is other such gates.
    dead = {unescape(name) for name in record["dead_gates"]}
    named = {instance for (instance, _pin), reason in recorded.items() if reason == "dead gate"}
    for name in sorted(named - dead):
        check.fault(f"base change {name} is given as a dead gate, which the record does not list")
    for name in sorted(dead):
        if name not in metal.components:
            check.fault(f"dead gate {name} is not in the metal layout")
            continue
        for pin, net in metal.pins_of.get(name, {}).items():
            if net != base.net(name, pin):
                check.fault(f"dead gate {name} pin {pin} left its base net")
            elif pin in OUTPUTS:
                loads = [instance for instance, _pin in metal.nets[net] if instance != name]
                live = [instance for instance in loads if instance not in dead]
                if live:
                    check.fault(f"dead gate {name} still drives {live[0]} on net {net}")

    # spares per cluster and function
    used = collections.Counter()
    present = collections.Counter()
    for name in metal.components:
        match = SPARE.match(name)
        if match and match.group(2) != "tie":
            present[(match.group(1), match.group(2))] += 1
            if name in changed:
                used[(match.group(1), match.group(2))] += 1
    for label, functions in plan.items():
        for function, (_master, count) in functions.items():
            if present[(label, function)] != count:
                check.fault(f"spare cluster {label} holds {present[(label, function)]} {function}, "
                            f"the plan {count}")
    labels = sorted({label for label, _function in used})
    print("spares used, by cluster and function:")
    print(f"  {'cluster':10} {'function':10} {'plan':>5} {'used':>5} {'left':>5}")
    for label in labels:
        for function, (_master, count) in plan[label].items():
            if count:
                print(f"  {label:10} {function:10} {count:5} {used[(label, function)]:5} "
                      f"{count - used[(label, function)]:5}")
    print("all clusters:")
    for function in masters:
        count = sum(functions[function][1] for functions in plan.values())
        spent = sum(value for (_label, name), value in used.items() if name == function)
        print(f"  {function:21} {count:5} {spent:5} {count - spent:5}")
    print(f"spares: {sum(used.values())} used, {len(record['base_changes'])} base pins changed, "
          f"{len(dead)} dead gates")


# clock leaves

def trace_clock(layout, net):
    """The clock port above a net and the clock gates on the way."""
    gates = []
    for _ in range(64):
        for port in layout.ports(net):
            return port, gates
        driver = layout.driver(net)
        if driver is None:
            return None, gates
        master = layout.master(driver[0])
        if CLOCK_GATE.match(master):
            gates.append(driver[0])
            net = layout.net(driver[0], "CLK")
        elif REPEATER.match(master):
            net = layout.net(driver[0], "A")
        else:
            return None, gates
    return None, gates


def check_leaves(check, metal, record, arrivals, window):
    resolve = Names(metal)
    for entry in record["flops"]:
        spare = unescape(entry["instance"])
        leaf = entry["leaf"]
        if spare not in metal.components:
            continue
        net = metal.net(spare, "CLK")
        if net != leaf:
            check.fault(f"leaf window: {spare} clock pin is on {net}, not on the record's leaf {leaf}")
            continue
        if leaf.startswith(PORT_LEAF):
            check.fault(f"leaf window: {spare} is on {leaf}, a port register's own leaf")
        sinks = [instance for instance, pin in metal.nets[leaf]
                 if pin == "CLK" and instance != "PIN" and not SPARE.match(instance)]
        if not sinks:
            check.fault(f"leaf window: {spare} is on {leaf}, which clocks spares only")
        clock, gates = trace_clock(metal, leaf)
        if clock != entry["clock"]:
            check.fault(f"leaf window: {spare} is on {leaf}, a leaf of {clock}, not of {entry['clock']}")
        if gates:
            check.fault(f"leaf window: {spare} is on {leaf}, behind the clock gate {gates[0]}")

        if not entry["neighbours"]:
            check.fault(f"leaf window: {spare} has no neighbours in the record, so its window is not checked")
        worst = {}
        for corner in CORNERS:
            own = arrivals[corner].get(spare)
            if own is None:
                check.fault(f"leaf window: no {corner} arrival at {spare}")
                continue
            for neighbour in entry["neighbours"]:
                name = resolve(neighbour)
                if name is None:
                    check.fault(f"leaf window: neighbour {neighbour} of {spare} is not one flop of the layout")
                    continue
                other = arrivals[corner].get(name, arrivals[corner].get(unescape(neighbour)))
                if other is None:
                    check.fault(f"leaf window: no {corner} arrival at {neighbour}, the neighbour of {spare}")
                    continue
                difference = abs(own - other)
                worst[corner] = max(worst.get(corner, 0.0), difference)
                if difference > window:
                    check.fault(f"leaf window: {spare} on {leaf} is {difference:.1f} ps from {neighbour} "
                                f"at {corner}, over the {window:g} ps window")
        for neighbour in entry["neighbours"]:
            name = resolve(neighbour)
            if name and trace_clock(metal, metal.net(name, "CLK"))[0] != entry["clock"]:
                check.fault(f"leaf window: neighbour {neighbour} of {spare} is not clocked by {entry['clock']}")
        figures = ", ".join(f"{corner} {worst[corner]:.1f} ps" for corner in CORNERS if corner in worst)
        print(f"leaf {leaf}: {spare} ({entry['register']}), {len(entry['neighbours'])} neighbours, "
              f"widest {figures or 'none'}")


# scan chains

def trace_chains(check, layout, which):
    def scan_flop(instance):
        return SCAN_FLOP.match(layout.master(instance) or "")

    def forward(net):
        sinks, ports, queue, visited = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for instance, pin in layout.nets.get(current, []):
                if instance == "PIN":
                    ports.append(pin)
                elif pin == "SI" and scan_flop(instance):
                    sinks.append(instance)
                elif pin == "A" and REPEATER.match(layout.master(instance)):
                    queue.append(layout.net(instance, "Y"))
        return sinks, ports

    chains = {}
    for index in range(CHAINS):
        start = layout.net("PIN", f"scan_in[{index}]")
        if start is None:
            check.fault(f"{which} chain {index}: no net on scan_in[{index}]")
            continue
        chain, seen = [], set()
        sinks, ports = forward(start)
        while len(sinks) == 1 and sinks[0] not in seen:
            seen.add(sinks[0])
            chain.append(sinks[0])
            sinks, ports = forward(layout.net(sinks[0], "QN"))
        if sinks:
            check.fault(f"{which} chain {index} forks or loops after {chain[-1] if chain else 'scan_in'}")
        elif f"scan_out[{index}]" not in ports:
            check.fault(f"{which} chain {index} does not end at scan_out[{index}]")
        chains[index] = chain
    return chains


def check_chains(check, base, metal, record):
    base_chains = trace_chains(check, base, "base")
    metal_chains = trace_chains(check, metal, "metal")
    resolve = Names(metal)
    flops = {unescape(entry["instance"]): entry for entry in record["flops"]}
    placed = {}
    for index in range(CHAINS):
        chain = metal_chains.get(index, [])
        spares = [flop for flop in chain if SPARE.match(flop)]
        kept = [flop for flop in chain if not SPARE.match(flop)]
        before = base_chains.get(index, [])
        if kept != before:
            position = next((k for k, (a, b) in enumerate(zip(kept, before)) if a != b), min(len(kept), len(before)))
            check.fault(f"chain {index}: the base flops are not kept in order, from position {position} "
                        f"({kept[position] if position < len(kept) else 'end'}, "
                        f"was {before[position] if position < len(before) else 'end'})")
        for position, spare in enumerate(chain):
            if not SPARE.match(spare):
                continue
            placed[spare] = index
            previous = chain[position - 1] if position else None
            if spare not in flops:
                check.fault(f"chain {index} holds the spare {spare}, which the record does not list")
                continue
            if previous is None:
                check.fault(f"chain {index}: spare {spare} is the first flop, after scan_in[{index}]")
                continue
            # spares put after one flop stand in a run behind it
            after = resolve(flops[spare]["after"])
            leader = position - 1
            while leader > 0 and chain[leader] in flops and \
                    resolve(flops[chain[leader]]["after"]) == after:
                leader -= 1
            if chain[leader] != after:
                check.fault(f"chain {index}: spare {spare} follows {chain[leader]}, not {flops[spare]['after']} "
                            f"of the record")
            if SYNCHRONIZER_FIRST in previous or SYNCHRONIZER_FIRST in chain[leader]:
                check.fault(f"chain {index}: spare {spare} follows the synchronizer's first stage {chain[leader]}")
            if SPARE.match(previous) and previous not in flops:
                check.fault(f"chain {index}: spare {spare} follows the spare {previous}")
            if metal.net(spare, "SE") != metal.net(previous, "SE"):
                check.fault(f"chain {index}: spare {spare} does not take the scan enable of {previous}")
            if metal.net(spare, "CLK") != metal.net(previous, "CLK"):
                check.fault(f"chain {index}: spare {spare} is not on the leaf of {previous}")
        print(f"chain {index}: {len(before)} flops in the base, {len(chain)} in the metal layout"
              + (f", spares {' '.join(spares)}" if spares else ""))
    for spare in sorted(set(flops) - set(placed)):
        check.fault(f"chains: spare flop {spare} is on no chain")


# bad inputs, made in memory

def read_case(path):
    case = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"case {path}: {error.strerror}")
    for line in lines:
        if line.strip() and not line.startswith("#"):
            if "=" not in line:
                raise Unreadable(f"case {path}: unparsed line: {line}")
            key, value = line.split("=", 1)
            case[key.strip()] = value.strip()
    return case


def place_of(layout, instance):
    _kind, x, y, _orient = layout.components[instance][1]
    return x, y


def swap_connections(layout, first, second):
    firsts = dict(layout.pins_of.get(first, {}))
    seconds = dict(layout.pins_of.get(second, {}))
    for pin in firsts:
        layout.connect(first, pin, None)
    for pin in seconds:
        layout.connect(second, pin, None)
    for pin, net in firsts.items():
        layout.connect(second, pin, net)
    for pin, net in seconds.items():
        layout.connect(first, pin, net)


def bad_not_spare(metal, record, case):
    """A base cell of a spare's master takes that spare's connections."""
    for entry in record["spares"]:
        spare = unescape(entry["instance"])
        master = metal.master(spare)
        others = [name for name, (cell, place) in metal.components.items()
                  if cell == master and not SPARE.match(name) and place and metal.pins_of.get(name)]
        if others:
            x, y = place_of(metal, spare)
            other = min(others, key=lambda name: abs(place_of(metal, name)[0] - x) + abs(place_of(metal, name)[1] - y))
            swap_connections(metal, spare, other)
            print(f"bad input: {other} ({master}) takes the connections of {spare}")
            return
    raise Unreadable("case not_spare: no recorded spare has a master that a base cell shares")


def bad_leaf(metal, record, arrivals, case):
    """A spare flop's arrival moves out of its window, as a later leaf gives."""
    corner = case.get("corner", "fast")
    shift = float(case.get("shift", "25"))
    clock = case.get("clock")
    entries = [entry for entry in record["flops"] if clock is None or entry["clock"] == clock]
    if not entries:
        raise Unreadable(f"case leaf: no spare flop of clock {clock}")
    entry = entries[0]
    spare = unescape(entry["instance"])
    if spare not in arrivals.get(corner, {}):
        raise Unreadable(f"case leaf: no {corner} arrival at {spare}")
    arrivals[corner][spare] += shift
    print(f"bad input: {spare} arrives {shift:g} ps later at {corner}")


def bad_synchronizer(metal, record, case):
    """A spare flop moves in its chain to just after a synchronizer's first stage."""
    stage = Names(metal)(case["stage"])
    if stage is None:
        raise Unreadable(f"case sync: no single flop {case['stage']}")
    clock = trace_clock(metal, metal.net(stage, "CLK"))[0]
    entries = [entry for entry in record["flops"] if entry["clock"] == clock]
    if not entries:
        raise Unreadable(f"case sync: no recorded flop on {clock}")
    entry = entries[0]
    spare = unescape(entry["instance"])

    # out of its place: the scan input or port that it carried goes back
    # to its own scan input's net
    scan_in = metal.net(spare, "SI")
    for instance, pin in list(metal.nets[metal.net(spare, "QN")]):
        if instance == "PIN" or (pin == "SI" and SCAN_FLOP.match(metal.master(instance))):
            metal.connect(instance, pin, scan_in)
            record["base_changes"] = [change for change in record["base_changes"]
                                      if (unescape(change["instance"]), change["pin"]) != (instance, pin)]
    metal.connect(spare, "SI", None)

    # in after the first stage: before the next scan input on the stage's hop
    hop, queue = None, [metal.net(stage, "QN")]
    while queue and hop is None:
        net = queue.pop()
        for instance, pin in metal.nets.get(net, []):
            if instance != "PIN" and pin == "SI" and SCAN_FLOP.match(metal.master(instance)):
                hop = (net, instance)
            elif instance != "PIN" and pin == "A" and REPEATER.match(metal.master(instance)):
                queue.append(metal.net(instance, "Y"))
    if hop is None:
        raise Unreadable(f"case sync: {stage} drives no scan input")
    net, following = hop
    metal.connect(following, "SI", metal.net(spare, "QN"))
    metal.connect(spare, "SI", net)
    metal.connect(spare, "SE", metal.net(stage, "SE"))
    metal.connect(spare, "CLK", metal.net(stage, "CLK"))
    record["base_changes"].append({"instance": following, "pin": "SI", "reason": "chain"})
    entry["after"] = stage
    entry["leaf"] = metal.net(stage, "CLK")
    print(f"bad input: {spare} moved after {stage}, before {following}")


def apply_case(path, metal, record, arrivals):
    case = read_case(path)
    fault = case.get("fault")
    if fault == "not_spare":
        bad_not_spare(metal, record, case)
    elif fault == "leaf":
        bad_leaf(metal, record, arrivals, case)
    elif fault == "sync":
        bad_synchronizer(metal, record, case)
    else:
        raise Unreadable(f"case {path}: unknown fault '{fault}'")


def check_frozen(check, record, path):
    """The configuration excepts exactly the spare flops that joined a leaf."""
    import tomllib
    with open(path, "rb") as handle:
        listed = tomllib.load(handle).get("frozen", {}).get("except")
    if listed is None:
        check.fault(f"{path}: no [frozen] except list")
        return
    wanted = {unescape(entry["instance"]) for entry in record["flops"]}
    for name in sorted(wanted - set(listed)):
        check.fault(f"frozen: {name} joins a clock leaf and is not excepted in {path}")
    for name in sorted(set(listed) - wanted):
        check.fault(f"frozen: {name} is excepted in {path} but is no spare flop of the record")
    print(f"frozen exceptions: {len(listed)} listed, {len(wanted)} spare flops on leaves")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--metal", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--window", type=float, default=15.0)
    parser.add_argument("--level", help="the level that the record must name")
    parser.add_argument("--bad", help="case file of a deliberate fault")
    parser.add_argument("--frozen", help="sign-off configuration whose [frozen] except list must name the spare flops")
    options = parser.parse_args(argv)

    try:
        try:
            plan, _tie, _reach = read_spare_plan(options.spares)
        except OSError as error:
            raise Unreadable(f"{options.spares}: {error.strerror}")
        except (ValueError, IndexError) as error:
            raise Unreadable(f"{options.spares}: {error}")
        record = read_record(options.record)
        arrivals = read_arrivals(options.arrivals)
        base = read_def(options.base)
        metal = read_def(options.metal)
        if options.bad:
            apply_case(options.bad, metal, record, arrivals)
    except Unreadable as error:
        print(f"ERROR {error}")
        return 2

    check = Check()
    if options.level and record["level"] != options.level:
        check.fault(f"record is of level {record['level']}, not {options.level}")
    print(f"level {record['level']}: {len(record['spares'])} spare gates, {len(record['flops'])} spare flops")
    check_components(check, base, metal)
    changed = changed_pins(base, metal)
    check_spares(check, base, metal, plan, record, changed)
    check_leaves(check, metal, record, arrivals, options.window)
    check_chains(check, base, metal, record)
    if options.frozen:
        check_frozen(check, record, options.frozen)

    if check.faults:
        print(f"metal checks: {len(check.faults)} faults")
        return 1
    print("metal checks: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
