import json
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def test_grade_runs_the_base_bench():
    base = json.loads((ROOT / "design.json").read_text())
    grade = json.loads((ROOT / "design_900.json").read_text())

    # the core clock and the flow are the grade's own
    base_clock = base["clocks"].pop(0)
    grade_clock = grade["clocks"].pop(0)
    assert grade_clock == dict(base_clock, period_ns=1.111, target_ns=1.111)
    assert grade.pop("flow") == {"config": "flow/rrb_900/config.mk", "sdc": ["constraints/rrb_900_func.sdc"]}
    base.pop("flow")

    # the rest, bench files, data and runs included, is the base's
    assert grade == base
