import json
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def test_grade_runs_the_base_bench():
    base = json.loads((ROOT / "design.json").read_text())
    grade = json.loads((ROOT / "design_900.json").read_text())

    # the core clock and the flow are the grade's own
    clock = grade["clocks"][0]
    assert clock["port"] == "clk"
    assert clock["period_ns"] == clock["target_ns"] == 1.111
    assert grade["flow"] == {"config": "flow/rrb_900/config.mk", "sdc": ["constraints/rrb_900_func.sdc"]}

    for key in ("clocks", "flow"):
        del base[key][0 if key == "clocks" else "config"]
        del grade[key][0 if key == "clocks" else "config"]
    del base["flow"]["sdc"]
    del grade["flow"]["sdc"]
    assert grade == base
