import filecmp
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def test_committed_phase_case_matches_its_generator():
    with tempfile.TemporaryDirectory() as directory:
        subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_wait_phases.py"),
                        "--out", directory], check=True, capture_output=True)
        for name in ("ahb_phases.ops.hex", "ahb_phases.rec.hex"):
            committed = os.path.join(ROOT, "tests", "cases", name)
            assert os.path.exists(committed), name
            assert filecmp.cmp(committed, os.path.join(directory, name), shallow=False), name
