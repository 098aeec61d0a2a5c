#!/usr/bin/env python3
"""Write a miter of a netlist cone against a reference cut at its registers, paired by name."""

import argparse
import json
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
BIT = re.compile(r"(.*)\[(\d+)\]")


class MiterError(Exception):
    pass


def reference_ports(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for match in PORT.finditer(text):
        direction, msb, lsb, name = match.groups()
        word = None if msb is None else (int(msb), int(lsb))
        ports[name.lstrip("\\")] = (direction, word)
    if not ports:
        raise MiterError(f"{path}: no port declarations found")
    return ports


def reference_bit(ports, register, suffix):
    """Name a register bit of the record as a word port of the reference and a bit in it."""
    name = register.replace("/", ".")
    match = BIT.fullmatch(name)
    if match and match.group(1) + suffix in ports:
        port, bit = match.group(1) + suffix, int(match.group(2))
    elif name + suffix in ports:
        port, bit = name + suffix, None
    else:
        raise MiterError(f"register {register} has no port {name}{suffix} in the reference")
    direction, word = ports[port]
    if bit is None and word not in (None, (0, 0)):
        raise MiterError(f"register {register} is one bit, its reference port {port} is {word}")
    if bit is not None and (word is None or word[1] != 0 or bit > word[0]):
        raise MiterError(f"register {register}: bit {bit} is outside its reference port {port} {word}")
    return port, bit


def polarity(item):
    if item["pin"] not in ("Q", "QN") or item["polarity"] not in ("same", "inverted"):
        raise MiterError(f"register {item['register']}: pin {item['pin']} with polarity {item['polarity']} "
                         "is not handled")
    return item["polarity"] == "inverted"


def escaped(name):
    return f"\\{name} "


def write_miter(ports, cone):
    words = {}
    driven = set()
    lines = []
    for leaf in cone["leaves"]:
        port, bit = reference_bit(ports, leaf["register"], "__q")
        if (port, bit) in driven:
            raise MiterError(f"two registers of the cone drive {port} bit {bit}")
        driven.add((port, bit))
        wire = words.setdefault(port, f"reference_q{len(words)}")
        index = "" if bit is None else f"[{bit}]"
        invert = "~" if polarity(leaf) else ""
        lines.append(f"  (* anyseq *) wire {leaf['port']};")
        lines.append(f"  assign {wire}{index} = {invert}{leaf['port']};")

    for item in cone["inputs"]:
        direction, word = ports.get(item["name"], (None, None))
        word_given = tuple(item["range"]) if item["range"] else None
        if direction != "input" or word != word_given:
            raise MiterError(f"port {item['name']} of the cone is not an input of the same width in the reference")
        span = "" if word is None else f"[{word[0]}:{word[1]}] "
        lines.append(f"  (* anyseq *) wire {span}{escaped(item['name'])};")

    # The record gives the polarity of the output pin. QN inverts what the
    # cell stores, so a QN that reads inverted has the next state on D.
    checks = []
    for target in cone["targets"]:
        port, bit = reference_bit(ports, target["register"], "__d")
        wire = words.setdefault(port, f"reference_d{len(words)}")
        stored_inverted = polarity(target) != (target["pin"] == "QN")
        index = "" if bit is None else f"[{bit}]"
        invert = "~" if stored_inverted else ""
        lines.append(f"  wire {target['port']};")
        checks.append(f"  always @* assert ({wire}{index} == {invert}{target['port']});")

    declarations = []
    for port, wire in words.items():
        word = ports[port][1]
        span = "" if word is None else f"[{word[0]}:{word[1]}] "
        declarations.append(f"  wire {span}{wire};")
    reference_connections = [f".{escaped(port)}({wire})" for port, wire in words.items()]
    reference_connections += [f".{escaped(item['name'])}({escaped(item['name'])})" for item in cone["inputs"]]
    cone_connections = [f".{leaf['port']}({leaf['port']})" for leaf in cone["leaves"]]
    cone_connections += [f".{escaped(item['name'])}({escaped(item['name'])})" for item in cone["inputs"]]
    cone_connections += [f".{target['port']}({target['port']})" for target in cone["targets"]]

    text = ["module miter;"] + declarations + lines
    text.append(f"  reference reference({', '.join(reference_connections)});")
    text.append(f"  cone cone({', '.join(cone_connections)});")
    text += checks
    text.append("endmodule")
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="reference with registers cut to NAME__q and NAME__d")
    parser.add_argument("--cone", required=True, help="JSON written by cone_cut.py")
    parser.add_argument("--output", required=True, help="miter to write")
    arguments = parser.parse_args()
    try:
        with open(arguments.cone) as handle:
            cone = json.load(handle)
        text = write_miter(reference_ports(arguments.reference), cone)
    except (MiterError, OSError, KeyError, ValueError) as error:
        sys.exit(f"miter: {error}")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"miter: {len(cone['targets'])} points, {len(cone['leaves'])} register bits paired")


if __name__ == "__main__":
    main()
