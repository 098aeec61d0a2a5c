"""The floorplan check must reject a layout that breaks the plan."""

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "floorplan_bad"
LEF_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_256x32.lef",
]


def run_check():
    command = [
        sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
        "--floorplan", str(CASE / "floorplan.def"),
        "--placed", str(CASE / "placed.def"), "--legal",
        "--config", str(CASE / "config.mk"),
        "--pdn", str(ROOT / "flow" / "pdn.tcl"),
        "--spares", str(CASE / "spares.txt"),
        "--lef", *[str(LEF_DIR / name) for name in LEFS],
    ]
    return subprocess.run(command, capture_output=True, text=True)


def test_bad_floorplan_is_rejected():
    result = run_check()
    assert result.returncode == 1, result.stdout + result.stderr
    expected = [
        "die is 0.000 0.000 104.320 104.320 um, not DIE_AREA",
        "rows cover 2.160 2.160 102.168 102.060 um, not CORE_AREA",
        "utilization at the floorplan",
        "core outline is 1.00:1",
        "macro u_bank_b has a halo of None",
        "macro u_steer has a halo of [0.5, 0.5, 0.5, 0.5]",
        "a row at y = 50.22 um enters the keep-out of macro u_bank_a",
        "cell u_flop lies in the keep-out",
        "2 buffer banks, not 16",
        "pin ing_meta_valid is on the south edge, not the north",
        "signal pin clk is on M8",
        "MAX_ROUTING_LAYER is M9",
        "supply pin VDD is not on M9 alone",
        "supply net VDD has no M8 straps",
        "scan chain 0 is not stitched",
        "1 scan flops are in no chain",
        "spare cluster north holds 0 flop, not 1",
        "spare spare_north_inv_0 drives u_flop D from Y",
        "input A of spare spare_north_inv_1 is not tied by a tie cell of north",
        "from every spare cluster, over 10.0 um",
        "tie spare_north_tie_0 holds 1 pins, over 0",
    ]
    for text in expected:
        assert text in result.stdout, f"missing fault: {text}\n{result.stdout}"


def test_grade_settings_start_from_the_base():
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_floorplan

    base = check_floorplan.read_config(str(ROOT / "flow" / "config.mk"))
    grade = check_floorplan.read_config(str(ROOT / "flow" / "rrb_900" / "config.mk"))
    assert grade["DIE_AREA"] == base["DIE_AREA"]
    assert grade["CORE_AREA"] == base["CORE_AREA"]
    assert grade["SDC_FILE"].endswith("constraints/rrb_900_func.sdc")
    assert base["SDC_FILE"].endswith("constraints/rrb_func.sdc")


def test_missing_included_settings_fail(tmp_path):
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_floorplan

    config = tmp_path / "level" / "config.mk"
    config.parent.mkdir()
    config.write_text("include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk\n")
    try:
        check_floorplan.read_config(str(config))
    except FileNotFoundError:
        return
    raise AssertionError("an include of a missing file was read as empty settings")
