#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets.

Usage: check_floorplan.py --floorplan FLOORPLAN.def --placed PLACED.def [--legal]
                          --lef FILE.. [--config flow/config.mk] [--pdn flow/pdn.tcl]
                          [--spares flow/spares.txt] [--used RECORD]

Cells are held out of the macros' keep-outs only with --legal, for a
detailed placement; a global placement leaves them where legalization will
move them. The spares that the record of a metal-only revision (--used)
lists are live cells: they are held to the chain rules instead of a spare's
ties and open outputs, and still count in their cluster.

Prints one line for each fault and exits 1 if there is any.
"""

import argparse
import os
import re
import sys

from spare_record import read_record, record_faults

TARGET_UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.02
MIN_HALO_UM = 2.0
BANK_CHANNEL_UM = (10.0, 14.0)
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
PIN_SIDES = [
    (r"ing_", "north"),
    (r"dma_|qm_", "south"),
    (r"ahb_|clk$|hclk$|rst_n$|hrst_n$|scan_", "west"),
]
CENTER_SIDES = {"north", "south"}
CORE_CHAINS = 7
FABRIC_CHAIN = 7
SPARE_PREFIX = "spare_"
SPARE_SPREAD_UM = 20.0
ORIENT_FLIPS_X = {"N": False, "FN": True, "S": True, "FS": False}


class Macro:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.physical = False
        self.pins = {}
        self.pin_x = []


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        in_port = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro.block = words[1] == "BLOCK"
                macro.physical = words[1:3] in (["CORE", "SPACER"], ["CORE", "WELLTAP"])
            elif words[0] == "SIZE":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                macro.pins[pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                macro.pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                macro.pins[pin]["use"] = words[1]
            elif pin and words[0] == "PORT":
                in_port = True
            elif pin and in_port and words[0] == "RECT" and macro.pins[pin]["use"] == "SIGNAL":
                macro.pin_x.append((float(words[1]) + float(words[3])) / 2)
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                    in_port = False
                elif words[1] == macro.name:
                    macro = None
            elif words[0] == "END" and in_port:
                in_port = False
    return macros


class Layout:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = {}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    layout = Layout()
    section = None
    statement = []
    for line in open(path):
        stripped = line.strip()
        if not stripped:
            continue
        words = stripped.split()
        if section is None:
            if words[0] == "UNITS":
                layout.units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / layout.units for word in words if re.match(r"^-?\d+$", word)]
                layout.die = numbers[0:4]
            elif words[0] == "ROW":
                layout.rows.append((float(words[3]) / layout.units, float(words[4]) / layout.units,
                                    int(words[7]), int(words[9]), float(words[11]) / layout.units))
            elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.extend(words)
        if not stripped.endswith(";"):
            continue
        parse_statement(layout, section, statement)
        statement = []
    return layout


def parse_statement(layout, section, words):
    if not words or words[0] != "-":
        return
    name = unescape(words[1])
    if section == "COMPONENTS":
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["x"] = float(words[index + 2]) / layout.units
                component["y"] = float(words[index + 3]) / layout.units
                component["orient"] = words[index + 5]
            elif word == "HALO":
                component["halo"] = [float(value) / layout.units for value in words[index + 1:index + 5]]
        layout.components[name] = component
    elif section == "PINS":
        pin = {"layers": [], "x": None, "y": None, "special": "SPECIAL" in words}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].append(words[index + 1])
            elif word in ("PLACED", "FIXED", "FIRM"):
                pin["x"] = float(words[index + 2]) / layout.units
                pin["y"] = float(words[index + 3]) / layout.units
        layout.pins[name] = pin
    elif section == "NETS":
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        layout.nets[name] = connections
    elif section == "SPECIALNETS":
        layers = set()
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                layers.add(words[index + 1])
        layout.special_layers[name] = layers


def read_config(path):
    settings = {}
    folder = os.path.dirname(path)
    for line in open(path):
        # a level's settings that start from another's file, by its own folder
        include = re.match(r"^\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if include:
            settings.update(read_config(os.path.join(folder, include.group(1))))
            continue
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


class Check:
    def __init__(self):
        self.faults = 0

    def fault(self, text):
        print(f"FAULT: {text}")
        self.faults += 1


def core_box(layout):
    x0 = min(row[0] for row in layout.rows)
    y0 = min(row[1] for row in layout.rows)
    x1 = max(row[0] + row[2] * row[4] for row in layout.rows)
    y1 = max(row[1] for row in layout.rows) + 0.27
    return x0, y0, x1, y1


def component_box(component, macro):
    return (component["x"], component["y"], component["x"] + macro.width, component["y"] + macro.height)


def area_setting(check, settings, name):
    try:
        numbers = [float(word) for word in settings[name].split()]
    except (KeyError, ValueError):
        numbers = []
    if len(numbers) != 4:
        check.fault(f"{name} is not set to four numbers in the flow settings")
        return None
    return numbers


def check_utilization(check, layout, macros, settings):
    """Outline equal to the fixed die and core, utilization measured against that core."""
    die = area_setting(check, settings, "DIE_AREA")
    core = area_setting(check, settings, "CORE_AREA")
    if die is None or core is None:
        return
    if any(abs(a - b) > 0.001 for a, b in zip(layout.die, die)):
        check.fault(f"die is {' '.join(f'{v:.3f}' for v in layout.die)} um, not DIE_AREA {' '.join(f'{v:.3f}' for v in die)}")
    rows = core_box(layout)
    if any(abs(a - b) > 0.054 for a, b in zip(rows, core)):
        check.fault(f"rows cover {' '.join(f'{v:.3f}' for v in rows)} um, not CORE_AREA {' '.join(f'{v:.3f}' for v in core)}")

    x0, y0, x1, y1 = core
    core_area = (x1 - x0) * (y1 - y0)
    area = 0.0
    for name, component in layout.components.items():
        macro = macros.get(component["master"])
        if macro is None:
            check.fault(f"no LEF for {component['master']} of {name}")
            continue
        if component["master"].startswith("TAPCELL"):
            continue
        area += macro.width * macro.height
    utilization = area / core_area
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    print(f"floorplan: die {die_area:.0f} um2, core {x1 - x0:.1f} x {y1 - y0:.1f} um, utilization {100 * utilization:.1f}%")
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        check.fault(f"utilization at the floorplan is {100 * utilization:.1f}%, "
                    f"not {100 * TARGET_UTILIZATION:.0f}% within {100 * UTILIZATION_TOLERANCE:.0f} points")
    width, height = x1 - x0, y1 - y0
    if abs(width / height - 4.0) > 0.2:
        check.fault(f"core outline is {width / height:.2f}:1, not 4:1")


def block_components(layout, macros):
    return {name: component for name, component in layout.components.items()
            if component["master"] in macros and macros[component["master"]].block}


def check_keepouts(check, layout, macros, legal):
    """Each macro has its halo, no row enters one, and no legal cell lies in one."""
    blocks = block_components(layout, macros)
    keepouts = []
    for name, component in blocks.items():
        halo = component["halo"]
        if halo is None or min(halo) < MIN_HALO_UM:
            check.fault(f"macro {name} has a halo of {halo}, less than {MIN_HALO_UM} um")
            halo = [MIN_HALO_UM] * 4
        bx0, by0, bx1, by1 = component_box(component, macros[component["master"]])
        keepouts.append((name, bx0 - halo[0], by0 - halo[1], bx1 + halo[2], by1 + halo[3]))
    for x, y, count, _, step in layout.rows:
        for keepout in keepouts:
            _, kx0, ky0, kx1, ky1 = keepout
            if x < kx1 - 1e-6 and kx0 < x + count * step - 1e-6 and y < ky1 - 1e-6 and ky0 < y + 0.27 - 1e-6:
                check.fault(f"a row at y = {y:.2f} um enters the keep-out of macro {keepout[0]}")
                break
    if not legal:
        return
    intruders = 0
    for name, component in layout.components.items():
        if name in blocks or component["x"] is None:
            continue
        macro = macros.get(component["master"])
        if macro is None:
            continue
        cx0, cy0, cx1, cy1 = component_box(component, macro)
        for keepout in keepouts:
            _, kx0, ky0, kx1, ky1 = keepout
            if cx0 < kx1 - 1e-6 and kx0 < cx1 - 1e-6 and cy0 < ky1 - 1e-6 and ky0 < cy1 - 1e-6:
                intruders += 1
                if intruders <= 5:
                    check.fault(f"cell {name} lies in the keep-out of macro {keepout[0]}")
                break
    if intruders > 5:
        check.fault(f"{intruders - 5} more cells lie in macro keep-outs")


def pin_edge(macro, orient):
    """The side of the placed macro that holds its signal pins."""
    average = sum(macro.pin_x) / len(macro.pin_x)
    side = "west" if average < macro.width / 2 else "east"
    if ORIENT_FLIPS_X.get(orient, False):
        side = "east" if side == "west" else "west"
    return side


def check_macros(check, layout, macros):
    blocks = block_components(layout, macros)
    x0, y0, x1, y1 = core_box(layout)
    center = (x0 + x1) / 2
    banks = sorted((component["x"], name) for name, component in blocks.items()
                   if component["master"] == "fakeram_256x128")
    if len(banks) != 16:
        check.fault(f"{len(banks)} buffer banks, not 16")
        return
    ys = {blocks[name]["y"] for _, name in banks}
    if len(ys) != 1:
        check.fault("the buffer banks do not stand in one row")
    bank = macros["fakeram_256x128"]
    row_middle = next(iter(ys)) + bank.height / 2
    if abs(row_middle - (y0 + y1) / 2) > 2.0:
        check.fault(f"the bank row is centered at {row_middle:.1f} um, not across the middle")
    west_pairs = 0
    for index in range(0, 16, 2):
        west_name, east_name = banks[index][1], banks[index + 1][1]
        west, east = blocks[west_name], blocks[east_name]
        channel = east["x"] - (west["x"] + bank.width)
        if pin_edge(bank, west["orient"]) != "east" or pin_edge(bank, east["orient"]) != "west":
            check.fault(f"banks {west_name} and {east_name} do not face their pins into the channel")
        if not BANK_CHANNEL_UM[0] <= channel <= BANK_CHANNEL_UM[1]:
            check.fault(f"channel of {channel:.1f} um between {west_name} and {east_name}")
        if east["x"] + bank.width <= center:
            west_pairs += 1
    if west_pairs != 4:
        check.fault(f"{west_pairs} bank pairs west of the center, not 4")

    loop = [(name, component) for name, component in blocks.items()
            if component["master"] != "fakeram_256x128"]
    west_bank_edge = max(blocks[name]["x"] + bank.width for _, name in banks[:8])
    east_bank_edge = min(blocks[name]["x"] for _, name in banks[8:])
    for name, component in loop:
        macro = macros[component["master"]]
        mx0, _, mx1, _ = component_box(component, macro)
        if mx0 < west_bank_edge or mx1 > east_bank_edge:
            check.fault(f"loop macro {name} is not in the center cluster")
        facing = "east" if (mx0 + mx1) / 2 < center else "west"
        if pin_edge(macro, component["orient"]) != facing:
            check.fault(f"loop macro {name} faces its pins {pin_edge(macro, component['orient'])}, "
                        f"away from the center")


def check_pins(check, layout):
    die_x0, die_y0, die_x1, die_y1 = layout.die
    width = die_x1 - die_x0
    for name, pin in layout.pins.items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            check.fault(f"pin {name} is not placed")
            continue
        for pattern, side in PIN_SIDES:
            if re.match(pattern, name):
                break
        else:
            check.fault(f"pin {name} has no side in the plan")
            continue
        actual = {die_y1: "north", die_y0: "south"}.get(pin["y"]) or {die_x0: "west", die_x1: "east"}.get(pin["x"])
        if actual is None:
            x, y = pin["x"], pin["y"]
            actual = min((abs(y - die_y1), "north"), (abs(y - die_y0), "south"),
                         (abs(x - die_x0), "west"), (abs(x - die_x1), "east"))[1]
        if actual != side:
            check.fault(f"pin {name} is on the {actual} edge, not the {side}")
        elif side in CENTER_SIDES and abs(pin["x"] - (die_x0 + die_x1) / 2) > width / 6:
            check.fault(f"pin {name} is not over the center of the {side} edge")
        for layer in pin["layers"]:
            if layer not in SIGNAL_LAYERS:
                check.fault(f"signal pin {name} is on {layer}")


def check_layers(check, layout, settings, pdn_text):
    if settings.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
        check.fault(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {SIGNAL_LAYERS[-1]}")
    if settings.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        check.fault(f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    for net in ("VDD", "VSS"):
        pin = layout.pins.get(net)
        if pin is None or set(pin["layers"]) != {SUPPLY_LAYERS[-1]}:
            check.fault(f"supply pin {net} is not on {SUPPLY_LAYERS[-1]} alone")
        layers = layout.special_layers.get(net, set())
        for layer in SUPPLY_LAYERS:
            if layer not in layers:
                check.fault(f"supply net {net} has no {layer} straps")
    for match in re.finditer(r"-layer\s+(M\d)", pdn_text):
        if match.group(1) not in SIGNAL_LAYERS + SUPPLY_LAYERS:
            check.fault(f"the grid uses {match.group(1)}")


def trace_clock(layout, macros, net_of, drivers, start_net):
    net = start_net
    for _ in range(32):
        for component, pin in layout.nets.get(net, []):
            if component == "PIN":
                return pin
        driver = drivers.get(net)
        if driver is None:
            return None
        component = layout.components[driver[0]]
        master = macros[component["master"]]
        inputs = [pin for pin in ("CLK", "A") if pin in master.pins]
        if not inputs:
            return None
        net = net_of.get((driver[0], inputs[0]))
    return None


def is_repeater(master_name):
    return re.match(r"^(BUF|INV|HB|CKINV|CKBUF)", master_name) is not None


def pin_nets(layout):
    """The net of each (component, pin)."""
    return {(component, pin): net for net, connections in layout.nets.items() for component, pin in connections}


def check_scan(check, layout, macros, used):
    net_of = pin_nets(layout)
    drivers = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            if component != "PIN":
                master = macros.get(layout.components[component]["master"])
                if master and master.pins.get(pin, {}).get("direction") == "OUTPUT":
                    drivers[net] = (component, pin)
    flops = {name for name, component in layout.components.items()
             if component["master"].startswith("SDFH") and (not name.startswith(SPARE_PREFIX) or name in used)}

    def forward(net):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        sinks, ports, queue, visited = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for component, pin in layout.nets.get(current, []):
                if component == "PIN":
                    ports.append(pin)
                elif pin == "SI" and layout.components[component]["master"].startswith("SDFH"):
                    sinks.append(component)
                elif pin == "A" and is_repeater(layout.components[component]["master"]):
                    queue.append(net_of.get((component, "Y")))
        return sinks, ports

    seen = set()
    for index in range(CORE_CHAINS + 1):
        port_net = next((name for name, connections in layout.nets.items()
                         if ("PIN", f"scan_in[{index}]") in connections), None)
        chain = []
        sinks, ports = forward(port_net)
        while True:
            if len(sinks) != 1:
                if sinks:
                    check.fault(f"scan chain {index} forks after {chain[-1] if chain else 'its input'}")
                break
            flop = sinks[0]
            if flop.startswith(SPARE_PREFIX) and flop not in used:
                check.fault(f"scan chain {index} holds the spare {flop}"
                            + (", which the record does not list" if used else ""))
                break
            if flop in seen:
                check.fault(f"scan chain {index} meets {flop} a second time")
                break
            seen.add(flop)
            chain.append(flop)
            sinks, ports = forward(net_of.get((flop, "QN")))
        if not chain:
            check.fault(f"scan chain {index} is not stitched")
            continue
        if f"scan_out[{index}]" not in ports:
            check.fault(f"scan chain {index} does not end at scan_out[{index}]")
        if re.search(r"stage1(\[\d+\])?(\$.*)?$", chain[-1]):
            check.fault(f"scan chain {index} ends on a synchronizer's first stage {chain[-1]}")
        wanted = "hclk" if index == FABRIC_CHAIN else "clk"
        strays = [flop for flop in chain
                  if trace_clock(layout, macros, net_of, drivers, net_of.get((flop, "CLK"))) != wanted]
        if strays:
            check.fault(f"scan chain {index} holds {len(strays)} flops not clocked by {wanted}, such as {strays[0]}")
        spares = sum(1 for flop in chain if flop in used)
        print(f"scan chain {index}: {len(chain)} flops"
              + (f", {spares} used spare{'' if spares == 1 else 's'} among them" if spares else ""))
    missing = flops - seen
    if missing:
        check.fault(f"{len(missing)} scan flops are in no chain, such as {sorted(missing)[0]}")


def read_spare_plan(path):
    """Cells each cluster must hold: {label: {function: (master, count)}}, and the tie master."""
    mixes, cells, clusters, tie, reach = [], [], [], None, None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "mixes":
            mixes = words[1:]
        elif words[0] == "cell":
            cells.append(words[1:])
        elif words[0] == "tie":
            tie = (words[1], int(words[2]))
        elif words[0] == "reach":
            reach = float(words[1])
        elif words[0] == "cluster":
            clusters.append(words[1:])
        else:
            raise ValueError(f"{path}: unknown line: {line.strip()}")
    plan = {}
    for name, count, mix, _where in clusters:
        column = mixes.index(mix)
        for index in range(int(count)):
            label = f"{name}{index}" if int(count) > 1 else name
            plan[label] = {cell[0]: (cell[1], int(cell[2 + column])) for cell in cells}
    if tie is None or reach is None or not plan:
        raise ValueError(f"{path}: the plan needs a tie, a reach and clusters")
    return plan, tie, reach


def driver_pin(layout, macros, entry):
    component, pin = entry
    if component == "PIN":
        return True
    master = macros.get(layout.components[component]["master"])
    return master is not None and master.pins.get(pin, {}).get("direction") == "OUTPUT"


def check_spares(check, layout, macros, plan, tie, reach_limit, legal, used):
    tie_master, tie_fanout = tie
    net_of = pin_nets(layout)
    found = {}
    ties = {}
    for name, component in layout.components.items():
        if not name.startswith(SPARE_PREFIX):
            continue
        match = re.match(r"^spare_(\w+?)_([a-z0-9]+)_(\d+)$", name)
        if not match or match.group(1) not in plan:
            check.fault(f"spare {name} belongs to no cluster of the plan")
            continue
        label, function = match.group(1), match.group(2)
        if function == "tie":
            if component["master"] != tie_master:
                check.fault(f"tie {name} is {component['master']}, not {tie_master}")
            ties[name] = label
            continue
        found.setdefault(label, {}).setdefault(function, []).append(name)
        if function in plan[label] and component["master"] != plan[label][function][0]:
            check.fault(f"spare {name} is {component['master']}, not {plan[label][function][0]}")

    # count per cluster and function
    for label, functions in plan.items():
        for function, (master, count) in functions.items():
            have = len(found.get(label, {}).get(function, []))
            if have != count:
                check.fault(f"spare cluster {label} holds {have} {function}, not {count}")
        for function in found.get(label, {}):
            if function not in functions:
                check.fault(f"spare cluster {label} holds a {function}, which its mix has not")

    # inputs tied within the cluster, outputs open
    for label, functions in found.items():
        for names in functions.values():
            for name in names:
                master = macros.get(layout.components[name]["master"])
                if master is None:
                    check.fault(f"spare {name}: no LEF view of {layout.components[name]['master']}")
                    continue
                if name in used:
                    loaded = any(other != (name, pin)
                                 for pin, info in master.pins.items() if info["direction"] == "OUTPUT"
                                 for other in layout.nets.get(net_of.get((name, pin)), []))
                    if not loaded:
                        check.fault(f"the used spare {name} drives nothing")
                    for pin, info in master.pins.items():
                        if info["direction"] != "INPUT" or info["use"] not in ("SIGNAL", "CLOCK"):
                            continue
                        if not any(driver_pin(layout, macros, entry)
                                   for entry in layout.nets.get(net_of.get((name, pin)), [])):
                            check.fault(f"input {pin} of the used spare {name} has no driver")
                    continue
                # the kit gives a flop's clock pin USE CLOCK
                for pin, info in master.pins.items():
                    if info["use"] not in ("SIGNAL", "CLOCK"):
                        continue
                    net = net_of.get((name, pin))
                    others = [entry for entry in layout.nets.get(net, []) if entry != (name, pin)]
                    if info["direction"] == "OUTPUT":
                        if others:
                            check.fault(f"spare {name} drives {others[0][0]} {others[0][1]} from {pin}")
                        continue
                    drivers = [component for component, _pin in others if ties.get(component) == label]
                    if not drivers:
                        check.fault(f"input {pin} of spare {name} is not tied by a tie cell of {label}")
                    if pin == "CLK" and any(component == "PIN" or not component.startswith(SPARE_PREFIX)
                                            for component, _pin in others):
                        check.fault(f"spare flop {name} is on a clock net {net}")
    for tie_name, label in ties.items():
        net = next((net_of[(tie_name, pin)] for pin in ("L", "H") if (tie_name, pin) in net_of), None)
        loads = [component for component, _pin in layout.nets.get(net, []) if component != tie_name]
        if len(loads) > tie_fanout:
            check.fault(f"tie {tie_name} holds {len(loads)} pins, over {tie_fanout}")
        strays = [component for component in loads if not component.startswith(f"{SPARE_PREFIX}{label}_")]
        if strays:
            check.fault(f"tie {tie_name} holds {strays[0]}, which is not a spare of {label}")

    # each cluster stays together, and every row is near one
    centers = {}
    for label, functions in found.items():
        points = [(layout.components[name]["x"], layout.components[name]["y"])
                  for names in functions.values() for name in names]
        points = [point for point in points if point[0] is not None]
        if not points:
            check.fault(f"spare cluster {label} is not placed")
            continue
        points.sort()
        center = points[len(points) // 2]
        centers[label] = center
        spread = max(abs(x - center[0]) + abs(y - center[1]) for x, y in points)
        if legal and spread > SPARE_SPREAD_UM:
            check.fault(f"spare cluster {label} spreads {spread:.1f} um from its center")
    if centers:
        reach = 0.0
        for x0, y0, count, _rows, step in layout.rows:
            for x in (x0, x0 + count * step / 2, x0 + count * step):
                nearest = min(abs(x - cx) + abs(y0 - cy) for cx, cy in centers.values())
                reach = max(reach, nearest)
        spares = [name for functions in found.values() for names in functions.values() for name in names]
        # standard cells without fill, decap and tap cells
        cells = [component for component in layout.components.values()
                 if component["master"] in macros and not macros[component["master"]].block
                 and not macros[component["master"]].physical]

        def area(components):
            return sum(macros[component["master"]].width * macros[component["master"]].height
                       for component in components if component["master"] in macros)

        spare_area = area([layout.components[name] for name in spares + list(ties)])
        print(f"spare cells: {len(spares)} and {len(ties)} ties in {len(centers)} clusters, "
              f"{(len(spares) + len(ties)) / len(cells):.2%} of {len(cells)} standard cells without fill and taps, "
              f"{spare_area:.1f} um2 or {spare_area / area(cells):.2%} of the cell area, "
              f"farthest row {reach:.1f} um from a cluster")
        if reach > reach_limit:
            check.fault(f"a row lies {reach:.1f} um from every spare cluster, over {reach_limit} um")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--legal", action="store_true")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--pdn", default="flow/pdn.tcl")
    parser.add_argument("--spares", default="flow/spares.txt")
    parser.add_argument("--used", help="record of a metal-only revision, whose spares are live cells")
    args = parser.parse_args()

    check = Check()
    macros = read_lef(args.lef)
    settings = read_config(args.config)
    pdn_text = open(args.pdn).read()

    floorplan = read_def(args.floorplan)
    check_utilization(check, floorplan, macros, settings)

    placed = read_def(args.placed)
    check_keepouts(check, placed, macros, args.legal)
    check_macros(check, placed, macros)
    check_pins(check, placed)
    check_layers(check, placed, settings, pdn_text)
    used = {}
    if args.used:
        try:
            used = read_record(args.used)
        except ValueError as error:
            check.fault(str(error))
        for text in record_faults(used, {name: component["master"] for name, component in placed.components.items()}):
            check.fault(text)
        print(f"used spares: the record lists {len(used)}, "
              f"{sum(1 for name in used if name in placed.components)} of them in the layout")
    check_scan(check, placed, macros, used)
    plan, tie, reach_limit = read_spare_plan(args.spares)
    check_spares(check, placed, macros, plan, tie, reach_limit, args.legal, used)

    print(f"floorplan checks: {check.faults} faults")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
