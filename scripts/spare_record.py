"""The spares that a metal-only revision wired into the logic, from its stage record."""

import json
import pathlib
import re

SPARE_NAME = re.compile(r"^spare_(\w+?)_([a-z0-9]+)_(\d+)$")


def plain(name):
    return name.replace("\\", "")


def read_record(path):
    """{instance: spare entry} of the record's spares list.

    Raises ValueError when the record cannot be read or its spares and
    flops lists disagree, so that a caller never runs on part of it.
    """
    try:
        record = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        raise ValueError(f"record {path} cannot be read: {error}") from None
    if not isinstance(record, dict) or not isinstance(record.get("spares"), list) \
            or not isinstance(record.get("flops"), list):
        raise ValueError(f"record {path} has no spares and flops lists")

    used = {}
    for entry in record["spares"]:
        if not isinstance(entry, dict) or not all(isinstance(entry.get(key), str)
                                                  for key in ("instance", "function", "cluster")):
            raise ValueError(f"record {path}: spare entry {entry} needs an instance, a function and a cluster")
        name = plain(entry["instance"])
        if name in used:
            raise ValueError(f"record {path} lists {name} twice")
        used[name] = entry

    # every used flop has its clock and chain place in the flops list
    flops = set()
    for entry in record["flops"]:
        if not isinstance(entry, dict) or not isinstance(entry.get("instance"), str):
            raise ValueError(f"record {path}: flop entry {entry} needs an instance")
        flops.add(plain(entry["instance"]))
    listed_flops = {name for name, entry in used.items() if entry["function"] == "flop"}
    strays = sorted(flops - listed_flops)
    if strays:
        raise ValueError(f"record {path}: flop {strays[0]} is not a flop of its spares list")
    missing = sorted(listed_flops - flops)
    if missing:
        raise ValueError(f"record {path}: spare flop {missing[0]} has no entry in its flops list")
    return used


def record_faults(used, cells):
    """Listed spares that the layout does not hold or that are no spare.

    cells maps each instance name of the layout to its master.
    """
    faults = []
    for name, entry in sorted(used.items()):
        match = SPARE_NAME.match(name)
        if not match or match.group(2) == "tie":
            faults.append(f"the record lists {name}, which is not a spare")
            continue
        if name not in cells:
            faults.append(f"the record lists {name}, which the layout does not hold")
            continue
        if (entry["cluster"], entry["function"]) != (match.group(1), match.group(2)):
            faults.append(f"the record gives {name} as {entry['function']} of {entry['cluster']}")
    return faults
