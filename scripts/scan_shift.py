#!/usr/bin/env python3
"""Scan shift simulation of a netlist with stitched chains.

Usage: scan_shift.py --netlist NETLIST --work DIR --simulator COMMAND
                     [--used RECORD] [--bad CASE] [--timeout SECONDS]

The lengths and inversions that the testbench measures must agree with
the chains traced in the netlist. A spare flop belongs to no chain, unless
the record of a metal-only revision (--used) lists it. With --bad, the run
is made on a copy of the netlist with the fault that the CASE file names.
"""

import argparse
import json
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

from spare_record import SPARE_NAME, read_record, record_faults

ROOT = pathlib.Path(__file__).resolve().parents[1]
CHAINS = 8
PATTERN_BITS = 64
MARGIN = 32
FLOP_OUTPUT_DELAY_NS = "0.02"
FLAVOURS = ["R", "L", "SL"]
SCAN_FLOP = re.compile(r"^SDFH")
SPARE_PREFIX = "spare_"
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")

TOKEN = re.compile(
    r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<punct>[()\[\]{},;.:=#])",
    re.S,
)


class Instance:
    def __init__(self, cell, name, start):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.start = start
        self.end = start


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"netlist: cannot read text at offset {position}")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        yield kind, value, match.start(), match.end()
    if position != len(text):
        raise ValueError(f"netlist: cannot read text at offset {position}")


def read_expression(stream, token):
    """A pin connection: a bit, a constant or a concatenation."""
    kind, value, _, _ = token
    if value == "{":
        parts = []
        token = next(stream)
        while token[1] != "}":
            part, token = read_expression(stream, token)
            parts.append(part)
            if token[1] == ",":
                token = next(stream)
        return parts, next(stream)
    if kind == "number":
        return value, next(stream)
    name = value
    token = next(stream)
    if token[1] == "[":
        index = next(stream)[1]
        token = next(stream)
        if token[1] == ":":
            index += ":" + next(stream)[1]
            token = next(stream)
        name = f"{name}[{index}]"
        token = next(stream)
    return name, token


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    stream = tokens(text)
    ports = {}
    instances = []
    assigns = []
    for token in stream:
        if token[1] != "module":
            continue
        break
    else:
        raise ValueError(f"{path}: no module")
    module = next(stream)[1]
    token = next(stream)
    while token[1] != ";":
        token = next(stream)
    token = next(stream)
    while token[1] != "endmodule":
        word = token[1]
        if word in ("input", "output", "inout", "wire"):
            width = 1
            token = next(stream)
            if token[1] == "[":
                high = int(next(stream)[1])
                next(stream)
                low = int(next(stream)[1])
                next(stream)
                width = abs(high - low) + 1
                token = next(stream)
            while token[1] != ";":
                if token[1] != "," and word != "wire":
                    ports[token[1]] = (word, width)
                token = next(stream)
            token = next(stream)
        elif word == "assign":
            target, token = read_expression(stream, next(stream))
            source, token = read_expression(stream, next(stream))
            assigns.append((target, source))
            token = next(stream)
        else:
            cell = word
            token = next(stream)
            if token[1] == "#":
                raise ValueError(f"{path}: parameters on {cell} are not read")
            instance = Instance(cell, token[1], token[2])
            next(stream)
            token = next(stream)
            while token[1] != ")":
                if token[1] == ",":
                    token = next(stream)
                    continue
                pin = next(stream)[1]
                next(stream)
                token = next(stream)
                if token[1] == ")":
                    connection = None
                else:
                    connection, token = read_expression(stream, token)
                instance.pins[pin] = connection
                token = next(stream)
            token = next(stream)
            instance.end = token[3]
            instances.append(instance)
            token = next(stream)
    return module, ports, instances, assigns


def trace_chains(instances, assigns):
    """Each chain as its flops in order, with the inverters in front of each."""
    loads = {}
    for instance in instances:
        for pin, net in instance.pins.items():
            if isinstance(net, str):
                loads.setdefault(net, []).append((instance, pin))
    through = {}
    for target, source in assigns:
        if isinstance(target, str) and isinstance(source, str):
            through.setdefault(source, []).append(target)

    def next_stage(net):
        """Scan inputs and outputs reached from a net through buffers and inverters."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current):
                found.append(("out", current, inversions))
            for target in through.get(current, []):
                pending.append((target, inversions))
            for instance, pin in loads.get(current, []):
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif BUFFER.match(instance.cell) and pin == "A":
                    pending.append((instance.pins.get("Y"), inversions))
                elif INVERTER.match(instance.cell) and pin == "A":
                    pending.append((instance.pins.get("Y"), inversions + 1))
        return [item for item in found if item[1] is not None]

    chains = []
    for index in range(CHAINS):
        flops = []
        fault = None
        net = f"scan_in[{index}]"
        visited = set()
        while True:
            stages = next_stage(net)
            if len(stages) != 1:
                where = flops[-1][0].name if flops else net
                fault = f"after {where}: {len(stages)} scan loads" if stages else f"after {where}: no scan load"
                break
            kind, target, inversions = stages[0]
            if kind == "out":
                if target != f"scan_out[{index}]":
                    fault = f"ends on {target}"
                flops.append((None, inversions))
                break
            if target.name in visited:
                fault = f"loops at {target.name}"
                break
            visited.add(target.name)
            flops.append((target, inversions))
            net = target.pins.get("QN")
            if not isinstance(net, str):
                fault = f"{target.name} has no QN net"
                break
        chains.append({"index": index, "flops": [f for f in flops if f[0] is not None],
                       "out_inversions": flops[-1][1] if flops and flops[-1][0] is None else 0,
                       "fault": fault})
    return chains


def check_spares(chains, instances, used):
    """Faults of the spare flops and the count of scan flops that must be on a chain.

    A spare flop has its scan pins tied and belongs to no chain. One that the
    record lists (used, None without a record) is a scan flop like any other.
    """
    faults = []
    spares = {instance.name for instance in instances
              if SCAN_FLOP.match(instance.cell) and instance.name.startswith(SPARE_PREFIX)}
    left = spares - set(used or {})
    chained = 0
    places = {}
    for chain in chains:
        for flop, _ in chain["flops"]:
            if flop.name in left:
                faults.append(f"chain {chain['index']} holds the spare flop {flop.name}"
                              + (", which the record does not list" if used is not None else ""))
                chained += 1
            elif flop.name in spares:
                places[flop.name] = chain["index"]
    if spares and used is None:
        print(f"scan shift: {len(spares)} spare flops, {chained} of them on a chain")
    elif spares:
        print(f"scan shift: {len(left)} spare flops left spare, {chained} of them on a chain")

    if used is not None:
        cells = {instance.name: instance.cell for instance in instances}
        faults += record_faults(used, cells)
        found = [name for name in used if name in cells]
        flops = sorted(name for name, entry in used.items() if entry["function"] == "flop" and name in spares)
        print(f"scan shift: the record lists {len(used)} spares, {len(found)} of them in the netlist, "
              f"{len(flops)} of them spare flops")
        counts = {}
        for name in flops:
            if name in places:
                counts[places[name]] = counts.get(places[name], 0) + 1
            else:
                faults.append(f"the used spare flop {name} is on no chain")
        where = ", ".join(f"chain {index} ({counts[index]})" for index in sorted(counts))
        print(f"scan shift: used spare flops on chains: {where or 'none'}")
    scan_flops = sum(1 for instance in instances if SCAN_FLOP.match(instance.cell)) - len(left)
    return faults, scan_flops


def chain_prediction(chain):
    """Length, output polarity, and the bit to shift in for each flop to hold 0."""
    length = len(chain["flops"])
    zero_bits = []
    parity = 0
    for position, (_, inversions) in enumerate(chain["flops"]):
        # a flop stores what its SI sees; each earlier flop drives QN
        parity = (parity + inversions + (1 if position else 0)) % 2
        zero_bits.append(parity)
    polarity = (parity + 1 + chain["out_inversions"]) % 2 if length else 0
    return length, polarity, zero_bits


def break_netlist(source, target, chains, instances, case):
    """A copy of the netlist with the fault that a bad case names."""
    text = pathlib.Path(source).read_text()
    if case["fault"] == "cut":
        chain = chains[int(case["chain"])]
        length = len(chain["flops"])
        position = length // 2 if case["flop"] == "middle" else int(case["flop"]) - 1
        if chain["fault"] or not 0 <= position < length:
            raise ValueError(f"chain {chain['index']} cannot be cut at flop {position + 1}")
        instance = chain["flops"][position][0]
        changes = {"SI": "1'b0"}
        what = f"scan input of {instance.name}, flop {position + 1} of chain {chain['index']}, tied to 0"
    elif case["fault"] == "enable":
        matches = [i for i in instances if i.cell == case["macro"]]
        if len(matches) != 1:
            raise ValueError(f"{len(matches)} instances of {case['macro']}")
        instance = matches[0]
        changes = {pin: case["net"] for pin in case["pins"].split(",")}
        what = f"{case['pins']} of {instance.name} driven by {case['net']}"
    elif case["fault"] == "spare":
        chain = chains[int(case["chain"])]
        position = len(chain["flops"]) // 2
        onward = chain["flops"][position + 1][0]
        spare = next(i for i in instances if SCAN_FLOP.match(i.cell) and i.name.startswith(SPARE_PREFIX))
        edits = [(onward, {"SI": "spare_hop"}), (spare, {"SI": connection(text, onward, "SI"), "+QN": "spare_hop"})]
        what = f"{spare.name} put into chain {chain['index']} ahead of {onward.name}"
        return rewrite(text, target, edits, ["spare_hop"], what), None
    elif case["fault"] == "used":
        return join_spares(text, target, chains, instances, [int(index) for index in case["chains"].split(",")])
    else:
        raise ValueError(f"no fault {case['fault']}")
    return rewrite(text, target, [(instance, changes)], [], what), None


def connection(text, instance, pin):
    """The text of a pin's connection, escaped names kept as written."""
    match = re.search(rf"\.{pin}\(((?:[^()]|\\\S+)*?)\)", text[instance.start:instance.end])
    if not match:
        raise ValueError(f"{instance.name} has no {pin} connection")
    return match.group(1)


def join_spares(text, target, chains, instances, indices):
    """Spare flops joined to chains as a metal-only change joins them, with a record short of the last.

    Each spare takes the clock and scan enable of the flop in the middle of
    its chain and goes in after it.
    """
    spares = [instance for instance in instances
              if SCAN_FLOP.match(instance.cell) and instance.name.startswith(SPARE_PREFIX)]
    if len(indices) < 2 or len(spares) < len(indices):
        raise ValueError(f"{len(spares)} spare flops cannot join chains {indices}")
    edits, wires, record, places = [], [], {"spares": [], "flops": []}, []
    for spare, index in zip(spares, indices):
        chain = chains[index]
        position = len(chain["flops"]) // 2
        if chain["fault"] or position + 1 >= len(chain["flops"]):
            raise ValueError(f"a spare cannot join chain {index}")
        ahead, onward = chain["flops"][position][0], chain["flops"][position + 1][0]
        hop = f"spare_hop_{index}"
        edits.append((onward, {"SI": hop}))
        edits.append((spare, {"SI": connection(text, onward, "SI"), "CLK": connection(text, ahead, "CLK"),
                              "SE": connection(text, ahead, "SE"), "+QN": hop}))
        wires.append(hop)
        cluster, function, _ = SPARE_NAME.match(spare.name).groups()
        record["spares"].append({"instance": spare.name, "function": function, "cluster": cluster,
                                 "master": spare.cell})
        record["flops"].append({"instance": spare.name, "leaf": connection(text, ahead, "CLK"),
                                "after": ahead.name})
        places.append(f"{spare.name} into chain {index} after {ahead.name}")
    record["spares"].pop()
    record["flops"].pop()
    record_path = pathlib.Path(target).with_suffix(".json")
    record_path.write_text(json.dumps(record, indent=1) + "\n")
    what = f"{', '.join(places)}, and the record {record_path} lists all but {spares[len(indices) - 1].name}"
    return rewrite(text, target, edits, wires, what), record_path


def rewrite(text, target, edits, new_wires, what):
    """The netlist text with the given pin connections changed."""
    for instance, changes in sorted(edits, key=lambda edit: -edit[0].start):
        statement = text[instance.start:instance.end]
        for pin, net in changes.items():
            if pin.startswith("+"):
                statement, count = re.subn(r"\)\s*;\s*$", lambda _: f",\n    .{pin[1:]}({net}));", statement)
                if count != 1:
                    raise ValueError(f"cannot add {pin[1:]} to {instance.name}")
                continue
            # a function, so that the backslash of an escaped name is kept as written
            statement, count = re.subn(rf"\.{pin}\((?:[^()]|\\\S+)*?\)", lambda _: f".{pin}({net})", statement)
            if count != 1:
                raise ValueError(f"no single {pin} connection on {instance.name}")
        text = text[:instance.start] + statement + text[instance.end:]
    for wire in new_wires:
        text = re.sub(r"(\bmodule\b[^;]*;)", rf"\1\n  wire {wire};", text, count=1)
    pathlib.Path(target).write_text(text)
    return what


def write_cells(kit, folder, project_cells):
    """Run-time copies of the kit's RVT models, renamed for each flavour."""
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    for flavour in FLAVOURS:
        for source in sources:
            text = source.read_text()
            if flavour != "R":
                text = re.sub(r"(?ms)^primitive\b.*?^endprimitive\b", "", text)
                text = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text)
            # Flop outputs get a small delay, so that a flop behind a longer
            # clock path never takes the value its driver takes on the same edge.
            if "_SEQ_" in source.name:
                text = re.sub(r"^(\s*buf\s*)(\(\s*QN?\s*,)", rf"\1#({FLOP_OUTPUT_DELAY_NS}) \2", text, flags=re.M)
            for name in project_cells:
                text = re.sub(rf"(?ms)^module\s+{name}\b.*?^endmodule\b", "", text)
            target = folder / f"{flavour}_{source.name}"
            target.write_text(text)
            files.append(target)
    return files


def write_memories(path, instances):
    shapes = {
        "fakeram7_256x32": (32, 256),
        "fakeram_256x128": (128, 256),
        "fakeregfile_128x64": (64, 128),
        "fakeregfile_64x64": (64, 64),
    }
    lines = ["module rrb_scan_memories;", ""]
    snapshot = []
    compare = []
    count = 0
    for instance in instances:
        if instance.cell not in shapes:
            continue
        width, depth = shapes[instance.cell]
        copy = f"copy_{count}"
        live = f"rrb_scan_tb.dut.\\{instance.name} .mem"
        lines.append(f"  logic [{width - 1}:0] {copy} [0:{depth - 1}];")
        snapshot.append(f"    {copy} = {live};")
        compare.append(f"    for (int word = 0; word < {depth}; word++) begin")
        compare.append(f"      if ({copy}[word] !== {live}[word]) begin")
        compare.append(f"        $display(\"memory {instance.name} word %0d changed\", word);")
        compare.append("        changed++;")
        compare.append("      end")
        compare.append("    end")
        count += 1
    lines += ["", "  task automatic snapshot();"] + snapshot + ["  endtask", ""]
    lines += ["  function automatic int compare();", "    int changed = 0;"] + compare
    lines += ["    return changed;", "  endfunction", "", f"  localparam int COUNT = {count};", "", "endmodule", ""]
    pathlib.Path(path).write_text("\n".join(lines))
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command that takes a file list, a top and plusargs")
    parser.add_argument("--used", help="record of a metal-only revision, whose spares are live cells")
    parser.add_argument("--bad", help="case file naming a fault to put into a copy of the netlist")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    started = time.time()
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    faults = []

    netlist = pathlib.Path(args.netlist)
    if not netlist.is_file():
        print(f"scan shift: no netlist {netlist}")
        return 1
    module, ports, instances, assigns = read_netlist(netlist)
    if module != "rrb":
        print(f"scan shift: {netlist} holds module {module}, not rrb")
        return 1
    chains = trace_chains(instances, assigns)
    record = args.used

    if args.bad:
        case = dict(line.split("=", 1) for line in pathlib.Path(args.bad).read_text().splitlines() if "=" in line)
        copy = work / "rrb_bad.v"
        what, case_record = break_netlist(netlist, copy, chains, instances, case)
        print(f"scan shift: bad copy {copy}: {what}")
        if case_record:
            if record:
                print(f"scan shift: the case {args.bad} brings its own record, so --used cannot be given with it")
                return 1
            record = case_record
        netlist = copy
        module, ports, instances, assigns = read_netlist(netlist)
        chains = trace_chains(instances, assigns)

    used = None
    if record:
        try:
            used = read_record(record)
        except ValueError as error:
            print(f"scan shift: {error}")
            return 1
    spare_faults, scan_flops = check_spares(chains, instances, used)
    faults += spare_faults
    predicted = []
    for chain in chains:
        length, polarity, zero_bits = chain_prediction(chain)
        predicted.append((length, polarity, zero_bits))
        if chain["fault"]:
            faults.append(f"chain {chain['index']} in the netlist: {chain['fault']}")
    stitched = sum(p[0] for p in predicted)
    print(f"scan shift: {netlist}, {scan_flops} scan flops, {stitched} traced on chains")
    if stitched < scan_flops and not any(chain["fault"] for chain in chains):
        faults.append(f"{scan_flops - stitched} scan flops are on no chain")
    elif stitched > scan_flops:
        faults.append(f"{stitched - scan_flops} more flops traced on chains than scan flops")

    # the flush must cover the longest chain even where tracing stopped short
    max_length = max(max(p[0] for p in predicted), scan_flops // CHAINS) + MARGIN
    load = work / "load.mem"
    with open(load, "w") as handle:
        for cycle in range(max_length):
            word = 0
            for index, (length, _, zero_bits) in enumerate(predicted):
                position = max_length - 1 - cycle
                if position < length:
                    word |= zero_bits[position] << index
            handle.write(f"{word:08b}\n")

    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
    project_cells = [path.stem for path in sorted((ROOT / "tb" / "cells").glob("*.sv"))]
    if not list(kit.glob("asap7sc7p5t_*_RVT_*.v")):
        print(f"scan shift: no cell models in {kit}")
        return 1
    cell_files = write_cells(kit, work / "cells", project_cells)
    memories = work / "rrb_scan_memories.sv"
    memory_count = write_memories(memories, instances)
    file_list = work / "files.f"
    sources = cell_files + sorted((ROOT / "tb" / "cells").glob("*.sv")) + sorted((ROOT / "tb" / "macros").glob("*.sv"))
    sources += [netlist.resolve(), memories, ROOT / "tb" / "rrb_check_ahb.sv", ROOT / "tb" / "rrb_scan_tb.sv"]
    file_list.write_text("".join(f"{path}\n" for path in sources))

    command = shlex.split(args.simulator) + [str(file_list), "rrb_scan_tb",
                                            f"+max_length={max_length}", f"+load={load}",
                                            f"+pattern_bits={PATTERN_BITS}"]
    log_path = work / "sim.log"
    print(f"scan shift: {' '.join(command)} > {log_path}")
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=work, timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = None
    log_text = log_path.read_text(errors="replace")
    if code is None:
        faults.append(f"simulation did not end within {args.timeout} s")
    elif code != 0:
        faults.append(f"simulation exited with {code}")

    measured = {}
    for match in re.finditer(r"^chain (\d+): length (\d+), (equal|inverted)$", log_text, re.M):
        measured[int(match.group(1))] = (int(match.group(2)), 1 if match.group(3) == "inverted" else 0)
    words_changed = 0
    for line in log_text.splitlines():
        if re.match(r"memory .* word \d+ changed$", line):
            words_changed += 1
            if words_changed > 8:
                continue
        print(f"  {line}")
    if words_changed > 8:
        print(f"  ... {words_changed - 8} more changed words in {log_path}")
    for index in range(CHAINS):
        length, polarity, _ = predicted[index]
        if index not in measured:
            faults.append(f"chain {index}: the pattern did not come out")
            continue
        if chains[index]["fault"]:
            continue
        if measured[index] != (length, polarity):
            faults.append(f"chain {index}: simulation gives {measured[index]}, the netlist ({length}, {polarity})")
    if not re.search(r"^SCAN PASS$", log_text, re.M):
        faults.append("the testbench did not pass")
    if f"memories compared: {memory_count}" not in log_text:
        faults.append(f"the testbench did not compare the {memory_count} memories")

    print(f"scan shift: {time.time() - started:.0f} s")
    for fault in faults:
        print(f"scan shift: {fault}")
    print("scan shift: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
