"""The RTL files of a design file, or a copy of them with one line removed or
replaced, for the project's checks that must be seen to fail on a bad input."""

import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parents[1]


def read_case(bad):
    """The key=value lines of a bad case file."""
    return dict(line.split("=", 1) for line in pathlib.Path(bad).read_text().splitlines() if "=" in line)


def changed_text(text, case, where):
    """TEXT with the case's line removed, or replaced by its with= line.
    Raises ValueError unless the line is there exactly once."""
    lines = text.splitlines(keepends=True)
    found = [index for index, line in enumerate(lines) if line.rstrip("\n") == case["line"]]
    if len(found) != 1:
        raise ValueError(f"the line '{case['line']}' is in {where} {len(found)} times, not once")
    if "with" in case:
        lines[found[0]] = case["with"] + "\n"
    else:
        del lines[found[0]]
    return "".join(lines)


def rtl_sources(design, work, bad, tag):
    """RTL files of DESIGN; with BAD, copies under WORK/rtl in which the line
    that the BAD case file names is removed, or replaced by its with= line.
    Raises ValueError on a bad case."""
    rtl = [ROOT / name for name in json.loads(pathlib.Path(design).read_text())["files"]]
    if not bad:
        return rtl
    case = read_case(bad)
    changed = ROOT / case["file"]
    if changed not in rtl:
        raise ValueError(f"{case['file']} is not an RTL file of design.json")
    copy_dir = work / "rtl"
    copy_dir.mkdir(exist_ok=True)
    copies = []
    for path in rtl:
        text = path.read_text()
        if path == changed:
            text = changed_text(text, case, case["file"])
            if "with" in case:
                print(f"{tag}: bad copy {copy_dir / path.name}: '{case['line'].strip()}' replaced by '{case['with'].strip()}'")
            else:
                print(f"{tag}: bad copy {copy_dir / path.name}: removed '{case['line'].strip()}'")
        (copy_dir / path.name).write_text(text)
        copies.append(copy_dir / path.name)
    return copies
