"""The bench runner must fail a run whose simulator reports a failure."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]


def run(tmp_path, text, status):
    fake = tmp_path / "fake_sim.py"
    fake.write_text("import sys\nprint(%r)\nsys.exit(%d)\n" % (text, status))
    command = "%s %s" % (sys.executable, fake)
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "run_bench.py"), command,
                           str(tmp_path / "out")], cwd=ROOT, capture_output=True, text=True)


def test_failing_run_is_reported(tmp_path):
    result = run(tmp_path, "BENCH FAIL", 0)
    assert result.returncode == 1
    assert "0 passed" in result.stdout


def test_crash_without_verdict_fails(tmp_path):
    result = run(tmp_path, "no verdict", 0)
    assert result.returncode == 1


def test_passing_runs_pass(tmp_path):
    result = run(tmp_path, "BENCH PASS", 0)
    assert result.returncode == 0
