#!/usr/bin/env python3
"""Cut the logic cone of register D pins out of a flat netlist, with the registers it reads as inputs."""

import argparse
import gzip
import json
import re
import sys

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bh][0-9a-fA-F_]+)|(\d+)|([()\[\]{},;.:=])|(\S))")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)
LIBERTY_CELL = re.compile(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)")
LIBERTY_PIN = re.compile(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)")
LIBERTY_DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)")
LIBERTY_FUNCTION = re.compile(r"\bfunction\s*:")
LIBERTY_STATE = re.compile(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell")


class CutError(Exception):
    pass


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(LIBERTY_CELL.finditer(text))
        for number, match in enumerate(starts):
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            pin_matches = list(LIBERTY_PIN.finditer(body))
            for index, pin in enumerate(pin_matches):
                stop = pin_matches[index + 1].start() if index + 1 < len(pin_matches) else len(body)
                group = body[pin.end():stop]
                direction = LIBERTY_DIRECTION.search(group)
                name = pin.group(2).split("[")[0]
                if direction and name not in pins:
                    pins[name] = (direction.group(1), bool(LIBERTY_FUNCTION.search(group)))
            cells[match.group(1)] = {"pins": pins, "state": bool(LIBERTY_STATE.search(body))}
    return cells


def tokens(path):
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        start = match.start(match.lastindex)
        line += text.count("\n", position, start)
        position = start
        if match.group(6):
            raise CutError(f"{path}:{line}: unexpected character {match.group(6)!r}")
        yield line, match.lastindex, match.group(match.lastindex)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.directions = {}
        self.instances = {}
        self.stream = tokens(path)
        self.pending = None
        self.parse()

    def next(self):
        if self.pending:
            self.line, self.kind, self.text = self.pending
            self.pending = None
            return self.text
        try:
            self.line, self.kind, self.text = next(self.stream)
        except StopIteration:
            raise CutError(f"{self.path}: ends inside a statement")
        return self.text

    def peek(self):
        held = (self.line, self.kind, self.text)
        self.next()
        self.pending = (self.line, self.kind, self.text)
        self.line, self.kind, self.text = held
        return self.pending[2]

    def fail(self, message):
        raise CutError(f"{self.path}:{self.line}: {message}, found {self.text!r}")

    def expect(self, text):
        if self.next() != text:
            self.fail(f"expected {text!r}")

    def name(self):
        self.next()
        if self.kind == 1:
            return self.text[1:]
        if self.kind == 2:
            return self.text
        self.fail("expected a name")

    def number(self):
        if not self.next().isdigit():
            self.fail("expected a number")
        return int(self.text)

    def parse(self):
        self.expect("module")
        self.name()
        while self.next() != ";":
            pass
        while True:
            self.next()
            if self.text == "endmodule":
                break
            if self.text in ("input", "output", "wire"):
                self.declaration(self.text)
            elif self.kind == 2 and self.text not in ("assign", "reg", "inout", "module"):
                self.instance(self.text)
            else:
                self.fail("statement not handled")

    def declaration(self, keyword):
        word = None
        if self.peek() == "[":
            self.next()
            msb = self.number()
            self.expect(":")
            lsb = self.number()
            self.expect("]")
            word = (msb, lsb)
        while True:
            name = self.name()
            if keyword != "wire":
                self.directions[name] = keyword
            if keyword != "wire" or name not in self.ranges:
                self.ranges[name] = word
            self.next()
            if self.text == ";":
                break
            if self.text != ",":
                self.fail("expected , or ; in a declaration")

    def instance(self, cell):
        name = self.name()
        if name in self.instances:
            self.fail(f"instance {name} declared twice")
        self.expect("(")
        pins = {}
        while self.next() != ")":
            if self.text == ",":
                continue
            if self.text != ".":
                self.fail(f"expected a named pin in {name}")
            pin = self.name()
            self.expect("(")
            pins[pin] = self.expression()
        self.expect(";")
        self.instances[name] = (cell, pins)

    def expression(self):
        if self.next() == ")":
            return []
        if self.text != "{":
            bits = self.reference()
            self.expect(")")
            return bits
        bits = []
        while True:
            self.next()
            bits += self.reference()
            if self.next() == "}":
                break
            if self.text != ",":
                self.fail("expected , or } in a concatenation")
        self.expect(")")
        return bits

    def reference(self):
        if self.kind == 3:
            width, value = self.text.split("'")
            digits = int(value[1:].replace("_", ""), 2 if value[0] == "b" else 16)
            return [str((digits >> bit) & 1) for bit in reversed(range(int(width)))]
        if self.kind not in (1, 2):
            self.fail("expected a net")
        name = self.text[1:] if self.kind == 1 else self.text
        if self.peek() == "[":
            self.next()
            bit = self.number()
            self.expect("]")
            return [(name, bit)]
        if name not in self.ranges:
            self.fail(f"net {name} is not declared")
        word = self.ranges[name]
        if word is None:
            return [(name, None)]
        step = 1 if word[0] < word[1] else -1
        return [(name, bit) for bit in range(word[0], word[1] + step, step)]


def read_record(path):
    registers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CutError(f"{path}:{number}: expected six fields, found {len(fields)}")
            source, fate, instance, pin, polarity, detail = fields
            if fate != "kept":
                continue
            if source in registers:
                raise CutError(f"{path}:{number}: {source} is kept twice")
            registers[source] = {"register": source, "instance": instance.replace("/", "."),
                                 "pin": pin, "polarity": polarity}
    return registers


def bit_name(net):
    name, bit = net
    return name if bit is None else f"{name}[{bit}]"


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def cut(netlist, registers, library, targets):
    by_instance = {register["instance"]: register for register in registers.values()}
    drivers = {}
    for instance, (cell, pins) in netlist.instances.items():
        if cell not in library:
            raise CutError(f"cell {cell} of {instance} is in no Liberty file given")
        for pin, bits in pins.items():
            if pin not in library[cell]["pins"]:
                raise CutError(f"pin {pin} of {instance} is not a pin of {cell}")
            if library[cell]["pins"][pin][0] != "output":
                continue
            for net in bits:
                if net in drivers:
                    raise CutError(f"net {bit_name(net)} has two drivers, {drivers[net][0]} and {instance}")
                drivers[net] = (instance, pin)

    target_nets = []
    for target in targets:
        register = registers.get(target)
        if register is None:
            raise CutError(f"target {target} is not a kept register of the record")
        if register["instance"] not in netlist.instances:
            raise CutError(f"target {target}: instance {register['instance']} is not in the netlist")
        data = netlist.instances[register["instance"]][1].get("D")
        if not data or len(data) != 1:
            raise CutError(f"target {target}: instance {register['instance']} has no single D pin")
        target_nets.append((register, data[0]))

    # walk back from the D pins and stop at recorded registers and ports
    kept = set()
    leaves = {}
    inputs = set()
    seen = set()
    stack = [net for _, net in target_nets]
    while stack:
        net = stack.pop()
        if net in seen or net in ("0", "1"):
            continue
        seen.add(net)
        if net in drivers:
            instance, pin = drivers[net]
            cell = netlist.instances[instance][0]
            if instance in by_instance:
                register = by_instance[instance]
                if register["pin"] != pin:
                    raise CutError(f"register {instance} is read at {pin}, the record gives {register['pin']}")
                leaves[net] = register
                continue
            info = library[cell]
            if info["state"] or not info["pins"][pin][1]:
                raise CutError(f"the cone reaches {instance} ({cell}), which is neither a recorded register "
                               "nor a combinational cell")
            kept.add(instance)
            for other, bits in netlist.instances[instance][1].items():
                if info["pins"][other][0] == "input":
                    stack += bits
        elif netlist.directions.get(net[0]) == "input":
            inputs.add(net[0])
        else:
            raise CutError(f"net {bit_name(net)} in the cone has no driver")

    names = {"0": "1'b0", "1": "1'b1"}
    leaf_list = []
    for number, net in enumerate(sorted(leaves, key=bit_name)):
        names[net] = f"leaf_{number}"
        leaf_list.append(dict(leaves[net], port=f"leaf_{number}"))
    for name in inputs:
        word = netlist.ranges[name]
        for net in ([(name, None)] if word is None else
                    [(name, bit) for bit in range(min(word), max(word) + 1)]):
            names[net] = verilog_name(name) if net[1] is None else f"{verilog_name(name)}[{net[1]}]"

    def net_name(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    body = []
    for instance in sorted(kept):
        cell, pins = netlist.instances[instance]
        connections = []
        for pin, bits in pins.items():
            if len(bits) != 1:
                raise CutError(f"{instance} ({cell}) pin {pin} is not one bit wide")
            connections.append(f".{pin}({net_name(bits[0])})")
        body.append(f"  {cell} {verilog_name(instance)}({', '.join(connections)});")
    target_list = []
    for number, (register, net) in enumerate(target_nets):
        body.append(f"  assign next_{number} = {net_name(net)};")
        target_list.append(dict(register, port=f"next_{number}"))

    ports = [leaf["port"] for leaf in leaf_list] + sorted(inputs) + [target["port"] for target in target_list]
    lines = [f"module cone({', '.join(verilog_name(port) for port in ports)});"]
    lines += [f"  input {leaf['port']};" for leaf in leaf_list]
    input_list = []
    for name in sorted(inputs):
        word = netlist.ranges[name]
        span = "" if word is None else f"[{word[0]}:{word[1]}] "
        lines.append(f"  input {span}{verilog_name(name)};")
        input_list.append({"name": name, "range": word})
    lines += [f"  output {target['port']};" for target in target_list]
    internal = [name for net, name in names.items() if name.startswith("n") and name[1:].isdigit()]
    lines += [f"  wire {name};" for name in internal]
    lines += body
    lines.append("endmodule")
    cone = {"netlist": netlist.path, "cells": len(kept), "leaves": leaf_list, "inputs": input_list,
            "targets": target_list}
    return "\n".join(lines) + "\n", cone


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist")
    parser.add_argument("--registers", required=True, help="register record of the same synthesis")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files of every cell in the netlist")
    parser.add_argument("--target", required=True, nargs="+", help="register bits by source name")
    parser.add_argument("--verilog", required=True, help="cone module to write")
    parser.add_argument("--map", required=True, help="JSON of the cone's ports to write")
    arguments = parser.parse_args()
    try:
        library = read_liberty(arguments.liberty)
        registers = read_record(arguments.registers)
        netlist = Netlist(arguments.netlist)
        verilog, cone = cut(netlist, registers, library, arguments.target)
    except (CutError, OSError) as error:
        sys.exit(f"cone_cut: {error}")
    with open(arguments.verilog, "w") as handle:
        handle.write(verilog)
    with open(arguments.map, "w") as handle:
        json.dump(cone, handle, indent=1)
    print(f"cone_cut: {cone['cells']} cells, {len(cone['leaves'])} register bits, "
          f"ports {', '.join(item['name'] for item in cone['inputs'])}")


if __name__ == "__main__":
    main()
