import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "pins"


def compare(reference, other):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "compare_pins.py"), str(reference), str(other)],
                          capture_output=True, text=True)


def test_same_pins_pass_whatever_the_obstructions():
    result = compare(CASES / "block.lef", CASES / "block_other_obstruction.lef")
    assert result.returncode == 0, result.stdout
    assert "pins: 3 and 3, 0 differences" in result.stdout


def test_moved_pin_fails():
    result = compare(CASES / "block.lef", CASES / "block_moved.lef")
    assert result.returncode == 1
    assert "FAULT: ing_meta_ready differs" in result.stdout


def test_missing_file_content_fails(tmp_path):
    empty = tmp_path / "empty.lef"
    empty.write_text("VERSION 5.8 ;\nEND LIBRARY\n")
    result = compare(CASES / "block.lef", empty)
    assert result.returncode == 1
    assert "FAULT: no pin in" in result.stdout
