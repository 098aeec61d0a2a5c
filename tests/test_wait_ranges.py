"""The bench's wait-state table must equal the ranges that the handshake's
phases give."""

import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]


def bench_table(name):
    text = (ROOT / "tb" / "rrb_tb_pkg.sv").read_text()
    found = re.search(r"localparam int %s\s*\[2\]\[2\]\[4\] = (.*?);" % name, text, re.S)
    assert found, name
    return [int(value) for value in re.findall(r"\d+", found.group(1))]


def test_bench_table_matches_the_derivation():
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "wait_ranges.py")],
                            capture_output=True, text=True, check=True)
    least, most = [], []
    for line in result.stdout.splitlines():
        found = re.search(r": (\d+) to (\d+),", line)
        least.append(int(found.group(1)))
        most.append(int(found.group(2)))
    assert least == bench_table("WAITS_LEAST")
    assert most == bench_table("WAITS_MOST")
