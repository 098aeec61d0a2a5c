import filecmp
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def test_committed_cases_match_the_generator():
    with tempfile.TemporaryDirectory() as directory:
        subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"),
                        "--out", directory], check=True, capture_output=True)
        written = sorted(name for name in os.listdir(directory) if name.endswith(".hex"))
        assert written
        for name in written:
            committed = os.path.join(ROOT, "tests", "cases", name)
            assert os.path.exists(committed), name
            assert filecmp.cmp(committed, os.path.join(directory, name), shallow=False), name
