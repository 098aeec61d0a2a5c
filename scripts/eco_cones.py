#!/usr/bin/env python3
"""Cone copy for a functional ECO on a routed database.

Usage: eco_cones.py --base ROUTED.v --eco ECO.v --liberty LIB.. --tcl OUT.tcl --record OUT.json
"""

import argparse
import gzip
import hashlib
import json
import random
import re
import sys

PATTERNS = 4096
BLOCKS = 8
# chance of a 1 in each block of patterns, so that wide decodes and rare
# conditions are also seen set
BIASES = [(1, 1), (1, 1), (2, 0), (2, 1), (4, 0), (4, 1), (6, 0), (6, 1)]
MASK = (1 << PATTERNS) - 1
SPARE_PREFIX = "spare_"


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class Library:
    def __init__(self, paths):
        self.functions = {}
        self.outputs = {}
        self.inputs = {}
        self.sequential = set()
        self.buses = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        cell = pin = None
        bus = None
        with open_text(path) as handle:
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    pin = bus = None
                    self.outputs.setdefault(cell, [])
                    self.inputs.setdefault(cell, [])
                    continue
                if cell is None:
                    continue
                match = re.match(r"bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    bus = match.group(1)
                    pin = None
                    continue
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    self.sequential.add(cell)
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", line)
                if match:
                    name = pin if pin is not None else bus
                    if name is None:
                        continue
                    if pin is None and bus is not None:
                        self.buses.setdefault(cell, {})[bus] = match.group(1)
                    elif match.group(1) == "output":
                        self.outputs[cell].append(name)
                    elif match.group(1) == "input":
                        self.inputs[cell].append(name)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    self.functions[(cell, pin)] = compile_function(match.group(1))

    def is_output(self, cell, pin):
        if pin in self.outputs.get(cell, ()):
            return True
        return self.buses.get(cell, {}).get(pin) == "output"

    def combinational(self, cell):
        return cell in self.outputs and cell not in self.sequential and any(
            (cell, pin) in self.functions for pin in self.outputs[cell])


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|").strip()
    if expression in ("0", "1"):
        return [], (lambda: MASK) if expression == "1" else (lambda: 0)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    source = "lambda %s: (%s) & MASK" % (", ".join(names), expression)
    return names, eval(source, {"MASK": MASK})


def split_statements(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return text.split(";")


def read_name(text, index):
    if text[index] == "\\":
        end = index
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[index + 1:end], True, end
    match = re.compile(r"[\w$]+(\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+").match(text, index)
    if not match:
        raise ValueError("cannot read a name at: %r" % text[index:index + 40])
    return match.group(0), False, match.end()


def parse_connection(text):
    """A pin's connection: a list of nets (most significant first), each a
    (name, escaped) pair, None where open."""
    text = text.strip()
    if not text:
        return [None]
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        nets = []
        index = 0
        while index < len(inner):
            if inner[index].isspace() or inner[index] == ",":
                index += 1
                continue
            name, escaped, index = read_name(inner, index)
            nets.append((name, escaped))
        return nets
    name, escaped, _ = read_name(text, 0)
    return [(name, escaped)]


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.escaped = {}
        self.driver = {}
        self.loads = {}
        with open(path) as handle:
            text = handle.read()
        self.parse(text)

    def parse(self, text):
        for statement in split_statements(text):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule", "wire", "assign")):
                if statement.startswith("assign"):
                    raise ValueError("assign statements are not read: %s" % statement[:80])
                continue
            match = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s+)?(.*)$", statement, re.S)
            if match:
                names = [name.strip() for name in match.group(5).split(",")]
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    (self.inputs if match.group(1) == "input" else self.outputs).extend(bits)
                continue
            match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError("cannot read statement: %s" % statement[:80])
            master, name = match.group(1), match.group(2)
            escaped = name.startswith("\\")
            name = name.lstrip("\\")
            pins = {}
            body = match.group(3)
            for pin_match in re.finditer(r"\.(\w+)\s*\(", body):
                start = pin_match.end()
                depth = 1
                index = start
                while depth:
                    char = body[index]
                    if char == "\\":
                        while not body[index].isspace():
                            index += 1
                        continue
                    if char == "(":
                        depth += 1
                    elif char == ")":
                        depth -= 1
                    index += 1
                pins[pin_match.group(1)] = parse_connection(body[start:index - 1])
            self.cells[name] = (master, pins)
            self.escaped[name] = escaped
        for port in self.inputs:
            self.driver[port] = ("port", port, 0)
        for name, (master, pins) in self.cells.items():
            for pin, nets in pins.items():
                width = len(nets)
                for position, net in enumerate(nets):
                    if net is None or re.match(r"\d+'", net[0]):
                        continue
                    self.escaped.setdefault(("net", net[0]), net[1])
                    if self.library.is_output(master, pin):
                        if net[0] in self.driver and self.driver[net[0]][0] != "port":
                            raise ValueError("net %s has two drivers" % net[0])
                        self.driver[net[0]] = (name, pin, width - 1 - position)
                    else:
                        self.loads.setdefault(net[0], []).append((name, pin, width - 1 - position))

    def net_of(self, cell, pin):
        nets = self.cells[cell][1].get(pin)
        if not nets or nets[0] is None:
            return None
        return nets[0][0]


def register_key(name):
    return name.split("$", 1)[0]


def leaf_bits(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)
    size = PATTERNS // BLOCKS
    value = 0
    for block, (depth, ones) in enumerate(BIASES):
        if depth == 1:
            bits = generator.getrandbits(size)
        else:
            bits = generator.getrandbits(size)
            for _ in range(depth - 1):
                other = generator.getrandbits(size)
                bits = bits | other if ones else bits & other
        value |= bits << (block * size)
    return value


def leaf_value(netlist, cell, pin, position):
    """Value of a net that no logic cell of the library drives: a register,
    a macro or a clock gate output, by the register's name without the cell
    tag that synthesis appends."""
    if pin == "QN":
        return ~leaf_bits("reg:" + register_key(cell)) & MASK
    if pin == "Q":
        return leaf_bits("reg:" + register_key(cell))
    return leaf_bits("box:%s:%s:%d" % (cell, pin, position))


def simulate(netlist):
    library = netlist.library
    values = {}
    for port in netlist.inputs:
        values[port] = leaf_bits("port:" + port)
    order = []
    state = {}
    for start in list(netlist.driver):
        if start in values or start in state:
            continue
        stack = [(start, False)]
        while stack:
            net, done = stack.pop()
            if done:
                state[net] = 2
                order.append(net)
                continue
            if state.get(net) or net in values:
                continue
            state[net] = 1
            stack.append((net, True))
            cell, pin, _ = netlist.driver[net]
            master, pins = netlist.cells[cell]
            if library.combinational(master):
                for name in library.functions[(master, pin)][0]:
                    source = pins[name][0]
                    if source is not None and source[0] in netlist.driver and not state.get(source[0]):
                        stack.append((source[0], False))
    netlist.order = order
    evaluate(netlist, values, order)
    return values


def evaluate(netlist, values, nets):
    library = netlist.library
    for net in nets:
        cell, pin, position = netlist.driver[net]
        if cell == "port":
            continue
        master, pins = netlist.cells[cell]
        if not library.combinational(master):
            values[net] = leaf_value(netlist, cell, pin, position)
            continue
        names, function = library.functions[(master, pin)]
        arguments = []
        for name in names:
            source = pins[name][0]
            if source is None:
                raise ValueError("open input %s/%s" % (cell, name))
            if re.match(r"\d+'b1", source[0]):
                arguments.append(MASK)
            elif re.match(r"\d+'b0", source[0]):
                arguments.append(0)
            elif source[0] in values:
                arguments.append(values[source[0]])
            else:
                raise ValueError("net %s has no driver (read by %s)" % (source[0], cell))
        values[net] = function(*arguments)


def fanout_nets(netlist, start, loads=None):
    """Nets whose value depends on the given loads of a net, through logic."""
    library = netlist.library
    seen = set()
    queue = list(loads if loads is not None else netlist.loads.get(start, []))
    while queue:
        cell, pin, _ = queue.pop()
        master, pins = netlist.cells[cell]
        if not library.combinational(master):
            continue
        for output in library.outputs[master]:
            net = netlist.net_of(cell, output)
            if net and net not in seen:
                seen.add(net)
                queue.extend(netlist.loads.get(net, []))
    return seen


def canonical(value):
    return (value, False) if not value & 1 else (~value & MASK, True)


def informative(value, least):
    ones = bin(value).count("1")
    return least <= ones <= PATTERNS - least


def odb_name(name, escaped):
    return name.replace("[", "\\[").replace("]", "\\]") if escaped else name


def registers(netlist):
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if master in netlist.library.sequential and "D" in pins and ("QN" in pins or "Q" in pins):
            found[register_key(name)] = name
    return found


def scan_only(netlist, load):
    """A load that leads only to scan inputs and scan outputs, through buffers
    and inverters."""
    cell, pin, _ = load
    if pin == "SI":
        return True
    master = netlist.cells[cell][0]
    if not master.startswith(("BUF", "HB", "INV")):
        return False
    net = netlist.net_of(cell, "Y")
    loads = netlist.loads.get(net, [])
    if net in netlist.outputs:
        return re.match(r"scan_out", net) is not None and all(scan_only(netlist, entry) for entry in loads)
    return bool(loads) and all(scan_only(netlist, entry) for entry in loads)


def carries_scan(netlist, net):
    """Whether a net feeds a scan input, directly or through buffers and
    inverters."""
    if net in netlist.outputs and re.match(r"scan_out", net):
        return True
    for cell, pin, _ in netlist.loads.get(net, []):
        if pin == "SI":
            return True
        if netlist.cells[cell][0].startswith(("BUF", "HB", "INV")):
            output = netlist.net_of(cell, "Y")
            if output and carries_scan(netlist, output):
                return True
    return False


def logic_loads(netlist, net, inverted=False):
    """The logic loads of a net, each with the parity of the inverters on
    the way. A buffer or inverter that also carries the scan chain on, or
    that the flow put in, is looked through: it stays on its net for the
    chain, or is left without loads."""
    found = []
    for load in netlist.loads.get(net, []):
        if scan_only(netlist, load):
            continue
        cell = load[0]
        master = netlist.cells[cell][0]
        if master.startswith(("BUF", "HB", "INV")):
            output = netlist.net_of(cell, "Y")
            mixed = output and carries_scan(netlist, output)
            inserted = re.search(r"(^|\.)_\d+_$", cell) is None
            if output in netlist.outputs and re.match(r"scan_out", output):
                sys.exit("%s drives %s and logic loads of %s" % (cell, output, net))
            if output and output not in netlist.outputs and (mixed or inserted):
                found.extend(logic_loads(netlist, output, inverted ^ master.startswith("INV")))
                continue
        found.append((load, inverted))
    return found


def clock_source(netlist, net):
    """The clock port behind a clock net, and whether a clock gate lies on the way."""
    gated = False
    for _ in range(32):
        driver = netlist.driver.get(net)
        if driver is None:
            sys.exit("clock net %s has no driver" % net)
        if driver[0] == "port":
            return net, gated
        master, pins = netlist.cells[driver[0]]
        if master.startswith("ICG"):
            gated = True
            net = pins["CLK"][0][0]
        else:
            net = pins["A"][0][0]
    sys.exit("clock net %s: no port found" % net)


COMPLEMENTS = [(r"^AO(\d+)x", r"AOI\1x"), (r"^OA(\d+)x", r"OAI\1x"), (r"^AND(\d)x", r"NAND\1x"),
               (r"^OR(\d)x", r"NOR\1x"), (r"^BUFx", r"INVx")]


def complement_master(library, master):
    for pattern, replacement in COMPLEMENTS:
        if re.match(pattern, master):
            candidate = re.sub(pattern, replacement, master)
            for drive in [candidate] + [re.sub(r"x\d+[pf]?\w*?_ASAP7", "x1_ASAP7", candidate)]:
                if drive in library.outputs:
                    return drive
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--targets", nargs="*", default=[],
                        help="registers whose next state the change alters (names with *)")
    parser.add_argument("--move-loads", nargs="*", default=[],
                        help="registers whose output loads move to the net that the ECO netlist "
                             "builds from that output in its place")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="output ports that the layout adds or rewires")
    parser.add_argument("--least", type=int, default=64,
                        help="least count of ones and of zeros for a net to be matched by value")
    options = parser.parse_args()

    library = Library(options.liberty)
    base = Netlist(options.base, library)
    eco = Netlist(options.eco, library)
    base_values = simulate(base)
    eco_values = simulate(eco)
    base_registers = registers(base)
    eco_registers = registers(eco)

    missing = sorted(set(base_registers) - set(eco_registers))
    if missing:
        sys.exit("registers of the base missing in the ECO netlist: %s" % missing[:10])
    new = sorted(set(eco_registers) - set(base_registers))

    def pick(patterns, names):
        chosen = []
        for pattern in patterns:
            regex = re.escape(pattern).replace(r"\*", ".*")
            hits = [name for name in names if re.fullmatch(regex, name)]
            if not hits:
                sys.exit("no register matches %s" % pattern)
            chosen.extend(hits)
        return sorted(set(chosen))

    named = set(pick(options.targets, eco_registers)) if options.targets else set()

    # Loads that move: the base output's logic loads take the net that the
    # ECO netlist puts between that output and the same loads. It is the
    # one net of the output's near fan-out that makes every register of the
    # base compute as in the ECO netlist.
    moves = []
    for key in pick(options.move_loads, base_registers):
        base_cell = base_registers[key]
        pin = "QN" if "QN" in base.cells[base_cell][1] else "Q"
        base_net = base.net_of(base_cell, pin)
        found = logic_loads(base, base_net)
        loads = [load for load, _ in found]
        inverted_loads = {load[:2] for load, inverted in found if inverted}
        reached = fanout_nets(base, base_net, loads)
        affected = [net for net in base.order if net in reached]
        eco_cell = eco_registers[key]
        eco_net = eco.net_of(eco_cell, pin)
        candidates = []
        frontier = [eco_net]
        for _ in range(4):
            following = []
            for net in frontier:
                for cell, _, _ in eco.loads.get(net, []):
                    master = eco.cells[cell][0]
                    if library.combinational(master):
                        for output in library.outputs[master]:
                            following.append(eco.net_of(cell, output))
            candidates.extend(following)
            frontier = following
        chosen = None
        for candidate in candidates:
            trial = dict(base_values)
            trial_net = "%s:moved" % base_net
            trial_inverse = "%s:moved_inverse" % base_net
            polarity = eco_values[eco_net] ^ base_values[base_net]
            trial[trial_net] = eco_values[candidate] ^ polarity
            trial[trial_inverse] = ~trial[trial_net] & MASK
            saved = base.cells
            overlay = {}
            for cell, load_pin, _ in loads:
                master, pins = overlay.get(cell, base.cells[cell])
                net = trial_inverse if (cell, load_pin) in inverted_loads else trial_net
                overlay[cell] = (master, dict(pins, **{load_pin: [(net, False)]}))
            base.cells = dict(saved, **overlay)
            base.driver[trial_net] = ("port", trial_net, 0)
            base.driver[trial_inverse] = ("port", trial_inverse, 0)
            try:
                evaluate(base, trial, affected)
            finally:
                base.cells = saved
                del base.driver[trial_net]
                del base.driver[trial_inverse]
            differ = [name for name, cell in base_registers.items() if name not in named
                      and trial.get(base.net_of(cell, "D")) != eco_values.get(eco.net_of(eco_registers[name], "D"))]
            if not differ:
                chosen = (candidate, polarity != 0)
                break
        if chosen is None:
            sys.exit("no net of the ECO netlist takes the place of %s" % key)
        moves.append((key, base_cell, pin, base_net, loads, inverted_loads, chosen))
        print("loads of %s/%s move to the ECO net %s%s" % (base_cell, pin, chosen[0], " inverted" if chosen[1] else ""))
        base_values = trial
        base_values.pop("%s:moved" % base_net, None)
        base_values.pop("%s:moved_inverse" % base_net, None)

    # registers that change: those named, and those seen to change
    targets = set(named)
    for key in set(eco_registers) & set(base_registers):
        eco_d = eco.net_of(eco_registers[key], "D")
        base_d = base.net_of(base_registers[key], "D")
        if eco_values.get(eco_d) != base_values.get(base_d):
            if key not in targets:
                print("register %s changes without being named" % key)
            targets.add(key)
    for port in eco.outputs:
        if any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in options.inserted):
            continue
        if eco_values.get(port) != base_values.get(port):
            sys.exit("output port %s changed: not handled" % port)

    # base nets by value, the one nearest its source among buffered copies
    clock_nets = set()
    for name, (master, pins) in base.cells.items():
        for pin in ("CLK", "GCLK"):
            net = base.net_of(name, pin)
            if net:
                clock_nets.add(net)
    changed_nets = set()
    for key in targets:
        changed_nets.add(base.net_of(base_registers[key], "D"))
    for move in moves:
        changed_nets |= fanout_nets(base, move[3], move[4])
    by_value = {}
    for net in base.order + base.inputs:
        value = base_values.get(net)
        if value is None or not informative(value, options.least) or net in clock_nets or net in changed_nets:
            continue
        key, inverted = canonical(value)
        depth = 0
        walk = net
        while walk in base.driver and base.driver[walk][0] != "port":
            cell = base.driver[walk][0]
            if not base.cells[cell][0].startswith(("BUF", "HB")):
                break
            walk = base.net_of(cell, "A")
            depth += 1
        previous = by_value.get(key)
        if previous is None or depth < previous[2]:
            by_value[key] = (net, inverted, depth)

    # cones of the changed and new registers and of the moved loads
    copies = {}
    mapped = {}
    lines = []
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return "%s%s_%d" % (options.prefix, kind, counter[0])

    def base_net_ref(name):
        return "[eco_base_net {%s}]" % odb_name(name, base.escaped.get(("net", name), False))

    def map_net(eco_net):
        """The base net, new register output or copied net that carries an
        ECO net, as a Tcl expression."""
        if eco_net in mapped:
            return mapped[eco_net]
        driver = eco.driver.get(eco_net)
        if driver is None:
            sys.exit("ECO net %s has no driver" % eco_net)
        if driver[0] == "port":
            mapped[eco_net] = base_net_ref(eco_net)
            return mapped[eco_net]
        cell, pin, _ = driver
        master = eco.cells[cell][0]
        key = register_key(cell)
        if key in new:
            flop_net = "%s%s_%s" % (options.prefix, re.sub(r"\W+", "_", key).strip("_"), pin.lower())
            mapped[eco_net] = "[eco_new_net %s]" % flop_net
            lines.append("eco_connect [eco_new_inst {%s}] %s %s" % (odb_name(cell, True), pin, mapped[eco_net]))
            return mapped[eco_net]
        value = eco_values[eco_net]
        match = None
        if informative(value, options.least):
            match = by_value.get(canonical(value)[0])
        if match and match[1] == canonical(value)[1]:
            mapped[eco_net] = base_net_ref(match[0])
            return mapped[eco_net]
        if not library.combinational(master):
            if key in eco_registers and key in base_registers:
                base_cell = base_registers[key]
                if pin in base.cells[base_cell][1]:
                    mapped[eco_net] = base_net_ref(base.net_of(base_cell, pin))
                    return mapped[eco_net]
            sys.exit("ECO leaf %s/%s has no net in the base" % (cell, pin))
        if match and not master.startswith("INV"):
            net = new_name("net")
            inverter = new_name("inv")
            lines.append("eco_cell %s INVx1_ASAP7_75t_R \"A %s\" \"Y [eco_new_net %s]\"" % (
                inverter, base_net_ref(match[0]), net))
            copies[inverter] = "INVx1_ASAP7_75t_R"
            mapped[eco_net] = "[eco_new_net %s]" % net
            return mapped[eco_net]
        net = new_name("net")
        mapped[eco_net] = "[eco_new_net %s]" % net
        copy(cell, master)
        return mapped[eco_net]

    def copy(cell, master, replacement=None):
        name = new_name("cell")
        copies[name] = replacement or master
        connections = []
        pins = eco.cells[cell][1]
        for pin in library.inputs[master]:
            source = pins.get(pin, [None])[0]
            if source is None:
                continue
            if re.match(r"\d+'", source[0]):
                sys.exit("constant input on %s/%s" % (cell, pin))
            connections.append("\"%s %s\"" % (pin, map_net(source[0])))
        for pin in library.outputs[master]:
            net = eco.net_of(cell, pin)
            if net is not None and net in mapped:
                connections.append("\"%s %s\"" % (pin, mapped[net]))
        lines.append("eco_cell %s %s %s" % (name, replacement or master, " ".join(connections)))
        return name

    sys.setrecursionlimit(100000)
    rewired = []
    for key in sorted(new):
        cell = eco_registers[key]
        master = eco.cells[cell][0]
        clock, gated = clock_source(eco, eco.net_of(cell, "CLK"))
        lines.append("eco_register {%s} %s %s %d" % (odb_name(cell, True), master, clock, gated))
    for key in sorted(new) + sorted(targets):
        cell = eco_registers[key]
        source = map_net(eco.net_of(cell, "D"))
        if key in new:
            lines.append("eco_connect [eco_new_inst {%s}] D %s" % (odb_name(cell, True), source))
        else:
            base_cell = base_registers[key]
            lines.append("eco_move [eco_base_inst {%s}] D %s" % (odb_name(base_cell, True), source))
            rewired.append((base_cell, "D"))
    for key, base_cell, pin, base_net, loads, inverted_loads, (eco_net, inverted) in moves:
        root = eco.driver[eco_net][0]
        root_master = eco.cells[root][0]
        target = None
        if inverted:
            complement = complement_master(library, root_master)
            if complement:
                net = new_name("net")
                mapped_root = "[eco_new_net %s]" % net
                saved = mapped.get(eco_net)
                mapped[eco_net] = mapped_root
                copy(root, root_master, complement)
                target = mapped_root
                if saved is not None:
                    mapped[eco_net] = saved
                else:
                    del mapped[eco_net]
            else:
                source = map_net(eco_net)
                net = new_name("net")
                inverter = new_name("inv")
                lines.append("eco_cell %s INVx1_ASAP7_75t_R \"A %s\" \"Y [eco_new_net %s]\"" % (inverter, source, net))
                copies[inverter] = "INVx1_ASAP7_75t_R"
                target = "[eco_new_net %s]" % net
        else:
            target = map_net(eco_net)

        inverse_target = None
        if inverted_loads:
            inverse_target = "[eco_new_net %s]" % new_name("net")
            inverter = new_name("inv")
            lines.append("eco_cell %s INVx1_ASAP7_75t_R \"A %s\" \"Y %s\"" % (inverter, target, inverse_target))
            copies[inverter] = "INVx1_ASAP7_75t_R"
        for cell, load_pin, _ in loads:
            lines.append("eco_move [eco_base_inst {%s}] %s %s" % (
                odb_name(cell, base.escaped.get(cell, False)), load_pin,
                inverse_target if (cell, load_pin) in inverted_loads else target))
            rewired.append((cell, load_pin))

    # base cells left without loads
    removed_loads = {}
    for cell, pin in rewired:
        net = base.net_of(cell, pin)
        removed_loads.setdefault(net, set()).add((cell, pin))
    dead = []
    queue = list(removed_loads)
    dead_cells = set()
    while queue:
        net = queue.pop()
        if net in base.outputs:
            continue
        remaining = [load for load in base.loads.get(net, [])
                     if (load[0], load[1]) not in removed_loads.get(net, set()) and load[0] not in dead_cells]
        if remaining:
            continue
        driver = base.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        cell = driver[0]
        master, pins = base.cells[cell]
        if cell in dead_cells or cell.startswith(SPARE_PREFIX) or not library.combinational(master):
            continue
        outputs = [base.net_of(cell, pin) for pin in library.outputs[master]]
        if any(other != net and other and (base.loads.get(other) or other in base.outputs) for other in outputs):
            continue
        dead_cells.add(cell)
        dead.append(cell)
        for pin in library.inputs[master]:
            source = pins.get(pin, [None])[0]
            if source is not None and source[0] in base.driver:
                queue.append(source[0])
    for cell in dead:
        lines.append("eco_remove [eco_base_inst {%s}]" % odb_name(cell, base.escaped.get(cell, False)))

    with open(options.tcl, "w") as handle:
        handle.write(TCL_HEAD)
        handle.write("\n".join(lines) + "\n")
    record = {
        "new_registers": [eco_registers[key] for key in sorted(new)],
        "changed_registers": [base_registers[key] for key in sorted(targets)],
        "moved_loads": [{"register": move[1], "pin": move[2], "loads": [list(load[:2]) for load in move[4]]}
                        for move in moves],
        "copied_cells": copies,
        "removed_cells": dead,
        "spares": sum(1 for cell in base.cells if cell.startswith(SPARE_PREFIX)),
    }
    with open(options.record, "w") as handle:
        json.dump(record, handle, indent=1)
    print("new registers %d, changed registers %d, copied cells %d, removed cells %d" % (
        len(new), len(targets), len(copies), len(dead)))


TCL_HEAD = """set eco_block [ord::get_db_block]
set eco_lib [ord::get_db]

proc eco_base_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in the base"
  }
  return $inst
}

proc eco_base_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the base"
  }
  return $net
}

proc eco_new_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::eco_block $name]
  }
  return $net
}

proc eco_new_inst {name} {
  set inst [$::eco_block findInst $name]
  if {$inst eq "NULL"} {
    error "no new instance $name"
  }
  return $inst
}

proc eco_create {name master} {
  set cell [$::eco_lib findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  lappend ::eco_added $name
  return [odb::dbInst_create $::eco_block $cell $name]
}

proc eco_register {name master clock gated} {
  eco_create $name $master
  dict set ::eco_flops $name [list $clock $gated]
}

proc eco_cell {name master args} {
  set inst [eco_create $name $master]
  foreach connection $args {
    lassign $connection pin net
    eco_connect $inst $pin $net
  }
}

proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on [$inst getName]"
  }
  $iterm connect $net
  dict set ::eco_touched [$net getName] 1
}

proc eco_move {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_touched [$old getName] 1
  }
  $iterm disconnect
  eco_connect $inst $pin $net
}

proc eco_remove {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set ::eco_touched [$net getName] 1
    }
  }
  lappend ::eco_removed [$inst getName]
  odb::dbInst_destroy $inst
}

set ::eco_added {}
set ::eco_removed {}
set ::eco_flops [dict create]
set ::eco_touched [dict create]

"""


if __name__ == "__main__":
    main()
