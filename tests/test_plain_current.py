"""The committed second model must equal what its generator writes now."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]


def test_second_model_is_current():
    result = subprocess.run([sys.executable, str(ROOT / "tb" / "plain" / "make_plain.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


def test_stale_second_model_is_rejected(tmp_path):
    stale = ROOT / "tb" / "plain" / "gen" / "rrb_sync2_plain.sv"
    saved = stale.read_text()
    try:
        stale.write_text(saved + "\n")
        result = subprocess.run([sys.executable, str(ROOT / "tb" / "plain" / "make_plain.py"), "--check"],
                                capture_output=True, text=True)
        assert result.returncode == 1
    finally:
        stale.write_text(saved)
