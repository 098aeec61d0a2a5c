import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "cone_cut"


def cone_cut(tmp_path, netlist, target):
    return subprocess.run(
        [sys.executable, ROOT / "scripts" / "cone_cut.py", "--netlist", CASES / netlist,
         "--registers", CASES / "registers.tsv", "--liberty", CASES / "cells.lib", "--target", target,
         "--verilog", tmp_path / "cone.v", "--map", tmp_path / "cone.json"],
        capture_output=True, text=True)


def miter(tmp_path, reference):
    return subprocess.run(
        [sys.executable, ROOT / "scripts" / "miter.py", "--reference", CASES / reference,
         "--cone", tmp_path / "cone.json", "--output", tmp_path / "miter.sv"],
        capture_output=True, text=True)


def test_cone_stops_at_registers(tmp_path):
    result = cone_cut(tmp_path, "counter.v", "count[0]")
    assert result.returncode == 0, result.stderr
    cone = json.loads((tmp_path / "cone.json").read_text())
    assert [leaf["register"] for leaf in cone["leaves"]] == ["count[0]"]
    assert [item["name"] for item in cone["inputs"]] == ["enable"]
    assert miter(tmp_path, "reference_enable.v").returncode == 0


def test_unknown_target_fails(tmp_path):
    result = cone_cut(tmp_path, "counter.v", "count[2]")
    assert result.returncode != 0
    assert "count[2] is not a kept register" in result.stderr


def test_unparsed_statement_fails(tmp_path):
    result = cone_cut(tmp_path, "counter_assign.v", "count[0]")
    assert result.returncode != 0
    assert "statement not handled" in result.stderr


def test_missing_reference_port_fails(tmp_path):
    assert cone_cut(tmp_path, "counter.v", "count[0]").returncode == 0
    result = miter(tmp_path, "reference_no_enable.v")
    assert result.returncode != 0
    assert "port enable" in result.stderr
