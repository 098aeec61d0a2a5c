"""The RTL files of a design file, or a copy of them with one line removed or
replaced, for the project's checks that must be seen to fail on a bad input."""

import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parents[1]


def rtl_sources(design, work, bad, tag):
    """RTL files of DESIGN; with BAD, copies under WORK/rtl in which the line
    that the BAD case file names is removed, or replaced by its with= line.
    Raises ValueError on a bad case."""
    rtl = [ROOT / name for name in json.loads(pathlib.Path(design).read_text())["files"]]
    if not bad:
        return rtl
    case = dict(line.split("=", 1) for line in pathlib.Path(bad).read_text().splitlines() if "=" in line)
    changed = ROOT / case["file"]
    if changed not in rtl:
        raise ValueError(f"{case['file']} is not an RTL file of design.json")
    copy_dir = work / "rtl"
    copy_dir.mkdir(exist_ok=True)
    copies = []
    for path in rtl:
        text = path.read_text()
        if path == changed:
            lines = text.splitlines(keepends=True)
            kept = [line for line in lines if line.rstrip("\n") != case["line"]]
            if len(lines) - len(kept) != 1:
                raise ValueError(f"the line '{case['line']}' is in {case['file']} {len(lines) - len(kept)} times, not once")
            if "with" in case:
                text = "".join(case["with"] + "\n" if line.rstrip("\n") == case["line"] else line for line in lines)
                print(f"{tag}: bad copy {copy_dir / path.name}: '{case['line'].strip()}' replaced by '{case['with'].strip()}'")
            else:
                text = "".join(kept)
                print(f"{tag}: bad copy {copy_dir / path.name}: removed '{case['line'].strip()}'")
        (copy_dir / path.name).write_text(text)
        copies.append(copy_dir / path.name)
    return copies
