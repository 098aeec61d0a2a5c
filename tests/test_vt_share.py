"""The Vt share check must reject a netlist with too many SLVT cells."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "vt_share_bad" / "rrb_slvt.v"


def run_check(*arguments):
    command = [sys.executable, str(ROOT / "scripts" / "vt_share.py"), *arguments]
    return subprocess.run(command, capture_output=True, text=True)


def test_slvt_over_the_limit_is_rejected():
    # 3 of 8 logic cells are SLVT; the seven physical cells would dilute it to 20%
    result = run_check(str(CASE))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "8 standard cells" in result.stdout
    assert "SLVT 37.50% is over 25.00%" in result.stdout


def test_same_netlist_within_a_higher_limit():
    result = run_check("--limit", "40", str(CASE))
    assert result.returncode == 0, result.stdout + result.stderr


def test_missing_file_fails():
    result = run_check(str(ROOT / "tests" / "cases" / "vt_share_bad" / "missing.v"))
    assert result.returncode == 1
