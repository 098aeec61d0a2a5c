#!/usr/bin/env python3
# nets of a revision against its base DEF: new, pins changed, or wires alone
import argparse

from eco_compare import connections, sections


def statements(lines):
    nets = {}
    name = None
    for line in lines:
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
            nets[name] = []
        if name is not None:
            nets[name].append(text)
    return {name: " ".join(text) for name, text in nets.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()

    base_lines = sections(args.base)["NETS"]
    revision_lines = sections(args.revision)["NETS"]
    base_pins = {name: sorted(pins) for name, pins in connections(base_lines).items()}
    revision_pins = {name: sorted(pins) for name, pins in connections(revision_lines).items()}
    base_text = statements(base_lines)
    revision_text = statements(revision_lines)

    new = sorted(set(revision_pins) - set(base_pins))
    gone = sorted(set(base_pins) - set(revision_pins))
    common = sorted(set(base_pins) & set(revision_pins))
    pins = [name for name in common if base_pins[name] != revision_pins[name]]
    wires = [name for name in common if base_pins[name] == revision_pins[name]
             and base_text[name] != revision_text[name]]

    print("nets: base %d, revision %d" % (len(base_pins), len(revision_pins)))
    print("new %d, removed %d, pins changed %d, wires alone changed %d" % (len(new), len(gone), len(pins), len(wires)))
    if args.list:
        for name in wires:
            print("wires alone: %s" % name)


if __name__ == "__main__":
    main()
