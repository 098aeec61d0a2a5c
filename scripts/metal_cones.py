#!/usr/bin/env python3
"""The ECO stage's cone script as a logic module for the spare mapping.

Usage: metal_cones.py --cones CONES.tcl --liberty LIB.. --verilog CONE.v --record CONE.json
                      --base-netlist BASE.v --sdc CONE.sdc [--loop-prefix u_loop.]

The copied gates become one module of assignments, whose inputs are base
nets and the new registers' outputs and whose outputs are the nets that
the new registers, the changed registers and the moved loads read. The
record keeps the port names, the registers, the moved pins and the gates
that the cones leave without loads.
"""

import argparse
import gzip
import json
import re
import sys

NET = re.compile(r"\[eco_(base|new)_net (?:\{([^}]+)\}|([^\]\s]+))\]")
CELL = re.compile(r'^eco_cell (\S+) (\S+) (.*)$')
REGISTER = re.compile(r"^eco_register \{(.+)\} (\S+) (\w+) (\d)$")
CONNECT = re.compile(r"^eco_connect \[eco_new_inst \{(.+)\}\] (\w+) (.+)$")
MOVE = re.compile(r"^eco_move \[eco_base_inst \{(.+)\}\] (\w+) (.+)$")
REMOVE = re.compile(r"^eco_remove \[eco_base_inst \{(.+)\}\]$")
SKIP = re.compile(r"^(proc |set |\s|\}|$|#)")


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def net_of(text):
    match = NET.fullmatch(text.strip())
    if not match:
        raise SystemExit("unparsed net: %s" % text)
    return (match.group(1), unescape(match.group(2) or match.group(3)))


def read_cones(path):
    cones = {"registers": {}, "cells": {}, "connects": [], "moves": [], "removed": []}
    in_proc = 0
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.startswith("proc "):
            in_proc = 1
            continue
        if in_proc:
            if line == "}":
                in_proc = 0
            continue
        if match := REGISTER.match(line):
            name = unescape(match.group(1))
            cones["registers"][name] = {"master": match.group(2), "clock": match.group(3),
                                        "gated": int(match.group(4))}
        elif match := CELL.match(line):
            pins = {}
            for pin, net in re.findall(r'"(\w+) (\[eco_[^"]+)"', match.group(3)):
                pins[pin] = net_of(net)
            cones["cells"][match.group(1)] = {"master": match.group(2), "pins": pins}
        elif match := CONNECT.match(line):
            cones["connects"].append([unescape(match.group(1)), match.group(2), net_of(match.group(3))])
        elif match := MOVE.match(line):
            cones["moves"].append([unescape(match.group(1)), match.group(2), net_of(match.group(3))])
        elif match := REMOVE.match(line):
            cones["removed"].append(unescape(match.group(1)))
        elif not SKIP.match(line):
            raise SystemExit("%s:%d: unparsed line: %s" % (path, number, line))
    if not cones["cells"] or not cones["registers"]:
        raise SystemExit("%s: no cells or no registers" % path)
    return cones


def liberty_functions(paths):
    """Output pin and function of every combinational cell, by master."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                if match := re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line):
                    cell = match.group(1).split("_ASAP7")[0]
                elif match := re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line):
                    pin = match.group(1)
                elif match := re.match(r'\s*function\s*:\s*"([^"]+)"', line):
                    if cell and pin:
                        functions.setdefault(cell, (pin, match.group(1)))
    return functions


def verilog_expression(function, pins):
    text = function
    for pin in sorted(pins, key=len, reverse=True):
        text = re.sub(r"\b%s\b" % pin, "__%s__" % pin, text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for pin, name in pins.items():
        text = text.replace("__%s__" % pin, name)
    return text


def gate_driven(path):
    """Base nets driven by a gate's Y pin, not by a register."""
    nets = set()
    text = open(path).read()
    for net in re.findall(r"\.Y\(\s*(\\\S+ |[\w.$\[\]]+)\s*\)", text):
        nets.add(net.strip().lstrip("\\"))
    if not nets:
        raise SystemExit("%s: no gate outputs found" % path)
    return nets


def fan_in(net, drivers, cells):
    """The cone's input nets behind a net."""
    found = set()
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current not in drivers:
            found.add(current)
            continue
        cell = cells[drivers[current]]
        output = cell["function"][0]
        stack.extend(value for pin, value in cell["pins"].items() if pin != output)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cones", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--loop-prefix", default="u_loop.")
    args = parser.parse_args()

    cones = read_cones(args.cones)
    functions = liberty_functions(args.liberty)

    # every net a gate drives is internal; what the gates read and no gate
    # drives is an input
    driven = {}
    for name, cell in cones["cells"].items():
        master = cell["master"].split("_ASAP7")[0]
        if master not in functions:
            raise SystemExit("no function for %s (%s)" % (name, master))
        output = functions[master][0]
        cell["function"] = functions[master]
        if output not in cell["pins"]:
            raise SystemExit("%s: output %s not connected" % (name, output))
        driven[cell["pins"][output]] = name

    register_outputs = set()
    register_inputs = {}
    for register, pin, net in cones["connects"]:
        if register not in cones["registers"]:
            raise SystemExit("connection of an unknown register %s" % register)
        if pin == "QN":
            register_outputs.add(net)
        elif pin == "D":
            register_inputs[register] = net
        else:
            raise SystemExit("register pin %s of %s" % (pin, register))

    needed = set(register_inputs.values()) | {tuple(net) for _, _, net in cones["moves"]}
    inputs = set()
    for cell in cones["cells"].values():
        output = cell["function"][0]
        for pin, net in cell["pins"].items():
            if pin != output and net not in driven:
                inputs.add(net)
    for net in needed:
        if net not in driven and net not in register_outputs:
            raise SystemExit("output net %s has no driver in the cones" % (net,))
        if net not in driven:
            inputs.add(net)

    names = {}
    for index, net in enumerate(sorted(inputs)):
        names[net] = "in_%d" % index
    outputs = sorted(needed)
    out_ports = {}
    for index, net in enumerate(outputs):
        out_ports[net] = "out_%d" % index
    wire_index = 0
    for net in sorted(driven):
        if net not in names:
            names[net] = "n_%d" % wire_index
            wire_index += 1

    lines = ["module metal_cone ("]
    ports = ["  input %s" % names[net] for net in sorted(inputs)]
    ports += ["  output %s" % out_ports[net] for net in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    for net in sorted(driven):
        if names[net].startswith("n_"):
            lines.append("  wire %s;" % names[net])
    for name in sorted(cones["cells"]):
        cell = cones["cells"][name]
        output, function = cell["function"]
        pins = {pin: names[net] for pin, net in cell["pins"].items() if pin != output}
        target = names[cell["pins"][output]]
        lines.append("  assign %s = %s;" % (target, verilog_expression(function, pins)))
    for net in outputs:
        lines.append("  assign %s = %s;" % (out_ports[net], names[net]))
    lines.append("endmodule")
    with open(args.verilog, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # The accept term is timed so that the decision's late inputs (base
    # nets driven by gates, not registers) take the fewest levels to the
    # admission flag's loads; the rest of the cone is mapped for area.
    gates = gate_driven(args.base_netlist)
    late = set()
    loop_registers = set()
    for inst, pin, net in cones["moves"]:
        if inst.startswith(args.loop_prefix):
            for source in fan_in(net, driven, cones["cells"]):
                if source[0] == "base" and source[1] in gates:
                    late.add(names[source])
                else:
                    loop_registers.add(names[source])
    if not late:
        raise SystemExit("no late input found in the accept term")
    with open(args.sdc, "w") as handle:
        handle.write("create_clock -name virtual -period 1000\n")
        handle.write("set_input_delay 0 -clock virtual [all_inputs]\n")
        handle.write("set_input_delay 800 -clock virtual [get_ports {%s}]\n" % " ".join(sorted(late)))
        handle.write("set_input_delay 700 -clock virtual [get_ports {%s}]\n" % " ".join(sorted(loop_registers)))
        handle.write("set_output_delay 0 -clock virtual [all_outputs]\n")

    record = {
        "inputs": {names[net]: list(net) for net in sorted(inputs)},
        "outputs": {out_ports[net]: list(net) for net in outputs},
        "registers": cones["registers"],
        "register_inputs": {register: out_ports[net] for register, net in register_inputs.items()},
        "register_outputs": {register: names.get(net, "") for register, pin, net in cones["connects"]
                             if pin == "QN"},
        "register_output_nets": {register: net[1] for register, pin, net in cones["connects"] if pin == "QN"},
        "moves": [[inst, pin, out_ports[tuple(net)]] for inst, pin, net in cones["moves"]],
        "removed": cones["removed"],
        "copied_gates": len(cones["cells"]),
        "late_inputs": {port: list(base_of) for port, base_of in
                        ((name, next(net for net, value in names.items() if value == name)) for name in sorted(late))},
    }
    with open(args.record, "w") as handle:
        json.dump(record, handle, indent=1, sort_keys=True)
    print("cones: %d gates, %d registers, %d inputs, %d outputs, %d moved pins, %d gates left without loads"
          % (len(cones["cells"]), len(cones["registers"]), len(inputs), len(outputs),
             len(cones["moves"]), len(cones["removed"])))


if __name__ == "__main__":
    sys.exit(main())
